grade-1: release 2.0 at the 1.5 GHz grade, and the RTL placed at 666.7 ps
=========================================================================

Before any change for the 1.5 GHz grade we timed release 2.0's layout (route-8, the GDS and DEF that signoff-8
rebuilt from commit 9be92e3) at an engine period of 666.7 ps, and built the current RTL at that period. The grade
keeps every other limit: SS at 0.63 V and 100 C with 5% OCV, 22 ps setup and 8 ps hold uncertainty, hold also at
FF, and the port budgets in ns.

Runs
----

- The sign-off command's slack check on route-8 with each grade's configuration,
  ``signoff run signoff/hokkaido_nr_1g5.toml --only slack -D layout=ROUTE8`` and the same with
  ``signoff/hokkaido_nr.toml``, 4 jobs each, at commit e41bd84.
- ``scripts/slack_classes.tcl`` on route-8's DEF with the sign-off run's SS and FF parasitics, which sorts every
  endpoint under 0 ps into the classes below.
- Synthesis at 666.7 ps and the whole flow at that period (``make flow-final`` with ``CLK_PERIOD_PS=666.7``, 8
  threads, about 5 minutes) at commit 71c0684. We call this layout grade-1A. The classes were sorted on its
  placement (ideal clocks, the placement's wire estimate) and its slack taken by the sign-off command.

Release 2.0 at 666.7 ps
-----------------------

The 1.35 GHz configuration gives route-8 exactly signoff-8's figures (+29.8 ps setup at SS, +5.5 ps hold at FF),
so the constraints with the period as a variable time the layout as before. At 666.7 ps the slack check fails
``setup/func/SS``::

    fail setup/func/SS: -0.044189 ns (at least 0), u_gate_unit.g2_nx[1][0]$_DFF_P_/QN to u_gate_unit.g3_d[1][9]$_DFF_P_/D;
         349 of 47374 endpoints miss, by 5.717 ns in all
    figures: period_ns=0.6667 setup_slack_ns=-0.044189 hold_slack_ns=0.005478

Hold at FF and both checks in shift mode pass. The class script counts 363 endpoints, since it also counts the
clock gates' enables and the output ports, which the sign-off command reports as items of their own.

==========================================  =========  =========  ==============================================
Class                                       Endpoints  Worst ps   Worst path
==========================================  =========  =========  ==============================================
Feature and gain ports                      12         -45.6      ``gain_tready`` to ``u_gain_out.several``
Gate unit arithmetic                        117        -44.8      ``g2_nx[1][0]`` to ``g3_d[1][9]``
Column MAC and adder tree                   220        -43.8      column 0, ``b_weight[36]`` to ``c_product[9][10]``
Other (sequencer)                           3          -26.9      ``weight_row[0]`` to ``next_word[9]``
SRAM inputs                                 10         -25.7      ``u_sequencer.beat[4]`` to activation bank 2's ``wd_in``
Clock gating                                1          -11.2      ``u_gain_out.gain_space[1]`` to a gate's enable
SRAM outputs                                0          --
Bus hops and hub paths                      0          --
AHB-Lite side                               0          --
==========================================  =========  =========  ==============================================

Every failing class misses by less than the 74 ps that the period lost, so route-8 was built with no more margin
than 1.35 GHz asked for. The port class is the budget that stays in ns: 330 ps of input delay leaves 336.7 ps of
the period where it left 410.7.

The RTL at 666.7 ps
-------------------

Synthesis at 666.7 ps gave 64,730 cells (63,667 at 740.7 ps) with the same 21,666 registers, and estimated the
clock missed by 2 ps on ``gain_tready`` into ``u_gain_out.gain_space[6]``. On grade-1A's placement no endpoint
misses setup in functional mode. The whole flow then closed with the flow's own final report at +21.9 ps setup at
SS and +7.8 ps hold at FF, with 12 global-route edges over the reserve (all with free tracks) and no router
violation. The sign-off command's slack check on grade-1A:

=======================  ===================  ===================
Figure                   1.5 GHz (666.7 ps)   1.35 GHz (740.7 ps)
=======================  ===================  ===================
Setup at SS, functional  +28.6 ps             +102.6 ps
Hold at FF, functional   +5.4 ps              +5.4 ps
Setup at SS, shift       +139.0 ps            +213.0 ps
Worst setup endpoint     a clock gate enable  the same
SLVT share of cells      11.4%                (one layout)
=======================  ===================  ===================

So no class needs RTL pipelining or a floorplan move: the paths close by synthesis at the grade's period (more
SLVT cells and larger drives) and the flow's own repair. The plan in the specification's section Speed grades
takes that route.

What failed or was not run
--------------------------

Two of the project's own checks failed on grade-1A. ``make layout-report`` found five clock pins over the flow's
60 ps clock-path limit at the slow corner, all behind one one-wide clock gate (``clockgate$_1177``, 64.5 ps at
``u_gate_unit.out_vector[175]``), where the placement's estimate had read 53.5 ps. ``make hold-classes`` lost 17
hold buffers that sit in chains longer than its search depth of eight cells. Both are taken up in the plan. The
bus report and the other own checks ran, but we did not judge grade-1A with them; the release layout's figures are
in its own record. The sign-off command's other checks were not run on route-8 at 666.7 ps.
