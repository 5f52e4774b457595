place-1: the L floorplan through placement and a first global route
====================================================================

The first full-size layout, from ``make flow-place`` and ``make flow-groute``, on synth-1's netlist. The
outline is the L of a 372.6 x 186.3 um box less its upper-right quarter (52,061.5 um2). H = 186.3 um comes
from the synthesized area: 10,691 um2 of cells, 1,582 um2 more for the scan flip-flops, 12% of both for repair and
the trees, and 276 um2 of taps give 14,022 um2, and 62% of the free area asks for 22,616 um2 of it. The macros
and their halos block 29,582 um2, so 1.5 H^2 = 52,198 um2, rounded to the 0.54 um grid.

Utilization by region, from ``scripts/check_floorplan.tcl`` on the placed DEF (cells, taps and buffers over the
region less macros and halos), CI trial at commit 7ae92a1:

===========  =========  =========  ===========
Region       Cells um2  Free um2   Utilization
===========  =========  =========  ===========
NW arm       3,964      6,609      60.0%
SW corner    5,650      9,262      61.0%
SE arm       3,855      6,609      58.3%
Whole L                            59.9%
===========  =========  =========  ===========

The arms and the corner lie within 2 points of each other (DR-6), and the clock trees bring the whole to about
62%. Slack at the slow corner after placement and repair, ideal clocks (``make flow-slack``)::

    group         setup WNS    setup TNS   hold WNS
    asynchronous      644.7          0.0          -
    clk                25.6          0.0       14.5
    hclk             2154.8          0.0       13.8
    path delay        227.8          0.0          -

An earlier placement read -1,026 ps in the path-delay group: the scan ports were budgeted against both clocks, and
the bound between ``clk`` and ``hclk`` caught the paths from ``scan_in`` to the flip-flops of the other clock.
Each scan port now has the clock of its own chain (chain 0 is the ``hclk`` chain), which cleared it.

Global route of the placed block: 968 mm of wire, 20 gcell edges one track over capacity, 19 of them in the SW
corner around the bank stacks and none in the bus bands. Track use over the macro stacks of the arms, from the
route guides (DR-7):

==================  ====  ====  ====  ====  ====  ====
Band                M2    M3    M4    M5    M6    M7
==================  ====  ====  ====  ====  ====  ====
SE arm bus band     1.9   10.4  7.7   11.1  20.7  10.3
NW arm bus band     1.8   10.5  6.6   11.4  12.6  10.6
==================  ====  ====  ====  ====  ====  ====

M6 carries the buses along the arms at 13 to 21% of its tracks on average over the band, well under the plan's
70% estimate for the first stack alone. The corner's overflow was removed in route-1 by letting grid vias into the
logic channels between the bank stacks.
