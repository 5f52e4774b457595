=================================
Hokkaido-NR integration notes
=================================

Hokkaido-NR is delivered as one flat hard block. This note lists the views that the chip integrator receives and
what the top level must provide. The ports, registers and reset behaviour are given in *Hokkaido-NR interface*,
and the floorplan and clocking in *Hokkaido-NR block specification*.

Views
=====

``make views`` writes every view into ``build/views/`` from the routed database, and ``make views-check`` reads
each one back. One layout serves both speed grades, so the layout, abstract, netlist and SPEF come once. The
constraints and the timing models come in one file for each speed grade (``1g35`` with the engine clock at 740.7
ps, ``1g5`` at 666.7 ps), mode (``func``, ``shift``) and corner (``slow`` at SS, 0.63 V, 100 C, and ``fast`` at
FF). The functional constraints of the 1.5 GHz grade at the slow corner, for example, are in
``hokkaido_nr_1g5_func_slow.sdc``, and its model is ``hokkaido_nr_1g5_func_slow.lib``.

==============================================  ==============================================================
File                                            Content
==============================================  ==============================================================
``hokkaido_nr.gds``                             layout, top cell ``hokkaido_nr``, SRAM macros as the kit's
                                                abstracts
``hokkaido_nr.lef``                             abstract: the L as overlap shapes, pins, obstructions
``hokkaido_nr.tech_overlap.lef``                technology addition that defines the overlap layer
``hokkaido_nr.v``                               final netlist, scan chains stitched
``hokkaido_nr.spef``                            extracted parasitics of the final layout
``hokkaido_nr_GRADE_MODE_CORNER.sdc``           constraints of one mode at one grade and corner, in plain SDC
``hokkaido_nr_GRADE_MODE_CORNER.lib``           timing model of one mode at one grade and corner
==============================================  ==============================================================

Constraints
-----------

The project's own constraint files count each port budget from the mean clock arrival at the registers. They get
that arrival from the sign-off command's SDC procedures, which are installed on the build machine only, so they
stay in the repository for the flow and sign-off and are not handed over. The hand-off files carry the same
constraints with the procedure calls resolved. Each port budget is counted from the clock's arrival at the register
nearest the mean arrival, and that arrival differs between the corners, so there is one file for each mode and
corner at each grade. The files of the two grades differ only in the engine clock's period and in the budgets and
bounds that the constraints derive from it. Take an input of the feature stream in functional mode at the slow
corner as an example. The budget of 330 ps is written as ``set_input_delay -clock clk -max`` with 330 ps plus the
late arrival at that register, and the hold side as ``-min`` with the early arrival. Outputs subtract the early
arrival from their ``-max`` budget and the late one from their ``-min`` budget. The header of each file names the
register and gives both arrivals. Clocks, uncertainty, derates, case analysis, drivers, loads and the exceptions
follow the project's files in the same order, and every exception keeps its reason as a comment. The clocks are set
propagated, since the tree is built.

``make views-check`` times the final netlist and SPEF at each grade and corner twice, once with the project's file
of the mode at the grade's engine period and once with the hand-off file. It requires the same worst setup and hold
slack within 1 ps, the same number of endpoints with setup and with hold paths, and the same number of
unconstrained endpoints. It also compares the worst setup and hold slack of every port within 1 ps, so that a
budget left out of a hand-off file fails even where the block's worst paths lie elsewhere. Both comparisons are
made with the clock reconvergence credit off in both runs, for the reason below. Without the credit the block's own
worst slack is negative (setup -21.0 ps at SS at 666.7 ps, hold -19.5 ps at SS and -18.3 ps at FF, route-10,
``make views-check``), so the top must time the block with clock reconvergence pessimism removal on, as the
sign-off does.

