=================================
Hokkaido-NR block specification
=================================

Hokkaido-NR is the frequency-domain noise suppressor of the earbud call chip. Once per 4 ms hop the audio DSP
sends 64 bands of compressed features over a 64-bit AXI4-Stream. The engine runs two dual-path GRU blocks over
them and returns one 16-bit suppression gain per band on a 32-bit AXI4-Stream. Firmware loads the weights and
controls the engine over AHB-Lite. The block is one flat ASAP7 layout, clocked at 1.35 GHz or 1.5 GHz by speed grade, with 34 SRAM macros,
and its outline is an L that wraps around the voice detector in the upper-right quarter of a 2:1 bounding box.

The ports and registers are given in *Hokkaido-NR interface*. Cycle figures of the engine follow from the RTL's
schedule and stage tables, and the testbench measures the main ones at the ports. Figures of the layout name the run
that produced them (synth-1, place-1, route-1 and signoff-1, each with its record among the runs). Where no run
exists yet, the text says so. Release 2.0 rebuilds the layout with the bus stations held at the arm mouths, and that
layout is route-8, built from commit 9be92e3. Its whole sign-off is signoff-8, which rebuilt the same layout from a
clean checkout of that commit and gave SIGNOFF PASS, and its release run (release-6) passed in the same checkout.

Function
========

Passes
------

Each block runs a GRU along frequency within the frame (the F pass) and then a GRU along time across frames
(the T pass). A frame therefore has four passes, in this order.

============  =====  ==========================================  =====================================
Pass          Index  Input x of band b                           Old state of band b
============  =====  ==========================================  =====================================
B1-F          0      feature context of band b                   new B1-F state of band b-1, or 0
B1-T          1      q8 of the new B1-F state of band b          B1-T state of band b, previous frame
B2-F          2      q8 of the new B1-T state of band b          new B2-F state of band b-1, or 0
B2-T          3      q8 of the new B2-F state of band b          B2-T state of band b, previous frame
============  =====  ==========================================  =====================================

The 64 bands fall into four groups of 16 (group of band b is b / 16), and each group has separate weights. The
frequency recurrence runs only within a group, and the old state of the first band of a group (bands 0, 16, 32
and 48) is 0. A T pass has no recurrence within the frame. Its old state is the state that the same pass wrote
for the same band in the previous frame, and it is 0 after the state clear that follows ``rst_n``. The weight
set of a step is ``pass * 4 + group``, one of 16 sets.

GRU step
--------

One step computes the new 32-unit state of one band in one pass. The inputs are x (32 INT8) and h8, the
requantized old state (32 INT8). The GRU has the reset gate after the matrix product and no bias terms. For each
unit u, with i running over 0..31::

    z_u  = sum Wz[u][i]*x_i  + sum Uz[u][i]*h8_i
    r_u  = sum Wr[u][i]*x_i  + sum Ur[u][i]*h8_i
    nx_u = sum Wnx[u][i]*x_i
    nh_u = sum Wnh[u][i]*h8_i

A step therefore needs 128 sums. The gate unit turns the four sums of each unit into its new state.

Number formats
--------------

===============================  ================================  ==========================
Quantity                         Format                            Range
===============================  ================================  ==========================
Feature                          16-bit two's complement           -32768..32767
Activation x, h8                 INT8                              -128..127
Weight                           INT4                              -8..7
Sum z, r, nx, nh                 18-bit two's complement, exact    -131072..131071
Gate s(a), the z and r factors   15-bit unsigned (Q0.15)           0..32767
State h, tanh output n           16-bit two's complement (Q1.15)   -32768..32767
Difference d = h - n             17-bit two's complement           -65535..65535
Gain                             16-bit unsigned                   0..65535
===============================  ================================  ==========================

The largest product is (-128)(-8) = 1024, so a 64-input sum reaches 65,536 in magnitude and needs 18 bits. All
products and sums are exact. No intermediate value is rounded except where a shift is written below.

Arithmetic
----------

The reference model and the RTL agree bit for bit. The shifts are arithmetic (floor)::

    conv(f)  = clamp(f >>> FEAT_SHIFT, -128, 127)          FEAT_SHIFT 0..15
    s(a)     = clamp(16384 + 8*a, 0, 32767)                a = z_u or r_u
    t(p)     = clamp(32*p, -32768, 32767)
    p        = nx_u + ((r * nh_u) >>> 15)                  r = s(r_u), 33-bit product
    n        = t(p)
    d        = h - n                                       h = old 16-bit state of unit u
    h'       = clamp(n + ((z * d) >>> 15), -32768, 32767)  z = s(z_u)

s is linear for a in -2048..2047 and t for p in -1024..1023. Both reach the ends of their range, and h'
can reach 32767. The state, the gates and the update therefore saturate rather than wrap.

Requantization
--------------

Every 16-bit state that feeds a later MAC is cut to INT8 by dropping eight bits with round half to even::

    q8(v) = clamp((v + 127 + v[8]) >>> 8, -128, 127)

Each column applies q8 to the state on the write-back bus to form h8, and the gate unit applies it to each new
state that a pass writes to the activation buffer.

For example, q8(384) and q8(640) are both 2 (1.5 and 2.5 round to the even 2), q8(-384) is -2, q8(-128) is 0
and q8(32767) is 127.

Feature context
---------------

The input of B1-F for band b is built from the features of the eight bands b-4 to b+3. Byte ``4k + j`` of x
(k = 0..7, j = 0..3) is ``conv(feature j of band b-4+k)``, and it is 0 where band b-4+k lies outside 0..63. For
band 0 bytes 0 to 15 are therefore 0 and bytes 16 to 31 come from bands 0 to 3. For band 62 bytes 24 to 31 are 0.

Gain
----

The gain of band b comes from unit 0 of the new B2-T state of band b::

    gain = h0' + 32768     (16-bit unsigned, the sign bit of h0' inverted)

This is (h0' + 1) / 2 as an unsigned fraction. A state of -32768 gives 0x0000, 0 gives 0x8000 and 32767 gives
0xFFFF. Because h' saturates at 32767, the gain does not wrap.

Schedule
========

Frame
-----

The engine builds the feature context of each hop ahead of its frame. Whenever a hop waits in the feature buffer
and one of the two context regions is free, the builder reads the oldest hop's 64 feature words, converts them
with FEAT_SHIFT, writes the 64 B1-F inputs to the next context region and frees the hop's slot in the feature
buffer (``hop_done`` pulses one cycle after the 64th word arrives). The build takes about 330 cycles a hop and runs
during frames, during the state clear, while ENABLE is 0 and while the load grant is out. The next hop's context
is therefore normally ready when a frame ends, and contexts can be built up to two frames ahead.

This has three consequences that firmware sees. FEAT_SHIFT is read when a hop's build starts, which can be two
frames before that hop's frame. With the four receiver slots, up to six hops can wait in the block before
``feat_tready`` falls. A reset of the engine drops built contexts along with the hops in the buffer.

A frame is committed when CTRL.ENABLE is 1, a context is built, the state clear is done, the engine's copy of
LOAD.REQ is 0, no weight write is in flight and the previous frame has pushed its last gain, so frames never
overlap. ONE_GROUP is read at the commit. The four passes follow, each with 64 steps. The context region is freed
when the last B1-F step starts. The frame ends when the 64th gain has been pushed into the gain FIFO, and
STATUS.BUSY is high from the commit to that push. Between frames the engine clock is gated.

Steps and groups
----------------

A T pass runs bands 0 to 63 in order. An F pass interleaves the four groups step by step. Step k (0..63) belongs
to group ``k % 4`` and runs band ``16 * (k % 4) + k / 4``. The first steps are bands 0, 16, 32, 48, 1, 17, 33, 49
and 2. A group's next step therefore starts 3S cycles (144 at eight columns) after its previous step ends, and the
frequency recurrence does not stall the array in normal operation.

Slots and beats
---------------

A step is 96 slots. Slot ``q = 3u + kind`` belongs to unit u, with kind 0 for z, 1 for r and 2 for the nx/nh
pair. Each slot is four beats of 16 inputs, in the order x0, x1, h0, h1, where x0 and x1 carry inputs 0 to 15 and
16 to 31 of x and h0 and h1 the same of h8. A z or r slot adds all four beats to its sum. The n pair adds x0 and
x1 to nx and h0 and h1 to nh.

Column c owns the slots ``c * 96 / COLUMNS`` up to ``(c + 1) * 96 / COLUMNS - 1`` of each step, and all columns run
the same beat pattern. A step takes ``S = 384 / COLUMNS`` cycles, and in normal mode the next step starts in the
cycle after the last beat of the current one. At eight columns a column owns 12 slots, which are the z, r and n
slots of units 4c to 4c+3 in that order. A column thus finishes one unit every 12 cycles, and units complete
through the step rather than all at its end.

Buses and stations
------------------

Three buses join the hub and the columns, each with three stations (section Buses around the corner). The 128-bit
broadcast carries the current x beat with the weight address, the slot kind and the step tag, and one bus serves
all columns. Each column returns one 24-bit result word and a valid bit. The write-back carries the old 16-bit
state of the next step's band (from the gate unit's state slot in an F pass, from the time-state banks in a T
pass), sent while the current step runs or, when that state has only just been computed, with the next step's
first beat. Each column requantizes it into the spare half of its double-buffered h register and supplies the h
beats from that register. The broadcast and the write-back share
their stations, so the control and the state reach a column in the same cycle. Weight writes also use the broadcast
path. The fields and widths of the three buses are given in section Buses around the corner.

