Runs
====

One row a run that decided something; each has its record beside this file. Figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 22 ps setup uncertainty, for ``clk``, in ps; hold is the worst hold slack at the
fast corner (FF) once a tree exists, and at the slow corner before. Overflow counts global-route gcell edges over
capacity; DRC counts router markers; area is standard-cell area in um2 (macros and fill excluded).

===========  ========================  ======  =====  =====  ========  =====  ======  ==================
Run          Stage reached             WNS     TNS    Hold   Overflow  DRC    Area    Record
===========  ========================  ======  =====  =====  ========  =====  ======  ==================
synth-1      synthesis, 8 columns      0       0      n/a    n/a       n/a    10,957  ``synth-1.rst``
place-1      placement, global route   +25.6   0      +14.5  20        n/a    13,400  ``place-1.rst``
route-1      GDS                       +22.0   0      +9.9   0         1      n/a     ``route-1.rst``
signoff-1    whole sign-off, partial   pass    0      pass   0         257    n/a     ``signoff-1.rst``
route-2      GDS, grid rework          +27.6   0      +4.8   0         0      14,830  ``route-2.rst``
route-3      GDS, H = 190.08 um        +54.1   0      +8.0   1         0      14,735  ``route-3.rst``
signoff-2    whole sign-off, PASS      +58.9   0      +7.7   1         0      14,735  ``signoff-2.rst``
route-4      GDS, bridge fix, first    +40.2   0      +5.6   0         0      14,549  ``route-4.rst``
stations-1   global placement, failed  n/a     n/a    n/a    n/a       n/a    n/a     ``route-4.rst``
route-5      GDS, final layout         +29.3   0      +9.2   0         0      14,803  ``route-5.rst``
columns-1    bench at 3 to 12 columns  n/a     n/a    n/a    n/a       n/a    n/a     ``columns-1.rst``
signoff-3    whole sign-off, PASS      +36.7   0      +9.1   0         0      14,803  ``signoff-3.rst``
release-1    release run               +36.7   0      +9.1   0         0      14,803  ``signoff-3.rst``
drc-seeds    DRC sample, seeds 2 to 4  n/a     n/a    n/a    n/a       0      n/a     ``drc-seeds.rst``
hold-1       GDS, trial                +41.1   0      +12.0  0         0      13,803  ``hold-1.rst``
hold-2       GDS, trial                +24.0   0      +8.2   0         0      13,699  ``hold-1.rst``
hold-3       clock tree, two trials    n/a     n/a    n/a    n/a       n/a    n/a     ``hold-1.rst``
hold-4       GDS, trial                +52.1   0      +8.1   0         0      13,706  ``hold-1.rst``
route-6      GDS, release 1.1          +52.1   0      +8.1   0         0      13,706  ``hold-1.rst``
signoff-4    whole sign-off, PASS      +57.9   0      +6.8   0         0      13,706  ``signoff-4.rst``
release-2    release run               +57.9   0      +6.8   0         0      13,706  ``signoff-4.rst``
spare-a      GDS, trial                n/a     n/a    n/a    0         0      13,583  ``spare-1.rst``
spare-b      GDS, trial                +32.0   0      +8.2   0         0      13,582  ``spare-1.rst``
route-7      GDS, release 1.2          +36.1   0      +8.1   0         0      13,626  ``spare-1.rst``
signoff-5    whole sign-off, PASS      +40.1   0      +7.0   0         0      13,626  ``signoff-5.rst``
drc-seeds-2  DRC sample, seeds 2, 3    n/a     n/a    n/a    n/a       0      n/a     ``signoff-5.rst``
release-3    release run               +40.1   0      +7.0   0         0      13,626  ``signoff-5.rst``
eco-1        GDS, release 1.3 change   +36.1   0      +8.1   0         0      13,626  ``eco-1.rst``
signoff-6    whole sign-off, PASS      +40.1   0      +7.0   0         0      13,626  ``signoff-6.rst``
             (1.2 and the change)
release-4    release run of the        +40.1   0      +7.1   0         0      13,626  ``signoff-6.rst``
             change, record failed
formal-1     flag's proof, proved      n/a     n/a    n/a    n/a       n/a    n/a     ``formal-1.rst``
release-5    release run of the        +40.1   0      +7.1   0         0      13,626  ``signoff-7.rst``
             change, PASS