Two differences remain, and both are on the safe side. A budget given against the reference register lets the timer
credit the clock path that an output's launching register shares with that register (clock reconvergence pessimism
removal). A budget in numbers gets no such credit, so the hand-off files time an output path up to that credit more
pessimistically. Where an output path is the block's worst, that credit would show as a difference in the block's
worst slack too, so neither comparison counts it. The real receiving register at
the top does not share the block's tree, so the top should not count on that credit either. The largest credit on an
output path is printed by ``make views-check``. On route-10 it is 38.7 ps at the slow corner and 18.4 ps at the fast
one (route-10, ``make views-check``), against 42.6 and 23.9 ps on route-8. The second difference is that the
sign-off runs in OpenROAD, whose copy of the procedures can pick another register near the mean than the router's
session does, so the hand-off budgets may differ from the sign-off's by a few ps. The reference registers of the
final layout are in the headers of the hand-off files.

Timing models
-------------

Each model is written in a session of its own with only that corner's Liberty loaded, so the fast model carries
fast clock-to-output figures, and from the hand-off constraints of its grade, mode and corner without their driving
cell, which would otherwise be counted into every arc. ``scan_en`` and the unread AHB inputs (``ahb_hburst``,
``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``) have no arcs, and the bounds between ``clk`` and ``hclk``,
which are given with ``-to``, are left out of the models, since no port arc crosses the two clocks.

The shift models carry the same arcs as the functional ones. ``scan_en`` is held constant in both modes, and the
kit's scan flip-flops keep their data and scan-input checks whatever the enable is, so the mode shows only in the
periods and budgets of the hand-off constraints, which the top applies with the model of the same grade and mode.
The grade, too, shows only in the constraints, so the models of the two grades carry the same arcs and differ in
their library name alone. On route-10 the worst ``gain_tdata`` clock-to-output is 553.5 ps in the four slow models
and 314.8 ps in the four fast ones (route-10, ``make views-check``), against 569.4 and 314.0 ps on route-8.

The models carry no on-chip variation. They are characterized from the nominal delays of their corner, so the
worst ``gain_tdata`` clock-to-output of the slow model is about 5% below the derated figure that the block's own
timing reports (553.5 ps against 580.7 ps, route-10, ``make views-check``). The specification asks for 5% OCV at
every corner, and the block is signed off with derates of 0.95 (early) and 1.05 (late) on the delays of its cells
and nets. The top must therefore derate the block's instance by
the same 0.95 and 1.05 on cell delays, as it derates its own cells, because each arc of the model stands for cells
and nets of the block that the sign-off derates. The 10% derate that the project gives the SRAM macros' delays and
their setup and hold checks, since the macros have a typical view only, does not apply, because no port path of the
block starts or ends at a macro (route-10, ``make port-macros`` with the functional constraints at the slow corner,
which must find the paths between registers and macros and fails when the flip-flops are counted as macros). A
derated setup or hold check of the model is only an approximation of the checks inside the block, so a port path
with little slack at the top is timed flat, with the netlist and SPEF.

Outline and pins
================

The block is an L, a 380.16 x 190.08 um box less its upper-right quarter, in which the voice detector and its
microphone interface sit. The abstract gives the L in the form that LEF provides for a rectilinear block. SIZE is
the bounding box, and two rectangles on the overlap layer ``OVERLAP`` cover the L exactly. Obstructions lie only
where the block has metal, so the notch is free on every layer. ASAP7's technology LEF has no overlap layer, so
``hokkaido_nr.tech_overlap.lef`` defines one, and it must be part of the technology before the abstract is read.

The readers differ here. A reader that adds layers to the technology from a second file takes the addition as it
is. OpenROAD (26Q2) does not. Read as a plain second file, the layer is passed over and the overlap shapes are
then dropped as an undefined layer (ODB-0176), which leaves only the bounding box. Read with ``read_lef -tech``, it
starts a second technology, and the next command that asks for the technology stops (ODB-0432). For OpenROAD the
addition must be put into a run-time copy of the kit's technology LEF, in front of its ``END LIBRARY``. ``make views-check`` reads the abstract both
ways, by the router's own reader with the addition as a second file and by OpenROAD with the merged copy. It checks
that the overlap shapes equal the L taken from the floorplan's die area, that no pin and no obstruction on any
layer reaches into the notch, and that every signal pin lies on an edge of the L. Whether a placer honours the
overlap shapes when the voice detector is put into the notch has not been tried. Where a tool does not, the chip
floorplan must let the voice detector overlap the block's bounding box in the notch.

