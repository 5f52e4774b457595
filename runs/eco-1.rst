eco-1: the lost-write flag as a metal-only change on route-7
============================================================

Release 1.3 adds LOAD.LOST (*Hokkaido-NR interface*, section Lost-write flag) to release 1.2's routed layout,
route-7, in the metal layers alone. The RTL change is ``eco/lost_write_rtl.patch`` and the bench change
``eco/lost_write_bench.patch``, both applied to copies in ``build/eco/src`` by ``make eco-patch``. The layout change
is ``eco/lost_write.tcl``, run by ``make eco-layout`` on route-7's final database as make rebuilds it, and the
flow's final report and GDS then make the variant ``lost_write``. eco-1 is that variant at commit 26b7727. Its
sign-off configuration is ``signoff/hokkaido_nr_lost_write.toml``.

Plan
----

The change needs three registers, because the first sizing of release 1.2 was wrong (*Hokkaido-NR design review*,
R4-1 to R4-4): LOST, PENDING and PENDING_LATE, and 15 gates. Before the route the plan counted the nets whose
pins change, which sets the goal ``nets_rerouted`` at 35:

- 18 new nets, the outputs of the used spares and the new scan link;
- 17 existing nets: six sources (``cross_rst_hclk``, ``bus_rst``, ``cap_valid``, ``cap_load`` and ``cap_bad`` by
  their registers' QN, the write pointer's clock-gate enable and the OR4 of the pointer compares), LOAD[2]'s
  present driver, two ``hclk`` leaves, two scan-enable nets, two scan links whose next SI moved, and the tie nets of
  the two clusters.

Every other net was to keep its wires, and M8, M9 and their vias, the cells, their places and the fill were to
stay as they were.

Mapping
-------

The script finds each net by query and prints what it found and used (``6_0_eco.rpt`` of the variant)::

    read: cross_rst_hclk_n _011904_, bus_rst_n _011910_, cap_valid_n _011912_, cap_load_n _011874_, cap_bad_n _011907_
    read: push or reset _055725_ (ENA of clockgate$_1), not empty _055726_, LOAD[2] before the change net1749 (into output1749)
    clock: 13 free-running hclk leaves, 481 hclk registers
    clock: spare_bridge_sdfhx1_1 on clknet_leaf_12_hclk, 6.9 um from its buffer
    clock: spare_bridge_sdfhx1_0 on clknet_leaf_12_hclk, 8.4 um from its buffer
    clock: spare_crossings_sdfhx1_1 on clknet_leaf_21_hclk, 6.3 um from its buffer
    scan: u_ahb_bridge.u_write_fifo.mem\[0\]\[5\]$_DFFE_PP_ -> spare_bridge_sdfhx1_1 -> spare_bridge_sdfhx1_0
          -> u_ahb_bridge.u_write_fifo.mem\[0\]\[4\]$_DFFE_PP_
    scan: u_ahb_bridge.cap_addr\[14\]$_DFFE_PP_ -> spare_crossings_sdfhx1_1 -> u_ahb_bridge.cap_addr\[13\]$_DFFE_PP_

The mapping table, by function, spare and inputs, is in *Hokkaido-NR block specification*, section Sizing case and
the lost-write change. The report's ``map:`` lines give the same with every pin's net, for example::

    map: lost | spare_bridge_sdfhx1_1 (SDFHx1_ASAP7_75t_L) | CLK=clknet_leaf_12_hclk, QN=eco_lost_write_lost_n,
         D=eco_lost_write_lost_next, SE=scan_en_0_1, SI=_014369_
    map: load_read | spare_bridge_nor3xp33_0 (NOR3xp33_ASAP7_75t_L) | A=_011912_, B=_011874_,
         C=eco_lost_write_cap_bad, Y=eco_lost_write_load_read
    map: LOAD[2] | spare_bridge_ao22x1_0 (AO22x1_ASAP7_75t_L) | A1=eco_lost_write_lost_read, A2=spare_bridge_high,
         B1=net1749, B2=spare_bridge_high, Y=eco_lost_write_load_bit2

The layout report counts 16 spares in use in the bridge cluster and 2 in the crossings cluster, and 107 idle spare
flip-flops, the nearest of which is still at most 41.3 um from every register. The chain trace finds the three new
registers on chain 0, which grows from 463 to 466 and no longer inverts, and the shift simulation passes all 16
chains.

.. image:: eco_change.png

