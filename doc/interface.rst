=======================
Hokkaido-NR interface
=======================

This page gives what is seen at the ports and registers of ``hokkaido_nr``. The audio DSP sends features and
takes gains over two AXI4-Stream ports on ``clk``. Firmware loads weights and controls the engine over an AHB-Lite
slave on ``hclk``, which is asynchronous to ``clk``. The function behind the ports is in *Hokkaido-NR block
specification*. Cycle counts are those of the RTL at eight columns unless stated. The testbench runs named in the
tables exercise them, and their results are given in *Hokkaido-NR block specification*, section Verification.

Ports
=====

The top has one parameter, ``COLUMNS`` (default 8). The requirements accept 3, 4, 6, 8 and 12, and the RTL
computes the same function at each of them. The block is built at 8. The choice of the final count is given in
*Hokkaido-NR block specification*, section Column count.

==================  ===  =====  =====  =========================================================
Port                Dir  Width  Clock  Function
==================  ===  =====  =====  =========================================================
``clk``             in   1             engine clock, 1.35 GHz or 1.5 GHz by speed grade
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

The feature buffer holds four complete hops. ``feat_tready`` falls at the edge that accepts the 64th beat of the
fourth unread hop and stays low while four complete hops wait that the engine has not finished reading. It is also
low during ``rst_n`` and rises at the edge at which ``engine_rst`` falls. Otherwise it is high, also while beats are
being dropped. HOP_DROPS counts up two edges after the beat that discards a hop (the beat with the early ``feat_tlast``, or the
64th beat when it has none). A hop's
slot is freed once the engine's context build has read its 64 features. The engine builds the context of the
oldest waiting hop whenever one of its two context regions is free, also while ENABLE is 0, during the state
clear and while the load grant is out. With ENABLE at 0 the DSP can therefore send six hops (two built into
contexts, four in the buffer), and the seventh waits. STATUS counts only the complete hops in the buffer. A built context
waits in the engine for its frame, so it can be up to two frames old when it is used.

Gain stream
===========

The gains of a hop leave as 32 beats in band order. Beat i carries band 2i in bits 15:0 and band 2i+1 in bits
31:16, and ``gain_tlast`` is asserted on beat 31. Each gain is ``h0' + 32768`` as an unsigned 16-bit value, where
h0' is unit 0 of the band's new B2-T state (0x8000 for a state of 0, 0xFFFF at most).

Once ``gain_tvalid`` is high it stays high, with ``gain_tdata`` and ``gain_tlast`` stable, until ``gain_tready``
takes the beat. The only exception is ``rst_n``, which drops ``gain_tvalid`` at once and empties the gain FIFO.

The gain FIFO holds 32 beats, a whole hop, and runs on the free clock, and back-pressure of any length
loses and repeats no gain. The engine starts a B2-T step only while the FIFO's free places outnumber the gains still
in flight. Back-pressure therefore delays the B2-T pass and the next frame but does not stop the array within a step.

With ``gain_tready`` high, the gain of band b is pushed 29 ``clk`` cycles after the first beat of its B2-T step,
one gain every S cycles (48 at eight columns), so beats leave about every 96 cycles. When the FIFO was empty, a
beat's ``gain_tvalid`` is first sampled high on the 2nd ``clk`` edge after the edge that pushes its second gain. ``gain_tlast`` follows the beat count of each hop,
which ``rst_n`` clears.

AHB-Lite
========

Transfers
---------

