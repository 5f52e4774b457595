spare-2: spare sites found in the floorplan
===========================================

Until now ``flow/spare_cells.tcl`` placed its 34 clusters at um coordinates read off route-6, so a floorplan with
another column count or other macro positions would have kept sites where macros or keep-outs now stand. The script
now finds every site in the floorplan: the bus clusters over the AHB-Lite pins, two clusters in the channel that each
column's weight macros face, two at each arm mouth, one in each channel that the banks' pins face, one beside the
feature SRAMs, and the rest where the free rows lie farthest from a spare flip-flop (*Hokkaido-NR block
specification*, section Sites). It also keeps every cluster out of placement regions named ``station_*``, which are
to hold the bus-station registers, and puts a cluster beside each of their boxes (same specification, section
Station regions). Mix, count, sizes, tie-off and the reach of 50 um are unchanged, and no spare is in use.

All runs are on the RTL of c960b08 (the lost-write flag in the bridge's RTL), synthesized once (63,667 cells), and
went through ``make flow-final`` with ``FLOW_THREADS=4``, then ``make layout-report`` and ``make hold-classes``.

========  ==========================================================  ===========================
Run       Spare cells                                                 Commit of the script
========  ==========================================================  ===========================
spare-c   the fixed sites, as released                                c960b08
spare-c2  the fixed sites, every cluster moved one site (0.054 um)    c960b08, changed in a
          east                                                        scratch copy
spare-d   sites by query, bank clusters at the middle of the channel  c3d0a56
spare-e   spare-d with two test station regions                       c3d0a56
spare-f   sites by query                                              77b62e7
spare-f2  spare-f, every cluster moved one site east                  77b62e7, changed in a
                                                                      scratch copy
spare-g   spare-f with two test station regions                       77b62e7
========  ==========================================================  ===========================

The two moved runs show how far the flow's result moves when the fixed cells move by a site, which is the
yardstick for the slack below. The station regions of spare-e and spare-g come from a scratch script, not
committed, that creates ``station_se`` (x from 160 to 190 um, y from 40 to 70 um) and ``station_nw`` (x from 140 to
170 um, y from 95 to 118 um) as exclusive regions, puts each arm's down and up station into its own (768
registers each), and then runs the spare script in the same hook.

Sites
-----

From the placement log of spare-f::

    Spare cells: bridge           bus   site  120.18    4.08, 32 cells
    Spare cells: crossings        bus   site  158.92    4.08, 32 cells
    Spare cells: column0_low      logic site  235.54   24.30, 24 cells
    Spare cells: column7_high     logic site   26.99  165.51, 24 cells
    Spare cells: se_mouth_low     logic site  199.85   24.30, 24 cells
    Spare cells: banks_0          logic site   23.21   22.63, 24 cells
    Spare cells: feature          logic site  180.10   60.91, 24 cells
    Spare cells: hub_3            logic site  126.90   50.35, 24 cells
    Spare cells: se_arm_1         logic site  353.70   91.39, 24 cells
    Spare cells: 34 clusters, 832 cells, 86.43 um2, free rows within 41.8 um of a spare flip-flop