The pins on the two notch edges stand 0.096 um back from the edge, where the router kept its spacing to the
notch's obstruction in the block's own floorplan. The top wires each of them across that strip, which holds no
obstruction on the pin's layer. The abstract writer had turned the end of two pins' own wires beyond the pin into
obstructions in that strip (``gain_tdata[7]`` and ``gain_tdata[23]`` on route-3's layout), which would have cut the
pins off, so those obstructions are cut back. Nothing but the pin's own net can lie there, since other metal would
short to the pin or break the spacing to the notch.

=====================================  ==========================================================================
Edge                                   Ports
=====================================  ==========================================================================
Notch, west edge (x = 190.08 um)       ``feat_*``, on M4, facing the audio DSP
Notch, south edge (y = 95.04 um)       ``gain_*``, on M5, facing the audio DSP
Bottom edge                            AHB-Lite, ``hclk``, ``hresetn``, and ``clk``, ``rst_n`` under the corner
Left edge                              ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====================================  ==========================================================================

The supply pins are the M9 straps, 1.6 um wide every 5.4 um (VDD and VSS in turn), across the whole L. Signals use
M1 to M7 only, so the chip may route over the block on M8 and M9 between its own straps.

Clocks and timing at the top
============================

==========  ==================================  ==================================
Clock       Slow corner (SS)                    Fast corner (FF)
==========  ==================================  ==================================
``clk``     343 to 387 ps, SRAMs 289 to 385 ps  205 to 230 ps, SRAMs 174 to 236 ps
``hclk``    150 to 156 ps                       87 to 92 ps
==========  ==================================  ==================================

These are the clock arrivals at the registers after the port, from ``make layout-report`` on route-10. They are the
same at both speed grades, since one layout and one tree serve both. The SRAM clocks are taken from higher up the
tree where their inputs need it, so they arrive up to 54 ps before the registers. The port budgets of the
constraints count from the registers' mean clock arrival, so the block's views already contain this latency.

The flow's own final timing of route-10 meets setup on ``clk`` at the slow corner with 20.8 ps to spare at 666.7 ps
and 94.8 ps at 740.7 ps, and hold at the fast corner with 5.0 ps at both grades (8.4 ps on ``hclk``). The sign-off's
slack check on route-10 (signoff-10) passed at both grades, with +28.3 ps of setup at the slow corner at 666.7 ps,
+102.3 ps at 740.7 ps and +3.4 ps of hold at the fast corner at both, from its own timing reports. The worst
hold path at the fast corner runs from the input ``scan_in[5]`` to the scan input of the write FIFO's
``read_data[12]`` register, timed with a minimum input delay of 0, and the worst hold at an output port is +52.8 ps
at ``ahb_hrdata[9]`` (signoff-10, 1.35 GHz). Release 2.0's sign-off (signoff-8) gave
+29.8 ps for setup at the slow corner and +5.5 ps for hold at the fast corner. Its worst hold path ran from the
input ``feat_tdata[38]`` to the feature buffer's write register, timed with a minimum input delay of 0, and the
worst hold path at an output port, from a column's h register to ``scan_out[13]``, had 54.0 ps at the fast corner.
Flat timing of a block inside a top is often a few ps worse on hold than the block alone, so the top should time the
block flat with its SPEF, or keep a margin of about 5 ps on the paths that enter it.

Supply and power
================

The static drop limit of 3% is allotted to the block entirely, from its M9 pins to each cell. The chip's grid down
to those pins adds its own drop. Route-10's grid check passes at both grades (signoff-10, 7 of 7 items at each).
At 1.35 GHz the block drops 2.10% on VDD and 2.15% on VSS at 217.4 mW of workload power at TT, and at 1.5 GHz
2.27% and 2.33% at 236.0 mW (signoff-10). Both drops peak at weight macros, of column 6 on VDD and of column 3 on
VSS. At 1.35 GHz 50.0 mW of the power is in the cells at workload activity and 167.4 mW in the 34 macros, which is
the 39.6 mW that the requirements assume plus what the macros' Liberty views give at the same activity. At 1.5 GHz
the cells take 54.9 mW and the macros 181.1 mW. The macros' share and the drop are estimates. Route-8 dropped 2.10%
and 2.15% at 215.3 mW (signoff-8).

Resets and bus
==============

The AHB-Lite fabric must drive ``ahb_hready`` high on at least one ``hclk`` edge during the power-up reset, as a
default slave does, because the block's address-phase registers have no reset (*Hokkaido-NR interface*, section
Transfers). Each reset's minimum low time is given in *Hokkaido-NR interface*, section Resets.

