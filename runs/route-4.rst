route-4: the bridge's registered crossing reset
===============================================

``make flow-final`` at commit 7e0835f, which adds the two-stage synchronizer ``u_cross_rst_sync`` to the AHB-Lite
bridge (*Hokkaido-NR design review*, R3-2). Outline, grid, pins and flow settings are those of route-3. Synthesis
and the layout took 3.5 minutes on eight threads. The testbench then found that this version of the bridge let a
short ``rst_n`` release the FIFO's read side before the write pointers were cleared, so route-5 replaces it.

Slack in ps, setup at the slow corner and hold at the fast one, from the flow's reports:

=================================  ==========  ==========  ==========  ========================
Stage                              Setup clk   Hold clk    Hold hclk   TNS
=================================  ==========  ==========  ==========  ========================
Clock tree, before repair          -36.0       -37.6       -14.6       setup -36, hold -9,912
Clock tree, after repair           +20.3       +12.0       +12.1       0
Global route, after repair         +39.0       +12.0       +12.1       0
Final, extracted                   +40.2       +5.6        +11.4       0
=================================  ==========  ==========  ==========  ========================

Hold repair put in 11,776 buffers after the tree and 2,336 at global route, about 1,600 fewer than in route-3.
Global route left no gcell edge over capacity, and detailed routing ended with no violation. A fresh run of the
router's checker finds none (``make flow-route-check``).

From ``make layout-report`` on the final database:

===================================  ============================================
Figure                               Value
===================================  ============================================
Logic cells (no fill or taps)        85,024
Cells and taps / free area           14,829 / 24,446 um2 = 60.7%
Regions                              NW 59.0%, SW corner 63.7%, SE 58.2%
SLVT                                 7.9% of cells, 4.5% of cell area
``clk`` latency, slow corner         334.6 to 370.8 ps at registers, skew 36.3 ps
``clk`` latency, fast corner         196.2 to 220.2 ps at registers, skew 24.0 ps
Worst clock-pin slew                 50.9 ps slow, 41.4 ps fast (an SRAM clock pin)
===================================  ============================================

Repeat run
----------

The same flow on the same netlist, run again into a scratch folder, gave the same DEF at every saved stage
(global placement, repaired placement, clock tree, detailed route and final, compared without their header
lines) and the same final netlist. A station can therefore move only when the netlist or a setting changes.
Between route-3 and route-4 the stations' centres moved by 1 to 8 um (``bus_plan.rst``, section Stations).

Stations held by regions (failed)
---------------------------------

A trial at this commit held the launch register and the down stations in the corner and the first 40 um of each
arm, and each up station in its arm and the 40 um of corner next to its mouth, as inclusive regions created
before global placement. Global placement stopped at once::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of no region,
    buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0303] Region top-level has no free row area for its instances.

The placer treats every region as a fence, so zones that share the corner with the gate unit and the hub logic
cannot be used. A fence around the station registers alone was not tried, since it would keep them apart from
their output inverters and from the repeaters that repair adds. The stations are therefore left to the timing-driven placer, and the flow holds no
region for them.
