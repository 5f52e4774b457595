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

The same script with ``COLUMNS = 4`` gave 47,385 cells and with ``COLUMNS = 12`` 84,306 (29,224 registers,
37,306 um2), so a column costs about 4,100 synthesized cells over a fixed part of about 30,900. These runs used RTL
whose gate unit merges the sums of a unit that spans two columns; at eight columns it gives a netlist identical to
the one above, and the bench's eight runs pass at 3, 4, 6, 8 and 12 columns.

The plan's 82,000 is a count of placed cells. At eight columns the routed layout (route-1) holds 88,935 cells
without fill and taps: the 63,800 of synthesis, about 15,500 hold buffers (most at the fakeram inputs and on the
scan paths, DR-12), 2,640 clock-tree buffers, and the scan and port buffers. Scaling the synthesized count by that
ratio gives the estimates below.

=========  ==================  ===============================  =====================================
Columns    Synthesized cells   Placed cells                     State
=========  ==================  ===============================  =====================================
4          47,385 (run)        about 66,000 (estimate)          tested by the bench, not laid out
6          about 55,600        about 77,600 (estimate)          tested by the bench, not synthesized
8          63,838 (run)        88,935 (route-1)                 built and laid out to GDS
12         84,306 (run)        about 117,000 (estimate)         tested by the bench, not laid out
=========  ==================  ===============================  =====================================

Eight columns is the planned count and lies 8% over the plan's figure; six would lie about 5% under it by this
estimate, which rests on the hold-buffer count scaling with the logic. The hold buffers are a flow figure that
route-1 did not try to reduce (its hold margin is 12 ps everywhere), and fewer of them move eight columns toward
82,000, so the block stays at eight columns, the planned value, with a frame of 12,288 cycles against 16,384. The
choice is fixed with the outline at RTL freeze, after a layout that reduces the hold buffers.
