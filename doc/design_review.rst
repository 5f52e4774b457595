=========================
Hokkaido-NR design review
=========================

Before design work the first plan was reviewed with only the requirements and the plan at hand. The review worked
concrete cases through it (area and pin counts, timing budgets, clocks, power and the design's hazards) and
reported the faults it could show, DR-1 to DR-13, each with its failing case and severity. Cases R2-1 to
R2-5 come from a second review of the revised plan. They were found by reading the plan and the requirements, and
nothing was run to find them. Each changed the interface. The fix column gives the fix as it now stands in the
RTL, which is also the one described in *Hokkaido-NR block specification* and *Hokkaido-NR interface*.

In the RTL the fixes of R2-1, R2-2 and DR-5 went further than the plan: the arming rule of the load grant, the
extension of the crossing reset on the ``clk`` side and the replay of LOAD.REQ after ``rst_n``. These, and the
later support of 3, 6 and 12 columns, in which a unit's sums can come from two columns and the gate unit completes
the unit with sums kept from the next column (*Hokkaido-NR block specification*, section Gate unit), were read in
a third review, R3-1 to R3-4 at the end of this document.

The last column names the testbench run (workload, loop, saturation, streams, ahb, resets, reset_sweep) or the
layout run that tests the case. Every testbench run named here passes in the sign-off command. The layout runs are
place-1 (placement and a first global route at eight columns), route-1 (clock trees, routing and GDS),
signoff-1 (the whole sign-off run on route-1's layout), route-3 (the layout on the outline fixed at RTL
freeze), route-5 (the layout of release 1.0, after the bridge's fix of R3-2), signoff-3 (its whole sign-off),
route-6 (the layout of release 1.1, with the reworked hold repair), signoff-4 (its whole sign-off), route-7 (the
layout of release 1.2, with spare cells) and signoff-5 (its whole sign-off), each with its record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Between hops the engine clock is gated, so a minimum-length ``rst_n`` reaches only the free-clock logic,
       and a weight load with no hop pending fills the write FIFO and holds ``ahb_hreadyout`` low for ever.
     - serious
     - The gate opens during either synchronized reset, the state clear and the load grant, and while the write
       FIFO is not empty or a read is pending.
     - resets, ahb
   * - DR-2
     - Gains still in the FIFO when the clock stops at the end of a frame are taken again on every edge or leave
       a hop late.
     - serious
     - The gain output runs on the free clock.
     - streams
   * - DR-3
     - With the feature SRAMs behind the gate, a hop that arrives while the engine sleeps is not written.
     - serious
     - The feature SRAMs run on the free clock.
     - streams
   * - DR-4
     - ``feat_tready`` and ``gain_tvalid`` stay high for up to three edges after ``rst_n`` falls, so the DSP
       counts beats that the logic in reset drops.
     - serious
     - The synchronizers assert at once, and their outputs force the handshakes low at the port.
     - resets
   * - DR-5
     - ``hresetn`` alone clears the write pointer of the FIFO but not the read pointer, so the engine pops stale
       words, and ``rst_n`` alone makes it pop old entries again.
     - serious
     - Either reset resets both sides of each crossing, and transfers that need the engine get ERROR while it
       is in reset. The ``clk`` side also waits until it has seen ``cross_rst_bus`` low, so a 2-cycle ``rst_n``
       cannot release the read side before the write side has cleared its pointer.
     - resets, reset_sweep, ahb
   * - DR-6
     - Under a whole-L figure of 62%, four columns fill an arm to about 75% and the corner holds about 50%. At
       three columns the NW arm needs more area than it has.
     - serious
     - The nearest columns' logic partly in the corner, halos wide only on the pin side, the outline sized for
       the chosen COLUMNS, and each region's utilization measured. The arm stations stand at the arm mouths in
       the corner, held there by placement regions since release 2.0 (*Hokkaido-NR bus plan*, section
       Stations).
     - place-1 (NW 60.0%, SW 61.0%, SE 58.3%, whole L 59.9%); route-5, routed (NW 59.1%, SW 65.5%, SE
       59.0%, whole L 61.7%); route-6, routed with fewer hold buffers (NW 55.1%, SW 60.9%, SE 54.3%, whole L
       57.2%); route-7, with spare cells (NW 55.8%, SW 60.5%, SE 54.2%, whole L 57.2%); route-8,
       with the stations held (NW 56.9%, SW 56.9%, SE 55.9%, whole L 56.6%)
   * - DR-7
     - Over a macro stack only M6 runs along the arm, and about 730 bus wires meet about 1,040 usable tracks
       (70%), less the macros' power vias.
     - serious
     - Buses on M6 along the arms with M5 and M7 for turns and taps, macro power vias kept out of a reserved
       M6 band, weight writes over the broadcast, and a channel along the arm if global routing overflows.
     - place-1 (M6 at 20.7% of the tracks in the SE band and 12.6% in the NW band), route-1 (no overflow),
       route-5, route-6 and route-7 (no gcell edge over capacity; no marker after detailed routing)
   * - DR-8
     - All columns finish in the same cycle. With slots in z, r, n order and one unit a cycle at the gate unit,
       the last unit ends 19 cycles after the last sum and R comes near 37.
     - serious
     - Slots ordered by unit, a gate unit of ``max(2, COLUMNS/4)`` units a cycle, and a queue row in the round
       trip budget. The RTL's stage table gives R = 19 at eight columns, with 4 cycles for the lane register
       and the queue.
     - loop (R = 19 at eight columns)
   * - DR-9
     - The frame-running flag reaches ``hclk`` two edges late, so a weight write in that window gets OKAY and
       lands in a macro during a frame.
     - minor
     - Weights are written only under a load request and grant. No frame starts while the grant is out.
     - ahb
   * - DR-10
     - In ONE_GROUP mode the x beats of the next step issued before the stall, so the measured R was two
       cycles short.
     - minor
     - No beat of a step issues before its group's state is ready.
     - loop
   * - DR-11
     - The piecewise s and tanh reach their ends exactly, so h' can be +1.0 and the gain wraps to 0x0000,
       which mutes the band.
     - minor
     - s, tanh and h' saturate to the state's range, h - n has one extra bit, and the gain stops at 0xFFFF.
     - saturation
   * - DR-12
     - A flip-flop driving one fakeram input has about 44 ps clock-to-output at the fast corner against 50 ps
       of hold, about -15 ps with derate and uncertainty.
     - minor
     - Room for hold buffers beside each macro's pins. Where an SRAM's inputs miss hold and have setup slack to
       spare, its clock is taken from higher up the tree. Hold repair keeps 12 ps on the fakeram inputs.
     - route-1 (hold +9.9 ps at the fast corner), signoff-1 (fast-corner hold at the SRAM inputs passes),
       signoff-3 (hold +9.1 ps at the fast corner, worst at an SRAM data input), route-6 and signoff-4 (SRAM
       clocks moved, hold +6.8 ps at the fast corner), route-7 and signoff-5 (climbs bounded by the clock slew,
       hold +7.0 ps at the fast corner)
   * - DR-13
     - Upright with 2 um halos the corner's bottom edge takes eight macros and its west edge one, and an SRAM on
       an outer edge lies 89 um from the feature pins.
     - minor
     - The feature SRAMs stand inland beside the receiver, and the eight banks stand back to back.
     - place-1, with the floorplan check and the placed picture
   * - R2-1
     - Firmware releases LOAD.REQ while a hop waits. The engine drops the grant and starts the frame, but the
       slave still sees the synchronized grant high, so a weight write gets OKAY and lands during the frame.
     - serious
     - Trust ends in the cycle in which REQ = 0 is written. The slave is armed only when the write FIFO is empty
       and the synchronized grant is seen low, and every LOAD write waits with ``ahb_hreadyout`` low until it
       is armed. The grant leaves the engine through a flip-flop of its own, and the engine never raises it
       while its copy of REQ is 0. A simulation assertion in the slave checks that no weight write enters the
       FIFO without trust.
     - ahb
   * - R2-2
     - Holding ``ahb_hreadyout`` low in reset does not refuse an address phase that the fabric completed in the
       last reset cycle. That transfer still gets a data phase, and it is lost without an error.
     - serious
     - ``ahb_hreadyout`` is high in reset. The address-phase registers have no reset and sample whenever
       ``ahb_hready`` is high. A transfer sampled while ``bus_rst`` is high holds ``ahb_hreadyout`` low until
       ``bus_rst`` falls and then ends with the two-cycle ERROR. The fabric must drive ``ahb_hready`` high on
       one ``hclk`` edge during the power-up reset.
     - resets, reset_sweep
   * - R2-3
     - With hops back to back, or a grant ending while the DSP sends, a receiver write and an engine read meet
       in one single-port feature SRAM.
     - serious
     - Receiver writes have priority. The engine's context read is a request that the receiver takes when the
       SRAM is free, so it waits one cycle for each cycle of clash, and the beat on the port is never held.
     - streams, workload
   * - R2-4
     - After ``rst_n`` in mid-hop the rest of the hop is taken as a new hop, and every later hop is out of step
       with its band numbers.
     - serious
     - A hop is used only if ``feat_tlast`` comes on its 64th beat. An early ``feat_tlast`` ends and discards
       the hop, a missing one makes the receiver drop beats through the next ``feat_tlast``, and HOP_DROPS
       counts each discarded hop.
     - streams, resets
   * - R2-5
     - A register read crosses by its own handshake and overtakes an earlier write still in the FIFO, so it
       returns the old value.
     - serious
     - A read is launched only when the FIFO is empty as seen from ``hclk``, with ``ahb_hreadyout`` low until
       then. The engine applies a write on the edge that ends its pop cycle, so the read sees it.
     - ahb

Third review: column counts and crossings
=========================================

The third review read the gate unit, the MAC column, the sequencer and the top at every legal column count, the
bench's handling of the column count, the bridge, the FIFO, the synchronizers and the sign-off configuration's
crossing entries, against the specification and the interface. It ran the bench at 3, 4, 6 and 12 columns in
scratch copies. It did not synthesize or time the other column counts, read the stream units, the model or the
bus plan, or run a crossing check of its own.

With the bench's column count set to match, the eight runs pass at every count, inside the specification's
limits.

=======  ==============  =================  ===========
Columns  Frame (cycles)  Limit 131,072 / C  Round trip
=======  ==============  =================  ===========
3        32,768          43,690             17
4        24,576          32,768             17
6        16,384          21,845             18
8        12,288          16,384             19
12       8,193           10,922             19
=======  ==============  =================  ===========

No width, index or loop bound was found that holds at eight columns only. In the crossings no synchronizer lacks
its second stage, no multi-bit value crosses without Gray code or a qualifier, no reset is released without
synchronization, and no handshake loses or repeats an event when one side alone is reset.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R3-1
     - The bench fixes the column count at 8 and the frame limit at 16,384 cycles. At 12 columns a frame up to
       5,462 cycles over the specification's limit would pass, at 3 and 4 columns designs that meet it fail,
       and at any other count every ID read fails.
     - moderate
     - The bench takes the column count from the ID register and derives the frame limit and its drain
       time-outs from it.
     - workload, ahb at 4, 6 and 12 columns (scratch builds)
   * - R3-2
     - ``cross_rst_bus`` asserts at any time in the ``hclk`` period and fed the ERROR decision, whose result
       lands in flip-flops (``second``, ``req_copy``) that it does not reset. If ``rst_n`` alone fell within
       the setup window of an ``hclk`` edge during an engine transfer, the master could take OKAY for a write
       that the FIFO's write side dropped, while the next transfer got a one-cycle ERROR.
     - major
     - Fixed after the RTL freeze. The bridge decides and resets its ``hclk`` side only from ``cross_rst_hclk``,
       a copy of ``cross_rst_bus`` through a two-stage synchronizer, so ERROR starts in the cycle that begins on
       the 2nd ``hclk`` edge after ``rst_n`` falls (*Hokkaido-NR interface*, section ERROR). The ``clk`` side
       waits until both are low. The first version of the fix let a short ``rst_n`` release the FIFO's read side
       before the write pointers were cleared, and the engine replayed old writes. The reset sweep found it.
     - ``make formal-bridge``: a proof in which every flip-flop and the master's sampling may take the old or
       the new crossing reset in the cycle it changes. It holds on the fix (abc pdr, unbounded) and fails on the
       frozen decision, which the sign-off's fault ``frozen_cross_decision`` restores. Bench runs ``ahb`` and
       ``reset_sweep`` check every data-phase cycle against ``cross_rst_hclk``.
   * - R3-3
     - The entry at the head of the write FIFO can still be applied on the ``clk`` edge at which a crossing
       reset asserts, while the interface said that every write still in the FIFO is lost.
     - minor
     - The interface now says so (*Hokkaido-NR interface*, section Resets). Nothing is lost or repeated, and a
       weight write cannot meet a frame.
     - reasoning
   * - R3-4
     - The specification's reset table named ``cross_rst_engine`` for the whole ``clk`` side of the crossings,
       while the bridge's ``clk`` side is also reset by the synchronized ``cross_rst_bus``.
     - documentation
     - The table and its text now name both (*Hokkaido-NR block specification*, section Resets). The two
       hclk periods in which the sequencer's crossing registers are out of reset earlier were checked to hold
       no event.
     - reasoning

Fourth review: the lost-write change
====================================

Release 1.3 adds LOAD.LOST in the metal layers alone (*Hokkaido-NR interface*, section Lost-write flag). Its
specification and RTL patch were reviewed before the metal change was scripted, by reading the interface, the
patch, the bridge, the FIFO, the synchronizers, the reset wiring, the bridge's formal check and the spare-cell
sizing, and by a directed simulation of the patched bridge in a scratch build. R4-1 was found while the change was
specified, against release 1.2's sizing case, and the review confirmed it. The review did not run a formal check,
a gate-level simulation or a layout step.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R4-1
     - Release 1.2's sizing sets the flag from ``write_empty`` in the first cycle with ``cross_rst_hclk`` high.
       By then the read side has reset and the synchronized release pointer shows 0: after 16 pushes with 3
       writes waiting the FIFO looks empty and the loss is missed, and an empty FIFO at pointer 5 sets the flag.
     - major
     - The flag is set from PENDING and PENDING_LATE, which judge ``write_empty`` one and two cycles earlier.
       PENDING_LATE covers a synchronizer that takes the reset one edge late.
     - ``make formal-bridge``; mutant write_empty_for_pending killed by lost_write
   * - R4-2
     - A weight load ends with a LOAD write of REQ = 0. If ``rst_n`` dropped weight writes and that write comes
       after J, it clears the flag before firmware reads it, and no transfer got ERROR.
     - major
     - Only a word read of LOAD, which returns the flag, clears it. LOAD writes leave it alone.
     - lost_write, lost_traffic; mutant clear_by_write
   * - R4-3
     - A byte or halfword read of LOAD, which gets ERROR and returns nothing, cleared the flag. The decode also
       took 0x000D to 0x000F.
     - moderate
     - The clear needs ``cap_bad`` low, that is a word read of 0x000C.
     - lost_write; mutant clear_any_size
   * - R4-4
     - The set term also held on J + 1, since PENDING_LATE carried PENDING from R. A read on J + 1 returned 1
       without clearing, and the next read returned the same loss again, while the text said "set on J".
     - moderate
     - PENDING_LATE is held at 0 while ``cross_rst_hclk`` is high, so the set falls on J only.
     - lost_write; mutant pending_late_not_held
   * - R4-5
     - The text claimed a proof and bench checks that did not exist yet, cited a section that does not exist,
       and ``make eco-patch`` skipped a missing bench patch.
     - moderate
     - The text names only checks that run. In release 1.3 ``make eco-patch`` failed without the bench
       patch. Since release 2.0 both patches are part of the RTL and the bench.
     - ``make formal-bridge``, ``make formal-flag-bad``, the bench's lost-write runs
   * - R4-6
     - The false-set window was given as about 15 ns; a write pushed on R - 3 or later, or popped up to 10 ns
       before the pin falls, sets the flag although it was not lost, and the row "FIFO empty, unchanged" left out
       pushes on R - 1 and R.
     - minor
     - The case table states the window from R - 3 and bounds it at 10 ns.
     - lost_write (54 reset points across a lone write)
   * - R4-7
     - The spare-cell text sized the change at 8 cells and 1 flip-flop kept out of the chains; the change uses 18
       cells and 3 scan flip-flops in the chains, and leaves the bridge cluster without inverters, OAI21, AO22 or
       SDFHx1.
     - documentation
     - *Hokkaido-NR block specification*, section Sizing case and the lost-write change, gives the mapping and
       the cells left.
     - eco-1 (release 1.3)

Fifth review: release 2.0
=========================

Release 2.0 folds the lost-write flag into the RTL and holds the bus stations in placement regions at the arm
mouths (*Hokkaido-NR bus plan*, section Stations). Both change the architecture, so the RTL fold-in, the
placement scripts and a trial layout with the stations held (st1 in ``runs/stations-2.rst``) were reviewed before
the release layout. The review timed every hop on both sides of a station at SS and FF on st1, traced the flag's
registers through the scan chains and the resets, measured the corner's density and the spare reach around the
held stations, and ran the flag's proof by hand on the folded RTL. It did not run the sign-off command, the bench
or a layout at another column count.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R5-1
     - The spare script did not know the station regions. In st1 the whole ``corridor_east`` cluster, three
       flip-flops among its 24 cells, stood inside the NW down station's region, and no check looked for it.
     - moderate
     - The spare script takes every station box as occupied and puts a cluster beside each. The floorplan check
       fails on any cell of no station inside a station region.
     - ``make flow-check`` (fails on st1's placement, passes on route-8), ``make flow-check-bad``
   * - R5-2
     - After the fold-in nothing ran the flag's proof or its 15 mutants: the change's targets had left the
       Makefile, and four documents still cited them.
     - moderate
     - The flag's proof with its 16 lemmas joins the bridge's formal check on ``rtl/``, each lemma is run against
       a fault that breaks it, and the mutants run on ``rtl/``, all in CI.
     - ``make formal-bridge``, ``formal-flag-bad``, ``formal-lemmas``, ``flag-mutants``
   * - R5-3
     - The interface said that after scan shift the flag's registers hold chain data until the next reset. Only
       ``hresetn`` clears LOST, so after a shift and ``rst_n`` alone the first word read of LOAD can return 1
       with no write lost.
     - minor
     - The interface says that ``hresetn`` clears the flag after scan shift, and that test procedures apply it.
     - ``make flag-reset``, ``make flag-reset-bad``
   * - R5-4
     - The bus plan said that no placement constraint holds the stations and gave route-6's centres, while the
       stations now stand in regions 35 to 60 um from there.
     - moderate
     - The plan's tables and figures are taken from release 2.0's layout by one ``make bus-hops`` run.
     - ``make bus-hops`` on route-8, with the regions required
   * - R5-5
     - Square boxes at 55% gathered each station's wires at two of their edges: st1's global route ended with 32
       gcell edges over the reserve (free tracks left), against 1 without held stations, most of them on the NW
       down station's east edge.
     - minor
     - The down stations' boxes are twice as long along the mouth as across it, at 50% density with 5 um between
       boxes. st3 ended with 10 such edges, and its detailed route with no violation.
     - st1 to st3 (``runs/stations-2.rst``), route-8
   * - R5-6
     - The launch box is placed from the down stations alone. In st1 the path from the sequencer's slot register
       to the launch register kept 68.4 ps at SS, against 123.5 ps with the stations free, and ``make bus-hops``
       timed no path into the launch register.
     - minor
     - None to the placement, since the path still closes. ``make bus-hops`` times the hub's paths into the launch
       register and out of the hub input register.
     - ``make bus-hops``
   * - R5-7
     - The station script reused the flow's message numbers FLW 930 to 933, which the clock-tree and spare
       scripts use for other errors.
     - minor
     - The station script uses FLW 950 to 953.
     - reasoning
   * - R5-8
     - The station script finds its arms from the columns' macros, but the macro script stops at any count but 8
       (FLW 912), so neither runs at 3, 4, 6 or 12 columns.
     - minor
     - The specification says that the floorplan scripts take eight columns, and that another count needs its
       own macro arrangement.
     - reasoning

Sixth review: the 1.5 GHz grade
===============================

The 1.5 GHz speed grade keeps the RTL, the floorplan and the tree's targets of release 2.0 and builds one layout at
666.7 ps that is signed off at both grades (*Hokkaido-NR block specification*, section Speed grades). We read that
section, the trial record grade-1, the bus plan, the interface, the section Hold repair, the period handling of the
constraints, the sign-off configurations and the Makefile, and the new clock gate step in the tree stage. The cases
were worked on grade-1C, the layout that the plan builds (synthesis at 666.7 ps, the placement of grade-1A, and the
tree, routes and repairs with the clock gate step). Its figures come from the flow's log and final reports, from
``make bus-hops``, ``make layout-report``, ``make hold-classes`` and ``make spare-power`` on it, and from grade-1C's
sign-off slack run, a ``signoff run --only`` of the slack, electrical, clocks, power, IR and grid checks with each
grade's configuration. Both runs stopped after the grid check and the timing sessions, so we read their timing
reports and their grid verdicts and have no other verdict from them. Route-8's figures come from its own database,
reports and tree-stage log. Where a row says "we counted" or "we timed", the figure comes from a short read-only
script of ours on copies of the two routed databases: a count of the hold buffers by cell type and by the SRAM or
port that they feed, and the worst setup slack at SS on each SRAM's input pins with the flow's extracted
parasitics. We did not run the flow, the whole sign-off, the bench or a gate-level simulation, and no layout was
made at 740.7 ps to compare.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R6-1
     - Bus hops and hub paths at 666.7 ps on grade-1C, setup at SS and hold at SS and FF. The tightest are the
       write-back hops from the NW station to column 7 (+79.1 ps) and from the SE station to column 2 (+79.7 ps),
       then NW to column 6 (+81.0 ps). The broadcast keeps at least +204.5 ps and the result bus +194.1 ps. Of
       the hub paths, the hub input register into the gate unit keeps +70.8 ps and the sequencer into the launch
       register +82.5 ps. No hop or hub path is within 20 ps. The worst hold is +34.1 ps at SS (result, column 7
       to the NW station) and +9.2 ps at FF (result, column 5 to the NW station, and the hub input register into
       the gate unit). In the sign-off slack run's SS report at 666.7 ps, sorted by the stations at either end,
       the worst down-station hop keeps +81.5 ps and the hub input register into the gate unit +78.7 ps.
     - none
     - The case holds. Route-8's tightest hop kept +91.6 ps at 740.7 ps, so grade-1C lost 12.5 ps of it where the
       period lost 74.0 ps.
     - ``make bus-hops`` on grade-1C; grade-1C's sign-off slack run
   * - R6-2
     - The plan's class table says bus hops and hub paths are met on route-8 at 666.7 ps and quotes the tightest
       hop at +91.6 ps. With route-8's own bus report the same layout at 666.7 ps leaves the hub input register
       into the gate unit at 66.7 - 74.0 = -7.3 ps and the NW write-back hops at +17.6 ps, since setup slack on
       one layout moves by exactly the change of period on these register paths. The class script found no miss
       there only because it reads the sign-off's parasitics, which read route-8 about 8 ps better (+29.8 ps of
       setup in signoff-8 against +21.5 ps in the flow's final report).
     - minor
     - The row should name the hub path and give grade-1C's figures (R6-1), which close with both extractions.
       Done: the class table names the hub path with both figures, and the bus plan gives the release layout's.
     - ``make bus-hops`` on grade-1C
   * - R6-3
     - Hold buffers. grade-1C holds 3,312 against route-8's 2,222: SRAM inputs 2,309 against 1,200, ports 335
       against 161, functional 592 against 801, scan hops 74 against 59, crossings 2 against 1. Hold still
       closes. In grade-1C's sign-off slack run at FF the SRAM inputs keep +9.6 ps (state bank 1, ``wd_in[40]``),
       the feature inputs +9.6 ps, ``scan_in[11]`` +6.8 ps, the output ports +50.9 ps, and the block +6.0 ps at a
       column's h register, the same at both grades. We found two causes. First, the tree stage's setup call
       found 400 setup misses (13 on route-8), and the hold fix that the call makes for its own sizing placed
       1,618 buffers (43 on route-8) without the delay cells, which only the separate hold call gets. The hold
       call then found nothing to do (1,169 buffers on route-8), and the routed repair placed 526 (142). We
       counted 1,903 buffers among the hold cells of grade-1C, 500 of them SLVT, and 1,409 delay cells, against
       138 buffers and 2,084 delay cells on route-8. Second, activation bank 2 and state banks 1 and 2 no longer
       climb the tree, because their inputs keep less setup slack than the climb's 60 ps floor (we timed 56.9,
       57.4 and 53.7 ps on grade-1C). Their clocks arrive at 350.3, 333.0 and 347.0 ps at SS, against 302.3,
       304.3 and 318.2 ps on route-8. The hold buffers that we counted in chains right in front of the four
       activation banks rose from 414 to 1,057 and at the state banks from 108 to 240, while the weight SRAMs had
       278 against 320. The port class had about as many misses before repair (90 endpoints, worst -38.2 ps,
       against 84 and -42.5 ps), so we take its rise to come from the first cause, but we did not count cell
       types by class.
     - moderate
     - Open. The plan says nothing of it. The tree stage should keep the hold work in the call that has the delay
       cells and keep SLVT out of hold buffers, and the SRAM climb's floor and the 500 SLVT hold buffers should be
       set against the Vt rule (SLVT only where timing needs it). A run record should give the counts by class
       and cell type before and after.
     - ``make hold-classes`` on grade-1C and route-8; the tree stage's log
   * - R6-4
     - SLVT share on grade-1C: 7,785 of 75,083 logic cells (10.4%, 5.3% of the area) against the limit of 28%.
       Every flip-flop (21,776), clock gate (1,570) and clock tree buffer (2,962) is LVT, as we counted.
     - none
     - The case holds. 500 of the SLVT cells are hold buffers (R6-3).
     - ``make layout-report`` on grade-1C
   * - R6-5
     - Static IR drop at 1.5 GHz. The section gives no power or drop at the 1.5 GHz grade, and the figures of
       section Static IR budget (215.3 mW, 2.10% on VDD and 2.15% on VSS) are signoff-8's on route-8 at
       740.7 ps. grade-1C's sign-off slack run passed its grid check at both grades (7 of 7 items) but stopped
       before its power and IR checks gave a figure, so no run shows the drop of grade-1C at either grade. As a
       bound, if all of route-8's 215.3 mW rose with the clock rate (740.7 / 666.7 = 1.111), the power would be
       239.2 mW and the drops 2.33% and 2.39% against 3%. That is our arithmetic on signoff-8's figures, and it
       leaves out grade-1C's 2,313 more logic cells and 1,090 more hold buffers.
     - minor
     - Open. The section should give both grades' power and drop from grade-1C's sign-off, once the 1.5 GHz
       workload runs at its own period (R6-8).
     - grade-1C's sign-off slack run (grid; power and IR not finished)
   * - R6-6
     - Changes to the RTL against the bench, the reference model and the interface. There are none:
       ``git diff 9be92e3 -- rtl/ tb/ model/`` is empty, and the bench and the model are byte for byte their
       locked copies. The round trip stays 19 cycles and the frame 12,288 cycles (8.19 us at 1.5 GHz) by the
       RTL's stage table, which we did not run. The interface and the specification still give ``clk`` as
       1.35 GHz (the interface's port table, the specification's opening and section Clocks), and the interface
       gives a weight write's 6 ``clk`` edges as 4.4 ns, which is 4.0 ns at 1.5 GHz.
     - minor
     - The port table and section Clocks should name both grades, and the latency should stand in cycles alone.
       Done in the interface and the specification.
     - reasoning
   * - R6-7
     - Spare reach. The specification derives the 50 um reach from one tenth of the ``clk`` period at SS (74 ps).
       At 666.7 ps that budget is 66.7 ps, and its own cost formula gives a reach of 46.0 um. grade-1C's greatest
       distance from a register to a spare flip-flop is 47.0 um (``g_column[1].u_column.h_reg[1][217]``), which
       ``make layout-report`` passes against the unchanged 50 um.
     - minor
     - The reach should be derived at the faster grade, and either the report set to 46 um with a cluster moved or
       added, or the change budget stated as a share of the 1.35 GHz period with its reason. Open: the
       specification's section Reach now states the 74 ps as 11.1% of the 1.5 GHz period and the 46.0 um that
       one tenth would give; no cluster was moved, since the release keeps release 2.0's spare sites.
     - ``make layout-report`` on grade-1C
   * - R6-8
     - The 1.5 GHz configuration reads the design file of both grades, whose ``clk`` entry is 0.7407 ns, and
       the sign-off runs the bench at the first clock's period from that file. In grade-1C's sign-off slack run
       at 1.5 GHz the workload for power was started with ``+period_ns=0.7407``, while the functional SDC sets
       666.7 ps and the power check wants the workload at the SDC's period within 1%. The 1.5 GHz grade's power
       is therefore either refused or taken at the 1.35 GHz rate, up to 10% low. The run stopped before the
       check ended, so we did not see which.
     - moderate
     - The 1.5 GHz configuration should name a design file of its own whose ``clk`` period is 0.6667 ns, and
       the common file should leave the design out. Done otherwise, since both grades read one design: the
       1.5 GHz configuration names the workload run with ``+period_ns=0.6667`` ahead of the bench's period, which
       the bench reads first (commit e244f79).
     - grade-1C's sign-off slack run (the workload's command line); the 1.5 GHz whole sign-off run
   * - R6-9
     - Setup at SS on grade-1C. The sign-off slack run gives +23.1 ps at 666.7 ps and +97.1 ps at 740.7 ps, both
       on column 1's product stage, and the flow's own final report +18.2 and +92.2 ps. Hold at FF is +6.0 ps at
       both grades. The section cites only grade-1A (+28.6 ps on a clock gate's enable).
     - none
     - The case holds. The section should give grade-1C's figures, since it is the layout of the plan.
     - grade-1C's sign-off slack run; the flow's ``6_timing_666.7.rpt`` and ``6_timing_740.7.rpt``
   * - R6-10
     - The clock gate step (``flow/clock_gates.tcl``). On grade-1C the second call, after the tree's repair, took
       ``clockgate$_1136`` (52.1 ps) and ``clockgate$_1177`` (53.5 ps) up to ICGx2, and the first call, before the
       repair, took none. The routed layout's worst clock-gate pin is 49.0 ps and its worst register clock pin
       41.0 ps at SS, and the worst clock pin 54.7 ps at activation bank 2, under the 60 ps limit (grade-1A had
       64.5 ps). The section describes a one-wide gate sized after the repair, while the script also runs before
       the repair, takes any LVT gate from ICGx1 to ICGx4 up one size a round, skips a gate of another flavour
       without a word, and counts a gate taken up twice as two.
     - minor
     - The fix works on grade-1C. The text should say what the script does, and a gate left over the aim at
       ICGx5 or of another flavour should be reported, not passed over. The specification now says what the
       script does. Open: the script still passes over such a gate without a word. route-9 had none, and route-10
       has none either, since its tree stage took no gate up a size and all 1,570 gates are ``ICGx1`` LVT.
     - ``make layout-report`` on grade-1C; the tree stage's log
   * - R6-11
     - The engine period in the constraints and the configurations. Both SDC files stop with an error when
       ``CLK_PERIOD_PS`` is unset, each grade's configuration sets it for both modes, and every constraint that
       reads it (the ``clk`` period, the 30% scan budgets and the one-period bounds on the resets and crossings)
       is looser at 740.7 ps, so hold is the same at both grades and setup differs by the 74.0 ps of period. The
       Makefile sets the build period with ``?=``, so a ``CLK_PERIOD_PS`` left in the caller's environment builds
       the layout at another period without a word, and the project's own reports (``make bus-hops``,
       ``make layout-report``, ``make hold-classes``) then time the layout at that period. They never time the
       1.35 GHz grade.
     - minor
     - The build period should be the fastest grade of ``GRADES``, or the build should stop when the two differ.
       The 1.35 GHz grade needs no run of the own reports as long as no constraint tightens with the period.
       Done in part: the Makefile sets the period with ``=``, so the caller's environment no longer changes it
       (commit 4cc8f8e); a period given on make's command line still does.
     - reasoning
