signoff-3: whole sign-off of route-5 from a clean checkout
==========================================================

A clean clone of commit 64c642f (release 1.0), with an empty build folder, ran ``make`` (synthesis, the layout
flow, the GDS and the hand-off views, about 6 minutes) and then ``make signoff SIGNOFF_JOBS=12``: the project's own
checks, then the whole sign-off in modes ``func`` and ``shift`` at every corner, about 1 h 40 min for the sign-off
command. The layout it built is route-5, the same DEF and netlist as the run in the working copy. The pending list
was empty. Verdict::

    SIGNOFF PASS hokkaido_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed first::

    FORMAL BRIDGE PASS          (prove: all properties hold, abc pdr, unbounded; cover: 7 cases reached)
    SCAN TRACE PASS: 16 chains
    SCAN SHIFT PASS: 16 chains, 3144 shift cycles
    FOUR STATE PASS: control outputs known from the end of reset to 312.5 ns
    BUS HOPS PASS: 30 hops
    LAYOUT REPORT PASS
    views-check: PASS

Excerpts of the sign-off report (``build/signoff/hokkaido_nr/report.json``)::

    slack    setup/func/SS   0.036708 ns, g_column[3].u_column.c_product[10][0] to g_column[3].u_column.d_partial[2][12]
    slack    hold/func/FF    0.009054 ns, g_column[1].u_column.in_data[47] to g_column[1].u_column.g_weight[2].u_sram.u_macro/wd_in[47]
    slack    hold/func/SS    0.022628 ns, scan_in[2] to u_gate_unit.state[1][69]/SI
    slack    setup/shift/SS  0.26598 ns
    clocks   port_skew/func/SS/clk  0.016755 ns (at most 0.037035), 0 of 159 port registers over
    clocks   slew/func/TT  29.838 ps (at most 60), 0 of 21663 pins over
    ir       drop/VDD  2.096 % (at most 3), 14.7 mV at g_column[6].u_column.g_weight[1].u_sram.u_macro
    ir       drop/VSS  2.1544 % (at most 3), 15.1 mV at g_column[3].u_column.g_weight[1].u_sram.u_macro
    power    total 218.4 mW on the run test=workload,seed=1, mode func, corner TT
    drc      ran 258 rules on 156 of the die's 780 windows, 0 violations, 70,611 markers in 15 stock rules
    coverage lines 99.398 %, 825 of 830; branches 98.898 %, 359 of 363
    mutants  all 29 of 30 caught (1 set aside); control 20 of 20 caught (1 proved equivalent)
    gatesim  16 of 16: the synthesized and the final netlist pass all eight runs from seed1, seed2, seed3 and ones
    faults   frozen_cross_decision: the command exited with 2 and printed 'FORMAL BRIDGE FAIL'
    goals    die_area_um2 72,261 (72,260 to 72,262); round trip 19 (at most 22); frame x columns 98,304
    size     63343 cells, buffers and ties aside

=================================  ==========================  ==========================
Item                               signoff-2 (route-3)         signoff-3 (route-5)
=================================  ==========================  ==========================
Setup, func, SS                    +58.9 ps                    +36.7 ps
Hold, func, FF                     +7.7 ps                     +9.1 ps
Static drop VDD / VSS              2.10% / 2.15%               2.10% / 2.15%
Power, workload                    216.8 mW                    218.4 mW
DRC                                no marker judged            no marker judged
Gate-level runs                    16 of 16                    16 of 16
Mutants, all / control             30/30, 20/20                29/30, 20/20
Faults                             none listed                 1 of 1 caught
=================================  ==========================  ==========================

Setup came out 7 ps better than the flow's own final report (+29.3 ps) and hold at FF matches it.

One drawn mutant survived: number 24 of the draw over all modules, bit 5 of ``build_band`` stuck at 0 in the
comparison ``build_band != 7'd66`` of the sequencer. ``build_band`` counts from 0 and stops at 66 once a hop is
in, so it never holds a value with bit 5 set that the mutation could turn into 66 (98 would be the first). The
mutant is therefore equivalent in every state after reset, and no test can catch it. This rests on reading the
RTL, not on a proof. The check passes at 29 of 30 (at least 85%). Mutant 13 (the clock gate's test enable stuck
at 0) was set aside by the sign-off command as a change of scan mode alone, and no run of ours was made against
it.

What this run leaves out, from its notes. The DRC deck ran on a sample of 156 windows of 780 (three more draws are
in ``drc-seeds.rst``), the fakeram macros are black boxes taken as their LEF pins, and 70,611 markers in 15 rules
that stock blocks break too are not judged. LVS traces the GDS's metal and vias to the cells' pins, since the kit
has no LVS deck. The RTL comparison was run with ``scan_en`` = 0, and 1,685 of 67,607 compare points rest on
20,000 random cycles instead of a proof. Power and drop use the macro powers that the requirements give, and
activity from a run without cell delays. The slack of paths that touch the macros rests on their typical views.
``record`` wrote its 17 figures to ``runs/signoff.csv`` (generated by the sign-off command's ``--record``).

release-1: the release run
--------------------------

In the same clean checkout, after ``make signoff``, ``signoff run signoff/hokkaido_nr.toml --release -j 9`` applied
the release bars, under which nothing may be open, and took about 1 h 37 min beside the three DRC draws of
``drc-seeds.rst``. The lock check compared the project's copy of the locked limits, and the record check compared
the run with the figures that signoff-3 had just written. Verdict::

    SIGNOFF PASS hokkaido_nr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal signoff-3's: setup +36.7 ps at SS, hold +9.1 ps at FF, drop 2.10% and 2.15%, 29 of 30 and 20 of
20 mutants with the same survivor, 16 of 16 gate-level runs, and the fault ``frozen_cross_decision`` caught.
