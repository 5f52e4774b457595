route-3: the fixed outline, H = 190.08 um
=========================================

``make flow-final`` at commit 3955885 (outline at H = 190.08 um, the reworked grid of route-2, a soft keep-out of
four rows along the notch edges that carry the stream ports), about five minutes on eight threads. A clean clone
in CI gives the same placement figures.

Slack in ps, setup at the slow corner and hold at the fast one, from the flow's reports:

=================================  ==========  ==========  ==========  ========================
Stage                              Setup clk   Hold clk    Hold hclk   TNS
=================================  ==========  ==========  ==========  ========================
Clock tree, before repair          -96.0       -39.4       -14.5       setup -101, hold -12,431
Clock tree, after repair           +16.1       +11.9       +12.0       0
Global route, after repair         +52.1       +12.0       +12.0       0
Final, extracted                   +54.1       +8.0        +11.7       0
=================================  ==========  ==========  ==========  ========================

Hold repair put in 12,632 buffers after the tree and 3,123 at global route. Before repair only 1,819 endpoints
missed hold at the fast corner; the rest of the buffers lift paths to the 12 ps margin, most of them scan paths
from one flip-flop's QN to the next one's SI, whose hold at the fast corner is up to 15 ps. Detailed routing ended
with no violation, and a fresh run of the router's checker finds none.

From ``make layout-report`` on the final database:

===================================  ============================================
Figure                               Value
===================================  ============================================
Logic cells (no fill or taps)        87,150
Cells and taps / free area           15,015 / 24,446 um2 = 61.4%
Regions                              NW 59.2%, SW corner 64.5%, SE 59.4%
SLVT                                 8.6% of cells, 5.1% of cell area
``clk`` latency, slow corner         345.8 to 387.6 ps at registers, skew 41.8 ps
``clk`` latency, fast corner         207.7 to 230.9 ps at registers, skew 23.2 ps
Worst clock-pin slew                 54.6 ps slow, 45.6 ps fast (an SRAM clock pin)
===================================  ============================================

Global route reported one gcell edge one track over its adjusted capacity, with free tracks, in the hub at
(138.5, 38.8) um. The first attempt at this outline had its one such edge at the inside corner of the notch, where
the stream nets and the corner's logic met in the top rows; the soft keep-out moved it away. The flow now lets
such edges pass to the detailed route, whose own markers judge the result.

A partial sign-off run (``--only layout,decks,timing``) on this layout passed placement, grid, macros, LVS,
electrical, parasitics, slack (42 of 42), corners, routing, exceptions, clocks, constrained and SDC. Its drc and
ir checks failed only on their stale pending rows: the deck found no M6.W.2 marker in its 156 windows, and the
worst static drop is 2.10% on VDD and 2.15% on VSS at 216.8 mW::

    FAIL  drc          3 of 4 items passed, 1446 s
            fail pending/rule/M6.W.2: nothing fails under the pending row hokkaido_nr:drc:rule/M6.W.2: remove the row
    FAIL  ir           2 of 3 items passed, 1990 s
            fail pending/drop/VSS: nothing fails under the pending row hokkaido_nr:ir:drop/VSS: remove the row

Both rows are removed. The whole sign-off of this layout is signoff-2.