Each arm has one down station (``g_arm[a].u_down_station``, broadcast, issue control and write-back) and one up
station (``g_arm[a].u_up_station``, results). Arm 0 is the SE arm with columns 0 to ``ceil(COLUMNS/2) - 1``, arm 1
the NW arm with the rest.

The six register groups of the buses are held in placement regions at the arm mouths. They are the launch register
(``u_down_launch``), the two down stations, the two up stations and the hub input register (``u_up_capture``).
The station script (``flow/stations.tcl``) creates the regions before global placement and finds the arms, their
mouths and the free room from the macros by query. Each region is one box, sized from its group's flip-flops and
the inverters on their QN outputs at 50% density, and it is exclusive, so no other cell is placed in it.

- Each down station stands in the corner against its arm's mouth, as near the middle of the arm as the corner's
  macros allow. Its box is twice as long along the mouth as across it, because its inputs come in from the hub on
  one long side and its outputs leave across the mouth on the other.
- Each up station stands beside its down station at the same mouth, on the hub side.
- The launch register takes the free box nearest the middle of the two down stations, and the hub input register
  the free box nearest the middle of the two up stations.

The boxes stay 5 um apart, which leaves room for the repeaters between them. The floorplan check fails when a
station flip-flop lies outside its region, when a region leaves the corner or an arm station's region stands more
than 1 um off its mouth, and when a cell of no station other than a tap lies inside a region.
The regions are small and hold the station registers alone because the placer closes every region to all other
cells, whatever their type. An earlier trial that held the stations in inclusive regions over the corner and the
first 40 um of each arm stopped global placement at once, with no free row area left for the cells outside them.

Each station is one register stage of the round trip wherever it stands, so its place changes the wire delay of
its hops but not the count of 19 cycles against the 22 allowed (section Round trip). Where each station stands,
and the slack of each hop, are given in *Hokkaido-NR bus plan*.

Gate unit
---------

The gate unit takes ``LANES = max(2, COLUMNS / 4)`` units a cycle (two at eight columns, three at twelve). For each
unit it computes s for z and r, p, t and the update, then writes the new state to the group register (F pass) or the
time-state banks (T pass), q8 of it to the activation buffer, and on B2-T the gain of unit 0 to the gain FIFO. It
holds four state slots of 32 x 16 bits. In an F pass slot g is the register of group g, and in a T pass band b uses
slot ``b % 4``. A step starts only when its slot is free. At eight columns all eight columns finish a unit in the
same cycle, and a burst of eight units queues for four cycles at the gate unit, once every 12 cycles.

The results are collected per column until a unit's last sum arrives. At 4 and 8 columns a column owns whole
units, and that sum is nh. At 3, 6 and 12 columns ``96 / COLUMNS`` is not a multiple of 3, so a unit can begin in
one column and end in the next. Such a column c begins with the last slots of the previous column's last unit, and
its slots are offset by ``OFFSET = (c * 96 / COLUMNS) % 3`` from a z slot. The column shifts the kind of each
broadcast beat by OFFSET, with a carry into the unit, so its result words carry its own slot kind. Their unit counts
from ``(c * 96 / COLUMNS) / 3``, the first unit that the column touches. The gate unit keeps these head sums (r, nx
and nh, or nx and nh alone when OFFSET is 2) in registers of column c. The unit is completed in the column of its z
slot when that column's last own sum (z or r) arrives, together with the kept head sums, so no cycle is added. The
head registers take 348 flip-flops at twelve columns and none at four and eight.

For example, at twelve columns column 1 owns slots 8 to 15. Slot 8 is the n slot of unit 2, whose z and r slots
are the last two of column 0, so OFFSET is 2 and column 1's result words name units 2 to 5 as 0 to 3. Slots 9 to 14
are units 3 and 4, and slot 15 is the z slot of unit 5. Column 2 (OFFSET 1) supplies the r and n sums of unit 5 at
the start of the step, and the unit is completed when column 1's z sum arrives at the end of it.

The gain of band b leaves the gate unit 29 cycles after the first beat of its B2-T step. The sequencer starts a
B2-T step only while ``gain_space`` is greater than the number of gains still in flight. Back-pressure on the gain
stream therefore delays B2-T steps but does not stall the array within a step.

The frequency recurrence
------------------------

The round trip R is the number of issue cycles that a step adds when it waits for the new state of its group's
previous step. Its path runs from the state register in the gate unit over the write-back to the farthest column,
through the last dependent beat, the multiply, the adder tree and the accumulator, back over the result bus, the
queue at the gate unit and the gate arithmetic to the state register. R must be at most 22 cycles. The RTL has
``R = 15 + ceil(COLUMNS / LANES)``, which is 19 at eight columns (stage table in section Round trip).

In ONE_GROUP mode (CTRL bit 1) each F pass issues one group's 16 steps before the next group's, and no beat of a
step issues before its group's state is ready. Each dependent step then takes ``S + R`` cycles, and the first step
of each group takes S. The T passes, the context build and the pass boundaries are the same in both modes, so a
frame in ONE_GROUP mode is longer by exactly ``2 passes x 4 groups x 15 steps x R = 120 R``, which is 2,280 cycles
at eight columns. The testbench measures R from the two frame periods at the ports (*Hokkaido-NR interface*,
section Round-trip measurement).

Derived sizes
=============

Column count
------------

The parameter ``COLUMNS`` sets most of the size. The requirements accept 3 to 12 columns where the count divides
the 24 weight macros, which is 3, 4, 6, 8 and 12. The RTL computes the function at each of these counts, and the
testbench reads the count from the ID register at start-up and derives the frame limit (131,072 / COLUMNS) and its
time-outs from it. Its eight runs pass at 3, 4, 6, 8 and 12 columns, each count in a copy of the RTL with the
parameter's default changed (run columns-1). At 3, 6 and 12 columns some
units span two columns (section Gate unit).

===================================  ======================  =======  =======  =======  =======  =======
Quantity                             Formula                 3        4        6        8        12
===================================  ======================  =======  =======  =======  =======  =======
Slots of a column per step           96 / C                  32       24       16       12       8
Columns with OFFSET other than 0     (96c / C) % 3 > 0       2        0        4        0        8
Step length S (cycles)               384 / C                 128      96       64       48       32
Weight macros per column             24 / C                  8        6        4        3        2
Weight words per set and column      384 / C                 128      96       64       48       32
Gate unit lanes                      max(2, C / 4)           2        2        2        2        3
Round trip R (cycles)                15 + ceil(C / LANES)    17       17       18       19       19
Columns in the SE arm                ceil(C / 2)             2        2        3        4        6
Column result bus (bits)             24 C                    72       96       144      192      288
Frame period P0 (cycles)             255 S + max(S, 33)      32,768   24,576   16,384   12,288   8,193
Frame limit (cycles)                 131,072 / C             43,690   32,768   21,845   16,384   10,922
===================================  ======================  =======  =======  =======  =======  =======

The ID register reads ``0x484E_0000 + COLUMNS``. The frame period is derived in section Frame time, and every
count stays within its limit.

Synthesis (synth-1) gives the size at three counts.

=======  =================  =========  ============================
Columns  Synthesized cells  Registers  Area, macros included (um2)
=======  =================  =========  ============================
4        47,385             14,967     30,588
8        63,838             21,661     33,660
12       84,306             29,224     37,306
=======  =================  =========  ============================

A column therefore costs about 4,100 cells, and the part that does not scale with the columns is about 30,900.
Three and six columns have not been synthesized. By the same cost a three-column block would have about 43,000
cells, about a third fewer than at eight, where the requirements expect roughly 40% fewer.

The requirements estimate about 82,000 placed cells, and we take the column count whose placed cell count (fill and
taps excluded) comes nearest that estimate, counted on a routed layout, since hold repair and the clock trees add
a large share. At eight columns route-1 holds 88,935 such cells for 63,838 synthesized: about 15,500 hold buffers,
2,640 clock-tree buffers, and the scan and port buffers come on top of synthesis. Scaled by that ratio, six columns
would place about 77,600 and twelve about 117,000.

=======  ====================  ===============================
Columns  Synthesized cells     Placed cells
=======  ====================  ===============================
4        47,385                about 66,000 (estimate)
6        about 55,600          about 77,600 (estimate)
8        63,838                88,935 (route-1)
12       84,306                about 117,000 (estimate)
=======  ====================  ===============================

Eight columns lies 8% over the estimate and six about 5% under it, but the estimate for six assumes that the hold
buffers scale with the logic, and route-1 made no attempt to reduce them (it pads every hold path to a 12 ps
margin). The block is therefore built at eight columns, the planned value, and all layout figures in this document
are those of eight columns. The column count is fixed with the outline at RTL freeze.

The floorplan scripts (macro placement and station regions) are written for eight columns, because the macro
arrangement places three weight macros a column in two arms. Each pair of columns in an arm takes three stacks of
two macros. The macro script therefore stops with FLW 912 when a column has other than three weight macros, and
with FLW 914 when an arm holds an odd number of columns. Every other count needs a new arrangement. At 3, 4, 6 and
12 columns a column has 8, 6, 4 and 2 weight macros, and at 3 and 6 columns one arm or both hold an odd number of
columns. The station script finds the arms and the stations from the placed macros, but it has run only on the
eight-column arrangement. The other counts have been simulated (run columns-1), and 4 and 12 synthesized
(synth-1), but none has been laid out.

Release 1.0 (route-5) still placed 88,111 such cells, 17,393 of them hold buffers. Once hold was repaired at its
causes (section Hold repair), route-6 placed 74,664 for the same RTL, 3,570 of them hold buffers. Release 2.0's
layout (route-8) places 72,770, which is 11.3% under the estimate, and 2,222 of them are hold buffers (``make
layout-report`` and ``make hold-classes``). Its 832 spare cells (section Spare cells) are counted apart. No cells
are added to make up the difference.

