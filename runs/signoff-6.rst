signoff-6 and release-4: release 1.2 and the release 1.3 change from clean checkouts
=====================================================================================

Two clean clones of the repository, each with an empty build folder, ran the sign-off of release 1.3.

- signoff-6: a clone of commit 26b7727 ran ``make signoff SIGNOFF_JOBS=10``. It built synthesis, the layout flow,
  the GDS and the hand-off views, ran the project's own checks of release 1.2 and the sign-off command on
  ``signoff/hokkaido_nr.toml`` with ``--record``, then built the change (``make eco``), ran the change's own checks
  and the sign-off command on ``signoff/hokkaido_nr_lost_write.toml`` with ``--record``.
- release-4: a clone of commit 6aa6ac0, whose code differs from 26b7727 in CI's targets, a picture target and V7
  joining the frozen layers, ran ``make eco`` and ``signoff run signoff/hokkaido_nr_lost_write.toml -j 8 --release``, beside
  signoff-6, in 2 hours 5 minutes.

Both clones built the change's layout bit for bit as eco-1 (the same ``6_final.def``, ``6_final.v`` and
``6_1_fill.odb``), and release 1.2's as route-7.

Release 1.2 in signoff-6
------------------------

The project's own checks of release 1.2 passed, and the sign-off command gave::

    SIGNOFF PASS hokkaido_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_frame_cycles=12288 bench_columns=8 bench_recurrence_cycles=19 synth_cells=63397
      die_area_um2=72261 core_area_um2=71034 cell_area_um2=13712 wire_length_um=7.6643e+05 power_mw=216.14
      period_ns=0.7407 setup_slack_ns=0.040125 hold_slack_ns=0.007045 timed_endpoints=94922 exceptions=14
      excepted_endpoints=524 max_delays_ns=0.7407 frame_cycles_times_columns=98304

Its 17 recorded figures equal signoff-5's, so ``runs/signoff.csv`` kept release 1.2's rows unchanged. The mutant
check drew another sample than in signoff-5 and caught 29 of 30 (the threshold is 85%). The survivor changes the
comparison of ``build_band`` with 66 in the sequencer, which ``make formal-band`` proves can never differ, as in
signoff-4.

The change's own checks in signoff-6
------------------------------------

All but one passed::

    FORMAL LOST WRITE FAIL: the flag proof gave no verdict (exit 124)      (eco-formal, 1,500 s cap)
    eco-formal-bad: the flag without its set term fails the proof with a counterexample
    ECO MUTANTS PASS 15/15 killed
    Verdict: EQUIVALENT (eco-equivalence, both steps)
    ECO FLAG PATHS PASS
    SCAN TRACE PASS: 16 chains
    SCAN SHIFT PASS: 16 chains, 3144 shift cycles
    BUS HOPS PASS: 30 hops
    LAYOUT REPORT PASS
    HOLD CLASSES PASS
    spare leakage            0.61 uW
    VIEWS ABSTRACT PASS

The proof of the flag took 709 s in its first run in the working copy, whose log was not kept, and 1,500 s were
not enough in signoff-6, which ran beside release-4 and a CI trial, 19 processes on 15 cores. With the cap raised to
3,600 s (``ECO_FLAG_TIMEOUT``) it ran again in the working copy beside signoff-6's run of the change, at a load of
about 10, and again gave no verdict::

    prove: exit 0 after 38 s
    cover: exit 0 after 35 s
    FORMAL LOST WRITE FAIL: the flag proof gave no verdict (exit 124)
    cover: 12 cases reached

abc pdr works through the two properties in passes with a time-out for each, and in both runs it was still raising
its frame count (frame 47 after an hour) when it was stopped. The proof is open. The properties of release 1.2's
bridge check and the covers pass in both runs, and the bad case fails at once, as it must.

The change in release-4
-----------------------

Every check passed but ``record``, which had no figures of the change to compare with::

    SIGNOFF FAIL hokkaido_nr_lost_write (not signed off): 29 passed; failed: record;
      not applicable: antenna, rebuilt, levels, faults
    ERROR record: runs/signoff.csv has no row for hokkaido_nr_lost_write: run once with --record, and commit it
    figures: bench_frame_cycles=12288 bench_columns=8 bench_recurrence_cycles=19 synth_cells=63633
      die_area_um2=72261 core_area_um2=71034 cell_area_um2=13712 wire_length_um=7.67e+05 power_mw=216.14
      period_ns=0.7407 setup_slack_ns=0.040125 hold_slack_ns=0.007139 timed_endpoints=94934 exceptions=14
      excepted_endpoints=524 max_delays_ns=0.7407 frame_cycles_times_columns=98304

The first recording of the change's figures is signoff-6's own run of the change's configuration, which had not
ended when release-4 did. The release run must therefore be repeated once those figures are committed. Excerpts
of its report (``report.json``)::

    slack    setup/func/SS   0.040125 ns, g_column[6].u_column.b_weight[24] to g_column[6].u_column.c_product[6][10]
    slack    hold/func/FF    0.007139 ns, ahb_haddr[10] to u_ahb_bridge.cap_addr[8]/D
    slack    hold/func/SS    0.020658 ns, ahb_haddr[10] to u_ahb_bridge.cap_addr[8]/D
    slack    setup/shift/SS  0.27642 ns
    ir       drop/VDD  2.0959 % (at most 3), drop/VSS  2.1544 % (at most 3)
    power    total 216.1 mW on the run test=workload,seed=1, mode func, corner TT; 100 % of 307,735 pins annotated
    drc      258 rules on 156 of the die's 780 windows, 0 violations, 70,610 markers in 15 stock rules
    coverage lines 99.41 %, 842 of 847; branches 98.92 %, 367 of 371 (none uncovered in the bridge)
    mutants  all 30 of 30 caught (2 set aside); control 20 of 20 caught (1 proved equivalent)
    gatesim  22 of 22: the synthesized and the final netlist pass all eleven runs from seed1, seed2, seed3 and ones
    frozen   ports, base_layers, placement, pins, pin_order, outline, clock_tree, V7, M8, V8, M9: 0 changes
    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0);
             nets_rerouted 35 (at most 35); round trip 19; frame x columns 98,304; die area 72,261 um2

The flag's new logic changes the figures little against release 1.2:

=================================  ==========================  ==========================
Item                               signoff-6, release 1.2      release-4, release 1.3
=================================  ==========================  ==========================
Setup, func, SS                    +40.1 ps                    +40.1 ps
Hold, func, FF                     +7.0 ps                     +7.1 ps
Static drop VDD / VSS              2.10% / 2.15%               2.10% / 2.15%
Power, workload, TT                216.14 mW                   216.14 mW
Of which leakage                   4.550 mW                    4.550 mW
Clock / sequential / comb.         18.08 / 24.32 / 6.33 mW     18.08 / 24.32 / 6.33 mW
Synthesized cells                  63,397                      63,633 (the patched RTL)
Timed endpoints                    94,922                      94,934
Coverage, lines / branches         99.40% / 98.90%             99.41% / 98.92%
Gate-level runs                    16 of 16                    22 of 22
=================================  ==========================  ==========================

The change's 18 cells do not show in the power at the digits given. The DRC deck found 70,610 stock markers on the
change against 70,604 on route-7, and no violation.
