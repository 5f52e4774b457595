route-5: the final layout of the fixed bridge
=============================================

``make flow-final`` at commit 74b6222, the bridge with its registered crossing reset and the ``clk`` side held
until both ``cross_rst_bus`` and the copy are low (*Hokkaido-NR design review*, R3-2). Outline, grid, pins and
flow settings are unchanged from route-3. Synthesis and the layout took 3.5 minutes on eight threads, and the
clean checkout of the release run (commit 64c642f) rebuilt the same layout.

Slack in ps, setup at the slow corner and hold at the fast one, from the flow's reports:

=================================  ==========  ==========  ==========  ========================
Stage                              Setup clk   Hold clk    Hold hclk   TNS
=================================  ==========  ==========  ==========  ========================
Clock tree, before repair          -5.1        -53.2       -15.0       setup -9, hold -18,316
Clock tree, after repair           +8.7        +11.9       +12.0       0
Global route, after repair         +23.5       +12.0       +12.0       0
Final, extracted                   +29.3       +9.2        +11.6       0
=================================  ==========  ==========  ==========  ========================

The two extra gates of the fix moved the placement as a whole, as any change of the netlist does. Hold repair put
in 13,943 buffers after the tree and 2,690 at global route, about 2,500 more than in route-4, and setup at the
slow corner came out 11 ps lower. Global route left no gcell edge over capacity, and detailed routing ended with
no violation. A fresh run of the router's checker finds none (``make flow-route-check``).

From ``make layout-report`` on the final database:

===================================  ============================================
Figure                               Value
===================================  ============================================
Logic cells (no fill or taps)        88,111
Cells and taps / free area           15,083 / 24,446 um2 = 61.7%
Regions                              NW 59.1%, SW corner 65.5%, SE 59.0%
SLVT                                 6.9% of cells, 3.6% of cell area
``clk`` latency, slow corner         332.2 to 375.4 ps at registers, skew 43.1 ps
``clk`` latency, fast corner         200.1 to 225.4 ps at registers, skew 25.3 ps
Worst clock-pin slew                 54.7 ps slow, 45.3 ps fast (an SRAM clock pin)
===================================  ============================================

``make bus-hops`` closes all 30 hops at the slow corner. The tightest is the write-back from the SE down station
to column 3 at +80.9 ps (``bus_plan.rst``).
