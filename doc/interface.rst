=======================
Hokkaido-NR interface
=======================

.. |rtl| replace:: *set by the RTL*

This page gives what is seen at the ports and registers of ``hokkaido_nr``. The audio DSP sends features and
takes gains over two AXI4-Stream ports on ``clk``. Firmware loads weights and controls the engine over an AHB-Lite
slave on ``hclk``, which is asynchronous to ``clk``. The function behind the ports is in *Hokkaido-NR block
specification*. Figures marked |rtl| are entered from the RTL's stage tables and the bench runs that measure them.

Ports
=====

The top has one parameter, ``COLUMNS`` (default 8, legal 3, 4, 6, 8 and 12).

==================  ===  =====  =====  =========================================================
Port                Dir  Width  Clock  Function
==================  ===  =====  =====  =========================================================
``clk``             in   1             engine clock, 1.35 GHz
``rst_n``           in   1      async  engine reset, active low
``hclk``            in   1             AHB-Lite clock, 200 MHz
``hresetn``         in   1      async  AHB-Lite reset, active low
``feat_tdata``      in   64     clk    four features of one band, feature j in bits 16j+15:16j
``feat_tvalid``     in   1      clk    feature beat valid
``feat_tlast``      in   1      clk    last beat of a hop (band 63)
``feat_tready``     out  1      clk    feature beat accepted
``gain_tdata``      out  32     clk    gains of bands 2i (bits 15:0) and 2i+1 (bits 31:16)
``gain_tvalid``     out  1      clk    gain beat valid
``gain_tlast``      out  1      clk    last beat of a hop (bands 62 and 63)
``gain_tready``     in   1      clk    gain beat taken
``ahb_hsel``        in   1      hclk   slave select
``ahb_haddr``       in   17     hclk   byte address
``ahb_htrans``      in   2      hclk   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``      in   1      hclk   write
``ahb_hsize``       in   3      hclk   must be 2 (word)
``ahb_hburst``      in   3      hclk   not used, bursts are taken beat by beat
``ahb_hprot``       in   4      hclk   not used
``ahb_hmastlock``   in   1      hclk   not used
``ahb_hwdata``      in   32     hclk   write data
``ahb_hready``      in   1      hclk   previous transfer complete on the bus
``ahb_hrdata``      out  32     hclk   read data, valid in the last cycle of an OKAY read
``ahb_hreadyout``   out  1      hclk   transfer complete
``ahb_hresp``       out  1      hclk   0 OKAY, 1 ERROR
``scan_en``         in   1      both   shift enable, and test enable of all clock gates
``scan_in``         in   16     both   chain inputs (unread in the RTL)
``scan_out``        out  16     both   chain outputs (tied to 0 in the RTL, stitched in the layout)
==================  ===  =====  =====  =========================================================

In functional mode ``scan_en`` must be 0, and ``scan_out`` has no function.

Feature stream
==============

A hop is 64 beats, and beat b carries band b. ``feat_tlast`` is asserted on the 64th beat only. Beats are taken on
each ``clk`` edge with ``feat_tvalid`` and ``feat_tready`` both high.

A hop whose ``feat_tlast`` comes on any other beat is discarded and does not reach the engine. If ``feat_tlast``
comes early, the hop ends on that beat. If the 64th beat has no ``feat_tlast``, the receiver drops all further
beats up to and including the next one with ``feat_tlast``. In both cases the next beat is band 0 of a new hop, and
HOP_DROPS counts one per discarded hop.

The feature buffer holds four complete hops. ``feat_tready`` is low while four complete hops wait that the engine
has not finished reading, and during ``rst_n``. Otherwise it is high, also while beats are being dropped. A hop's
slot is freed once the engine's context build has read its 64 features. The engine builds the context of the
oldest waiting hop whenever one of its two context regions is free, also while ENABLE is 0, during the state
clear and while the load grant is out. With ENABLE at 0 the DSP can therefore send six hops (two built into
contexts, four in the buffer), and the seventh waits. STATUS counts only the hops in the buffer.

Gain stream
===========