Weights
-------

A set has 3 kinds x 32 units x 64 inputs = 6,144 INT4 weights, which is 24,576 bits or 384 words of 64 bits. The
16 sets hold 98,304 weights in 6,144 words, and at 256 words a macro that is 24 macros of 256x64. Each
column holds the words of the slots it owns, ``16 x 384 / C`` words in ``24 / C`` macros (768 words in three macros at
eight columns).

Memory maps
-----------

Weight macro m of column c holds lane i of a word in bits ``4i+3 : 4i`` (16 INT4 lanes, one beat). The word of set
s, local slot t (``q % (96/C)``) and beat is at ``w = s * (384/C) + 4t + beat`` in the column, in macro ``w / 256``
at row ``w % 256``. At eight columns the word address has 10 bits, set s fills words 48s to 48s+47, and set 5
spans macros 0 and 1. The AHB-Lite weight window and a worked address are in *Hokkaido-NR interface*.

Each feature SRAM (128x64) holds two hop slots. Hop n (counted over the hops that the receiver keeps) goes to
SRAM ``n % 2`` at address ``{(n / 2) % 2, band}``, and a word is the beat as received (feature j in bits
``16j+15 : 16j``).

The activation buffer is four 256x64 banks with one band per address across the banks. Bank k holds bytes 8k to
8k+7 of the 32-byte vector. A broadcast beat x0 therefore comes from banks 0 and 1 and x1 from banks 2 and 3. The
256 addresses hold four regions of 64 bands.

===========  ==================================================  ===================
Region       Content                                             Written by
===========  ==================================================  ===================
Context 0    B1-F input of even hops                             context build
Context 1    B1-F input of odd hops                              context build
A            q8 of the B1-F output, later of the B2-F output     gate unit
B            q8 of the B1-T output                               gate unit
===========  ==================================================  ===================

The address is ``{region[1:0], band[5:0]}`` with the regions numbered 0 to 3 in the order of the table, and the
context regions alternate with each hop built since ``rst_n`` (the first hop after a reset goes to region 0). B1-T
reads A, B2-F reads B and B2-T reads A. The B2-T output is not kept.

The four time-state banks hold 2 T passes x 64 bands x 512 bits = 65,536 bits, which fills 4 x 256 x 64. The state
of one band in one pass is eight words, two addresses in each bank, so a band is read or written in two cycles of
256 bits. The address is ``{pass, band, half}`` (pass 0 for B1-T, 1 for B2-T), and half h holds units 16h to
16h+15, unit 16h+u in bits 16u+15 to 16u of the 256-bit row. Bank k thus holds units 16h+4k to 16h+4k+3. The state
clear writes zero to addresses 0 to 255 of the four banks, one address a cycle, from the first edge after
``engine_rst`` falls, and STATUS.CLEARING is high for those 256 cycles. Context builds may run during the clear,
while frames and the load grant wait for its end.

The gate unit's four state slots (4 x 32 x 16 bits) are registers, not macros. Slot g holds group g's state in an F
pass and slot ``b % 4`` the state of band b in a T pass.

Frame time
----------

A frame issues 256 steps of S cycles. The next step starts in the cycle after the last beat of the one before, also
across pass boundaries, and the context build overlaps earlier frames. The last gain of a frame (band 63) is pushed
29 cycles after the first beat of the last B2-T step. The next frame is committed after that push, and its first
beat is launched no earlier than 33 cycles after the first beat of that last step. With hops back to back the last
step therefore takes ``max(S, 33)`` cycles of the period, which adds a cycle only at twelve columns (S = 32)::

    P0           = 255 S + max(S, 33)   = 12,288 cycles at eight columns
    P1           = P0 + 120 R           = 14,568 cycles  (ONE_GROUP)
    FRAME_CYCLES = 255 S + 29           = 12,269 cycles  (14,549 in ONE_GROUP)

FRAME_CYCLES counts the clock edges from the launch of the frame's first beat to the edge at which the gain FIFO
takes band 63's gain. The period P0 is measured from one ``gain_tlast`` to the next.

=============================================  =============  ==========================================
Part of the frame period (8 columns)           Plan estimate  RTL
=============================================  =============  ==========================================
Context build, overlapped with earlier frames  0              0 (about 330 cycles a hop)
Issue, 256 x S                                 12,288         12,288
Fill and drain                                 about 90       0
Frame period P0 (hops back to back)            about 12,400   12,288, workload run in signoff-8
Limit                                          16,384         16,384
=============================================  =============  ==========================================

In signoff-8 the workload run measured a steady period of 12,288 cycles and read 12,269 from FRAME_CYCLES. The
margin to the limit is 4,096 cycles at eight columns, and 2,729 at twelve (8,193 against 10,922). The latency from a
hop to its gains is given in *Hokkaido-NR interface*, section Latencies.

Round trip
----------

The stage table counts from cycle L, in which the last beat of step k is in the launch register. In ONE_GROUP mode
at eight columns the next dependent step's first beat and its write-back are launched at L + 20, so the step adds
R = 19 cycles over a back-to-back issue. The budget column is the plan's first budget as reviewed in *Hokkaido-NR
design review* (DR-8, DR-10).

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Segment
     - Budget
     - RTL, 8 columns
     - RTL, 12 columns
   * - Launch register, arm station, column input register
     - 2
     - 2
     - 2
   * - Column: macro read, operand select (h register), products, four partial sums, accumulator (the result
       register)
     - 5
     - 5
     - 5
   * - Result bus: arm station, hub input register
     - 2
     - 2
     - 2
   * - Lane register and queue behind the last burst, ``ceil(COLUMNS / LANES)`` cycles
     - 3
     - 4
     - 4
   * - Gate arithmetic: r*nh in three parts, sum and shift to p, t(p) and d, z*d in three parts, sum and shift
       to h'
     - 8
     - 5
     - 5
   * - State register written, step-done pulse to the issue decision
     - 1
     - 1
     - 1
   * - Round trip R
     - 21
     - 19
     - 19
   * - Margin to the limit of 22
     - 1
     - 3
     - 3

Only the queue row depends on the column count, so R is 17 at three and four columns and 18 at six. In signoff-8 the
loop run measured ``R = (14,568 - 12,288) / 120 = 19`` at eight columns. At the other counts the loop run passes
with the R of this formula, in a copy of the RTL with the parameter's default changed.

Units and clocks
================

The free clock ``clk`` runs all the time. The engine clock ``engine_clk`` is ``clk`` behind the engine clock gate
``u_clock_gate``. The AHB-Lite side runs on ``hclk``.

===================================  ====================================================  ==============
Unit (instance)                      Content                                               Clock
===================================  ====================================================  ==============
``u_feat_in``                        AXI4-Stream receiver, two 128x64 feature SRAMs         clk
``u_gain_out``                       gain FIFO (32 beats) and AXI4-Stream master            clk
``u_ahb_bridge``                     AHB-Lite slave, ID and LOAD, write FIFO, read           hclk and clk
                                     handshake, grant synchronizer
reset synchronizers, gate control    ``u_reset_*``, the enable of ``u_clock_gate``          clk, hclk
``u_sequencer``                      schedule, issue, context build, engine registers,      engine_clk
                                     weight writes, load grant, state clear
``g_column[c].u_column``             16 INT8 x INT4 lanes, adder tree, accumulator,          engine_clk
                                     h register, 24/C weight macros
``u_gate_unit``                      s, t, update, group state, requantization, gains       engine_clk
``u_act_buf``                        four 256x64 activation banks                           engine_clk
``u_state_banks``                    four 256x64 time-state banks                           engine_clk
``g_arm[a]`` stations                down and up station of each arm, at its mouth          engine_clk
===================================  ====================================================  ==============

The receiver, the feature SRAMs and the gain output stay on the free clock so that hops arriving while the
engine sleeps are stored and gains left in the FIFO at the end of a frame still leave. The clock-domain
crossings are the 8-entry write FIFO (Gray pointers, registered read port), the read request and acknowledge
(toggles, data held stable), the grant (one ``clk`` flip-flop, then a two-stage synchronizer on ``hclk``) and the
four reset synchronizers. A FIFO entry returns to the writer only when the engine pops it.

Buses around the corner
=======================

The hub sits at the inside corner of the L, at (H, H/2). The SE arm runs east from it and the NW arm lies above
the corner and runs west. Each bus leaves the hub for the NW arm across the NW mouth, the boundary between the corner
and the arm, from the NW stations, which stand against it (*Hokkaido-NR bus plan*, sections Stations and Route). No bus passes outside the L, and
there is no feedthrough past the notch.

==============  ==========  ========================  =====================================  ==========
Bus             Width       Route                     Stations                               Layers
==============  ==========  ========================  =====================================  ==========
Broadcast       128 + 26    hub to all columns        launch, arm station, column input      M6, M5, M7
Column result   192 + 8     each column to the hub    column output, arm station, hub input  M6, M5, M7
Write-back      512 + 2     hub to all columns        launch, arm station, column input      M6, M5, M7
==============  ==========  ========================  =====================================  ==========