An engine reset reaches the AHB-Lite side through a two-stage synchronizer on ``hclk``, so engine transfers get
ERROR from the 2nd ``hclk`` edge after ``rst_n`` falls, and writes taken just before that edge are lost with the
rest of the write FIFO (*Hokkaido-NR interface*, sections ERROR and Resets). Firmware rewrites the engine registers
after ``rst_n`` and repeats a weight load that a reset interrupted.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the 466 ``hclk`` flip-flops,
the flag's three among them, and shifts on ``hclk``. Chains 1 to 15 hold the ``clk`` flip-flops, 1,411 or 1,412
each, and shift on ``clk``. Chains 2 to 15 invert from input to output, because the kit's scan flip-flop has only
an inverted output, and chains 0 and 1 do not (route-10, ``make scan-shift``). The order of the flip-flops in a
chain follows the clock tree, not their location, so neighbours in a chain can stand apart. The hand-off netlist gives the order. The flip-flops of the reset synchronizers and of the crossing synchronizers are
on no chain. The tester shifts at 100 MHz on both clock ports with ``scan_en`` at 1, and the engine clock gate
passes the clock while ``scan_en`` is 1. ``scan_en`` reaches every scan enable and the test enable of every clock
gate through a buffer tree. It is a static signal in both modes, held at 0 in mode ``func`` and at 1 in mode
``shift`` by the hand-off constraints, and it is not timed inside the block. The tester therefore changes it only
while both clocks are stopped and lets it settle before the first shift or capture edge. Each ``scan_in`` and
``scan_out`` is budgeted against the clock of its chain in the hand-off constraints of mode ``shift``.

After scan shift the tester applies ``hresetn`` before the block runs in functional mode, because ``rst_n`` alone
leaves LOAD.LOST and the two registers that set it as the chain left them (*Hokkaido-NR interface*, section
Lost-write flag).

Spare cells
===========

The block carries 832 spare cells in 34 clusters for metal-only changes (*Hokkaido-NR block specification*,
section Spare cells). They are named ``spare_CLUSTER_CELL_N`` and stand in the hand-off netlist, the DEF, the GDS
and the SPEF like any other cell, fixed in place with their inputs tied low (the set and reset of the bus flags
high) through their cluster's own tie cells and their outputs open. They reach no port and no clock, so the
abstract and the timing models do not show them. A chip-level flow must keep them: they have no load, and a tool
that removes dangling cells would take them out. The 110 spare flip-flops have their clock pins tied low and are
on no scan chain. None of the spare cells is in use (route-10, ``make layout-report``).

Changes since release 2.0
=========================

Release 3.0 has the RTL of release 2.0, synthesized and laid out anew with the engine clock at 666.7 ps. Its one
layout, route-10, serves two speed grades, each with a sign-off configuration of its own (*Hokkaido-NR block
specification*, section Speed grades). For the integrator the following changed.

