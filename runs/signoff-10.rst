signoff-10: make signoff of release 3.0
=======================================

A clean clone of commit f9dfa96, with an empty build folder, ran ``make signoff GRADE_JOBS=6``: synthesis and the
layout flow at 666.7 ps, the GDS and the hand-off views of both grades, the project's own checks, then the sign-off
command's whole run of each grade side by side (``signoff/hokkaido_nr.toml`` at 740.7 ps and
``signoff/hokkaido_nr_1g5.toml`` at 666.7 ps, each with ``--record``), with two more draws of the DRC sample beside
them. The layout it built is route-10, the same DEF as the working copy's build. The pending list was empty.

The 1.5 GHz whole run was killed by the kernel for lack of memory about 3 minutes in, after its crossings check,
while a CI trial ran beside the sign-off in another checkout. ``make signoff`` therefore ended with exit status 2
after 89 minutes, on "hokkaido_nr_1g5: no figures recorded", with every other part passed. The same command for the
1.5 GHz grade, ``signoff run signoff/hokkaido_nr_1g5.toml -j 7 --record``, was then run again by hand in the same
checkout, after the CI trial had ended, and took 63 minutes. Verdicts::

    SIGNOFF PASS hokkaido_nr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hokkaido_nr_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both recorded their figures in that checkout's ``runs/signoff.csv``, which is the file committed after this run.

Own checks
----------

All passed, before the whole runs::

    FORMAL BRIDGE PASS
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
    block leakage           4.538 mW
    views-check: PASS                (models and hand-off constraints of both grades)
    PORT MACROS PASS
    seed 2: PASS  drc          3 of 3 items passed, 2615 s     (79,374 markers in 15 stock rules)
    seed 3: PASS  drc          3 of 3 items passed, 2560 s     (75,931 markers in 15 stock rules)

Figures
-------

From each whole run's ``report.json``; slack in ps, from the slack check's own timing reports
(``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``). The SRAM rows take the worst over every SRAM macro input pin.

==============================  ====================  ====================  ======================
Figure                          1.5 GHz               1.35 GHz              Release 2.0 (signoff-8)
==============================  ====================  ====================  ======================
Setup, func, SS                 +28.3                 +102.3                +29.8
Hold, func, FF                  +3.4                  +3.4                  +5.5
Hold, func, SS                  +12.3                 +12.3                 +18.6
Setup, shift, SS                +163.8                +237.8                +237.7
SRAM inputs, setup at SS        +28.3                 +102.3                not recorded
SRAM inputs, hold at FF / SS    +5.6 / +53.4          +5.6 / +53.4          not recorded
Workload power at TT            236.0 mW              217.4 mW              215.3 mW
- macros, leakage               181.1, 4.568 mW       167.4, 4.568 mW       167.4, 4.534 mW
Static drop VDD / VSS           2.27% / 2.33%         2.10% / 2.15%         2.10% / 2.15%
DRC, default draw               0, 75,509 markers     0, 75,509 markers     0
Mutants, all / control          30 of 30, 20 of 20    30 of 30, 20 of 20    30 of 30, 20 of 20
Gate-level runs                 22 of 22              22 of 22              22 of 22
Lines / branches covered        99.41% / 98.92%       99.41% / 98.92%       99.41% / 98.92%
Frame, round trip               12,288, 19 cycles     12,288, 19 cycles     12,288, 19 cycles
==============================  ====================  ====================  ======================

At both grades the worst setup path ends at ``wd_in[49]`` of time-state bank 2, and the worst hold path at FF runs
from the port ``scan_in[5]``, with its minimum input delay of 0, to the scan input of
``u_ahb_bridge.u_write_fifo.read_data[12]``. The SRAM inputs' worst hold at FF, at ``wd_in[26]`` of column 0's
weight macro 2, shows the 55 ps check that the derate gives the view's 50 ps::

                     0.0539    0.0137    0.2738 v g_column[0].u_column.g_weight[2].u_sram.u_macro/wd_in[26]
                                         0.2738   data arrival time
    ...
                     0.0158    0.0038    0.2201 ^ g_column[0].u_column.g_weight[2].u_sram.u_macro/clk
                               0.0080    0.2281   clock uncertainty
                              -0.0148    0.2132   clock reconvergence pessimism
                               0.0550    0.2682   library hold time
                                         0.0056   slack (MET)

The power of each grade is its workload run at its own period, and both drops peak at the same two weight macros of
columns 6 and 3. The macros' power and drop rest on their Liberty views and the assumed figures, and are estimates.

Release runs
------------

Each grade's release run followed in the same checkout once its whole run had passed, on the figures that the
whole run had recorded in that checkout's ``runs/signoff.csv``: ``signoff run signoff/NAME.toml --release -j J --out
build/signoff-release-NAME``, the 1.35 GHz one at 6 jobs beside the repeated 1.5 GHz whole run (release-7, 76
minutes) and the 1.5 GHz one at 7 jobs (release-8, 69 minutes). Both recomputed every recorded figure within the
record check's bounds::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hokkaido_nr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hokkaido_nr_1g5: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not checked
-----------

The DRC deck checks a sample of 156 of the die's 780 windows in each run. route-10 was checked at the default draw
(in both whole runs, which drew the same windows and found the same 75,509 stock markers) and at seeds 2 and 3, so
at most 468 windows. The gate-level and power runs use the SRAM models and views, which are typical only.