The broadcast and the write-back travel as one downstream packet of 668 bits at eight columns, through the launch
register (``u_down_launch``), the arm's down station and the column input register. The fields are listed from the
most significant bit.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - ``beat_valid``
     - 1
     - a beat is issued
   * - ``beat_first``
     - 1
     - the accumulator loads instead of adding
   * - ``beat_last``
     - 1
     - the slot's result leaves the column
   * - ``beat_kind``
     - 2
     - kind of the beat in local slot t (0 z, 1 r, 2 nx, 3 nh)
   * - ``beat_unit``
     - 4
     - local unit t / 3 of the slot
   * - ``beat_use_h``
     - 1
     - the operands come from the h register, not from ``beat_data``
   * - ``beat_h_half``
     - 1
     - h beat of inputs 0 to 15 or 16 to 31
   * - ``beat_h_buffer``
     - 1
     - which half of the double-buffered h register (step parity)
   * - ``word_addr``
     - 10
     - weight word ``w = set * S + 4t + beat`` (``log2(16 * 384 / C)`` bits)
   * - ``beat_data``
     - 128
     - x lane i in bits ``8i+7:8i``, or the weight word of a write in bits 63:0
   * - ``write_valid``
     - 1
     - weight write
   * - ``write_column``
     - 3
     - column of the weight write (``log2 C`` bits)
   * - ``wb_valid``
     - 1
     - write-back present
   * - ``wb_buffer``
     - 1
     - h buffer that the write-back fills
   * - ``wb_state``
     - 512
     - old 16-bit state, unit u in bits ``16u+15:16u``

The write-back is sent while the current step runs, or with the next step's first beat. Each column applies q8 to
it in a landing register and then moves it into the named h buffer. A column returns one 24-bit result word and a
valid bit, so the result bus is 200 bits at eight columns. The broadcast counts the local slot t of every column
as if the column began with a z slot. A column with OFFSET other than 0 shifts the kind and carries into the unit
(section Gate unit). The result word holds the column's own slot kind in bits 23:22 (coded as in ``beat_kind``),
the unit counted from the first unit that the column touches in bits 21:18 and the 18-bit sum in bits 17:0.

Along the arms the buses run on M6. M5 and M7 are vertical in ASAP7 and carry the turns and the taps to each
column. Because the fakeram blocks M1 to M4, only M6 runs along the arm over a macro stack. The first stack of an
arm carries the downstream packet and the results of the arm's four columns, which is 668 + 4 x 25 = 768 wires. An
arm H/2 = 90 um thick has about 1,400 M6 tracks at the 64 nm pitch, and the router's layer adjustment leaves about
1,040. By this estimate the buses take about 74% of them. The macros' power via stacks are therefore kept out of a
reserved M6 band along each arm. In place-1's global route the buses took 20.7% of the M6 tracks in the SE arm's
band and 12.6% in the NW arm's, averaged over the band, with no gcell edge over capacity there, and route-1 routed
with no overflow. No channel along the arm was needed.

The stations are held at the arm mouths (section Buses and stations), so the longest station-to-station hops run
from a down station at the mouth to the farthest column of its arm. The repeaters on these hops come from synthesis
and the repair steps of the flow. Where the stations stand, the repeaters and the slack of each hop are listed in
*Hokkaido-NR bus plan*, sections Stations, Repeaters and Hop timing.

Floorplan
=========

Outline and size
----------------

The bounding box is W x H with W = 2H. The upper-right quarter (x from H to 2H, y from H/2 to H) is the notch,
so the L has area 1.5 H^2 in three regions of 0.5 H^2. The die is the rectilinear L, not a rectangle with a
blockage. H is sized so that the cell area is 62% of the L's free area, the area left after the macros and
their halos. Cell area counts taps, buffers and clock cells and excludes fill::

    1.5 H^2 = A_macro + A_halo + A_cell / 0.62

At the estimate of 82,000 cells at about 0.12 um2 (A_cell = 9,840 um2), 32 macros of 16.72 x 42.0 um and two of
16.72 x 21.6 um (A_macro = 23,194 um2) and 2 um halos all round (A_halo = 8,368 um2), this gives
1.5 H^2 = 47,433 um2 and H = 178 um.

The first layout (place-1) used the synthesized area instead, with an allowance of 12% for repair buffers and the
clock trees, which gave H = 186.3 um. The routed layout of the frozen RTL at that size (route-2) measured 15,106
um2 of cells and taps, 67.7% of the free area, because the hold buffers on the scan paths and at the SRAM inputs
take more than the allowance. The macros and their halos block 29,750 um2 whatever H is, so 62% asks for

    1.5 H^2 = 29,750 + 15,106 / 0.62 = 54,115 um2

and H = 189.94 um. Rounded up to a multiple of 0.54 um, so that H/2 stays on the 0.27 um row grid, the outline is
fixed at H = 190.08 um.

The outline stays fixed after the hold buffers were cut. route-8 has 13,844 um2 of cells, spare cells and taps,
56.6% of the free area against the 62% for which the outline was sized (``make layout-report``), and the room left
serves later ECOs.

==================================  ======================================================
Figure                              Value
==================================  ======================================================
Bounding box (``die_area_um2``)     380.16 x 190.08 um, 72,260.8 um2
Notch                               x from 190.08 to 380.16 um, y from 95.04 to 190.08 um
Area of the L                       54,195.6 um2
Core                                the same L, 1.08 um inside every edge
==================================  ======================================================

The outline is fixed with the RTL freeze, and the derivation is recorded in ``runs/outline.rst``.

Regions
-------

=======================  =========================================================================  ===========
Region                   Content                                                                    Macros
=======================  =========================================================================  ===========
SW corner, inside        the hub (gate unit, sequencer, launch and merge), the six station          2 x 128x64
                         regions at the arm mouths, ``u_feat_in`` by the feature pins,
                         ``u_gain_out`` by the gain pins, ``u_ahb_bridge`` by the bottom edge,
                         the two feature SRAMs inland at the foot of the notch's west edge
SW corner, outer edges   four activation banks and four time-state banks, back to back, pins        8 x 256x64
                         toward the hub
SE arm                   columns 0 to ceil(C/2) - 1, column 0 nearest the hub                       12 x 256x64
NW arm                   the other columns, the first of them nearest the hub                       12 x 256x64
=======================  =========================================================================  ===========

Because the whole L is sized to 62%, the regions are balanced against each other. With 2 um halos all round an
arm keeps about 4,800 um2 of free area and the corner about 7,500 um2 at H = 180 um, so four columns fill an arm
well above 62% while the corner stays near 50% (*Hokkaido-NR design review*, DR-6). For this reason all six station
regions lie in the corner, the columns nearest the corner keep part of their logic there, and halos are wide only
on the macros' pin side. Release 2.0's layout (route-8, ``make layout-report``), with the stations held in their
regions, gives these utilizations, counting cells, spare cells, taps, buffers and clock cells over each region less
its macros and halos. The last two columns are those of the earlier layouts, in which the placer chose where the
stations stood.

===========  =========  =========  ===========  =====================  =====================
Region       Cells um2  Free um2   Utilization  Release 1.2 (route-7)  Release 1.0 (route-5)
===========  =========  =========  ===========  =====================  =====================
NW arm       4,134      7,262      56.9%        55.8%                  59.1%
SW corner    5,650      9,923      56.9%        60.5%                  65.5%
SE arm       4,060      7,262      55.9%        54.2%                  59.0%
Whole L      13,844     24,446     56.6%        57.2%                  61.7%
===========  =========  =========  ===========  =====================  =====================

In route-8 the three regions lie within a point of each other. The corner is 3.6 points below route-7's, and the
arms are 1.1 and 1.7 points above. Part of that shift is the columns' input registers, of which the bus report
(``make bus-hops``) finds 370 of 3,272 in the corner in route-8 and 821 in route-7. In the layouts before release
2.0 the corner lay about 6 points above the arms (DR-6), since the hub's logic stays in the corner while the arms
grew with H.

Macros
------

The fakeram pins are all on the macro's left edge on M4. A column's weight macros stand together in its arm, in R0
or MY so that their pin edge faces the column's logic. An arm is two macro heights thick (2 x 42 um = 84 um of
95.04 um at H = 190.08 um), so its macros stand in stacked pairs, 0.48 um apart, with logic channels between the
pairs. Every macro sits on the routing track grid. The macro script arranges three weight macros a column in the
arm stacks, which fits eight columns only (section Column count). The pin-side halo leaves room for hold buffers
on each macro input, because the fakeram's 50 ps input hold fails at the fast corner against a lightly loaded
flip-flop (DR-12). The SRAM clocks come earlier where that helps, and hold repair keeps 12 ps at the fakeram inputs
(section Hold repair). The bottom edge of the corner takes eight upright macros and its west edge only one, so the
eight banks stand back to back and the feature SRAMs stand inland beside the receiver.

Pins
----

=======================================  ==========================================================
Pins                                     Edge
=======================================  ==========================================================
``feat_*``                               west inside edge of the notch (x = H, y from H/2 to H)
``gain_*``                               south inside edge of the notch (y = H/2, x from H to 2H)
``ahb_*``, clk, rst_n, hclk, hresetn     bottom edge
``scan_*``                               left edge
=======================================  ==========================================================

Clocks, resets and test
=======================

Clocks
------

``clk`` runs at 1.35 GHz (740.7 ps) or 1.5 GHz (666.7 ps) by speed grade (section Speed grades), and ``hclk``
at 200 MHz, asynchronous to it. In shift mode both run at 100 MHz
with ``scan_en`` at 1. Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV on
cells and nets, 10% on the fakeram macros (whose only view is typical), 22 ps setup and 8 ps hold uncertainty on
all clocks in all modes. The macros' 10% applies to their delays and to the setup and hold times at their inputs,
so the 50 ps of the view is timed as 55 ps at every corner. Each port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

===========================  ==============  ==============
Ports                        Input delay     Output delay
===========================  ==============  ==============
``feat_*``, ``gain_*``       330 ps          300 ps
``ahb_*``                    2.5 ns          2.25 ns
``scan_in``, ``scan_out``    30% of period   30% of period
all ports in shift           30% of period   30% of period
===========================  ==============  ==============