=========  ===========  ================================  ==========================================
Grade      ``clk``      Sign-off configuration            Hand-off constraints and models
=========  ===========  ================================  ==========================================
1.35 GHz   740.7 ps     ``signoff/hokkaido_nr.toml``      ``hokkaido_nr_1g35_MODE_CORNER.sdc``, ``.lib``
1.5 GHz    666.7 ps     ``signoff/hokkaido_nr_1g5.toml``  ``hokkaido_nr_1g5_MODE_CORNER.sdc``, ``.lib``
=========  ===========  ================================  ==========================================

- The chip picks one grade and applies that grade's constraints with the models of the same grade (section Views).
  Release 2.0's files, named ``hokkaido_nr_MODE_CORNER``, had the 1.35 GHz period. The GDS, the abstract, the
  netlist and the SPEF come once and serve both grades.
- The port budgets stay in ns at both grades: 330 ps of input delay on the feature stream, 300 ps of output delay
  on the gain stream, and 2.5 ns and 2.25 ns on AHB-Lite. At 1.5 GHz the feature inputs therefore leave 336.7 ps of
  the engine cycle inside the block and the gain outputs 366.7 ps, against 410.7 and 440.7 ps at 1.35 GHz. ``hclk``
  stays at 200 MHz and scan shift at 100 MHz. The two grades' files differ only in the engine period and the bounds
  that the constraints derive from it.
- The clock tree is built anew. ``clk`` reaches the registers 343 to 387 ps after the port at SS, against 326 to
  394 ps on route-8, and the SRAM clocks lead the registers by up to 54 ps, against 59 ps. ``hclk`` arrives later
  than before, 150 to 156 ps against 131 to 137 ps. The arrivals are the same at both grades (section Clocks and
  timing at the top), and the views already contain them.
- The outline, the pins, the supply grid, the macros, the station regions and the spare clusters come from release
  2.0's floorplan scripts unchanged. Placement, tree and routing are new, so every view is rebuilt from route-10 and
  no view of release 2.0 may be mixed with them.
- The netlist is new. Synthesis keeps the same 21,666 registers (run record grade-1), and the 16 chains are
  stitched anew on the new layout, so their order differs from release 2.0's and test patterns must be made again
  from the hand-off netlist. The chains keep release 2.0's lengths and inversions (section Scan).
- The SRAM macros' 10% derate now covers their setup and hold checks as well as their delays. The hand-off
  constraints of both modes give the two fakeram masters ``set_timing_derate -cell_check`` 1.10, early and late,
  so the 50 ps setup and hold times of their typical-only view are timed as 55 ps at every corner. A top that times
  the block flat must keep these lines for the block's macros. With the derate the SRAM inputs keep +102.3 ps of
  setup at SS at 740.7 ps, +28.3 ps at 666.7 ps and +5.6 ps of hold at FF, the worst over every SRAM input pin
  (signoff-10). The block's worst setup at both grades is itself an SRAM input (``wd_in[49]`` of time-state
  bank 2). Its worst hold at FF is not an SRAM input but the +3.4 ps path from
  ``scan_in[5]`` to the write FIFO's ``read_data[12]`` register (section Clocks and timing at the top).
- ``scan_en`` has no input delay in either mode's hand-off constraints, where release 2.0's files budgeted it like
  the ``clk`` scan inputs. It is held by case analysis, at 0 in mode ``func`` and at 1 in mode ``shift``, so the
  top gives it no budget and the tester changes it only while both clocks are stopped (section Scan).
- The cycle counts are unchanged. A frame takes 12,288 cycles at eight columns, which is 8.19 us at 1.5 GHz and
  9.10 us at 1.35 GHz, and the round trip of the frequency recurrence stays 19 cycles.

Cost of the 1.5 GHz grade
-------------------------

The cells are shared, so both grades carry what synthesis and layout at 666.7 ps added, and only the power
differs between them. Synthesis at 666.7 ps uses more SLVT cells and larger drives, and route-10 carries more hold
buffers than route-8.

