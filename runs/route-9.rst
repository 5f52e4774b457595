route-9: the candidate layout of release 3.0
============================================

Release 3.0 was built again with the SRAM macros' check derate as route-10 (``route-10.rst``).

route-9 is the whole flow at the 1.5 GHz grade: synthesis and layout with the engine clock at 666.7 ps, release
2.0's RTL, floorplan, stations and spare clusters, and one change in the tree stage, where a one-wide clock gate
whose registers see more than 45 ps of clock slew goes up a size (the specification's section Speed grades). It is
the trial's grade-1C (``grade-1.rst``), built at commit fe9a879 in the working copy (8 threads, 5 min 18 s), and
built again from a clean checkout of e7fbd99 for the release's sign-off, which gave the same DEF.

Figures
-------

Slack is the flow's final report with the project's constraints read again at each grade's period, in ps. The
rest comes from ``make layout-report``, ``make hold-classes`` and ``make bus-hops`` on route-9, which time at
666.7 ps. Release 2.0's layout is route-8, built at 740.7 ps.

==========================================  ==================  ==================
Figure                                      route-9 (3.0)       route-8 (2.0)
==========================================  ==================  ==================
Setup at SS, ``clk``, at 666.7 ps           +18.2               -44.2 (grade-1)
Setup at SS, ``clk``, at 740.7 ps           +92.2               +21.5
Hold at FF, ``clk`` / ``hclk``              +7.8 / +8.0         +7.8 / +8.1
Global-route edges over the reserve         12                  34
Router violations                           0                   0
Logic cells (spares, fill, taps apart)      75,083              72,770
Logic cell area, um2                        13,718.7            13,477.5
Hold buffers                                3,312               2,222
- scan hops                                 74                  59
- SRAM inputs                               2,309               1,200
- functional                                592                 801
- ports                                     335                 161
- crossings and resets                      2                   1
Utilization, NW arm / corner / SE arm       56.9 / 58.6 / 56.9  56.9 / 56.9 / 55.9
Utilization, whole L (die less macros)      57.6%               56.6%
SLVT share of logic cells                   10.4%               6.9%
Spare cells, flip-flops, in use             832, 110, 0         832, 110, 0
Greatest register distance to a spare FF    47.0 um             47.1 um
Worst clock-pin slew at SS                  54.7 ps             56.5 ps
Register latency at SS, skew                317 to 371, 53      326 to 394, 68
Tightest bus hop, setup at SS               +79.1 at 666.7 ps   +91.6 at 740.7 ps
Worst bus hop hold, FF                      +9.2                +12.9
==========================================  ==================  ==================

route-8's row at 666.7 ps is the sign-off command's figure from grade-1. The tightest hops are again the
write-back from the NW down station to columns 6 and 7 (+81.0 and +79.1 ps) and from the SE station to column 2
(+79.7 ps), where the q8 logic stands between the station and the landing register. The tightest hub path is the
hub input register into the gate unit, +70.8 ps at 666.7 ps. The 75,083 logic cells are 8.4% under the plan's
estimate of 82,000, and 2,313 more than route-8's, of which 1,090 are hold buffers and most of the rest come from
synthesis at the shorter period (64,730 cells against 63,667).

The tree stage took two clock gates of the gate unit's output vector up to ``ICGx2`` after the repair (52.1 and
53.5 ps by the placement's estimate). Before that fix the same flow (grade-1A) left five clock pins at 64.5 ps when
routed.

Hold buffers
------------

The hold buffers rose by 1,090 against route-8, 1,109 of them at the SRAM inputs and 174 at the ports, while the
functional class fell by 209. Two causes show in the logs and reports. Synthesis at 666.7 ps gives 10.4% of the
cells in SLVT (6.9% in route-8), so the short paths into the SRAMs and from the input ports are faster, and the
worst SRAM input before repair is -32.3 ps. And the SRAM clocks climb less: the tree stage takes an SRAM's clock
buffer higher up only while its inputs keep 60 ps of setup slack at SS, and at 666.7 ps fewer of them do, so its
log shows 39 climb steps against 56 in route-8. The buffers add 243.8 um2, 1.8% of the logic area. Hold meets its
margins (+12.9 ps worst at the SRAM inputs by the flow's extraction).

What was not run
----------------

Only the flow's own reports and the project's checks above were run in the working copy. The sign-off figures at
both grades are in ``signoff-9.rst``. The bus plan's figures come from the same ``make bus-hops`` run.