``scan_en`` has no budget in either mode. It is static, held at 0 in functional mode and at 1 in shift by case
analysis, because the tester changes it only while both clocks are stopped, before the first shift or capture edge.

The ``clk`` tree rises from the bottom edge below the hub and branches into both arms. The SRAM clock pins hang
on the register tree, not on a separate tree, but each gets a ``BUFx12f`` of its own beside the nearest leaf
buffer. Hung straight on a leaf, one SRAM clock pin loads like about 60 flip-flops and gave 317 ps of slew. Where
an SRAM's inputs miss hold, its buffer is fed from one to three buffer levels higher up (section Hold repair).

In route-8 the ``clk`` tree reaches 21,182 register clock pins and 34 SRAM clock pins (``make layout-report``). At
SS the registers' latency is 326 to 394 ps with 68 ps of skew, and the SRAM clock pins see 267 to 378 ps, since most
of them hang higher up. The worst clock-pin slew at the slow corner is 56.5 ps, at the clock pin of activation bank
0, below the 60 ps limit. A climb that would raise the slew on its new net past 54 ps by the placement's estimate is
taken back. The flow's final extracted slack of route-8 is +21.5 ps for setup at the slow corner and +7.8 ps for
hold at the fast corner. That hold figure is 0.2 ps short of the 8 ps margin that the routed hold repair keeps at
ordinary endpoints (section Hold repair), at a column's h register. The whole sign-off (signoff-8) gives +29.8 ps
for setup at SS and +5.5 ps for hold at FF, and every slack item passes in both modes at every corner. Its worst
setup path lies between two pipeline registers of the gate arithmetic. Its worst hold path runs from the input
``feat_tdata[38]``, which has a minimum input delay of 0, to the feature buffer's write register. Paths through the
fakeram macros rest on their typical-only timing view with the 10% derate, so their slack is an estimate.

Resets
------

Both resets are active low and asserted asynchronously. Each synchronizer is two non-scan flip-flops with
asynchronous reset. Its output rises as soon as the pin falls and falls on the second clock edge after the pin
rises. Functional flip-flops use synchronous reset from these outputs, since no ASAP7 scan flip-flop has an
asynchronous reset. Datapath registers qualified by a valid bit have no reset.

========================  =====  ===================  ======================  ================================
Instance                  Clock  Input                Output                  Resets
========================  =====  ===================  ======================  ================================
``u_reset_engine``        clk    rst_n                ``engine_rst``          engine, receiver, gain output
``u_reset_bus``           hclk   hresetn              ``bus_rst``             AHB-Lite side of the bridge
``u_reset_cross_engine``  clk    rst_n and hresetn    ``cross_rst_engine``    sequencer side of each crossing
``u_reset_cross_bus``     hclk   rst_n and hresetn    ``cross_rst_bus``       ``u_cross_rst_sync`` only
========================  =====  ===================  ======================  ================================

``cross_rst_bus`` asserts at any point of the ``hclk`` period, so the bridge takes it through one more two-stage
synchronizer (``u_cross_rst_sync``, reset to 1 by ``bus_rst``). Its output ``cross_rst_hclk`` resets the bridge's
``hclk`` side of each crossing and makes every ERROR decision, so the response to the master and every flip-flop
behind it see the engine reset from the same edge. Without it, a fall of ``rst_n`` inside the setup window of an
``hclk`` edge could give the master OKAY for a write that the FIFO's write side then drops, and the next transfer a
one-cycle ERROR (*Hokkaido-NR design review*, R3-2).

``feat_tready`` and ``gain_tvalid`` are gated with ``engine_rst`` at the port and fall in the cycle in which
``rst_n`` falls. The bridge's ``clk`` side (the FIFO's read side, the request synchronizer, the acknowledge toggle
and the grant hold) is reset by ``cross_rst_engine`` or by ``cross_rst_bus`` or ``cross_rst_hclk`` through a
synchronizer that resets to 1. It stays in reset until that synchronizer has seen both low, which is two ``clk``
edges after ``cross_rst_hclk`` falls. ``cross_rst_bus`` holds it from the fall of ``rst_n`` until the registered
copy has risen and cleared the FIFO's write pointers. A short ``rst_n`` can otherwise release the ``clk`` side
before the ``hclk`` side has cleared its pointers, and the FIFO's read side would then replay stale entries. The engine clock gate opens while
either synchronized reset is active, so gated logic sees the reset too. What each reset does at the ports and its
minimum length are given in *Hokkaido-NR interface*, section Resets. The sequencer's crossing registers (its copy
of LOAD.REQ, the read result and the grant) leave reset with ``cross_rst_engine`` alone, up to two ``hclk`` periods
earlier, while the FIFO's output, the read request and the grant hold are still held at 0.

Hold repair
-----------

Hold is closed at FF and SS in both modes with the 8 ps hold uncertainty of the requirements, so a path between
two flip-flops on the same leaf of the tree meets it without help: the kit's scan flip-flop gives 30 to 45 ps from
clock to QN at FF against an SI or D hold time of 6 to 15 ps. Hold buffers are needed where the capture clock
comes later than the launch clock, at the SRAM inputs, whose hold time is 50 ps, and on port paths, whose input
and output delays the requirements set. Each of these is repaired as far as its own reason needs.

