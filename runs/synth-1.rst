synth-1: first synthesis at full size, and the column count
===========================================================

Synthesis at the slow corner (SS, LVT flip-flops and clock gates, LVT and SLVT logic) of the RTL at eight
columns, from ``make synth`` at commit 7ae92a1.

========================================  ==============
Figure                                    Value
========================================  ==============
Cells, 34 macros included                 63,838
Registers                                 21,661
Inferred clock gates                      1,569
Area, macros included                     33,659.9 um2
Standard-cell area                        10,957 um2
Slack by the synthesis estimate           0 ps
========================================  ==============

From the log::

    [FLOW-040] 63838 cells, 21661 of them registers, area 33659.9; the clock of 741 ps is met with 0 ps to
    spare, by an estimate of the layout

The same script with ``COLUMNS = 4`` gave 47,385 cells (14,967 registers, 30,588 um2), so a column costs
about 4,110 cells and the fixed part is about 30,900. The placed layout at eight columns (place-1) holds 60,100
cells without taps, and the routed one (route-1) adds the clock trees and hold buffers.

=========  ==================  ==========================  =======================================
Columns    Synthesized cells   Placed cells (estimate)     State
=========  ==================  ==========================  =======================================
4          47,385 (run)        about 45,000                works
8          63,838 (run)        60,100 placed, see route-1  built and tested
12         about 80,300        about 80,000                gate unit merges no sums across columns
=========  ==================  ==========================  =======================================

Twelve columns would come nearer the plan's 82,000 placed cells than eight. At 12 (and at 3 and 6) a unit's
three slots span two columns, and the present gate unit collects a unit's four sums within one column, so those
counts compute wrong results. The block therefore stays at eight columns in this run. Supporting 12 is open work,
to be settled before the outline is frozen.