The slave takes word transfers only (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). An address phase is sampled on
an ``hclk`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait
OKAY. Each beat of a burst is an independent transfer. An ERROR response takes two cycles (``ahb_hreadyout`` low
with ``ahb_hresp`` high, then both high), and a transfer with ERROR changes nothing. In every cycle of a write's
data phase, wait states and ERROR response included, ``ahb_hrdata`` is 0.

The address-phase registers have no reset and sample whenever ``ahb_hready`` is high, also in reset. The fabric
must therefore hold ``ahb_hready`` high on at least one ``hclk`` edge during the power-up reset, as a default slave
does. Otherwise, with ``ahb_hready`` fed back from ``ahb_hreadyout``, the slave never leaves its unknown start state.

Address map
-----------

Bits 16:0 of ``ahb_haddr`` are decoded in full. Unused register bits read 0 and ignore writes. Writes to
read-only registers are ignored with OKAY, except in the reset cases of section ERROR. The engine registers are
reset by ``rst_n``, LOAD by ``hresetn``.

=======  ==============  ======  ===========  ==============================================================
Offset   Name            Access  Reset        Bits
=======  ==============  ======  ===========  ==============================================================
0x0000   ID              RO      0x484E0008   ``0x484E_0000 + COLUMNS``
0x0004   CTRL            RW      0            [0] ENABLE (frames start only when 1), [1] ONE_GROUP
0x0008   FEAT_SHIFT      RW      0            [3:0] right shift of the features before saturation
0x000C   LOAD            RW      0            [0] REQ, [1] GRANT (read only, the grant as the slave trusts it),
                                              [2] LOST (read only, cleared by a word read of LOAD)
0x0010   STATUS          RO      0x2, then 0  [0] BUSY, [1] CLEARING, [2] GRANT (engine view), [6:4] complete hops
                                              waiting in the buffer
0x0014   FRAMES          RO      0            frames completed since ``rst_n`` (32 bits, wraps)
0x0018   FRAME_CYCLES    RO      0            clk cycles of the last frame, first issued beat to last gain
0x001C   HOP_DROPS       RO      0            [15:0] hops discarded by the receiver (wraps)
0x10000  weight window   WO                   0x10000 to 0x1BFFF, below
=======  ==============  ======  ===========  ==============================================================

All other addresses get ERROR. The ID value is given at eight columns. STATUS reads 0x2 while the state clear
runs after ``rst_n`` and 0 once it is done with no hop waiting. BUSY is high from the cycle in which a frame is
committed to the push of its last gain. LOAD.REQ is kept over ``rst_n`` and LOAD.GRANT is 0 after either reset.
FRAME_CYCLES counts ``clk`` edges from the launch of the frame's first beat to the edge at which the gain FIFO takes
band 63's gain, which is ``255 S + 29`` (12,269 at eight columns, as the workload run reads it) in normal mode and
``120 R`` (2,280) more in ONE_GROUP mode.

Register writes take effect on the ``clk`` edge that ends the cycle in which the engine pops them from the write
FIFO. ONE_GROUP is taken when a frame is committed. FEAT_SHIFT is taken at the start of each hop's context build, so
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
#. The engine's copy of REQ is set on the edge after the LOAD write is popped. The engine raises ``load_grant``
   one edge later, once nothing is committed, issuing or in the gate unit and the state clear is done, so from
   idle the grant follows two ``clk`` edges after the pop. A frame committed before the request arrives finishes
   first, including its last time-state write about 20 cycles after BUSY falls. The engine starts no frame while
   its copy of REQ is 1 and never raises the grant while it is 0.
#. The grant passes one ``clk`` flip-flop and a two-stage synchronizer on ``hclk``. The slave is armed once the
   write FIFO is empty as seen from ``hclk`` and the synchronized grant is low. A release (an accepted LOAD write
   with REQ = 0) and the reset of the crossings disarm it. The slave trusts the grant while its copy of REQ is 1,
   it is armed and the synchronized grant is high. LOAD.GRANT reads the trusted grant.
#. Weight writes get OKAY only while the slave trusts the grant and ERROR otherwise.
#. Firmware writes LOAD.REQ = 0. Trust ends in that cycle, and weight writes after it get ERROR. The release
   follows the weight writes through the FIFO, and each weight write that got OKAY is in its macro before the
   engine can start a frame. The engine drops the grant on the edge after its copy of REQ falls.

Every LOAD write, whether it sets or releases REQ, waits with ``ahb_hreadyout`` low until the slave is armed (and
the FIFO has room). After a release the slave is therefore armed again only when the engine has taken the release
and its grant has been seen low on ``hclk``. A request right after a release waits for that, its grant is then seen
to rise anew, and it is always granted. Without this rule a fast 1, 0, 1 sequence on REQ could arm on an old low
grant and let weights land during a frame, or hang when the grant is low for only one or two ``clk`` cycles.

In the engine a weight write is the upper-word pop. It waits for an idle array, one write is in flight at a time,
and the macro is written on the sixth edge after the pop. A pair of words arrives every two ``hclk`` cycles (about
13 ``clk`` cycles), so weight writes at one per ``hclk`` cycle are expected to run without wait states.

A LOAD write while the engine side is in reset (``cross_rst_hclk`` high) gets OKAY at once and changes only the
slave's copy of REQ. When the crossing leaves reset with the slave's copy at 1, which happens after ``rst_n``
alone, the slave pushes LOAD with REQ = 1 into the FIFO again as soon as it is armed, so the engine grants again
after its state clear. Weight writes get ERROR until that grant is trusted. After ``hresetn`` the slave's copy is 0
and nothing is sent.

Ordering and wait states
------------------------

Writes to CTRL, FEAT_SHIFT, LOAD and the weight window cross in an 8-entry asynchronous FIFO, one a cycle with no
wait state while it is not full. A write to a read-only register does not enter it. The engine applies the writes
in order. A read of an engine register is launched only after all earlier writes have been applied, because the
slave holds ``ahb_hreadyout`` low until the FIFO is empty as seen from ``hclk``. It then crosses by request and acknowledge, and the data is held stable until
it is taken. The engine answers on the ``clk`` edge after it sees the request, and the slave takes the data with
the acknowledge. A read therefore returns the value of the last write before it. ID and LOAD are read in the
slave. A write enters the FIFO without a wait state while fewer than eight entries are unreleased as ``hclk``
sees them, and an entry is released only when the engine pops it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Wait states
   * - IDLE, BUSY, ``ahb_hsel`` low
     - 0
   * - Write with room in the FIFO, or to a read-only register
     - 0
   * - Write with the FIFO full
     - until the engine pops an entry
   * - Read of ID or LOAD
     - 0
   * - Write of LOAD while not armed
     - until the FIFO is empty and the grant is seen low
   * - Read of an engine register, FIFO empty
     - 4 (data phase of 5 cycles)
   * - Read of an engine register right after a write of CTRL, FEAT_SHIFT or LOAD (its address phase sampled on
       the edge that ends the write's data phase)
     - 6; one cycle later 5; later 4
   * - Read of an engine register behind more writes, or behind a weight write
     - the above plus the writes' draining time
   * - ERROR
     - 1 (the first cycle of the two-cycle response)
   * - Transfer sampled in bus reset
     - until ``bus_rst`` falls, then ERROR

ERROR
-----

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Case
     - Response
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0
     - ERROR
   * - Address 0x0020 to 0xFFFF or 0x1C000 to 0x1FFFF
     - ERROR
   * - Read of the weight window
     - ERROR
   * - Weight write while the slave does not trust the grant
     - ERROR
   * - Read or write of 0x0004, 0x0008 or 0x0010 to 0x001C, or a weight write, in a data phase while the engine
       side is in reset (``cross_rst_hclk`` high, ``bus_rst`` low)
     - ERROR
   * - Engine read waiting for its data, or write waiting for room in the FIFO, when ``cross_rst_hclk`` rises
     - ERROR
   * - Transfer whose address phase was sampled while ``bus_rst`` was high
     - ``ahb_hreadyout`` low until ``bus_rst`` falls, then the two-cycle ERROR, whose first cycle begins at the
       edge at which ``bus_rst`` falls

ID and LOAD get OKAY also while the engine side is in reset. A LOAD write then changes only the slave's copy of
REQ.

A transfer counts as sampled in bus reset when the edge that samples its address phase is at or before the edge
at which ``bus_rst`` falls.

The engine side's reset reaches the slave as ``cross_rst_hclk``, a copy of ``cross_rst_bus`` taken through a
two-stage synchronizer on ``hclk``. ``cross_rst_bus`` asserts as soon as ``rst_n`` falls, at any point of the
``hclk`` period, so the slave never decides from it directly. Every response, every FIFO push and the reset of the
slave's own crossing registers follow ``cross_rst_hclk``, which rises on the 2nd ``hclk`` edge after ``rst_n``
falls (the 3rd in silicon when the pin falls within the setup window of the first). An engine transfer whose data
phase ends on or before that edge ends as it would without the reset. In the cycle that starts on that edge, an
engine transfer in its data phase, new or waiting, gives the first cycle of ERROR, and the second follows. No
transfer ends OKAY without being taken (a write into the FIFO, a read with the engine's data), and no ERROR
reaches a transfer that was not in its data phase in that cycle. Writes taken in the cycles before the edge are
lost with the rest of the FIFO (section Resets).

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
                                    pin rises, ``cross_rst_bus`` on the 2nd ``hclk`` edge and
                                    ``cross_rst_hclk`` on the 4th
``hresetn``   2 ``hclk`` periods    ``bus_rst`` and ``cross_rst_bus`` on the 2nd ``hclk`` edge after the pin
                                    rises, ``cross_rst_hclk`` on the 4th, ``cross_rst_engine`` on the 2nd
                                    ``clk`` edge
============  ====================  ===========================================================================

When both are asserted, each must be low for its minimum, and the crossings stay in reset until the second
edge after the later one rises. In every case the ``clk`` side of the crossings (the FIFO's read side, the read
handshake and the grant flip-flop) leaves reset last, on the 2nd ``clk`` edge after ``cross_rst_hclk`` falls.
It waits for the ``hclk`` side because a 2-cycle ``rst_n`` is shorter than one ``hclk`` period, and the read side
could otherwise leave reset before the write side has cleared its pointer. Writes accepted in between wait in the
FIFO.

``rst_n`` alone resets the engine, the feature buffer (waiting and partly received hops are dropped), the gain
FIFO, the engine registers, the engine's copy of LOAD.REQ and both sides of all crossings (the FIFO is emptied
and a pending read is dropped). The weight macros keep their contents. The slave keeps LOAD.REQ. After the release
the engine clears the four time-state banks in 256 cycles (STATUS.CLEARING) before it starts a frame or grants,
and the receiver takes beats during the clear. Contexts already built are dropped with the hops. If the slave's
copy of REQ is 1, it sends REQ = 1 again once the crossing leaves reset (section Load request and grant).

``hresetn`` alone resets the slave (LOAD.REQ to 0 and any captured transfer), both sides of all crossings and
the engine's copy of LOAD.REQ, so the grant falls. A frame in progress continues, the streams are not affected
and the engine registers keep their values.

Writes that got OKAY are lost if they are still in the FIFO when the crossings reset. With ``rst_n`` that covers
every write taken up to the edge on which ``cross_rst_hclk`` rises, the last ones up to two ``hclk`` cycles after
the pin fell, and with ``hresetn`` every write in the FIFO when the pin falls. The entry at the head of the FIFO
can still be applied on the ``clk`` edge at which the reset asserts. Firmware rewrites the engine registers after
``rst_n`` and repeats a weight load that a reset interrupted. The slave records such a loss in LOAD.LOST
(section Lost-write flag).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - During ``rst_n``
     - After ``rst_n``
     - During ``hresetn``
   * - ``feat_tready``
     - 0 from the cycle the pin falls
     - 1 from the edge at which ``engine_rst`` falls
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
     - ERROR for engine transfers once ``cross_rst_hclk`` rises, others normal
     - normal once ``cross_rst_hclk`` falls
     - high, low only for a captured transfer
   * - ``ahb_hresp``
     - 1 in ERROR responses
     - normal
     - 0 until a captured transfer ends

After ``hresetn`` all outputs behave normally from the first transfer sampled after ``bus_rst`` falls, except that
engine transfers get ERROR until ``cross_rst_hclk`` falls two edges later. Outputs
are judged only after a reset has acted, since the block can start from any state.

The first access after each reset is as follows.

- After ``rst_n``, a feature beat is taken in the first ``clk`` cycle with ``engine_rst`` low. A transfer to an
  engine register or the weight window gets ERROR while ``cross_rst_hclk`` is high in its data phase and is
  performed after that, except that weight writes get ERROR until the grant is trusted again. A write then
  waits in the FIFO until the ``clk`` side of the crossing leaves reset, and a read waits for it.
- After ``hresetn``, a transfer sampled in the first ``hclk`` cycle after the pin rises is captured and ends with
  ERROR once ``bus_rst`` falls. ID and LOAD transfers sampled after that edge are performed. An engine transfer
  gets ERROR while ``cross_rst_hclk`` is high in its data phase, up to the 4th edge after the pin rises.
- After both, the later release decides, with the rules above.

Lost-write flag
---------------

LOAD.LOST is a sticky flag in the slave that tells firmware about the loss described above. It is read as LOAD[2],
writes leave it alone, and a word read of LOAD that returns it also clears it. Firmware reads LOAD once engine
transfers no longer get ERROR after a reset. LOST = 1 then means that at least one write that got OKAY
since the previous read of LOAD was dropped by a crossing reset, or may have been (see the false-set window below).

Two edges are named here. R is the ``hclk`` edge at which ``cross_rst_hclk`` rises, the 2nd after the pin falls
(the 3rd when the pin falls within the setup window of the first). J is the edge after R, at which the write side
of the FIFO clears its pointer. A write *got OKAY* when its data phase ended with OKAY, and it is *lost* when the
write side clears its pointer at J before the engine has popped it.

The flag uses two more registers. PENDING is 1 from the edge that pushes a word into the FIFO until the write side
has seen the FIFO empty. PENDING_LATE is PENDING one ``hclk`` cycle later. Both are 0 while ``cross_rst_hclk`` is
high:

    PENDING      <= cross_rst_hclk ? 0 : push | (PENDING & !write_empty)

    PENDING_LATE <= cross_rst_hclk ? 0 : PENDING

    LOST         <= bus_rst ? 0 : (cross_rst_hclk & (PENDING | PENDING_LATE)) ? 1 : load_read ? 0 : LOST

``load_read`` is high in the data phase of a word read of 0x000C that was sampled with ``ahb_hsel`` and NONSEQ or
SEQ. Such a read has no wait state and ends with OKAY unless it was sampled in bus reset. ``write_empty``
compares the write pointer with the release pointer as synchronized into ``hclk``. It is not used in the cycle
before J, because the read side is then already in reset and the synchronized release pointer may show its reset
value, 0, or a mix of old and reset bits, for a FIFO that still holds writes. Where the slave's synchronizer of ``cross_rst_bus`` takes the reset one
edge late, that reset value can reach PENDING on R. PENDING_LATE on J comes from one cycle earlier and still holds
a judgement made before the reset, so the flag depends only on ``write_empty`` as it was in the cycle before R - 1.

- **Reset value.** 0 after ``hresetn``, and so after power-up, which asserts both resets. ``rst_n`` alone does
  not clear it (below).
- **Set.** Only on J of a crossing reset with ``bus_rst`` low, when PENDING or PENDING_LATE is 1 at J.
- **Cleared.** By a word read of LOAD, at the end of its data phase, and by ``bus_rst``. When a set and a read fall
  on the same edge J, the set wins and the flag is 1 after it. LOAD writes, reads of another size or offset, and
  transfers with ERROR leave the flag alone. The one exception, a word read of LOAD sampled during ``hresetn``,
  which ends with ERROR, finds the flag at 0 already.
- **rst_n.** Does not clear the flag. It sets the flag on J when writes were waiting, and a flag already set stays
  set.
- **hresetn.** Clears the flag on the first ``hclk`` edge with ``bus_rst`` high and holds it at 0 until ``bus_rst``
  falls. Writes dropped by ``hresetn`` are not recorded, since the master that issued them is reset with the bus.
- **Scan shift.** After shift, LOST, PENDING and PENDING_LATE hold whatever the chain left in them. Only ``bus_rst``
  clears LOST, so ``rst_n`` alone leaves it as the chain left it. ``rst_n`` holds PENDING and PENDING_LATE at 0
  only from R on, so a 1 that the chain left in either of them can still set LOST on J. The first word read of
  LOAD can then return LOST = 1 although no write was lost. Test procedures therefore apply ``hresetn`` after
  scan shift, before the block runs in functional mode. ``hresetn`` clears LOST on the first ``hclk`` edge with
  ``bus_rst`` high, and PENDING and PENDING_LATE while ``cross_rst_hclk`` is high, which lasts until two edges
  after ``bus_rst`` falls.

Cases where a reset meets a write:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - LOAD.LOST
   * - Write accepted in the cycle in which ``rst_n`` falls, or on any edge up to R
     - The push sets PENDING. The read side is already in reset when the push could reach it, so the write is
       lost, and the flag is set on J.
   * - Write pushed earlier, still in the FIFO or in the read register with ``cmd_valid`` high when the read
       side resets
     - Lost. PENDING has stayed 1 since the push, because ``write_empty`` cannot be high before the synchronized
       release pointer has passed the entry, so the flag is set on J.
   * - Write popped by the engine with its release taken by the first stage of the ``hclk`` synchronizer on
       R - 3 or earlier, and no push on R - 3 to R
     - Not lost, and the flag is unchanged.
   * - Write pushed on R - 3 or later, or popped after the release synchronizer's first stage sampled on R - 3,
       and popped before the read side resets
     - Not lost, but the flag is set on J, because the write side cannot tell the pop from a waiting write. This
       false-set window reaches back at most two ``hclk`` periods (10 ns) before the pin falls. A weight write
       popped in it is also still on its way to the macro (6 ``clk`` edges).
   * - Head entry taken by the engine on the ``clk`` edge at which the read side's reset asserts
     - The entry is applied (with ``rst_n`` the engine resets on the same edge). The release pointer is cleared
       rather than advanced, so the flag is set on J.
   * - The slave's own push of LOAD with REQ = 1 after an earlier reset, still waiting
     - Set on J, although no transfer of the master was lost. The slave sends REQ = 1 again.
   * - ``rst_n`` with no write waiting, no push on R - 3 to R and no pop after the release synchronizer's first
       stage sampled on R - 3
     - Unchanged.
   * - A lone write pushed on R - 4 or earlier into an empty FIFO
     - Popped in time (on the 4th ``clk`` edge after the push), not lost, and the flag is unchanged.
   * - ``hresetn`` alone, with or without writes waiting
     - 0 from the first ``hclk`` edge with ``bus_rst`` high. Dropped writes are not recorded.
   * - ``rst_n`` and ``hresetn`` together, in either order and with any overlap
     - 0 from the first ``hclk`` edge with ``bus_rst`` high, and 0 after both. PENDING and PENDING_LATE are held
       at 0 while ``cross_rst_hclk`` is high, which lasts until after ``bus_rst`` has fallen, and no push can
       happen in that time. ``rst_n`` that falls after J of an ``hresetn`` has its own R and J, and then acts as
       ``rst_n`` alone.
   * - Word read of LOAD whose data phase ends before J of a ``rst_n``, including the first cycle after the pin
       rises
     - Returns the flag as it was before this reset and clears it. A loss at this reset then sets it on J.
   * - Word read of LOAD whose data phase ends on J
     - Returns the flag as it was before J. The set wins, and the flag is 1 after J if this reset dropped a write.
   * - Word read of LOAD whose data phase ends after J, the first cycle after ``cross_rst_hclk`` falls included
     - Returns 1 if this or an earlier reset since the last read dropped a write, and clears the flag. A second
       read returns 0 unless another reset dropped a write in between.
   * - Word read of LOAD in the first cycle after ``bus_rst`` falls (captured during ``hresetn``)
     - Ends with ERROR and returns nothing. The flag is 0 and stays 0.
   * - LOAD write, at any time, or a LOAD read of another size
     - No effect on the flag.

Claim: **the flag is never 0 while a write that got OKAY has been lost**, from J of the crossing reset that dropped
it until a word read of LOAD has returned the flag, or ``hresetn`` clears it. In steps:

#. A write that got OKAY was pushed on the edge that ended its data phase, R at the latest, since from R on every
   engine transfer gets ERROR and a LOAD write pushes nothing while ``cross_rst_hclk`` is high.
#. While ``cross_rst_hclk`` is low, PENDING falls only on an edge after a cycle with ``write_empty`` high and no
   push, and ``write_empty`` is high only once the synchronized release pointer has passed every entry pushed.
   Until the read side resets, the release pointer advances only on pops, so PENDING is 1 in every cycle in which
   a write that was pushed has not been popped, provided the synchronized pointer shows no reset value.
#. PENDING_LATE on J is PENDING after R - 1, which was decided from ``write_empty`` in the cycle before R - 1. The
   synchronized pointer in that cycle was taken by the first stage on R - 3 or earlier. R - 3 is at or before the
   last ``hclk`` edge before the pin falls, also where the slave's synchronizer takes the reset one edge late, and
   the read side resets only on a ``clk`` edge after the pin falls. So PENDING_LATE is 1 on J for every write pushed
   up to R - 1 and not popped, and a write pushed on R sets PENDING directly.
#. On J the flag is set, since ``cross_rst_hclk`` is high, ``bus_rst`` low and PENDING or PENDING_LATE 1. The set
   wins over a read on J. After J, PENDING and PENDING_LATE are 0, and the flag falls only by a word read of LOAD,
   which returns the 1, or by ``bus_rst``.

The flag is checked in three ways.

- ``make formal-bridge`` proves the claim unbounded on the RTL's slave, beside the bridge's other properties, with
  both clocks free and every flip-flop free to take a crossing reset on either side of the edge at which it
  changes. The same run proves 16 lemmas on the write FIFO's pointers and synchronizer stages (their order in
  every state of the read side's reset), which the solver needs to converge. None of them is assumed. The check
  assumes only what the reset synchronizers and the minimum reset lengths give: ``bus_rst``, ``cross_rst_bus``
  and ``cross_rst_engine`` stay high over at least two edges of their clocks, and ``clk`` has at least two edges
  between the rise of the crossing resets and J.
- The proof is seen to fail where it must. ``make formal-bridge-bad`` freezes the crossing decision and
  ``make formal-flag-bad`` removes the flag's set term, and both must fail. ``make formal-lemmas`` runs each
  lemma alone against a fault that breaks it and passes only when every lemma gets a counterexample.
- The testbench's runs lost_write, lost_both and lost_traffic check the cases of the table at the ports.
  ``make flag-mutants`` runs them on 15 mutants of the flag logic and passes only when every mutant is killed.
  ``make flag-mutants-bad`` gives it a mutant that changes only a comment, which must survive and fail it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Receiver write and engine read in one feature SRAM in the same cycle (hops two apart share an SRAM)
     - The write goes first. The read waits and retries the next cycle, and no beat is lost or delayed at the
       port. The engine's read data comes 3 cycles after its request is taken, plus one cycle for each cycle
       of clash.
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
     - The entry or the read is dropped, and no late response comes after the reset. A write dropped by ``rst_n``
       sets LOAD.LOST (section Lost-write flag).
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
must be an integer, equal the R of the RTL's stage table (``15 + ceil(COLUMNS / LANES)``) and be at most 22. P0
must be at most 131,072 / COLUMNS (16,384 at eight columns). FRAME_CYCLES gives the issue-to-last-gain part of each
period for comparison.

At eight columns the loop run of signoff-8 measured P0 = 12,288 cycles (as did the workload run) and P1 = 14,568
cycles, so R = (14,568 - 12,288) / 120 = 19, which is the R of the stage table. At the other legal counts the loop
run passes with R = 17 (3 and 4 columns), 18 (6) and 19 (12).

Latencies
=========

Latencies count ``clk`` edges from the edge of the first event to the first edge that samples the second.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Quantity
     - Value
     - Run
   * - ``rst_n`` rising to ``feat_tready`` high
     - 2 ``clk`` edges (the edge at which ``engine_rst`` falls)
     - resets
   * - State clear
     - 256 ``clk`` cycles from the first edge after ``engine_rst`` falls
     - resets
   * - Last accepted beat of a hop to its first ``gain_tvalid``, engine idle
     - 193 S + 357 ``clk`` cycles (9,621 at eight columns)
     - workload
   * - Gain of band b pushed after the first beat of its B2-T step
     - 29 ``clk`` cycles
     - streams
   * - LOAD write popped by the engine to ``load_grant``, engine idle
     - 2 ``clk`` edges, then one ``clk`` flip-flop and two ``hclk`` edges to the slave
     - ahb
   * - Release popped by the engine to ``load_grant`` low
     - 2 ``clk`` edges
     - ahb
   * - Weight write (upper word) popped to the macro write
     - 6 ``clk`` edges
     - ahb
   * - Engine register read, FIFO empty
     - 5 ``hclk`` cycles of data phase
     - ahb
   * - Engine register read right after a write of CTRL, FEAT_SHIFT or LOAD
     - 7 ``hclk`` cycles of data phase
     - ahb
   * - Steady frame period P0 and FRAME_CYCLES, eight columns
     - 12,288 and 12,269 ``clk`` cycles
     - workload
   * - Steady frame period P1 (ONE_GROUP), eight columns
     - 14,568 ``clk`` cycles
     - loop
   * - Round trip R, eight columns
     - 19 ``clk`` cycles
     - loop

The workload and loop runs of signoff-8 measured the last three rows. The other values follow from the RTL, and the
run in the last column exercises them. It holds some of them to the exact cycle, such as ``feat_tready`` in the
first cycle after ``engine_rst`` falls, and others only to a bound. The hop-to-gain and read figures were seen in
simulations of the RTL outside the testbench, the read figures with an engine that answers within about three
``clk`` cycles.
