signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/hokkaido_nr.toml -j 4`` on route-1's layout (commit 02bca60, with the constraints and
configuration of commit f4d56af), started at once after routing. After two hours and a quarter the DRC had ended
and the mutants and goals checks had not, and the run was stopped there.

==============  =======  ===========================================================================
Check           Verdict  Detail
==============  =======  ===========================================================================
lock            PASS     2 of 2
design          PASS     14 of 14
bench           PASS     12 of 12 (eight runs)
coverage        PASS     3 of 3 (99.4% of lines, 98.9% of branches by the same check in CI)
size            PASS     63,716 synthesized cells of the 164,000 allowed
structure       FAIL     ``ahb_htrans[0]`` unread and not listed; ``scan_in`` listed but read
equiv           PASS     6 of 6, with ``scan_en`` = 0
rtl             PASS     7 of 7; 1,634 of 67,601 compare points rest on 20,000 random cycles
crossings       FAIL     6 of 7: only the pending row, under which nothing failed
placement       PASS     4 of 4
grid            PASS     7 of 7
routing         PASS     6 of 6
lvs             PASS     7 of 7 (metal and vias traced to the cells' pins; no ASAP7 device deck)
corners         PASS     11 of 11
parasitics      PASS     3 of 3
slack           PASS     42 of 42: setup, hold, recovery, removal, gating and pulse width, both modes,
                         slow and fast corners
clocks          PASS     16 of 16
electrical      PASS     13 of 13
sdc             PASS     21 of 21
constrained     PASS     19 of 19
exceptions      PASS     3 of 3
power           PASS     4 of 4 (workload activity; macro power as the specification states)
ir              FAIL     VDD 2.56%, VSS 3.33% against 3%
macros          PASS     11 of 11
gatesim         FAIL     11 of 16: every run passed on the synthesized netlist from all four starts;
                         on the routed netlist workload, loop and saturation passed, streams gave no
                         verdict within 20 minutes, and the four runs after it were not run
drc             FAIL     3 of 4: 257 markers of M6.W.2 (maximum vertical M6 width, 640 nm) at a 5.4 um
                         pitch near x = 122.7 um in the corner, on 145 of 722 windows; 57,312 markers in 16
                         rules that stock blocks break too are not judged
mutants, goals  stopped  the run was stopped before they ended (mutants pass in CI)
==============  =======  ===========================================================================

From the report::

    FAIL  structure    5 of 7 items passed, 108 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
            fail listed: 1 [[allow]] names that match no finding: unread_input scan_in
    FAIL  crossings    6 of 7 items passed, 1189 s
            fail pending/*: nothing fails under the pending row hokkaido_nr:crossings: remove the row
    PASS  slack        42 of 42 items passed, 1535 s
    FAIL  ir           1 of 2 items passed, 4479 s
            fail drop/VSS: 3.3254 % (at most 3), 23.3 mV at _074798_ (91.989, 41.58)

The gate-level runs of the routed netlist (89,000 cells) took 260 to 580 s each, and the streams run, the longest of
the bench, ran past the time-out. The configuration now sets ``patience = 3``.

The M6.W.2 markers repeat every 5.4 um along a line at x = 122.7 um, which points to the power grid's via stacks
rather than to signal wires; the shapes have not been read in the layout yet.

Fixes that followed: the unread-input list now names ``ahb_htrans[0]`` (NONSEQ and SEQ are served alike) and not
``scan_in``, and the crossings row left the pending list. The VSS drop is open: its worst point lies in the SW corner
at (92.0, 41.6 um), in the hub logic, and the drop map has not been read yet. The flow's
own drop analysis had read 22% on VDD and 18% on VSS for the same grid, fed from every strap rather than from the
block's M9 pins, so it is no guide here.