=====================================  ===================  ===================  ==================================
Figure                                 route-10 (3.0)       route-8 (2.0)        Source on route-10
=====================================  ===================  ===================  ==================================
Logic cells, spares and fill apart     75,216               72,770               ``make layout-report``
Logic cell area                        13,663.2 um2         13,477.5 um2         ``make layout-report``
Hold buffers                           3,125                2,222                ``make hold-classes``
SLVT share of logic cells (of area)    10.4% (5.3%)         6.9% (2.7%)          ``make layout-report``
Utilization, whole L                   57.4%                56.6%                ``make layout-report``
Leakage at TT                          4.538 mW             4.534 mW             ``make spare-power``
Workload power at TT, 1.35 GHz         217.4 mW             215.3 mW             signoff-10 (power)
Workload power at TT, 1.5 GHz          236.0 mW             not run              signoff-10 (power)
Static drop VDD / VSS, 1.35 GHz        2.10% / 2.15%        2.10% / 2.15%        signoff-10 (ir)
Static drop VDD / VSS, 1.5 GHz         2.27% / 2.33%        not run              signoff-10 (ir)
=====================================  ===================  ===================  ==================================

Route-10 has 2,446 more logic cells than route-8 (3.4%) and 185.7 um2 more cell area (1.4%). Of the added cells
903 are hold buffers. The SRAM inputs carry 2,341 of them against 1,200 on route-8, while the other classes fell
from 1,022 to 784. The SLVT share stays far below the limit of 28%.

Route-8's leakage, power and drop are signoff-8's at 1.35 GHz, and route-10's leakage comes from ``make
spare-power``, a different run at the same corner, so the two leakage figures agree only to within the tools'
difference (signoff-10 gives 4.568 mW at both grades). The leakage does not depend on the grade.

Changes since release 1.3
=========================

Release 2.0 is a new base-layer revision. For the integrator the following changed.

- LOAD.LOST, the flag that records writes lost at a crossing reset (*Hokkaido-NR interface*, section Lost-write
  flag), is now part of the RTL and is synthesized with the rest of the block. The ports and the register map are
  those of release 1.3, and LOAD[2] reads the flag as before.
- The layout is rebuilt, with new placement, clock tree and routing. The bus stations are held at the arm mouths
  (*Hokkaido-NR block specification*, section Buses and stations). The outline, the pins and the supply pins are
  those of release 1.3.
- Every hand-off view is rebuilt from release 2.0's layout by ``make views``. The GDS, the netlist, the SPEF, the
  abstract's obstructions, the timing models and the constraints' reference registers are all written anew, so no
  view of release 1.3 may be mixed with them.
- The scan chains are stitched anew on the new layout, with the flag's three flip-flops on the ``hclk`` chain
  like the slave's other registers, so the chains' lengths and order can differ from release 1.3's. Test patterns
  must be made again from the hand-off netlist.
- The spare cells' sites are found from the floorplan by query, so the spares stand at other places than in
  release 1.3. None of them is in use.

Known limitations
=================

- The SRAM macros have typical timing views only. Paths that touch them are timed with a 10% derate on the macros'
  delays and on their setup and hold times, and are estimates. Their power is the figure that the requirements
  assume plus what their Liberty views give, and is an estimate too.
- The sign-off's DRC deck checks a sample of the die's windows in each run, 156 of 780. Route-10 was checked at
  the default draw (signoff-10, at both grades) and at seeds 2 and 3, and none found a violation or a marker
  outside the 15 rules that stock blocks break too. The runs do not say where their windows lie, so the three
  draws cover at most 468 of the 780 windows and may overlap. Earlier draws on route-8, route-7 and route-5 had
  found the same.
- No placer has been seen to honour the abstract's overlap shapes, and OpenROAD reads the overlap layer only from a
  merged copy of the technology LEF (section Outline and pins).
- The timing models hold no on-chip variation, so the top derates them (section Timing models).
- Writes that got OKAY in the two ``hclk`` cycles before the bridge sees an engine reset are lost with the write
  FIFO (section Resets and bus). The slave records such a loss in LOAD.LOST.
