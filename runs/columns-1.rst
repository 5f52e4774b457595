columns-1: the testbench at 3, 4, 6 and 12 columns
==================================================

The testbench of commit 64c642f ran at the other column counts that the requirements accept, each in a scratch
copy of the committed tree with the default of ``COLUMNS`` changed in ``rtl/hokkaido_nr.sv``. The sign-off
command ran its design and bench checks there (``--only design,bench``), so each count ran all eight runs in
the same simulator as at eight columns. The loop run's expected round trip was set to the RTL's
``R = 15 + ceil(COLUMNS / LANES)`` of each count, since the run's argument holds the figure for eight columns.
Nothing in ``rtl/`` changed.

=======  ======  ==========  ==============  ===========  =================
Columns  Runs    Frame       Frame limit     Round trip   Bench check
=======  ======  ==========  ==============  ===========  =================
3        8 of 8  32,768      43,690          17           pass, 61 s
4        8 of 8  24,576      32,768          17           pass, 92 s
6        8 of 8  16,384      21,845          18           pass, 72 s
8        8 of 8  12,288      16,384          19           pass (signoff-3)
12       8 of 8  8,193       10,922          19           pass, 82 s
=======  ======  ==========  ==============  ===========  =================

Frame is the steady frame period of the workload run in ``clk`` cycles, and the frame limit is
131,072 / COLUMNS. The ID register gave the column count in each copy, and the bench derived its limits from it.

An earlier version of the bridge's reset fix failed the ``ahb`` and ``reset_sweep`` runs at every count, with the
engine replaying writes after a short ``rst_n`` (``route-4.rst``). With the 8-column argument of the loop run the
loop fails at 3, 4 and 6 columns only because it expects 19; that is the argument, not the design.
