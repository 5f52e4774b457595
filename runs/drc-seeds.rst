drc-seeds: three more draws of the DRC sample on route-5
========================================================

The sign-off command's DRC deck runs on 156 of the die's 780 windows in each run, and ``--seed`` draws another
sample. Three more draws ran on route-5's GDS, each alone with its own output folder, as
``signoff run signoff/hokkaido_nr.toml --only drc --seed N --out build/signoff-drc-sN`` for N = 2, 3 and 4. The
sample of signoff-3 (the default draw) is in the first row.

=========  =======  ==========  ===========  ===============================  ========
Draw       Windows  Violations  Stock marks  Rules with stock markers         Time
=========  =======  ==========  ===========  ===============================  ========
default    156      0           70,611       15                               5,272 s
seed 2     156      0           75,177       15                               5,117 s
seed 3     156      0           69,684       15                               3,113 s
seed 4     156      0           71,668       15                               3,122 s
=========  =======  ==========  ===========  ===============================  ========

Every run passed its three items (the GDS against the database, cells and wires, and the deck). All markers lie in
the same 15 rules that stock blocks break too, which the command counts and does not judge: V5.M6.AUX.2,
V4.M5.AUX.2, LIG.S.4-5, M1.S.2, V2.M3.AUX.2, V7.M8.AUX.2, M4.S.5, V0.S.1, M5.S.5, GATE.S.1, M4.S.3, V1.S.4, M4.S.4,
LIG.LISD.S.7 and LIG.SDT.S.8. No marker outside these classes was found, so there is no finding to fix.

The runs' files do not say where each window lies, so the union of the four samples was not computed. Each draw
covers a fifth of the die, and the four together cover at most 624 of the 780 windows. The times are long because
the runs shared the machine with signoff-3 and the release run.