The picture (``make eco-picture``, ``scripts/change_picture.py`` on the variant's DEF) shows the 35 routed nets by
layer over the cells they reach. The bridge cluster is at the left, at x = 117 to 123 um on the bottom edge, and the
crossings cluster at the right, at x = 152 to 158 um.

Route and layers
----------------

The incremental global route takes the touched nets, whose wires are destroyed first. For the detailed route
every other net is made a special net, whose wires the router keeps, and is made ordinary again after it. The
router ended with 0 violations, and ``detailed_route -check_only`` on the restored database found none.
``make eco-layers`` counts the routing shapes that changed against route-7's DEF::

    nets with changed routing: 35 signal, 0 special
    layer      removed    added          via      removed    added
    M2             200      286          VIA12        125      163
    M3             161      265          VIA23        153      257
    M4              69      126          VIA34         59      144
    M5              33       90          VIA45         29       81
    M6               4       19          VIA56          7       32
    M7               0        3          VIA67          0        6

M1, M8 and M9 and the vias above M7 are unchanged. The sign-off's frozen check agrees::

    PASS  frozen       11 of 11 items passed
            pass ports: 0 changes
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 3 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

Timing of the change
--------------------

``make eco-flag-paths`` times the change's own endpoints in four sessions, one a mode and corner, on the variant's
SPEF. The worst of each:

==============================================  ===========  ===========  ==========  ==========
Endpoint                                        Setup SS     Setup FF     Hold SS     Hold FF
==============================================  ===========  ===========  ==========  ==========
LOST, PENDING, PENDING_LATE D (func)            +4,351       +4,652       +118.0      +53.6
``ahb_hrdata[2]`` (func)                        +2,329       +2,519       +215.5      +108.1
scan links into and after them (shift)          +9,816       +9,896       +50.2       +17.7
==============================================  ===========  ===========  ==========  ==========

Figures in ps. The port's setup path starts at ``cap_fetch``, not at the flag. The tightest is the hold of
PENDING_LATE's scan input at FF, 17.7 ps with the crossings cluster's buffer in the link.

Before and after
----------------

==================================  ======================  ======================  ===================
Figure                              route-7                 eco-1                   Run
==================================  ======================  ======================  ===================
Setup ``clk`` SS                    +40.1 ps                +40.1 ps                sign-off slack
Hold FF (worst of both clocks)      +7.0 ps                 +7.1 ps                 sign-off slack
Flow's hold ``hclk`` FF             +8.3 ps                 +8.3 ps                 final report
Static IR VSS                       2.15%                   2.15%                   sign-off ir
Hold buffers                        3,158                   3,158                   ``make hold-classes``
Spares in use                       0                       18 (3 flip-flops)       ``make layout-report``
Chain 0                             463, inverting          466, not inverting      ``make scan-shift``
Bus hops                            30 of 30                30 of 30                ``make bus-hops``
Spare leakage at TT                 0.62 uW                 0.61 uW                 ``make spare-power``
==================================  ======================  ======================  ===================

The sign-off figures in this table come from a trial run of the sign-off command on eco-1 with its layout checks
(size, structure, crossings, equivalence, rtl, frozen, placement, macros, grid, routing, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions), all of which passed. The whole sign-off of
the change from a clean checkout is signoff-6, in ``signoff-6.rst``.

Failed attempts
---------------

- The first route of the change left PENDING_LATE's scan link with 3.7 ps of hold at FF, from ``cap_addr[14]`` on
  a gated branch into a register on another leaf 35 um away. The flow keeps 8 ps at every endpoint, so the script
  now puts the crossings cluster's BUFx2 into that link (17.7 ps after).
- The first route also moved wires of three nets it had not touched (``_010801_``, ``_028028_``, ``net3840``), by a
  track or a jog. ``dont_touch`` on every other net changed nothing, routing the touched nets first
  (``-first_nets``) left one (``_067688_``), and holding every other net as a special net for the route left none.
  The sign-off counted 38 rerouted nets on the first route.
- The chain trace and the layout report of release 1.2 refused spares on a chain or on a net. Both now take a
  spare whose clock pin is on a clock, or that drives a net, as in use, and hold it to the rules of the design's
  own registers. Release 1.2's layout gives the same figures as before.
- The equivalence tool found no relation between the registers of the changed netlist and of the patched RTL's
  synthesis within its budget, since the three registers are named as spares. ``make eco-equivalence`` names them
  after their RTL registers in a copy of the netlist, as the change's map gives them, and both steps then hold.

Not checked
-----------

- The change was routed once, at the router's default seed. No DRC seed other than the sign-off's default draw was
  run on it.
- The scan enable of the three new registers comes from the previous register's branch of ``scan_en``; the
  slack of ``scan_en`` itself in mode ``shift`` is in the sign-off's slack check only.
- The formal check rests on four assumptions on the resets, stated in *Hokkaido-NR interface*, section Lost-write
  flag. A weight write popped in the false-set window and still on its way to its macro is argued, not simulated.