signoff-7    whole sign-off, PASS      +40.1   0      +7.0   0         0      13,626  ``signoff-7.rst``
             (1.2 and the change)
formal-2     flag's proof and mutants  n/a     n/a    n/a    n/a       n/a    n/a     ``formal-2.rst``
             on rtl/
r20a         GDS, flag in the RTL      +43.8   0      +8.1   1         0      13,652  ``stations-2.rst``
st1          GDS, stations held        +62.7   0      +8.1   32        0      13,653  ``stations-2.rst``
st2          GDS, stations held        +25.1   0      +8.4   5         0      13,737  ``stations-2.rst``
st3          GDS, stations held        +34.5   0      +8.1   10        0      13,705  ``stations-2.rst``
spare-c      GDS, trial, fixed sites   +43.8   0      +8.1   1         0      13,652  ``spare-2.rst``
spare-c2     GDS, trial                +30.7   0      +8.1   1         0      13,700  ``spare-2.rst``
spare-d      GDS, trial                +41.3   0      +8.2   1         0      13,587  ``spare-2.rst``
spare-e      GDS, trial, failed        +40.7   0      +8.1   8         0      13,707  ``spare-2.rst``
spare-f      GDS, sites by query       +27.3   0      +8.1   1         0      13,673  ``spare-2.rst``
spare-f2     GDS, trial                +40.5   0      +8.1   4         0      13,657  ``spare-2.rst``
spare-g      GDS, trial, regions       +40.1   0      +8.2   4         0      13,623  ``spare-2.rst``
hold-5       GDS, baseline at c960b08  +43.8   0      +8.1   0         0      13,652  ``hold-2.rst``
hold-5b      global route, probe       n/a     n/a    +1.1   n/a       n/a    n/a     ``hold-2.rst``
hold-6       GDS, trial                +43.3   0      +8.1   0         0      13,616  ``hold-2.rst``
hold-7       GDS, trial                +37.9   0      +8.1   0         0      13,583  ``hold-2.rst``
hold-8       GDS, trial                +29.9   0      +8.1   1         0      13,545  ``hold-2.rst``
hold-9       GDS, trial                +29.6   0      +8.1   0         0      13,548  ``hold-2.rst``
hold-10      GDS, trial, kept          +43.9   0      +8.1   0         0      13,539  ``hold-2.rst``
hold-11      GDS, trial                +4.8    0      +8.0   0         0      13,538  ``hold-2.rst``
r20b         GDS, stations and spares  +5.7    0      +8.1   28        0      n/a     ``route-8.rst``
route-8      GDS, release 2.0          +21.5   0      +7.8   34        0      13,478  ``route-8.rst``
signoff-8    whole sign-off, PASS      +29.8   0      +5.5   34        0      13,478  ``signoff-8.rst``
release-6    release run, PASS         +29.8   0      +5.5   34        0      13,478  ``signoff-8.rst``
grade-1      route-8 at 666.7 ps       -44.2   -5717  +5.5   34        0      13,478  ``grade-1.rst``
grade-1A     GDS at 666.7 ps           +21.9   0      +7.8   12        0      13,723  ``grade-1.rst``
route-9      GDS, 3.0 candidate        +18.2   0      +7.8   12        0      13,719  ``route-9.rst``
signoff-9    whole sign-off, stopped   +23.1   0      +6.0   12        0      13,719  ``signoff-9.rst``
derate-1     route-9, SRAM check       +23.1   0      +4.6   12        0      13,719  ``route-10.rst``
             derate
route-10     GDS, release 3.0          +20.8   0      +5.0   7         0      13,663  ``route-10.rst``
signoff-10   whole sign-off, PASS      +28.3   0      +3.4   7         0      13,663  ``signoff-10.rst``
release-7    release run, 1.35 GHz     +102.3  0      +3.4   7         0      13,663  ``signoff-10.rst``
release-8    release run, 1.5 GHz      +28.3   0      +3.4   7         0      13,663  ``signoff-10.rst``
===========  ========================  ======  =====  =====  ========  =====  ======  ==================

synth-1's slack is the synthesis tool's estimate with wires; place-1's is with ideal clocks after placement and
repair. route-1's one marker is the M8 strap at the notch, found by a fresh run of the router's checker; the
router's own report has none. signoff-1 passed all 42 slack items in both modes at both corners and failed the VSS
drop (3.33%), the DRC deck (257 M6.W.2 markers, counted in its DRC column) and the gate-level run of the routed netlist, which timed out; its mutants had not finished when it was stopped.

