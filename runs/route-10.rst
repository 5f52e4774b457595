route-10: the layout with the SRAM check derate
===============================================

route-10 is the whole flow at commit d215240, where the constraints of both modes gained a check derate on the two
fakeram masters and lost the dead budget of ``scan_en``, and the routed hold repair dropped its extra 4 ps at the
SRAM inputs. RTL, floorplan, stations, spare clusters and every other flow setting are route-9's. It was built in a
working copy with d215240's constraints and flow (8 threads) and again from a clean checkout of f9dfa96 for
signoff-10, which gave the same DEF.

The SRAM check derate
---------------------

The constraints gave the fakeram masters ``set_timing_derate -cell_delay`` of 0.90 and 1.10. The timer scales a
setup or hold time only by the ``-cell_check`` derate, so the macros' clock-to-output carried the 10% and their
input checks did not. The sign-off's hold report of route-9 showed ``library hold time`` 0.0500 at every SRAM input.
With ``-cell_check`` 1.10 early and late added, the same report reads 0.0550::

    0.0080    0.2071   clock uncertainty
   -0.0109    0.1963   clock reconvergence pessimism
    0.0550    0.2513   library hold time
              0.2513   data required time
             -0.2558   data arrival time
    0.0046   slack (MET)

That path is route-9's worst hold with the new constraints (derate-1: the sign-off command's slack, sdc,
constrained and exceptions checks of both grades on route-9, all passed). It runs from ``u_gate_unit.state[1][408]``
to ``wd_in[40]`` of time-state bank 1 at FF.

``scan_en`` is held by case analysis in both modes, so its input delays were never used by the sign-off. The layout
flow leaves the enable free after the tree, so that shift paths get hold repair, and there its budget of 30% of the
period with a minimum of 0 was live. route-10's flow no longer sees a budget on it. The port class of hold buffers
fell from 335 to 163, but which of the removed buffers stood on ``scan_en``'s paths was not traced.

Figures
-------

Slack is the sign-off command's slack check (ps, SS for setup, FF for hold unless named); derate-1 and the
route-10 column come from ``--only slack,sdc,constrained,exceptions`` runs of both configurations, and signoff-9 is
route-9's whole run with the old constraints. The layout figures come from ``make layout-report``,
``make hold-classes`` and ``make bus-hops`` of signoff-10 for route-10, and from ``runs/route-9.rst`` for route-9.

============================================  ====================  ==================  ====================
Figure                                        route-9, old SDC      route-9, new SDC    route-10
                                              (signoff-9)           (derate-1)
============================================  ====================  ==================  ====================
Setup, ``clk`` at 666.7 ps                    +23.1                 +23.1               +28.3
Setup, ``clk`` at 740.7 ps                    +97.1                 +97.1               +102.3
Hold at FF                                    +6.0                  +4.6                +3.4
Hold at SS                                    +15.3                 +15.3               +12.3
Shift setup, 1.5 GHz configuration            +157.7                +157.7              +163.8
SRAM inputs, setup at 666.7 ps                not read              +51.0               +28.3
SRAM inputs, hold at FF                       +9.6 (R6-3)           +4.6                +5.6
SRAM input hold time in the report            50 ps                 55 ps               55 ps
Flow's final setup at 666.7 / 740.7 ps        +18.2 / +92.2         (same layout)       +20.8 / +94.8
Flow's final hold at FF, ``clk`` / ``hclk``   +7.8 / +8.0           (same layout)       +5.0 / +8.4
Global-route edges over the reserve           12                                        7
Router violations                             0                                         0
Logic cells (spares, fill, taps apart)        75,083                                    75,216
Logic cell area, um2                          13,718.7                                  13,663.2
Hold buffers                                  3,312                                     3,125
- SRAM inputs                                 2,309                                     2,341
- functional                                  592                                       566
- ports                                       335                                       163
- scan hops                                   74                                        55
- crossings and resets                        2                                         0
Utilization NW arm / corner / SE arm (die)    56.9 / 58.6 / 56.9                        57.0 / 59.5 / 54.9
Utilization, whole L                          57.6%                                     57.4%
SLVT share of logic cells                     10.4%                                     10.4%
Greatest register distance to a spare FF      47.0 um                                   46.5 um
Worst clock-pin slew at SS                    54.7 ps                                   57.0 ps
Register latency at SS, skew                  317 to 371, 53                            343 to 387, 44
Tightest bus hop, setup at 666.7 ps           +79.1                                     +82.7
Tightest hub path, setup at 666.7 ps          +70.8                                     +71.4
Worst bus hop hold at FF                      +9.2                                      +8.5
============================================  ====================  ==================  ====================

route-10's worst setup at 666.7 ps is an SRAM input, ``wd_in[49]`` of time-state bank 2, where route-9's was a
column's product register (+23.1 ps) and its SRAM inputs kept +51.0 ps. The worst hold at FF, +3.4 ps, runs from
the port ``scan_in[5]`` (minimum input delay 0) to the scan input of the first register of chain 5,
``u_ahb_bridge.u_write_fifo.read_data[12]`` on ``clk``, and the next is ``gain_tready`` into the gain output's
counter (+4.4 ps). The flow's own extraction read +5.0 ps as the worst hold on ``clk``. The SRAM inputs keep +5.6 ps
of hold at FF with the 55 ps check.
The worst clock-pin slew, 57.0 ps at the clock pin of activation bank 2, is under the 60 ps limit.

What was not run
----------------

The bad cases of the project's checks ran in CI trials only, not on the clean checkout. The sign-off figures of
the whole runs at both grades are in ``signoff-10.rst``.
