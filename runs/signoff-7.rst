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

To follow when the run ends.