The groups take 27 clusters and the free area 7: three in the corridor above the banks, two in the hub and two in
the SE arm's upper strip. The specification lists all 34. The free rows, sampled every 1.08 um, lie within 41.8 um
of a spare flip-flop, where the fixed sites of spare-c leave a free row at (378.5, 93.6) um 46.6 um away (a scratch
script with the same sampling on spare-c's spare flip-flops). ``make layout-report`` on spare-f::

    all                 832    110     86.43 | 34 clusters, 1.12% of the logic cells, 0 in use, 110 idle flip-flops
    greatest distance from a register to a spare flip-flop 42.0 um
      (g_arm\[0\].u_down_station.q\[318\]$_DFF_P_ at 154.9 86.3), reach 50 um: met

The picture ``spare_sites.png`` (``scripts/spare_sites.py`` on spare-f's DEF) shows the clusters in red and every
register shaded by its distance to the nearest spare flip-flop, grey within 40 um and orange up to 50 um.

.. image:: spare_sites.png

SRAM clock pins
---------------

spare-d placed each bank cluster at the middle of its channel, which is the junction of the two banks of a stack
and lies beside the lower bank's clock pin. That pin's wire comes from a buffer in the corridor, about 54 um away,
and reaches the pin through the 2.2 um channel. The worst SRAM clock-pin slew at SS rose from 54.0 ps (spare-c) to
58.1 ps, both at ``u_act_buf.g_bank[0]``. With the test regions in place, spare-e failed the layout report on that pin::

    FAIL func_slow.part: clk: 1 clock pins over the SDC's clock-path limit of 60.0000 ps in mode func at the slow
      corner, worst 62.6 ps at u_act_buf.g_bank[0].u_sram.u_macro/clk

The clusters beside the banks and the feature SRAMs now stand level with the middle of the first macro's pin edge,
half a macro from its clock pin (77b62e7), as the fixed bank sites did at y = 25 um. The worst SRAM clock-pin
slew is then 53.2 ps in spare-f, 54.8 ps in spare-f2 and 55.9 ps in spare-g.

Before and after
----------------

Slack in ps from the flow's final report (setup of ``clk`` at SS, the worst hold at FF), the other figures from
``make layout-report`` and ``make hold-classes``.

==============================  =========  =========  =========  =========  =========
Figure                          spare-c    spare-c2   spare-f    spare-f2   spare-g
==============================  =========  =========  =========  =========  =========
Setup, ``clk`` at SS            +43.8      +30.7      +27.3      +40.5      +40.1
Hold at FF                      +8.1       +8.1       +8.1       +8.1       +8.2
Hold buffers                    3,286      3,512      3,676      4,020      3,051
Greatest register distance      41.4 um    41.3 um    42.0 um    41.5 um    47.0 um
Free rows, greatest distance    46.6 um    not run    41.8 um    41.8 um    47.4 um
Worst SRAM clock-pin slew, SS   54.0 ps    55.5 ps    53.2 ps    54.8 ps    55.9 ps
Utilization of the free area    57.3%      57.5%      57.4%      57.4%      57.2%
Logic cells                     74,004     74,799     74,236     74,719     73,624
Overflow, gcell edges           1          1          1          4          4
Router violations               0          0          0          0          0
==============================  =========  =========  =========  =========  =========

spare-d and spare-e gave +41.3 and +40.7 ps of setup, +8.2 and +8.1 ps of hold, 2,612 and 3,943 hold buffers and
42.4 and 42.2 um of register distance. TNS is 0 in every run.

spare-f meets setup with 27.3 ps, 16.5 ps less than spare-c. Its five worst endpoints lie in the gate unit, the
sequencer and two columns (27.3 to 34.1 ps), and the worst path is a compact gate-unit path at x from 177 to 182 um
and y from 27 to 33 um, 20 um from the nearest cluster, whose start register drives 13 loads at 118 ps of slew.
Moving every cluster by one site moved the result from +43.8 to +30.7 ps with the fixed sites and from +27.3 to
+40.5 ps with the new ones, so the flow's setup figure moves by about 13 ps whenever the fixed cells move at all. The
new sites show no loss beyond that spread, and the runs with them give +27.3 to +41.3 ps against +30.7 and +43.8 ps
with the fixed ones. Hold at FF stays at the repair's margin in every run. The hold buffers spread from 2,612 to
4,020 with no order by site (fixed sites 3,286 and 3,512, new sites 2,612, 3,676 and 4,020).

spare-f also passed the floorplan check (``make flow-check``), the route check (``make flow-route-check``: 0 router
violations, 0 unrouted nets) and ``make spare-power`` (0.62 uW at TT, 0.01% of the block).

Station regions
---------------

spare-g is spare-f's script with the test regions. The placement log::

    Station region station_se: 1 box, 768 cells, type EXCLUSIVE
    Station region station_nw: 1 box, 768 cells, type EXCLUSIVE
    Spare cells: station_se       logic site  175.50   39.55, 24 cells
    Spare cells: station_nw       logic site  154.98   94.64, 24 cells
    Spare cells: 34 clusters, 832 cells, 86.43 um2, free rows within 47.4 um of a spare flip-flop

Both boxes overlap macros (the feature SRAMs and the first stack of the NW arm), which the script handles like any
other box. Every cell of the regions stayed inside its box (774 and 786 with the repair's buffers), no spare lies
in a box, and the ``feature`` cluster, whose site falls inside ``station_se``, moved to the rows just above it. The
station registers lie at most 26.1 um (SE) and 22.7 um (NW) from a spare flip-flop (a scratch script on the
routed database), and the greatest distance of any register is 47.0 um, in the SE arm's upper strip, since the free
area gets 5 clusters instead of 7. The layout report, the floorplan check and the route check passed.

.. image:: spare_regions.png

Legality
--------

A scratch script, not committed, checked the spares of spare-c, spare-f and spare-g on the final database: every
spare is FIRM, on the sites of a row and in its orientation, overlaps no other cell, no macro with its halo, no
placement blockage and no station box, and every cluster holds exactly the cells of its mix. It found nothing on
these layouts and failed on a copy of spare-c with one spare moved into a bank's pin halo and one moved off the
site grid (5 errors), and with one more XOR2xp5 asked of each mix (a further 34 errors). The placer's own
``check_placement`` passed on spare-f and spare-g and failed on the same bad copy.

Failed and not checked
----------------------

- ``make hold-classes`` failed on spare-e (3 buffers) and spare-f2 (6 buffers) with "reaches no endpoint": the
  router's repair put these hold buffers in bank channel 0, ten cells upstream of ``u_act_buf.g_bank[0]``'s write
  data pins (``wd_in[49]``, ``wd_in[33]``), and the sorting follows 8 cells. Both layouts meet hold. The check passed
  on spare-c, spare-c2, spare-d, spare-f and spare-g. Whether the bank clusters in these 2.2 um channels make such
  buffers more likely was not found out; it did not occur in the two runs with the fixed sites, which had a bank
  cluster in the same channels.
- spare-e failed the layout report on the SRAM clock-pin slew (62.6 ps against 60 ps). The rule of 77b62e7 followed,
  and spare-g passed.
- No layout with another column count was built, since the macro script takes three weight macros per column, so
  eight columns only. The derivation was exercised at eight columns, with and without the test regions.
- The station regions are a test set. The regions that will hold the stations, and their effect on the bus hops,
  were not tried. spare-g's timing is given above, but no bus-hop report was made.
- The sign-off command, its early run, the equivalence of the routed netlist, the scan-shift simulation, the bus
  hops and the hand-off views were not run on these layouts. CI was not run.
- The README still gives release 1.3's spare figures (route-7 and eco-1).