The gains of a hop leave as 32 beats in band order. Beat i carries band 2i in bits 15:0 and band 2i+1 in bits
31:16, and ``gain_tlast`` is asserted on beat 31. Each gain is ``h0' + 32768`` as an unsigned 16-bit value, where
h0' is unit 0 of the band's new B2-T state (0x8000 for a state of 0, 0xFFFF at most).

Once ``gain_tvalid`` is high it stays high, with ``gain_tdata`` and ``gain_tlast`` stable, until ``gain_tready``
takes the beat. The only exception is ``rst_n``, which drops ``gain_tvalid`` at once and empties the gain FIFO.

The gain FIFO holds 32 beats, a whole hop, and runs on the free clock, and back-pressure of any length
loses and repeats no gain. The engine issues a B2-T step only when the FIFO has room for that step's gain.
Back-pressure therefore delays the B2-T pass and the next frame but does not stop the array within a step.

AHB-Lite
========

Transfers
---------

The slave takes word transfers only (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). An address phase is sampled on
an ``hclk`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait
OKAY. Each beat of a burst is an independent transfer. An ERROR response takes two cycles (``ahb_hreadyout`` low
with ``ahb_hresp`` high, then both high), and a transfer with ERROR changes nothing.

Address map
-----------

Bits 16:0 of ``ahb_haddr`` are decoded in full. Unused register bits read 0 and ignore writes. Writes to
read-only registers are ignored with OKAY. The engine registers are reset by ``rst_n``, LOAD by ``hresetn``.

=======  ==============  ======  ===========  ==============================================================
Offset   Name            Access  Reset        Bits
=======  ==============  ======  ===========  ==============================================================
0x0000   ID              RO      0x484E0008   ``0x484E_0000 + COLUMNS``
0x0004   CTRL            RW      0            [0] ENABLE (frames start only when 1), [1] ONE_GROUP
0x0008   FEAT_SHIFT      RW      0            [3:0] right shift of the features before saturation
0x000C   LOAD            RW      0            [0] REQ, [1] GRANT (read only, the grant as the slave trusts it)
0x0010   STATUS          RO      0x2, then 0  [0] BUSY, [1] CLEARING, [2] GRANT (engine view), [6:4] hops waiting
0x0014   FRAMES          RO      0            frames completed since ``rst_n`` (32 bits, wraps)
0x0018   FRAME_CYCLES    RO      0            clk cycles of the last frame, first issued beat to last gain
0x001C   HOP_DROPS       RO      0            [15:0] hops discarded by the receiver (wraps)
0x10000  weight window   WO                   0x10000 to 0x1BFFF, below
=======  ==============  ======  ===========  ==============================================================

All other addresses get ERROR. The ID value is given at eight columns. STATUS reads 0x2 while the state clear
runs after ``rst_n`` and 0 once it is done with no hop waiting. BUSY is high from the start of a frame to the push of
its last gain. LOAD.REQ is kept over ``rst_n`` and LOAD.GRANT is 0 after either reset.

ONE_GROUP is taken at the start of each frame. FEAT_SHIFT is taken at the start of each hop's context build, so
it applies to the hops whose build starts after the write, and up to two contexts may already be built with the
old value. Firmware therefore sets FEAT_SHIFT before it lets the DSP send the hops it applies to. Clearing ENABLE
lets a running frame finish and starts no other.

Weight window
-------------

The window is 16 sets of 3,072 bytes. For a byte offset A from 0x10000, the set is ``s = A / 3072`` (pass * 4 +
group), the row is ``(A % 3072) / 32`` (kind * 32 + unit, kind 0 z, 1 r, 2 n), and byte ``k = A % 32`` holds the
weights of inputs 2k (bits 3:0) and 2k+1 (bits 7:4) of that row. Inputs 0 to 31 are the x weights (Wz, Wr, Wnx)
and 32 to 63 the h weights (Uz, Ur, Wnh). Bytes travel little-endian (byte ``A + n`` in ``hwdata[8n+7:8n]``).

The engine writes 64-bit macro words. Bytes ``8 * beat`` to ``8 * beat + 7`` of a row form the word of that beat
(0 to 3 for x0, x1, h0 and h1), with lane i in bits ``4i+3:4i``. A write with A bit 2 at 0 (the lower word) is
only held. A write with A bit 2 at 1 (the upper word) writes the macro word, made of itself and the last lower
word held, whatever its address. Firmware therefore writes each pair lower word first. A write with ERROR does
not change the held word.

The macro word lands in column ``c = q / (96 / COLUMNS)``, with ``q = 3 * unit + kind`` and local slot
``t = q % (96 / COLUMNS)``, at word ``w = s * (384 / COLUMNS) + 4t + beat`` of that column, which is macro
``w / 256`` and row ``w % 256``.

For example, the weights Ur[10][8] and Ur[10][9] of B1-T group 1 lie in set 5, row 42, byte 20, which gives A =
0x4154 and the address is 0x14154. This is the upper word of beat 2 (h0), lanes 8 and 9, in ``hwdata[7:0]``. At
eight columns q = 31 gives column 2, t = 7 and w = 270, which is macro 1, row 14. The lower word at 0x14150 must be
written just before it.

Load request and grant
----------------------

Weights are written only under the load grant, so that no weight write can meet a running frame.

#. Firmware writes LOAD.REQ = 1. The slave's copy of REQ changes at once. The write also enters the write FIFO,
   so the engine sees it after all earlier writes.
#. The engine grants when its copy of REQ is 1, no frame runs and the state clear is done. It finishes a running
   frame first and starts no frame while its copy of REQ is 1.
#. The grant reaches ``hclk`` through a two-stage synchronizer. The slave trusts the synchronized grant only
   while its REQ copy is 1 and it has seen the synchronized grant low, with the FIFO empty, since REQ last fell.
   LOAD.GRANT reads the trusted grant.
#. Weight writes get OKAY only while the slave trusts the grant and ERROR otherwise.
#. Firmware writes LOAD.REQ = 0. Trust ends in that cycle, and weight writes after it get ERROR. The release
   follows the weight writes through the FIFO, and each weight write that got OKAY is in its macro before the
   engine can start a frame.

A LOAD write waits, with ``ahb_hreadyout`` low, until the FIFO is empty and the slave has seen the synchronized
grant low since the last release (or since the crossing left reset). The engine therefore takes each release
and drops its grant before a new request reaches it, and the slave sees the grant low before it trusts it
again. A new request right after a release thus waits for the grant to fall and rise once more, and it is always
granted.

A LOAD write while the engine side is in reset gets OKAY and changes only the slave's copy of REQ. Whenever the
crossing leaves reset with the slave's copy at 1 (after ``rst_n`` alone, for example), the slave sends REQ = 1
to the engine again, which grants after its state clear. Weight writes get ERROR until the new grant is
trusted.

Ordering and wait states
------------------------

Writes to engine registers, to LOAD and to the weight window cross in an 8-entry asynchronous FIFO, one a cycle
with no wait state while it is not full. The engine applies them in order. A read of an engine register is
launched only after all earlier writes have been applied, because the slave holds ``ahb_hreadyout`` low until the
FIFO is empty as seen from ``hclk``. It then crosses by request and acknowledge, and the data is held stable until
it is taken. A read therefore returns the value of the last write before it. ID and LOAD are read in the slave.

====================================================  ==========================================
Transfer                                              Wait states
====================================================  ==========================================
IDLE, BUSY, ``ahb_hsel`` low                          0
Write with room in the FIFO                           0
Write with the FIFO full                              until an entry frees, |rtl|
Read of ID or LOAD                                    0
Write of LOAD after a release                         until the grant is seen low, |rtl|
Read of an engine register, FIFO empty                |rtl|
Read of an engine register behind writes              the above plus the writes' draining time
ERROR                                                 1 (the first cycle of the two-cycle response)
====================================================  ==========================================

ERROR
-----

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Case
     - Response
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0
     - ERROR
   * - Address outside 0x0000 to 0x001F and 0x10000 to 0x1BFFF
     - ERROR
   * - Read of the weight window
     - ERROR
   * - Weight write while the slave does not trust the grant
     - ERROR
   * - Transfer to 0x0004 to 0x001C or to the weight window while the engine side is in reset
       (``cross_rst_bus`` high, ``bus_rst`` low)
     - ERROR
   * - Engine read waiting for its data, or write waiting for room in the FIFO, when ``rst_n`` asserts
     - ERROR
   * - Transfer whose address phase was sampled while ``bus_rst`` was high
     - ``ahb_hreadyout`` low until ``bus_rst`` falls, then ERROR

A transfer counts as sampled in reset when the edge that samples its address phase is at or before the edge at
which the synchronized reset falls.

Resets
======

Both resets are asserted asynchronously and released through two-stage synchronizers, which release on the
second edge of their clock after the pin rises. In silicon that can be the third edge, because the pin is
asynchronous to the clock. The minimum lengths make each flip-flop with synchronous reset see at least two edges
of its clock in reset. A short pulse still reaches the other clock's side, because the crossing synchronizers
assert at once and hold for two edges of their clock. The engine clock gate opens during either reset.

============  ====================  ===========================================================================
Reset         Minimum low time      Released inside the block
============  ====================  ===========================================================================
``rst_n``     2 ``clk`` periods     ``engine_rst`` and ``cross_rst_engine`` on the 2nd ``clk`` edge after the
                                    pin rises, ``cross_rst_bus`` on the 2nd ``hclk`` edge
``hresetn``   2 ``hclk`` periods    ``bus_rst`` and ``cross_rst_bus`` on the 2nd ``hclk`` edge after the pin
                                    rises, ``cross_rst_engine`` on the 2nd ``clk`` edge
============  ====================  ===========================================================================

When both are asserted, each must be low for its minimum, and the crossings stay in reset until the second
edge after the later one rises. The ``clk`` side always leaves reset first in functional mode, since two ``clk``
periods are shorter than one ``hclk`` period.

``rst_n`` alone resets the engine, the feature buffer (waiting and partly received hops are dropped), the gain
FIFO, the engine registers, the engine's copy of LOAD.REQ and both sides of all crossings (the FIFO is emptied
and a pending read is dropped). The weight macros keep their contents. The slave keeps LOAD.REQ. After the release
the engine clears the four time-state banks in 256 cycles (STATUS.CLEARING) before it starts a frame, and the
receiver takes beats during the clear.

``hresetn`` alone resets the slave (LOAD.REQ to 0 and any captured transfer), both sides of all crossings and
the engine's copy of LOAD.REQ, so the grant falls. A frame in progress continues, the streams are not affected
and the engine registers keep their values.

Writes that got OKAY but were still in the FIFO when either reset asserted are lost. Firmware rewrites the engine
registers after ``rst_n`` and repeats a weight load that a reset interrupted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - During ``rst_n``
     - After ``rst_n``
     - During ``hresetn``
   * - ``feat_tready``
     - 0 from the cycle the pin falls
     - 1 from the cycle after ``engine_rst`` falls
     - unchanged
   * - ``gain_tvalid``
     - 0 from the cycle the pin falls
     - 0 until the first gain
     - unchanged
   * - ``gain_tdata``, ``gain_tlast``
     - not valid
     - not valid until the first gain
     - unchanged
   * - ``ahb_hreadyout``
     - ERROR for engine transfers, others normal
     - normal once ``cross_rst_bus`` falls
     - high, low only for a captured transfer
   * - ``ahb_hresp``
     - 1 in ERROR responses
     - normal
     - 0 until a captured transfer ends

After ``hresetn`` all outputs behave normally from the first transfer sampled after ``bus_rst`` falls. Outputs
are judged only after a reset has acted, since the block can start from any state.

The first access after each reset is as follows.

- After ``rst_n``, a feature beat is taken in the first ``clk`` cycle with ``engine_rst`` low. A transfer to an
  engine register or the weight window gets ERROR up to the ``hclk`` edge at which ``cross_rst_bus`` falls and is
  performed from the next one, except that weight writes get ERROR until the grant is trusted again.
- After ``hresetn``, a transfer sampled in the first ``hclk`` cycle after the pin rises is captured and ends with
  ERROR once ``bus_rst`` falls. The first transfer sampled after that edge is performed.
- After both, the later release decides, with the rules above.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Receiver write and engine read in one feature SRAM in the same cycle (hops two apart share an SRAM)
     - The write goes first. The read waits and retries the next cycle, and no beat is lost or delayed.
   * - Weight write and a frame start
     - Cannot meet. A weight write gets OKAY only under a trusted grant, and no frame starts while the engine's
       copy of REQ is 1.
   * - LOAD.REQ = 0 and a weight write
     - Weight writes after the release get ERROR. Those before it land before the engine sees the release.
   * - New LOAD.REQ = 1 at once after a release
     - The LOAD write waits until the grant is seen low. The new grant is trusted once it is seen high.
   * - LOAD write while the engine side is in reset
     - OKAY. Only the slave's copy changes, and REQ = 1 is sent to the engine when the crossing leaves reset.
   * - Register write, then a read of the same register
     - The read returns the written value.
   * - Read of STATUS, FRAMES or HOP_DROPS while they change
     - The value at the cycle in which the engine serves the read.
   * - Lower weight word written twice before the upper
     - The upper word pairs with the last lower word.
   * - Gain FIFO without room and a B2-T step
     - The step waits. No gain is lost or reordered.
   * - Either reset during a FIFO write or an engine read
     - The entry or the read is dropped, and no late response comes after the reset.
   * - ``hresetn`` during a transfer's data phase
     - The transfer ends with ``ahb_hreadyout`` high and no effect. The master is in reset too.
   * - Hop arriving during the state clear
     - Stored. The frame starts when the clear is done.
   * - Hop arriving while the load grant is out
     - Stored. The frame starts after the release.
   * - ``rst_n`` in the middle of a hop, and the DSP continues the hop
     - The rest of the hop reaches its ``feat_tlast`` early and is discarded (one count in HOP_DROPS), then the
       stream is aligned again.

For the last case, if ``rst_n`` comes after band 20 and the DSP sends bands 21 to 63 after the release, the
receiver counts them as bands 0 to 42, sees ``feat_tlast`` on the 43rd beat and discards them. The next hop is
taken whole.

Round-trip measurement
======================

The round trip R is measured at the ports from two steady frame periods. A frame period is the number of ``clk``
cycles between the ``gain_tlast`` handshakes of two successive frames, with hops sent back to back so that the next
hop always waits, ``gain_tready`` held high, the grant released and no AHB-Lite traffic. The period is steady once
two successive periods are equal.

#. With CTRL = 0x1 (normal mode) the steady period is P0.
#. Firmware clears ENABLE, waits for STATUS.BUSY = 0 and writes CTRL = 0x3 (ONE_GROUP). The steady period is P1.
#. ``R = (P1 - P0) / 120``.

In ONE_GROUP mode each F pass issues one group's 16 steps in turn, and no beat of a step issues before its group's
state is ready. Each of the 15 dependent steps of a group then adds exactly R cycles, over two F passes and four
groups, while the T passes, the context build and the pass boundaries are the same in both modes. The measured R
must be an integer, equal the R of the RTL's stage table and be at most 22. P0 must be at most 131,072 / COLUMNS
(16,384 at eight columns). FRAME_CYCLES gives the issue-to-last-gain part of each period for comparison.

Latencies
=========

=================================================================  ==================================
Quantity                                                           Value
=================================================================  ==================================
``rst_n`` rising to ``feat_tready`` high                           2 ``clk`` edges
State clear after ``engine_rst`` falls                             256 ``clk`` cycles
Last beat of a hop to its first gain, engine idle                  |rtl|
LOAD.REQ write to LOAD.GRANT = 1, engine idle                      |rtl|
Release (LOAD.REQ = 0) to the end of the next LOAD write           |rtl|
Engine register read, FIFO empty                                   |rtl| ``hclk`` cycles
Steady frame period P0 at eight columns                            *from the workload run*
Round trip R                                                       *from the loop run*
=================================================================  ==================================