route-2 reworked the power grid on route-1's outline. route-3 is the layout on the outline fixed at RTL freeze
(``outline.rst``); its one overflow edge is over the global router's reserve with tracks free, and its detailed
route has no marker. Area from route-2 on is the routed logic cells' area from ``make layout-report``. signoff-2 is the whole sign-off of route-3 and passed every check; its
figures are in ``signoff.csv``, which the sign-off command writes.

route-4 is the layout of the first version of the bridge's reset fix, which the testbench then failed; its record
also holds the repeat run, which gave the same DEF at every stage, and stations-1, a trial that held the bus
stations in regions and stopped at global placement. route-5 is the final layout, built again bit for bit from the
clean checkout of release 1.0, and signoff-3 and release-1 are its whole sign-off and release runs. drc-seeds ran the
sign-off command's DRC deck on three more samples of route-5's windows; its DRC column counts violations, since the
markers of the stock rules are not judged.

hold-1 to hold-4 are trials of the reworked hold repair, run from route-5's placement, and route-6 is the layout of
release 1.1 from a clean checkout, which gave the same DEF as hold-4. Their area is the flow's final design area
less the macros and taps. hold-3 ran the clock-tree stage twice, with one of the two changes each. signoff-4 and
release-2 are route-6's whole sign-off and release runs.

spare-a and spare-b are trials of the spare cells, with the placement's hold repair as it stands and narrowed to
setup. spare-a's flow report was overwritten by the run that followed in the same folder, so its slack is not
given; the sign-off command's checks that ran on it in a trial (structure, equivalence, crossings, placement,
electrical and slack among them) passed. route-7 is the layout of release 1.2, built again bit for bit from
the clean checkout, and signoff-5, the DRC draws at seeds 2 and 3, and release-3 are its runs. Area from spare-a on
is the routed logic cells' area without the 86.4 um2 of spare cells.

eco-1 is the lost-write change on route-7's routed database, made in the metal layers alone on spare cells. Its
slack and hold are the flow's final report on the variant (the same as route-7's), its DRC column counts the
router's violations after the change, and its area is route-7's, since no cell was added or resized.
signoff-6 is ``make signoff`` from a clean checkout: the sign-off command passed on release 1.2 (the row's
figures) and on the change (hold +7.1 ps), and one own check, the flag's proof, gave no verdict. release-4 is the release run of the change from another clean
checkout, which passed every check but ``record``, since the change's figures had not been recorded yet. formal-1
is the flag's proof with lemmas on the write FIFO's pointers, which converged in 41 s after the runs without them
gave no verdict in an hour. release-5 is the release run of the change from a clean checkout, repeated on the recorded
figures: every check passed, ``record`` and ``frozen`` included. signoff-7 is ``make signoff`` from a clean checkout after formal-1:
the sign-off command passed on release 1.2 (the row's figures) and on the change (hold +7.1 ps), and of the own
checks only the flag's formal check failed, on a crash of its launch, and passed when run again after the fix.
formal-2 moved the flag's proof, with its lemmas, into the bridge's proof on ``rtl/`` and its mutants onto ``rtl/``.
Each of the 16 lemmas failed on a fault of its own, and all 15 mutants were killed.
r20a is the flow on the RTL with the lost-write flag folded in, with no station held; st1 to st3 hold the bus
stations in regions at the arm mouths at three settings. From these runs on, the overflow column counts the gcell
edges in the global route's congestion report, each over the router's reserve with free tracks left
(``stations-2.rst``, ``spare-2.rst``).

spare-c to spare-g ran the spare sites that the placement script finds in the floorplan, all on the RTL of
c960b08. spare-c has the fixed sites as released, spare-d and spare-f the sites by query (spare-f with the committed
script), and spare-e and spare-g add two test station regions. spare-c2 and spare-f2 move every cluster of spare-c
and spare-f by one site, which shows how far the flow's figures move when the fixed cells move at all. spare-e
failed the layout report on an SRAM clock-pin slew, and spare-e and spare-f2 failed ``make hold-classes`` on hold
buffers ten cells upstream of an SRAM input.

hold-5 to hold-11 are trials of the hold repair before routing, each from a fresh synthesis of c960b08, and hold-5
is that commit's flow as it stands. hold-5b ran hold-5's global-route stage again with setup and hold repaired in
two calls. Its hold column is the worst at FF before that stage's repair. hold-10's flow was built again from the
committed scripts with the same DEF. Sign-off's slack check passed on hold-5, hold-6 and hold-10 (hold at FF +6.8,
+6.6 and +6.8 ps). Their overflow
column is the router's own count of gcell edges over the adjusted capacity, which for the same layout can differ by
one from the congestion report that the spare trials count (hold-5 is the layout of r20a and spare-c).

