hold-5 to hold-11: hold repair before routing
=============================================

route-7, the layout of release 1.2, holds 3,158 hold buffers. Its global route placed 454 of them, for two
endpoints that the repair found under 0 ps (-2.6 ps at a state bank's data input, -1.0 ps at a scan input), where
route-6's global route had placed none. This record finds the cause, changes the global route's repair, and tries
the kit's delay cells on the largest class of buffers, the SRAM inputs. Every run below starts from a fresh
synthesis of commit c960b08 (release 1.3's RTL), and the placement and its repair are those of that commit in all
of them.

The global route's 541 buffers
------------------------------

hold-5 is the flow of c960b08 as it stands. Its global route shows the same pattern as route-7's, with one endpoint
this time (``5_1_grt.log``)::

    Found 1 endpoints with hold violations.
    Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 | ... |  -4.107 |  -4.107 | u_state_banks.g_bank[2].u_sram.u_macro/wd_in[2]
            2 |       3 |     241 | ... |   1.792 |   0.000 | g_arm[0].u_down_station.q[661]$_DFF_P_/D
        final |      47 |     541 | ... |   5.923 |   0.000 | g_column[6].u_column.h_reg[1][17]$_DFFE_PP_/SI
    Inserted 541 hold buffers.

Before the stage's repair, the flow's report on the same global routes (dumped in hold-6, whose stage starts from
hold-5's database) had no hold miss at FF (worst +1.1 ps) and 38 setup misses at SS (worst -32.9 ps, on the state
write-back into the state banks). The repair mends setup first, and it resized 1,981 cells, 1,350 of them to
another Vt. Among them were the three hold buffers in front of ``u_state_banks.g_bank[2]`` ``wd_in[2]``, which the
placement and the tree had put there: the delay cell HB2xp67 became a BUFx3 and two BUFx4 became BUFx2. That took
the pin from +24.1 ps to -4.1 ps.

The miss was mended by iteration 2, and the repair then went on to pad. It placed 541 buffers, and 777 endpoints
rose by more than 0.5 ps, most of which the flow's report put between 8 and 15 ps before. The flow gives the repair
a hold margin just under 0, which ends the padding only as long as no endpoint misses. In route-6 none missed at
this stage, so no buffer was placed there, and in route-7 two did. A repeat of hold-5's global-route stage with
setup and hold repaired in two calls (hold-5b) mended the same miss with 2 buffers, since the setup call mends only
the hold misses that its own sizing makes.

The fix
-------

``flow/global_route_pre.tcl`` now wraps the stage's repair. It passes the hold options of ``ROUTE_HOLD_GRT_ARGS``
(``tools/route_options.mk``), which let the repair mend the misses alone and aim 0.5 ps past the margin, as the
routed repair already does. It also dumps every endpoint's hold and the slack report before the repair
(``5_1_grt_hold_before_repair.tsv``, ``5_1_grt_before_repair.rpt``). The repair is kept: in hold-6 it mended the
miss with 2 buffers. The routed repair then placed 142 buffers where it had placed 30, for the endpoints that the
padding had lifted before, and hold at FF ends at +8.1 ps as before.

The same padding happens after the tree, where misses are always there to start it. hold-7 limited that repair to
the misses too. It saved 405 more buffers, but the routed repair then had 369 to place, the routed layout lost 5.4
ps of setup against hold-6, and with delay cells (hold-11) the routed repair took setup from +45.2 to +4.8 ps while
it placed 367 buffers between standing cells. The padding after the tree absorbs most of what the global routes
change, so it stays.

Delay cells at the SRAM inputs
------------------------------

The SRAM inputs held 1,996 of hold-5's buffers, 774 of them in front of the four state banks, in chains of four
buffers on average and up to six, because these clocks cannot climb the tree for lack of setup slack. The kit's
delay cells HB1xp67 to HB4xp67 give 11 to 40 ps at FF where a BUFx2 gives 12 to 18 ps, at 27 to 37% of its leakage
by the FF library. The platform bars every ``*xp*`` cell, so the repairs after the tree and on the global routes
had none of them, while the placement's and the routed repair had them.

hold-8 let the delay cells into the whole repair call of both stages. The hold buffers fell to 1,850, but the setup repair used them
too, on 1,083 other cells (port buffers among them), and setup at SS fell from +43.3 to +29.9 ps. In hold-10 both
stages repair setup and hold in two calls, and the delay cells are let in for the hold call alone
(``flow/cts_post.tcl``, ``flow/global_route_pre.tcl``, with the cells named in ``HOLD_DELAY_CELLS`` in
``flow/route.mk``). Setup stays at +43.9 ps, and hold-10 is kept. The committed scripts (commit a7137dc) built it
again from the same netlist, with the same DEF after the tree, after the global route and at the end.

Before and after
----------------

Buffers by stage are the repairs' own counts (the tree's and the global route's as setup call plus hold call),
buffers by class come from ``make hold-classes`` on the final database, and slack from the flow's final report on
the extracted layout. Sign-off is ``signoff run --only slack`` on the final DEF.

==========================  =========  =========  =========  =========  =========  =========  =========
Figure                      hold-5     hold-6     hold-7     hold-8     hold-9     hold-10    hold-11
==========================  =========  =========  =========  =========  =========  =========  =========
Global route, misses only   no         yes        yes        yes        yes        yes        yes
Tree, misses only           no         no         yes        no         yes        no         yes
Delay cells, tree and GR    no         no         no         whole      whole      hold call  hold call
Placement                   792        792        792        792        792        792        792
After the tree              1,924      1,924      1,134      892        603        79 + 863   79 + 570
Global route                541        2          161        45         162        64 + 0     94 + 123
Routed repair               30         142        369        152        400        140        367
Scan hops                   103        77         76         71         67         80         78
SRAM inputs                 1,996      1,917      1,582      1,204      1,261      1,288      1,333
Functional                  789        468        432        391        437        400        434
Ports                       398        397        364        184        191        169        179
Total in the layout         3,286      2,859      2,454      1,850      1,956      1,937      2,024
Hold buffer area (um2)      250.1      214.6      178.6      126.6      127.2      135.5      136.0
Hold buffer leakage (uW)    5.17       4.73       4.62       0.53       0.58       0.94       1.15
Block leakage (mW)          4.530      4.529      4.530      4.523      4.520      4.525      4.524
Logic area (um2)            13,652.2   13,616.4   13,582.5   13,545.1   13,547.9   13,538.6   13,538.0
Setup at SS, flow (ps)      +43.8      +43.3      +37.9      +29.9      +29.6      +43.9      +4.8
Hold at FF, flow (ps)       +8.1       +8.1       +8.1       +8.1       +8.1       +8.1       +8.0
Setup at SS, sign-off (ps)  +47.3      +46.9      n/a        n/a        n/a        +46.5      n/a
Hold at FF, sign-off (ps)   +6.8       +6.6       n/a        n/a        n/a        +6.8       n/a
==========================  =========  =========  =========  =========  =========  =========  =========

The SRAM class's worst endpoint was -36.6 ps before repair in every run, and the class ends at +14.7 ps (hold-5),
+14.2 ps (hold-6) and +16.6 ps (hold-10) on the extracted layout. Leakage is at TT, from a copy of the spare-power
script that sums the hold buffers in place of the spares (kept outside the repository). Logic area is the routed
logic cells' area from ``make layout-report``, without the spares. Every run's detailed route and routed repair
ended with no router violation, and every global route with no overflow but hold-8's one edge.

From hold-5 to hold-10 the hold buffers fall by 1,349 (41%) and their area by 114.6 um2, the SRAM class by 708
buffers. The leakage of the hold buffers falls from 5.17 to 0.94 uW, from 0.11% of the block's to 0.02%. Sign-off's hold
at FF is +6.8 ps on hold-10, from ``ahb_hwdata[15]`` into the bridge's write FIFO, as on hold-5 (+6.8 ps, from
``ahb_hwrite``) and against +7.0 ps in signoff-5. hold-6's worst is +6.6 ps, between two registers of column 3
(``d_last`` to ``result_valid``). All 42 slack items passed on all three, in both modes at SS, TT and FF. The
routed repair keeps 8 ps by its own extraction, which read up to 7.3 ps above sign-off on route-6, so a few tenths
of a ps either way are within that gap.

Not checked
-----------

- Only the sign-off command's slack check ran, on hold-5, hold-6 and hold-10. The whole sign-off (DRC, LVS, power,
  IR, the bench on the routed netlist) did not run on any of these layouts.
- The routed netlist's equivalence with the RTL ran on hold-10 alone, on the repeat from the committed scripts
  (``make equivalence-flow``: equivalent).
- Why the repair's padding, once started, lifts endpoints that the flow's report puts 8 to 15 ps above 0 was not
  traced. Its own reading of the wires may differ from the report's.
- route-7's global route was not run again. Its log shows the same pattern (two misses, 454 buffers, worst
  endpoint +6.0 ps after the repair), and hold-5's was traced in its place.
- The SRAM clocks' climb was not changed. The state banks, which take most of the SRAM class, do not climb at all.
- The placement's repair was not changed. It keeps its settings and already uses the delay cells.
