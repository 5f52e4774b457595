signoff-9: make signoff of release 3.0's candidate, not finished
================================================================

A clean clone of commit 36a2faa, with an empty build folder, ran ``make signoff GRADE_JOBS=6 SIGNOFF_JOBS=6``:
synthesis and the layout flow at 666.7 ps, the GDS and the hand-off views of both grades, the project's own checks,
then the sign-off command's whole run of each grade side by side (``signoff/hokkaido_nr.toml`` at 740.7 ps and
``signoff/hokkaido_nr_1g5.toml`` at 666.7 ps, each with ``--record``), with two more draws of the DRC sample beside
them. The layout it built is route-9: the same DEF as the working copy's grade-1C, and a GDS that differs only in
its header. The pending list was empty.

The run was stopped about 3 h 40 min after it started, before it ended. The two whole runs were
still in their gate-level runs, their mutants and the default draw of the DRC sample (50 and 57 of its 156
windows done at the last look), so neither gave a verdict, no figure was recorded in ``runs/signoff.csv``, and release 3.0 is not
signed off. Every check that had ended had passed. An earlier start of the same command on commit e7fbd99 was
stopped after about 40 minutes, because its 1.5 GHz power workload would have run at 740.7 ps (review R6-8).

Own checks
----------

All passed::

    FORMAL BRIDGE PASS               (bridge properties, and the lost-write flag with its 16 lemmas, unbounded)
    FORMAL BAND PASS
    FLAG MUTANTS PASS 15/15 killed
    FLAG RESET PASS 16/16 runs
    SCAN TRACE PASS: 16 chains
    SCAN SHIFT PASS: 16 chains, 3144 shift cycles
    FOUR STATE PASS: control outputs known from the end of reset to 312.5 ns
    BUS HOPS PASS: 30 hops, 5 hub paths
    LAYOUT REPORT PASS
    HOLD CLASSES PASS
    spare leakage            0.62 uW
    views-check: PASS                (models and hand-off constraints of both grades)
    PORT MACROS PASS
    seed 2: PASS  drc          3 of 3 items passed, 6466 s     (78,223 markers in 15 stock rules)
    seed 3: PASS  drc          3 of 3 items passed, 6192 s     (74,023 markers in 15 stock rules)

Whole runs
----------

Checks that had ended, in the order the logs give them (all PASS; frozen, rebuilt and antenna not applicable):

=====================  =====================================  =====================================
Grade                  Passed                                 Not finished
=====================  =====================================  =====================================
1.35 GHz (740.7 ps)    lock, design, size, structure,         drc, gatesim, mutants, goals, faults,
                       placement, crossings, equiv, grid,     levels, record
                       lvs, electrical, parasitics, slack
                       (42 of 42), corners, rtl, bench (15
                       of 15), coverage, exceptions, clocks
                       (16 of 16), constrained, sdc, macros,
                       routing, power, ir
1.5 GHz (666.7 ps)     the same                               the same
=====================  =====================================  =====================================

The worst slack in the slack check's own timing reports (``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``), in ps:

=========================  =====================  =====================  ======================
Item                       1.5 GHz                1.35 GHz               Release 2.0 (signoff-8)
=========================  =====================  =====================  ======================
Setup, func, SS            +23.1                  +97.1                  +29.8
Hold, func, FF             +6.0                   +6.0                   +5.5
Hold, func, SS             +15.3                  +15.3                  +18.6
Setup, shift, SS           +157.7                 +231.7                 +237.7
Hold, shift, FF            +6.0                   +6.0                   +5.5
Output setup, func, SS     +116.5                 +175.6                 not recorded
=========================  =====================  =====================  ======================

At both grades the worst setup path runs in column 1's product stage (``b_weight[61]`` to ``c_product[15][10]``), and
the worst hold path at FF from column 3's write-back landing register to its h register. The shift mode's worst
setup is the one-period bound from ``hclk`` into the sequencer's read data. The power and static drop checks passed
at both grades, but their figures are written with the verdict, so none was reported before the stop.

Release runs
------------

Both grades' release runs (``--release -j 7``) were started beside the whole runs for about ten minutes and stopped,
because the four runs together left less than 1 GB of the machine's 47 GB free. They were to start again after the
whole runs, which did not end, so no release run of 3.0 exists.

Not checked
-----------

Everything in the table's last column, and the release runs. The record of this run in ``runs/signoff.csv`` is
release 2.0's; the 1.5 GHz grade has no row there yet.