r20b joined the held stations and the spare sites found by query, before the hold repair of hold-10, and route-8
is the layout of release 2.0, built again bit for bit from a clean checkout for its sign-off. Their overflow is
counted from the congestion report, as for the station and spare trials. signoff-8 is ``make signoff`` of route-8 from a clean checkout of 9be92e3, which
exited with 0: SIGNOFF PASS with its figures recorded, every own check passed, and the DRC sample passed at the
default draw and at seeds 2 and 3. release-6 is the release run that followed in the same checkout: SIGNOFF PASS
with 30 checks, ``record`` among them.

From grade-1 on, the engine clock is 666.7 ps, the 1.5 GHz grade's. grade-1 is the sign-off command's slack check
of route-8 at that period, whose WNS and TNS are the sign-off's. grade-1A is the whole flow at 666.7 ps before the
clock gate fix, and route-9 (the trial's grade-1C) the flow with it, which was the candidate layout of release 3.0. Their
WNS is the flow's final report with the project's constraints read again at 666.7 ps; at 740.7 ps the same report
gives route-9 +92.2 ps.
signoff-9 is ``make signoff`` of route-9 from a clean checkout of 36a2faa with both grades' whole runs. Every check
that ended passed, slack among them, but it was stopped before either whole run gave its verdict; its WNS and hold
are the 1.5 GHz slack check's, from that check's own timing reports.
derate-1 is the sign-off command's slack, sdc, constrained and exceptions checks of both grades on route-9 with the
constraints of commit d215240, which give the SRAM macros' setup and hold checks the 10% derate; its WNS and hold
are the sign-off's at 666.7 ps. route-10 is the flow with those constraints, the layout of release 3.0, and its WNS
and hold are the flow's final report at 666.7 ps, as for route-9.
signoff-10 is ``make signoff`` of route-10 from a clean checkout of f9dfa96: SIGNOFF PASS at 1.35 GHz with every
own check and both extra DRC draws passed, and SIGNOFF PASS at 1.5 GHz from the same whole run repeated in that
checkout after the first was killed for lack of memory. Its WNS and hold are the 1.5 GHz slack check's.
release-7 and release-8 are the release runs of the 1.35 GHz and 1.5 GHz grades that followed in the same checkout,
each SIGNOFF PASS with 30 checks, ``record`` among them, and each with its own grade's WNS.

Releases
--------

=======  ========  ===============================  ===========================================================
Release  Commit    Layout and sign-off runs         Content
=======  ========  ===============================  ===========================================================
1.0      64c642f   route-5, signoff-3, release-1    first release, with the AHB-Lite bridge's crossing-reset fix
1.1      3eb1846   route-6, signoff-4, release-2    hold repaired at its causes
1.2      444ff1a   route-7, signoff-5, release-3    spare cells at fixed sites
1.3      6aa6ac0,  eco-1, signoff-6, signoff-7,     lost-write flag as a metal-only change on route-7, patches
         3d078b2   release-4, release-5             and change script in ``eco/``; 3d078b2 holds its formal check
2.0      9be92e3   route-8, signoff-8, release-6    flag in the RTL, bus stations held at the arm mouths, spare
                                                    sites by query, hold repair at its causes
3.0      f9dfa96   route-10, signoff-10,            one layout at 666.7 ps for the 1.35 GHz and 1.5 GHz grades,
                   release-7, release-8             the SRAM macros' check derate and a static ``scan_en``
=======  ========  ===============================  ===========================================================

The RTL was frozen at commit 1f9b82f with the outline. Up to release 1.3 ``make`` built release 1.2's layout and
``make eco`` release 1.3's change on it; since release 2.0 ``make`` builds release 2.0's layout, and release 1.3 is
rebuilt from a checkout of 3d078b2.