The scan chains are put in clock-tree order (section Scan), since a chain stitched by location crosses from one
clock gate's branch to another's at every few flip-flops. The SRAM clocks are taken from further up the tree where
an SRAM's inputs miss hold: after the tree is built, the clock buffer of such an SRAM takes its input one buffer
level higher, up to three levels, as long as the inputs keep 60 ps of setup slack at SS. Clock gates are never
crossed, so an SRAM stays behind its gate. A climb is taken back where it would raise the slew on its new
net past 54 ps by the placement's estimate, which keeps 10% of the 60 ps clock-pin limit for the routed wires. In
route-8 the 24 weight SRAMs, whose inputs keep the most setup slack, climb one to three levels, activation bank 2
three, the two feature SRAMs two and one, and state banks 1 and 2 one each. Three climbs of two weight SRAMs were
taken back (the tree stage's log).

Before routing, the estimates of the placed and globally routed layout read hold too high by up to 17.8 and 13.6
ps on ordinary endpoints, and by up to 46 ps at an SRAM input after the tree, against the sign-off's extracted
figures on the same endpoints of release 1.0 (route-5 and signoff-3). A margin that covered them would pad nearly
every endpoint, and release 1.0's 12 ps margin before routing already gave it 17,393 hold buffers. The repair
after global routing therefore mends only the endpoints that the estimate shows missing hold. The repair after the
tree mends the misses and also pads the endpoints that meet hold narrowly, to about 6 ps by its estimate, which
absorbs most of what the global routes change. Both repairs may use the kit's delay cells (HB1xp67 to HB4xp67) for hold,
where one cell stands in for two or three buffers, while setup repair keeps the platform's bar on them. The margins
are kept by a hold repair on the routed layout, from its extracted parasitics, which read at most 7.5 ps above
sign-off on ordinary endpoints and 6.2 ps at the SRAM inputs. Its margin is 8 ps at every endpoint, the largest
amount by which the routed layout's extraction read hold above sign-off's on route-5. The SRAM inputs need no
more, because the constraints already raise the macros' 50 ps hold time to 55 ps (section Clocks).

The routed repair places its buffers between the cells that stand, legalizes them alone and routes their nets
again, ahead of the fillers. The count of hold buffers by class of path, before and after this work, is in
``runs/hold-1.rst``, and the repairs before routing are measured in ``runs/hold-2.rst``.

Clock gating
------------

The engine clock gate ``u_clock_gate`` is the kit cell ``ICGx1_ASAP7_75t_L``. Its enable is high while:

- ``engine_rst`` or ``cross_rst_engine`` is active
- the write FIFO holds an entry (``cmd_valid``) or a read is pending (``read_valid``)
- the state clear runs
- a frame is committed or active, a step issues or a state slot is busy
- the engine's copy of REQ or the grant is set
- a context build runs, or a hop waits and a context region is free
- a weight write, a gain or a pulse to the periphery is still in flight
- a frame could start (ENABLE set, REQ clear and a context built)

The kit has no model of this cell that the simulator runs, so simulation uses a behavioural model of it (a latch
that is open while CLK is low, ANDed with CLK).

Between hops this stops everything except the receiver and its SRAMs, the gain output, the clk side of the
crossings and the gate control. Fine clock gates for register enables are inferred by synthesis with the same
kit cell. ``scan_en`` drives the test enable of all clock gates.

Scan
----

All functional flip-flops are replaced by their scan equivalents after the floorplan, except the flip-flops of the
reset synchronizers and of ``hnr_sync``. The kit's scan flip-flop has only an inverted output, and chains invert.
After a first global placement 16 chains are stitched by location, ``scan_in[i]`` to ``scan_out[i]``. No chain
mixes clk and hclk flip-flops (``engine_clk`` counts as clk), and no chain ends on a synchronizer's first stage.
``scan_en`` reaches all scan enable pins through a buffer tree, built by location with the chains. Once the clock
trees are built, each chain keeps its flip-flops and ports but is put in the order of a walk down its clock tree:
leaf by leaf, and of two branches the one that the clock reaches later first. A hop between two leaves then
launches late and captures early, so that its hold check gains the skew instead of losing it (section Hold
repair). The scan-out port follows the new last flip-flop. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread. Shift runs at 100 MHz on both clock ports with ``scan_en`` at 1. The scan shift simulation
(``make scan-shift``) traces every chain of the laid-out netlist, reports its length and shifts a pattern through
it, and it passes on route-8.

Speed grades
============

The block is sold at two speed grades, 1.35 GHz (``clk`` at 740.7 ps) and 1.5 GHz (666.7 ps). Both are timed at
SS (0.63 V, 100 C) with the same 5% OCV, uncertainty, hold corners, port budgets, modes and AHB-Lite and scan
clocks (section Clocks). There is one RTL and one layout, built at 666.7 ps and signed off at both grades: the
1.5 GHz grade's configuration is ``signoff/hokkaido_nr_1g5.toml`` and the 1.35 GHz grade's is
``signoff/hokkaido_nr.toml``. The constraints are one set of files that read the engine period in ps from
``CLK_PERIOD_PS``, which each configuration sets and the build exports as 666.7. The port budgets stay in ns,
because the neighbours' delays do not scale with our clock, so the feature inputs keep 330 ps of input delay and
leave 336.7 ps of the period at 1.5 GHz (410.7 at 1.35 GHz). Scan shift stays at 100 MHz.

Every cycle figure stays as it is: the round trip of the frequency recurrence is 19 cycles (22 allowed) and a frame
takes 12,288 cycles at eight columns (16,384 allowed). At 1.5 GHz a frame of 12,288 cycles takes 8.19 us, against
9.10 us at 1.35 GHz.

Budget by class
---------------

The trial (``runs/grade-1.rst``) timed release 2.0's layout at 666.7 ps and sorted the 363 endpoints that missed
setup at SS into classes. It also built the current RTL at 666.7 ps. The table gives each class's miss on release
2.0's layout and where the picoseconds come from.

=============================  ===========  ==========================================================================
Class                          Route-8 at   Where the picoseconds come from
                               666.7 ps
=============================  ===========  ==========================================================================
Gate unit arithmetic           -44.8 ps     synthesis at 666.7 ps: SLVT and larger drives on the ``g2`` to ``g3``
                                            and ``g0`` to ``g1`` stages
Column MAC and adder tree      -43.8 ps     the same, on the product and partial-sum stages
Feature and gain ports         -45.6 ps     the same, on ``gain_tready`` into the gain output's counters; the
                                            budget stays 330 ps
SRAM inputs                    -25.7 ps     the same, on the activation banks' write data
Sequencer                      -26.9 ps     the same
Clock gating                   -11.2 ps     the same, on the gain output's gate enable
SRAM outputs                   met          nothing needed
Bus hops and hub paths         met at       the hub input register into the gate unit: no miss with the sign-off's
                               sign-off     extraction, but -7.3 ps by route-8's bus report (+66.7 ps at 740.7 ps)
                                            and the NW write-back hops +17.6 ps; synthesis at 666.7 ps
AHB-Lite side                  met          nothing needed; ``hclk`` is unchanged
=============================  ===========  ==========================================================================

Every class misses by less than the 74 ps that the period loses, and the RTL synthesized at 666.7 ps meets setup
at SS on its placement with no endpoint under 0 ps. The plan is therefore:

- synthesis at 666.7 ps, within the 28% SLVT share; the flip-flops and clock gates stay LVT (section Threshold
  voltages)
- the flow, outline, macros, stations and spare clusters of release 2.0, unchanged
- one fix in the tree stage: an LVT clock gate from ``ICGx1`` to ``ICGx4`` whose registers see more than 45 ps of
  clock slew at SS by the placement's estimate goes up one size a round, before the tree's repair and again after
  it (one gate reached 64.5 ps when routed, against the 60 ps clock-pin limit)
- no register in the RTL, no change to the floorplan and no change to the tree's skew targets

RTL pipelining would only be used for a class that the layout cannot close, and none is. A register added inside the
frequency recurrence would raise the round trip from 19 cycles, and the frame would still have to fit in 16,384
cycles at eight columns.

Results
-------

The release layout is route-10 (``runs/route-10.rst``), the plan's build with the constraints of section Clocks,
and its whole sign-off at both grades is signoff-10 (``runs/signoff-10.rst``), which gave SIGNOFF PASS at each.
The slack figures below come from the slack check's own timing reports, and the SRAM rows take the worst over every
SRAM macro input pin, timed against the 55 ps checks. The flow's own final report gives +20.8 ps of setup at SS at
666.7 ps, +94.8 ps at 740.7 ps and +5.0 ps of hold at FF.

========================================  ====================  ====================  ====================
Figure                                    1.5 GHz, route-10     1.35 GHz, route-10    1.35 GHz, route-8
========================================  ====================  ====================  ====================
Setup at SS, functional (sign-off)        +28.3 ps              +102.3 ps             +29.8 ps
Hold at FF, functional (sign-off)         +3.4 ps               +3.4 ps               +5.5 ps
SRAM inputs, setup at SS                  +28.3 ps              +102.3 ps             not timed so
SRAM inputs, hold at FF                   +5.6 ps               +5.6 ps               not timed so
Setup at SS, shift (sign-off)             +163.8 ps             +237.8 ps             +237.7 ps
Workload power at TT, leakage             236.0 mW, 4.568 mW    217.4 mW, 4.568 mW    215.3 mW, 4.534 mW
Static IR drop, VDD / VSS                 2.27% / 2.33%         2.10% / 2.15%         2.10% / 2.15%
Tightest bus hop, setup at SS             +82.7 ps              +156.7 ps, by period  +91.6 ps
Failing classes                           none                  none                  six at 666.7 ps
SLVT share of cells                       10.4%                 10.4%                 6.9%
Logic cells, hold buffers                 75,216, 3,125         75,216, 3,125         72,770, 2,222
========================================  ====================  ====================  ====================

At both grades the worst setup path ends at an SRAM input (``wd_in[49]`` of time-state bank 2) and the worst hold
path at FF runs from the port ``scan_in[5]`` into the first register of its chain. The SRAM inputs' figures rest on
the macros' typical-only view and are estimates, and so are the macros' share of the power (181.1 mW at 1.5 GHz)
and the drop.

Power
=====

Grid
----

The cell rows' rails on M1 and M2 are tied by via stacks to M5 strap pairs every 5.4 um, and these to M8 straps
0.6 um wide every 2.7 um (VDD and VSS in turn) and M9 straps 1.6 um wide every 5.4 um, which cross the whole L. The
M9 straps are the block's supply pins. Over the macros, M5 straps every 5.4 um cross the macros' M4 supply
stripes and are tied to M8, except in the reserved M6 bus band along each arm, where no via stack lands on a macro.
Signals stay on M1 to M7. Apart from the rails, the M5 straps and the via stacks, no supply metal lies below M8.

Three details are set by the kit's rules. The M8 straps are 0.6 um wide, because the M6 landing of an M5-M8 via
stack is as tall as the M8 strap, and M6 shapes may be at most 640 nm wide across the track. The M5 pairs stand
every 5.4 um, because a row that ends at a macro draws its rail current from one side only. The M8 offset is
derived from the notch, so that the SE arm's last strap stands 1.17 um below it, clear of the 1 um spacing that
the router keeps from the notch. The kit's technology view gives M8 and M9 no resistance, so the flow's own drop
analysis sets their resistance from the extraction rules.

Static IR budget
----------------

The static drop on each rail (VDD and VSS separately) is at most 3% of the supply, measured at the typical corner
(0.7 V), which allows 21 mV. The block is one level, and the whole 3% is allotted to it, from its M9 supply pins,
where the chip's grid lands, to each cell and macro supply pin.

===============================  ================  ===========================
Load                             Power             Current at 0.7 V
===============================  ================  ===========================
32 macros 256x64 at 1.2 mW       38.4 mW           54.9 mA
2 macros 128x64 at 0.6 mW        1.2 mW            1.7 mA
All macros, assumed              39.6 mW           56.6 mA
Macros' Liberty power, workload  127.8 mW          182.6 mA
Cells, workload activity         47.9 mW           68.5 mA
Total                            215.3 mW          307.6 mA
===============================  ================  ===========================

The sign-off command's power check takes the activity from a workload simulation of the final netlist. It charges
each macro the power that its Liberty view gives at that activity (about 3.76 mW per macro) on top of the assumed
figure, and the IR check spreads the whole 215.3 mW over the grid. The last three rows of the table come from
signoff-8 on route-8. Its worst drop is 2.10% (14.7 mV) on VDD and 2.15% (15.1 mV) on VSS, both at a column's weight
macro, so each rail keeps about 6 mV of the budget. The macros' share rests on their fakeram views and the assumed
figures, so the power and the drop are estimates. signoff-1 had read 3.33% on VSS with M5 pairs every 10.8 um, at a
row end beside the state banks.

Threshold voltages
==================

Flip-flops and clock buffers are LVT. Logic is LVT, with SLVT only where timing needs it, and SLVT is at most 28%
of the cells. RVT may be used where slack allows. In route-8's routed netlist 6.9% of the logic cells (2.7% of their
area) are SLVT and the rest LVT (``make layout-report``). The spare cells are all LVT (section Spare cells).

Spare cells
===========

The base layers carry spare cells, so that a late functional change can be made in the metal layers alone. The
spares stand in 34 clusters along the data flow, at sites that the placement script finds in the floorplan, so that
every register of the block lies within reach of a spare flip-flop. They are not part of the logic: the cell counts,
the estimate of about 82,000 cells and the Vt mix of this specification leave them out, and they are counted on their
own. No spare is in use in this release, and every cluster holds its whole mix.

Cluster mix
-----------

Every cluster holds the logic mix. The two clusters on the bottom edge, at the AHB-Lite slave and at the
crossings, add the bus mix of 8 cells, 32 in all, which was sized for the lost-write change (section Sizing case
and the lost-write change).

