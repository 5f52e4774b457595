release-5 and signoff-7: release 1.3 from clean checkouts
=========================================================

Two clean clones of the repository, each with an empty build folder, ran the sign-off of release 1.3 after
signoff-6 had recorded the change's figures and formal-1 had made the flag's proof converge.

- release-5: a clone of commit def2ade, whose code is release 1.3's (6aa6ac0) and whose ``runs/signoff.csv``
  holds the change's figures from signoff-6, ran ``make eco`` (6 minutes) and ``signoff run
  signoff/hokkaido_nr_lost_write.toml -j 8 --release`` (2 hours 3 minutes), beside the proof trials of formal-1
  and then signoff-7.
- signoff-7: a clone of commit 932767c, whose code differs from def2ade only in the flag's formal check (formal-1)
  and in CI's target list, ran ``make signoff SIGNOFF_JOBS=8``.

release-5 built the change's layout bit for bit as release-4 (the same ``6_final.def``, ``6_final.v`` and
``6_1_fill.odb``); its ``6_final.gds`` holds the same records as release-4's, and differs only in the time stamps
of its library and structure headers.

The change in release-5
-----------------------

The release run passed every check, ``record`` and ``frozen`` included::

    SIGNOFF PASS hokkaido_nr_lost_write: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       19 of 19 items passed
    figures: bench_frame_cycles=12288 bench_columns=8 bench_recurrence_cycles=19 synth_cells=63633
      die_area_um2=72261 core_area_um2=71034 cell_area_um2=13712 wire_length_um=7.67e+05 power_mw=216.14
      period_ns=0.7407 setup_slack_ns=0.040125 hold_slack_ns=0.007139 timed_endpoints=94934 exceptions=14
      excepted_endpoints=524 max_delays_ns=0.7407 frame_cycles_times_columns=98304

Excerpts of its report (``report.json``)::

    slack    setup/func/SS   0.040125 ns, g_column[6].u_column.b_weight[24] to g_column[6].u_column.c_product[6][10]
    slack    hold/func/FF    0.007139 ns, ahb_haddr[10] to u_ahb_bridge.cap_addr[8]/D
    slack    hold/func/SS    0.020658 ns
    slack    setup/shift/SS  0.27642 ns
    ir       drop/VDD 2.0959 %, drop/VSS 2.1544 % (at most 3)
    power    total 216.1 mW on the run test=workload,seed=1, mode func, corner TT; 100 % of 307,735 pins annotated
    coverage lines 99.41 %, 842 of 847; branches 98.922 %, 367 of 371
    mutants  all 30 of 30 caught (2 set aside); control 20 of 20 caught (1 proved equivalent)
    gatesim  22 of 22: the synthesized and the final netlist pass all eleven runs from seed1, seed2, seed3 and ones
    frozen   ports, base_layers, placement, pins, pin_order, outline, clock_tree, V7, M8, V8, M9: 0 changes;
             0 frozen.except names that match no change
    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0);
             nets_rerouted 35 (at most 35); round trip 19; frame x columns 98,304; die area 72,261 um2
    record   19 of 19 items: every figure equal to the one signoff-6 recorded

Its figures equal release-4's (``runs/signoff-6.rst``), and every recorded figure equals signoff-6's.

signoff-7
---------

``make signoff SIGNOFF_JOBS=8`` in the clone of 932767c ran from 17:33 for 3 hours 55 minutes, beside release-5
for its first 1.5 hours and a CI trial later. It built synthesis, the layout flow, the GDS and the hand-off views,
ran the project's own checks of release 1.2 and the sign-off command on ``signoff/hokkaido_nr.toml`` with
``--record``, then built the change (``make eco``), ran the change's own checks and the sign-off command on
``signoff/hokkaido_nr_lost_write.toml`` with ``--record``. Both layouts came out bit for bit as before: release
1.2's ``6_final.def`` and ``6_final.v`` as signoff-6's, the change's ``6_final.def``, ``6_final.v`` and
``6_1_fill.odb`` as release-5's.

The sign-off command passed on both configurations::

    SIGNOFF PASS hokkaido_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_frame_cycles=12288 bench_columns=8 bench_recurrence_cycles=19 synth_cells=63397
      die_area_um2=72261 core_area_um2=71034 cell_area_um2=13712 wire_length_um=7.6643e+05 power_mw=216.14
      period_ns=0.7407 setup_slack_ns=0.040125 hold_slack_ns=0.007045 timed_endpoints=94922 exceptions=14
      excepted_endpoints=524 max_delays_ns=0.7407 frame_cycles_times_columns=98304

    SIGNOFF PASS hokkaido_nr_lost_write: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_frame_cycles=12288 bench_columns=8 bench_recurrence_cycles=19 synth_cells=63633
      die_area_um2=72261 core_area_um2=71034 cell_area_um2=13712 wire_length_um=7.67e+05 power_mw=216.14
      period_ns=0.7407 setup_slack_ns=0.040125 hold_slack_ns=0.007139 timed_endpoints=94934 exceptions=14
      excepted_endpoints=524 max_delays_ns=0.7407 frame_cycles_times_columns=98304

Every figure equals the one already recorded, so ``--record`` left ``runs/signoff.csv`` unchanged. Of the
project's own checks, all of release 1.2's passed (the formal checks of the bridge and the band counter, four-state,
scan trace and shift, bus hops, layout report, hold classes, spare leakage 0.62 uW, views check and port-macro
check), and all of the change's passed but one::

    ECO MUTANTS PASS 15/15 killed
    Verdict: EQUIVALENT (eco-equivalence, both steps)
    ECO FLAG PATHS PASS
    SCAN TRACE PASS: 16 chains
    SCAN SHIFT PASS: 16 chains, 3144 shift cycles
    BUS HOPS PASS: 30 hops
    LAYOUT REPORT PASS
    HOLD CLASSES PASS
    spare leakage            0.61 uW
    views-check: PASS
    PORT MACROS PASS
    FORMAL LOST WRITE FAIL: the prove proof gave no verdict (exit 1), see build/eco/formal/check/prove.log

The flag's own task passed in this run. The proof of release 1.2's properties crashed on the status database that
the check's three tasks then shared (``runs/formal-1.rst``), so ``make signoff`` exited with 2. After the fix
(commit 3d078b2), the same clone, brought to commit 2fcff30, ran the check again on its build::

    flag: exit 0 after 28 s
    cover: exit 0 after 36 s
    prove: exit 0 after 37 s
    prove: every property holds (abc pdr, unbounded)
    flag: every property holds (abc pdr, unbounded)
    cover: 16 cases reached
    FORMAL LOST WRITE PASS
    eco-formal-bad: the flag without its set term fails the proof with a counterexample

So every check of release 1.3 has passed from a clean checkout, but ``make signoff`` has not exited with 0 in one
whole run: no such run was started after the fix, since it takes about 4 hours.
