spare-1 and route-7: spare cells in the base layers
===================================================

Release 1.1 carried no spare cells, so any functional change needed every mask again. This record covers the spare
plan of the specification (section Spare cells), the trials that placed it, the measurement of the placement's own
hold repair, and route-7, the layout of release 1.2. The RTL (that of 74b6222), the outline, the pins, the macros
and the grid are those of release 1.1.

Plan against layout
-------------------

``flow/spare_cells.tcl`` places 34 clusters before the first global placement: 32 of the logic mix (24 cells, 3 of
them flip-flops) and 2 of the logic and bus mix (32 cells, 7 flip-flops). The sites were set from route-6's
registers, greedy cover of which gave 22 clusters at a 50 um reach; the plan keeps the data flow's sites instead
(two clusters per logic channel of each arm, the corridor, the bank channels and one per hub unit), which puts
route-6's registers at most 43 um from the nearest site. ``make layout-report`` on route-7::

    logic (no spare, fill, tap, decap)     73495   13625.8
    spare                                    832      86.4
    all                 832    110     86.43 | 34 clusters, 1.13% of the logic cells
    greatest distance from a register to a spare flip-flop 41.3 um
      (u_sequencer.x_current\[243\]$_DFFE_PP_ at 46.1 66.6), reach 50 um: met
    whole_L       13992.1    23171.6    60.4%    24445.8    57.2%

and ``make spare-power``::

    spare cells               832
    spare leakage            0.62 uW
    block leakage           4.523 mW
    spare share              0.01 %

================================  ========================  ==========================
Figure                            Plan                      route-7
================================  ========================  ==========================
Clusters, cells, flip-flops       34, 832, 110              34, 832, 110
Spare area                        86.4 um2                  86.4 um2
Share of the logic cells          1 to 2%                   1.13% of 73,495
Greatest register distance        at most 50 um             41.3 um
Utilization of the free area      at most 62%               57.2% (regions 54.2 to 60.5%)
Hold buffers                      at most 3,570             3,158
Spare leakage at TT               (no target)               0.62 uW, 0.01% of the block
================================  ========================  ==========================

The picture ``spare_sites.png`` (``scripts/spare_sites.py`` on route-7's DEF) shows the clusters in red over the
macros, with every register shaded by its distance to the nearest spare flip-flop: grey within 40 um, orange up to
50 um. No register is beyond the reach.

.. image:: spare_sites.png

Every spare is FIRM with ``dont_touch`` from the first placement to the final database, and the layout report fails
on a spare that is not fixed, drives a net, or has an input off its cluster's tie nets. The floorplan check counts
110 spare flip-flops outside the 16 chains, the chain trace of ``make scan-shift`` counts them apart, and the
shift through all chains passes. The equivalence of the routed netlist with the synthesized one (``make
equivalence-flow``) holds with the spares in it.

Trial runs
----------

The first trial (spare-a) placed the spares as planned and passed the route check, but the layout report failed the
clock-path slew limit: ``sram_clock_buffer_16/A`` read 62.5 ps at SS against 60 ps. The SRAM clock climb after the
tree had moved that buffer's input to a net one level up, far from the buffer, since the nearest register leaf of
an activation bank lies 53 to 58 um from its pin. The climb now goes back where the new net's estimated slew passes
54 ps, which leaves 10% of the limit for the routed wires. In route-7 three climbs, of two weight SRAMs, went back, and
the worst clock-pin slew at SS is 55.8 ps, at an SRAM clock pin.

Hold repair at placement
------------------------

Of release 1.1's hold buffers, 760 came from the placement's repair with ideal clocks. Two runs with the spares in
place, spare-a with that repair as it stands and spare-b with it narrowed to setup (``PLACE_HOLD_REPAIR=0``, which
``flow/place_repair.tcl`` applies), gave these buffers by stage (the router's counts) and by class (``make
hold-classes``):

==================  =======  =========  ========
Buffers             spare-a  spare-b    route-7
==================  =======  =========  ========
placement           820      53         820
after the tree      1,839    2,858      1,870
global route        0        231        454
routed ECO          84       14         14
scan hops           87       128        112
SRAM inputs         1,938    1,884      2,059
functional          324      699        581
ports               394      398        406
total               2,743    3,109      3,158
==================  =======  =========  ========

Without the placement's repair the tree's repair covers those endpoints, but it takes more buffers there (2,858
against 1,839), and global routing adds 231 more, so the total rises by 366. Hold before the tree is judged with
ideal clocks, yet it places buffers where the tree's repair would place about as many and later, so the stock
setting stays (``PLACE_HOLD_REPAIR = 1``). Narrowed to setup, the router's repair still mended 55 endpoints with 53
buffers. Neither trial went through sign-off; route-7 carries the chosen setting.

route-7 is spare-a's placement with the slew bound on the climb. Its global route found two endpoints under 0 ps
(-2.6 ps at an SRAM input) and placed 454 buffers that lifted about 450 neighbouring endpoints to +6 ps, where
route-6's global route had placed none. The total stays below release 1.1's 3,570, and of the classes only the
ports are above it (406 against 401).

Sign-off
--------

A clean clone of commit 444ff1a built route-7 again with the same DEF, netlist and route at every stage as the
trial build, and ``make signoff`` passed the own checks and the whole sign-off: SIGNOFF PASS, 29 passed, setup
+40.1 ps at SS and hold +7.0 ps at FF, 216.1 mW of workload power with 4.550 mW of leakage (signoff-5, record in
``signoff-5.rst``, with the DRC markers by rule of the default draw and of seeds 2 and 3). The release run
followed in the same checkout and passed with 30 checks (release-3).

In an earlier trial, the sign-off's logic, placement and timing checks on spare-a passed as well (structure,
equivalence with the synthesized netlist, crossings, electrical and all 42 slack items). The structure check reports
nothing on the spares, so the ``[[allow]]`` entries that the spares were expected to need are not in the
configuration (section Not checked).

Not checked
-----------

- No metal-only change was made or routed, so the reach and the sizing case are derived, not demonstrated.
- The specification's reach uses the flow's wire estimate, not extracted wires of a change.
- The sign-off command's structure check reports no finding for the spares (their outputs are open and their
  inputs are on driven tie nets), and an ``[[allow]]`` entry by their prefix failed that check in a trial run with
  "2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*". The spares are
  therefore not listed under ``[[allow]]``, and the layout report checks their ties and open outputs instead.
