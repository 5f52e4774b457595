stations-2: bus stations held at the arm mouths, three trials
=============================================================

Up to release 1.3 no placement constraint held the bus stations, and the placer left the down stations in the
corner, 43 to 66 um from the arm mouths where the plan of record puts them. ``flow/stations.tcl`` now gives each of
the six bus register groups an exclusive region before global placement (*Hokkaido-NR bus plan*, section
Stations). The trials ran the whole flow at commit c960b08 (the lost-write flag in the RTL, spares at their old
fixed sites) with the script at three settings, each in its own build folder, beside r20a, the same RTL with no
regions. A stations-1 trial at route-4 had held the stations in regions that covered the corner and the first
40 um of each arm, and global placement stopped for lack of rows (``route-4.rst``). Boxes sized for one station
each leave the rest of the corner free, and every trial placed and routed.

=====  =======================  =======  ======  =====  =====  ========  ==========  ======  ===========
Run    Boxes                    Density  Gap um  Setup  Hold   GR edges  GR wire mm  Bus     Hold
                                                 SS     FF     over                  setup   buffers
=====  =======================  =======  ======  =====  =====  ========  ==========  ======  ===========
r20a   none                     n/a      n/a     +43.8  +8.1   1         933.9       +89.3   3,286
st1    square                   55%      3       +62.7  +8.1   32        1,038.6     +105.2  3,868
st2    square                   45%      5       +25.1  +8.4   5         1,058.3     +112.1  4,112
st3    down stations 2:1        50%      5       +34.5  +8.1   10        1,037.4     +89.6   3,941
=====  =======================  =======  ======  =====  =====  ========  ==========  ======  ===========

Setup and hold are the flow's final report for ``clk`` in ps. GR edges over counts the gcell edges in the global
route's congestion report, each over the router's reserve with free tracks left, GR wire its total wire length. Bus setup is the
tightest of the 30 hops at SS from ``make bus-hops``, hold buffers the total of ``make hold-classes``. Every trial
ended with no router violation and every hop closed at SS.

In st1 the global route's 32 edges over the reserve lay on the NW down station's east edge (21), the SE down
station's west edge (8) and beside the launch box (3), by the router's own count of 34 at its last pass: the 668
wires of a down station came in and went out through the two sides of a small square. st2 spread the cells more
thinly and cut the edges to 5, but left the boxes square. st3 keeps 50% and makes each down station's box twice as
long along its mouth as across it, so that its inputs come in from the hub on one long side and its outputs leave
across the mouth on the other. It ended with 10 edges, and its setup slack, 34.5 ps, lies between the other two.
The worst paths of st2 and st3 are inside column 0 (a weight register into the product register, and the state
register into the write-back landing register), not on a bus, so the spread of setup slack between the trials is
the placement's own and not the boxes'. The flow keeps st3's settings.

Held stations move wire from the column hops into the launch hops. The hops from the launch register to the two
down stations carry 151.8 mm of wire in st3 against 66.2 mm in r20a, where the placer had spread the launch
register and both stations over the middle of the corner, and the whole global route grows by 11%. The NW down
station's box stands at the west end of the corner's free stretch of the NW mouth, since the state and activation
banks fill the corner west of x = 88.5 um, and the SE down station's box stands below the feature SRAMs.

The hold buffers rose by 655 from r20a to st3, most of them (564) at the SRAM inputs of the activation and state
banks, where the gate unit's output and state registers now stand nearer those macros' pins. The hold classes are
taken up at their causes in ``hold-2.rst``.

Not checked: the trials ran no sign-off step, no scan-shift, four-state or equivalence check, and no layout report
beyond st1's, whose regions hold 54.7 to 61.2% of their area in cells and whose corner stands at 61.7% of its core
area. In st1 the spare cluster ``corridor_east`` stood inside the NW down station's region, which the floorplan
check now fails (design review R5-1). Each setting ran once, so the spread between repeated runs of one setting
was not measured.