=================  =====  =====  ================================================================
Cell (LVT)         Logic  Bus    Use in a change
=================  =====  =====  ================================================================
NAND2xp5           3      +2     decodes, set and clear terms, AND with an inverter
NOR2xp33           3      +2     decodes, OR with an inverter
INVx1              3             polarity, the select of a 2:1 mux
NAND3xp33          1             three-input decode
NOR3xp33           1             three-input decode
AOI21xp5           2             set-or-hold terms of a flag
OAI21xp5           2             clear-and-hold terms of a flag
AOI22xp5           1             two-way select, inverted
AO22x1             1             2:1 mux (the kit has no mux cell), one more bit of a read mux
XOR2xp5            1             compare, toggle
BUFx2              1             a longer connection, a second load
SDFHx1             2             a register like the design's own
DFFHQNx1           1      +2     a register without scan, a synchronizer
DFFASRHQNx1               +2     a flag with its own asynchronous reset
TIEHIx1            1             a constant one
TIELOx1            1             holds the cluster's inputs low
Total              24     +8
=================  =====  =====  ================================================================

The spares are LVT, the flavour of the design's flip-flops and most of its logic. A metal-only change cannot
swap a threshold voltage, since the implant is a base layer, so the spares take the flavour that the usual repair
paths are timed in, and LVT leaks far less than SLVT while they wait.

Reach
-----

A spare serves a register when the unbuffered metal between them costs at most one tenth of the ``clk`` period at
SS, 74 ps, so that a change can add a gate and its wire to a path without retiming the block around it. Driven by
the spare NAND2xp5, whose output delay grows by 7.6 ps/fF at SS, over a wire of 0.173 fF/um and 32 ohm/um (the
flow's estimate for signal layers), a connection of length L costs

    1.32 ps/um * L + 0.0028 ps/um2 * L^2

which is 73 ps at L = 50 um, with a slew of about 160 ps at the far end, half the library's limit. The reach is
therefore 50 um of Manhattan distance from a register to the nearest spare flip-flop, and ``make layout-report``
measures the greatest such distance on the routed layout. The weaker NOR2xp33 gets about 28 um for the same cost, so a
change with a long wire uses the NAND2, an AOI or the BUFx2 as its driver.

The reach is kept at 50 um at both speed grades, so at 1.5 GHz the same 74 ps is 11.1% of the period. One tenth of
666.7 ps would give 46.0 um by the formula above, and route-10's greatest distance is 46.5 um, so at the faster grade a
change that reaches the farthest registers may need a buffer or a retimed neighbour. Moving clusters for 46 um is
left open (review R6-7).

Sites
-----

``flow/spare_cells.tcl`` runs just before the first global placement. The macros with their halos, the rows, the
taps, the pins and the placement blockages are in place by then, and the script finds every site from them, so a
floorplan with another column count or other macro positions gets its own sites. It places the groups below in
this order.

=================  ==========  ==================================================================================
Group              Clusters    Site
=================  ==========  ==================================================================================
Bus side           2           over the ``ahb_*`` pins on the bottom edge, 3 um above the core edge, at a quarter
                               and three quarters of their span, the crossings in the half toward the ``clk`` pin
Columns            2 a column  in the channel that the pins of the column's weight macros face, at a quarter and
                               three quarters of the arm's height
Arm mouths         2 an arm    midway between x = H and the arm's nearest stack, at a quarter and three quarters
                               of the arm's height
Bank channels      1 each      in each channel that the pins of the activation and state banks face, level with
                               the middle of the lowest bank's pin edge
Feature SRAMs      1           beside their pin edge, level with the middle of the lower SRAM's pin edge
Station regions    1 a box     beside each box of a placement region named ``station_*`` (section Station
                               regions)
Free area          the rest    where the free rows lie farthest from every spare flip-flop
=================  ==========  ==================================================================================

The script finds the weight macros by their names (``g_column[k]``), the banks and the feature SRAMs likewise, and a
macro's pin edge from its signal pins. A channel is the free span beside a pin edge, as far as the next macro's halo
or the core edge. A channel up to two runs (12 um) wide takes its cluster in the middle, and a wider one takes it
half a run from the pin edge. The clusters beside the banks and the feature SRAMs stand half a macro from the clock
pin at the top of the pin edge, because each SRAM clock wire reaches its pin through the channel, for the lower
banks from a buffer about 54 um away in the corridor between the arms. In a trial with the bank clusters at the middle of the channels, beside the lower bank's clock pin, the
worst SRAM clock-pin slew at SS rose from 54.0 ps to 58.1 ps against the 60 ps limit (spare-d).

At eight columns the groups before the station regions take 27 clusters, and the free area gets what remains of the
34. The script samples the free rows every 1.08 um along every fourth row (1.08 um apart). Each free-area cluster
starts at the sample that lies farthest from every spare flip-flop placed so far. Then, in up to 20 rounds, each
moves to the point that minimizes its greatest Manhattan distance to the samples that it serves, for as long as the
greatest distance over all samples does not grow. These clusters are named by the region they stand in (``hub_N``,
``nw_arm_N``, ``se_arm_N``). While a sample still lies beyond the 50 um reach, the script adds one more cluster
there, up to 68 in all, and it warns if the reach is missed even then.

Every cluster is placed in runs of at most 6 um centred on its site, on the rows nearest to it and clear of the
taps, the end caps, the placement blockages and the station boxes. A cluster that finds no room for all its cells
stops the flow.

The sites of route-8 are below, as its placement log gives them. The picture (``scripts/spare_sites.py`` on
route-8's DEF) shows the station regions in green, the clusters in red, and each register shaded grey within 40 um
of a spare flip-flop, orange up to the 50 um reach and red beyond.

.. image:: ../runs/route8_stations_spares.png

=========================  ==========================  ==============================================================
Cluster                    Site (um)                   Stands
=========================  ==========================  ==============================================================
bridge                     120.2, 4.1                  over the ``ahb_*`` pins, at a quarter of their span
crossings                  158.9, 4.1                  over the ``ahb_*`` pins, at three quarters of their span
column0 to column3,        x, 24.3 (low), 70.7 (high)  in the SE columns' channels at x = 235.5, 268.5, 320.3 and
low and high                                           353.2
column4 to column7,        x, 118.5 (low), 165.5       in the NW columns' channels at x = 144.6, 111.7, 59.9 and 27.0
low and high               (high)
se_mouth, low and high     199.9, 24.3 and 70.7        at the SE arm's mouth, between x = H and the first stack
nw_mouth, low and high     179.8, 118.5 and 165.5      at the NW arm's mouth, between x = H and the first stack
banks_0 to banks_2         x, 22.6                     in the bank channels at x = 23.2, 46.4 and 69.7
banks_3                    94.8, 22.6                  on the hub side of the last bank stack
feature                    180.1, 60.9                 beside the feature SRAMs' pin edge
station_launch             125.8, 50.4                 west of the launch register's box
station_se_down            171.2, 32.0                 west of the SE down station's box
station_se_up              192.8, 57.9                 east of the SE up station's box, across the SE mouth
station_nw_down            107.5, 78.4                 below the NW down station's box
station_nw_up              124.7, 90.3                 west of the NW up station's box
station_hub_in             136.6, 74.1                 west of the hub input register's box
hub_0                      24.3, 87.1                  in the free area of the corner, in the corridor above the
                                                       banks
=========================  ==========================  ==============================================================

Every free row of route-8's floorplan lies within 48.0 um of a spare flip-flop, as the script reports. A register
stands on a row, so none can lie much farther (about 1 um more, for the sampling) wherever the placer puts it. The
six station clusters leave the free area one cluster, where the same script without station regions placed seven
and kept every free row within 41.8 um (spare-f). The fixed sites used up to release 1.3 left a free row 46.6 um
from the nearest spare flip-flop on a floorplan without regions, by the same sampling. The layout report measures
the registers themselves on every routed layout, and in route-8 the farthest register lies 47.1 um from a spare
flip-flop, in the SE arm's upper strip (section Figures).

Station regions
---------------

The bus-station registers are held in the six placement regions named ``station_*`` (section Buses and stations),
one box each, whose rows are closed to other cells. The script takes each box like a placement blockage and puts a
cluster beside it, named after the region. The cluster stands at the middle of the side from which the box's far
corners are nearest, so that for a box w wide and h high they lie h + w/2 from it when w >= h. In route-8 the
launch register's box (23.2 x 23.5 um) gives the largest such distance, about 35 um, and the down stations' boxes
(31.8 x 15.9 um) about 32 um. A cluster of another group whose site falls inside a box moves to the nearest free
rows outside it, which no cluster of route-8 needed. The station clusters count among the 34, so the free area
takes fewer.

How a spare stands in the base
------------------------------

All spares are named ``spare_CLUSTER_CELL_N`` and are found by that prefix. ``flow/spare_cells.tcl`` creates and
places them ahead of the first global placement, as fixed cells with ``dont_touch``, so the placer works around
them and the repairs, the tree, the routed hold repair and the fillers leave them where they are. Their inputs are
tied low through the cluster's own TIELOx1, so that a reconnection stays within the cluster, and the active-low
set and reset of the bus flags are tied high through its TIEHIx1. Outputs are left open. The spare SDFHx1 have SE
and SI tied low and are left out of the scan chains, which the scan scripts and the floorplan check enforce.

The spare flip-flops' clock pins are tied low, not hung on a leaf of the tree, for three reasons.

#. A change needs one of two clocks, or one of 1,570 gated branches of ``clk``. A spare on a given leaf would serve
   only changes in that branch, while a tied clock pin is connected in metal to the nearest leaf net of the clock
   that the change needs. Within the reach that adds one pin of 0.5 fF and at most 50 um of wire to a leaf.
#. Tied spares are no sinks, so the tree is built and balanced on the design's registers alone, and the sign-off
   command's clock checks and a later frozen check of the tree see the same sinks as the function does. A change
   that clocks a spare lists that one sink with its frozen check.
#. The 110 spare flip-flops would each switch their clock pin every cycle, about 1.5 uW apiece at TT (the clock
   pin's internal energy and its 0.5 fF), some 0.2 mW in all, for cells that do nothing.

Sizing case and the lost-write change
-------------------------------------

The bus mix was sized for the first change that was expected, a record of the writes lost at a crossing reset
(*Hokkaido-NR interface*, section Lost-write flag). Release 1.2 had sized it at 8 cells and 1 flip-flop, from a flag
design that missed some losses, could be set with none, and was cleared by any LOAD access (*Hokkaido-NR design
review*, R4-7). Release 1.3 made the change as the interface now specifies it, in metal, as a script on release
1.2's routed database (eco-1). Release 2.0 has the flag in the bridge's RTL, so no spare is in use, and both
bus-side clusters hold their whole mix. The sizing case still measures the bus mix, since release 1.3's change
fitted in it with 46 cells to spare. Its mapping is kept here as history.

===========================  ============================  ==================================================
Function                     Spare                         Inputs
===========================  ============================  ==================================================
LOST                         bridge SDFHx1 1               D from the inverter below, CLK on ``hclk`` leaf 12
PENDING                      bridge SDFHx1 0               D from the inverter below, CLK on ``hclk`` leaf 12
PENDING_LATE                 crossings SDFHx1 1            D from the NOR2 below, CLK on ``hclk`` leaf 21
``write_empty``              bridge INVx1 0                the OR4 of the four pointer compares
PENDING and not empty        bridge NOR2xp33 0             PENDING's QN, ``write_empty``
PENDING next, inverted       bridge OAI21xp5 0             the pointer's clock-gate enable (push or reset),
                                                           the term above, ``cross_rst_hclk`` QN
PENDING next                 bridge INVx1 1                the OAI21 above
``cross_rst_hclk``           bridge NAND2xp5 0             ``cross_rst_hclk`` QN on both inputs
PENDING_LATE next            bridge NOR2xp33 1             ``cross_rst_hclk``, PENDING's QN
Set term                     bridge AOI21xp5 0             PENDING's and PENDING_LATE's QN, ``cross_rst_hclk``
                                                           QN
``cap_bad``                  bridge NAND2xp5 1             ``cap_bad`` QN on both inputs
Word read of LOAD            bridge NOR3xp33 0             ``cap_valid`` QN, ``cap_load`` QN, ``cap_bad``
Hold term                    bridge NOR2xp33 2             LOST's QN, the read above
LOST next, inverted          bridge OAI21xp5 1             set term, hold term, ``bus_rst`` QN
LOST next                    bridge INVx1 2                the OAI21 above
``cap_load`` and LOST        bridge NOR2xp33 3             ``cap_load`` QN, LOST's QN
LOAD[2]                      bridge AO22x1 0               the NOR2 above and the bit's present driver, each
                                                           with the cluster's tie-high, into the port buffer
Scan link delay              crossings BUFx2 0             ``cap_addr[14]`` QN into PENDING_LATE's SI
===========================  ============================  ==================================================

The change used 16 cells of the bridge cluster and 2 of the crossings cluster, 3 of their 14 flip-flops among them.
The bridge cluster kept 3 NAND2xp5, 1 NOR2xp33, 1 NAND3xp33, 1 AOI21xp5, 1 AOI22xp5, 1 XOR2xp5, 1 BUFx2, 3
DFFHQNx1, 2 DFFASRHQNx1 and its tie cells, and the crossings cluster all but one SDFHx1 and its BUFx2. The three
flip-flops joined the ``hclk`` chain, which grew from 463 to 466 flip-flops.

Figures
-------

=============================  ===========================  ==========================================
Figure                         Value                        Run
=============================  ===========================  ==========================================
Clusters, cells                34 clusters, 832 cells       route-8, ``make layout-report``
Flip-flops                     110 (68 SDFHx1, 38           route-8, ``make layout-report`` (count by
                               DFFHQNx1, 4 DFFASRHQNx1)     cluster)
Cell area                      86.4 um2                     route-8, ``make layout-report``
Share of the logic cells       1.14% of 72,770              route-8, ``make layout-report``
In use                         none                         route-8, ``make layout-report``
Free rows, greatest distance   48.0 um                      route-8, placement log
Greatest register distance     47.1 um, reach 50 um         route-8, ``make layout-report``
Leakage at TT                  0.62 uW, 0.01% of the block  route-8, ``make spare-power``
=============================  ===========================  ==========================================

Verification
============

The self-checking testbench compares every gain with a bit-exact reference model of section Function and checks the
ports and registers against *Hokkaido-NR interface*. A reference of LOAD.LOST at the ports judges every LOAD read
in every run. It sets the flag exactly where the interface's case table does, and accepts either value only in the
false-set window. The testbench has eleven runs.

==============  ==============================================================================================
Run             What it drives and checks
==============  ==============================================================================================
workload        hops back to back at steady state, the frame period P0 and FRAME_CYCLES, activity for power
loop            ONE_GROUP against normal mode, the period P1 and the round trip R
saturation      sums far beyond the ends of s and t in every pass, gains at 0x0000 and 0xFFFF
streams         gain back-pressure, misplaced ``feat_tlast``, a full feature buffer, hops that arrive under a
                load grant
ahb             address map, ERROR cases, wait states, load request and grant, reads after writes
resets          ``rst_n`` and ``hresetn`` alone and together in mid-traffic, from a scrambled start state (two
                seeds), the first access after each, ``rst_n`` in mid-hop
reset_sweep     a reset in each ``clk`` cycle of a write crossing and of a read crossing, and ``rst_n`` falling in
                each cycle of an engine transfer (address phase, data cycles, a write waiting on a full FIFO)
                at points across the ``hclk`` period
lost_write      a lone write with ``rst_n`` swept across its passage in 54 steps of one ``clk`` cycle, and
                ``hresetn`` likewise, LOAD reads, writes and reads of other sizes 0 to 7 edges after a lost push,
                transfers that must not clear the flag, ``rst_n`` with the FIFO empty, two losses in a row,
                ``hresetn`` with a read captured in bus reset, a full FIFO on a slow ``clk``, the slave's resend
                of REQ = 1 still waiting
lost_both       ``hresetn`` against ``rst_n`` at 44 skews from -14 to +18 ns, at the minimum and longer lengths,
                with the flag set and clear before, each pin inside a long pulse of the other
lost_traffic    48 minimum resets of random kind in random AHB-Lite traffic and feature beats, a quarter on a
                slow ``clk``, from a scrambled start state
==============  ==============================================================================================

The sign-off command's bench check runs the eleven runs, and the command records the frame cycles, the column count
and the round trip that they measure. Its mutant check draws mutants over all modules and in the control logic, and
its coverage check measures lines and branches. On release 2.0's RTL, with the flag and the three lost-write runs,
all eleven runs pass in signoff-8, and the bench check took 549 s with its build. The command recorded 12,288 frame
cycles at 8 columns and a round trip of 19 cycles. Its mutant check caught 30 of 30 mutants drawn over all modules
(two others were set aside and redrawn under the command's rule for changes to a RAM's idle pins, unused reads or
word order, or to scan mode) and 20 of 20 drawn in the control logic (one more proved equivalent). Its coverage
check measured 99.4% of lines (842 of 847) and 98.9% of branches (367 of 371). The points not covered are the two
clamps of the new state in the gate unit and, in the sequencer, the default of the register read and one ``else`` of
the context build. The eleven runs also pass on the synthesized and on the final netlist from four start states
each.

In signoff-4 one mutant survived, which changes a comparison with a value of ``build_band`` above 66, so no test can
catch it. ``make formal-band`` proves on the whole sequencer, with every input free after the power-up reset, that
the counter never passes 66, and the sign-off's own proof found that mutant equivalent in release-2 and signoff-5.
The scan shift simulation through all 16 chains (``make scan-shift``) passes on route-8's final netlist, and the
four-state simulation, in which no control output is unknown after reset (``make four-state``), passes on the RTL of
commit 9be92e3. Both passed again in signoff-8.

The flag has checks of its own beside the sign-off command's. ``make flag-mutants`` runs the three lost-write runs
on 15 mutants of the flag logic and passes only when every mutant is killed. ``make flag-mutants-bad`` gives it a
mutant that changes only a comment, which must survive and fail it. ``make formal-bridge`` proves, unbounded, that
a write that got OKAY and was dropped leaves the flag set until a word read of LOAD or ``hresetn``, beside every
other property of the bridge. The solver converges on this claim only with the help of 16 lemmas that order the
FIFO's pointers and synchronizer stages in each state of the read side's reset (running, hit by the reset's rise on
some bits, held) and tie them to the check's counts of pushes and pops. The same run proves the lemmas, none of
them is assumed, and it passes only when its covers show the lemmas' cases reached. ``make formal-lemmas`` runs
each lemma alone against a fault that breaks it and passes only when every lemma gets a counterexample. The proof
must fail with the crossing decision frozen (``make formal-bridge-bad``) and with the flag's set term removed
(``make formal-flag-bad``). In signoff-8 ``make flag-mutants`` killed 15 of 15 mutants, and ``make formal-bridge``
and ``make formal-band`` passed. ``make formal-lemmas`` and the two proofs that must fail run in CI and are not part
of ``make signoff``.
