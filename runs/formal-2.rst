formal-2: the lost-write flag's proof, lemma faults and mutants on rtl/
=======================================================================

Since the lost-write flag became part of ``rtl/hnr_ahb_bridge.sv``, its proof and mutants run on the RTL itself
and no longer on a patched copy. The bridge check (``tests/formal/bridge_check.sv``) now holds the master's view of
the bridge, the flag's two properties (``lost_write_flagged``, ``pop_of_pushed_entry``) and the 16 lemmas of
formal-1 in one file. ``make formal-bridge`` runs three tasks of ``tests/formal/bridge.sby`` side by side, one
thread each, and each task has its own work folder and status database:

- ``prove``: the bridge's eight properties (the master's view and the LOAD read) under every shape of the resets;
- ``flag``: the flag's two properties and the 16 lemmas, under the reset shapes that the top's synchronizers give;
- ``cover``: the 16 covers, depth 30.

Both proofs use abc pdr and are unbounded. The target prints FORMAL BRIDGE PASS only when both proofs hold and
every cover is reached. A time-out, a crash, an undecided proof or a missing log prints FORMAL BRIDGE FAIL.

The runs below were made in the working copy at commit 26cf61b, beside other runs on the machine (load average
about 14 on 15 cores).

The frozen-decision fault
-------------------------

``tests/faults/frozen_cross_decision.patch`` no longer applied after the flag was folded in, since the bridge's
header gained two lines below the hunk's context. ``make formal-bridge-bad`` and the sign-off command's
``frozen_cross_decision`` fault therefore stopped at ``patch`` from commit c960b08 on. The patch now replaces the
registered copy ``cross_rst_hclk`` by the pin itself (``assign cross_rst_hclk = cross_rst_bus``). The function is
the same as that of the old patch, and the flag logic, which also reads ``cross_rst_hclk``, still builds. With it,
``prove`` fails ``error_second_after_first`` at step 7. The sign-off command's check of its own faults passed
again::

    PASS  faults       1 of 1 items passed, 89 s

With this fault, the ``flag`` task passes in 4 s, but vacuously. No crossing reset can end, because the
assumption ``bus_crossing_held`` requires ``cross_rst_hclk`` high while ``cross_rst_bus`` falls. The cover run
shows this, with 13 of its 16 covers unreached. ``make formal-bridge`` fails on the cover run as well as on
``prove``, so the flag's proof is taken as meaningful only together with its covers.

Lemma faults
------------

``make formal-lemmas`` runs each lemma against a fault of its own in ``tests/faults/lemmas/LEMMA.patch``, which
``make_faults.py`` in that folder writes. Each run uses the ``lemma`` task, which keeps the assumptions of ``flag``
and removes every assertion but the named lemma. A run passes only when abc pdr returns a counterexample to that
lemma with a trace. The target also fails when a lemma of the check has no fault. Fifteen faults patch a copy of
``rtl/``. ``lemma_modes`` states only that the check's own state codes stay within their three values, so no
change to the RTL can break it. Its fault is a patch to a copy of the check, which gives a tainted read side the
unused code 3.

======================= ============================ ==== ==== ===============================================
Lemma                   Fault in                     Step Time Fault
======================= ============================ ==== ==== ===============================================
lemma_write_pointer     ``hnr_async_fifo.sv``        11   4 s  write pointer's Gray copy takes the binary count
lemma_modes             ``bridge_check.sv``          9    4 s  tainted read side coded as 3
lemma_run_fresh         ``hnr_ahb_bridge.sv``        11   4 s  engine side waits for ``cross_rst_hclk`` alone
lemma_run_gray          ``hnr_async_fifo.sv``        16   6 s  release pointer's Gray copy takes the binary
                                                               count
lemma_run_chain         ``hnr_async_fifo.sv``        10   5 s  fetch compared with the unsynchronized write
                                                               pointer
lemma_run_valid         ``hnr_async_fifo.sv``        14   6 s  output register stays valid after a pop
lemma_run_popped        ``hnr_async_fifo.sv``        17   6 s  entry released when fetched, not when popped
lemma_run_kinds         ``hnr_ahb_bridge.sv``        8    4 s  ``u_bus_side_sync`` resets to 0
lemma_run_pending       ``hnr_ahb_bridge.sv``        11   5 s  ``pending`` follows the push alone
lemma_run_okay          ``hnr_async_fifo.sv``        10   5 s  read side fetches from an empty FIFO
lemma_held_zero         ``hnr_async_fifo.sv``        6    4 s  read reset leaves ``read_valid`` set
lemma_fresh_held        ``hnr_ahb_bridge.sv``        9    4 s  a push does not set ``pending``
lemma_fresh_okay        ``hnr_async_fifo.sv``        25   9 s  ``full`` never asserted
lemma_taint_not_fresh   ``hnr_ahb_bridge.sv``        11   5 s  engine side waits for ``cross_rst_bus`` alone
lemma_first_zero        ``hnr_async_fifo.sv``        7    3 s  read reset leaves ``release_gray`` as it was
lemma_second_zero       ``hnr_sync.sv``              4    4 s  second stage not reset
======================= ============================ ==== ==== ===============================================

All 16 lemmas failed on their faults, and the whole target took 30 s with four runs side by side::

    lemma_run_kinds: fails at step 8 when the engine side's copy of the bus side's reset resets to 0, so the read side can run before the write side is cleared
    lemma_fresh_okay: fails at step 25 when the FIFO never reports full, so the writer can run 16 entries ahead
    FORMAL LEMMAS PASS: 16 of 16 lemmas fail on their faults

Because it takes well under three minutes, ``make formal-lemmas`` runs in ``make ci``. It is not among the own
checks of ``make signoff``, because it checks the check, as the ``-bad`` targets do.

The first fault tried for ``lemma_run_kinds`` took ``bus_side_rst`` out of the read side's reset. The lemma held on
it, because the check derives the read side's state from the ``bus_side_rst`` wire and not from the reset that the
read side receives. The whole ``flag`` task did catch that fault, as a counterexample to ``lemma_held_zero`` at step
12. A lemma run alone therefore shows that the lemma can fail, but not what the full proof does with the fault.

Flag mutants
------------

The 15 mutants of the flag logic moved to ``tests/mutants/``. Regenerated from ``rtl/hnr_ahb_bridge.sv``, they
differ from the old ones only in their first line, so every hunk applies at the same lines. ``make flag-mutants``
runs the bench's three lost-write runs from ``design.json`` on ``rtl/`` and ``tb/`` first, and then on a copy of
``rtl/`` for each mutant. All three runs passed unmutated, and all 15 mutants were killed by the first run
(``test=lost_write``, seed 9). ``make flag-mutants-bad`` gives the target a mutant that only rewords a comment.
That mutant survived and the target failed, as it must::

    read_on_bit3: killed by +test=lost_write,+seed=9,+scramble (BENCH FAIL at 868.598 ns: LOAD read 00000008: bits 31:3 not 0)
    FLAG MUTANTS PASS 15/15 killed
    comment_only: SURVIVED every lost-write run
    FLAG MUTANTS FAIL 0/1 killed, 0 could not run

Results
-------

Each target ran once, one after the other:

===================== ======= =============================================================
Target                Time    Result
===================== ======= =============================================================
formal-bridge         45.8 s  PASS (prove 34 s, flag 26 s, cover 43 s, 16 of 16 covers)
formal-bridge-bad     9.1 s   fails as intended, ``error_second_after_first`` at step 7
formal-flag-bad       6.4 s   fails as intended, ``lost_write_flagged`` at step 10
formal-lemmas         30.4 s  PASS, 16 of 16 lemmas fail on their faults
flag-mutants          13.5 s  PASS, 15 of 15 killed
flag-mutants-bad      7.4 s   fails as intended, the comment-only mutant survives
formal-band           130.2 s PASS
formal-band-bad       16.9 s  fails as intended
docs                  17.1 s  PASS
===================== ======= =============================================================

``make ci`` now also runs ``formal-flag-bad``, ``formal-lemmas``, ``flag-mutants`` and ``flag-mutants-bad``, and
``make signoff`` runs ``flag-mutants`` among its own checks. Neither ``make ci`` nor ``make signoff`` was run
as a whole for this record.

Not done
--------

- The interface, the specification, the design review table and the README still describe the change's folder,
  its patched copy and its targets (``make eco-formal``, ``make eco-mutants`` and others). They have not been
  updated yet.
- The lemma faults show that each lemma can fail on its own. They do not show which other properties each fault
  breaks in the full ``flag`` task, which was run only on the probe described above.
- The 15 mutants were killed by the first lost-write run alone, so the other two runs were not measured against
  them.

Flag after a random start state
-------------------------------

``make flag-reset`` (``tests/flag_reset_tb.sv``) starts the whole block in the simulator from a random two-state
state, as scan shift leaves the chains, for seeds 1 to 8. The reset synchronizers and the bridge's two copies of
the crossing reset are outside the chains, so they start released. With ``hresetn`` (2 ``hclk`` periods) and
``rst_n`` (2 ``clk`` periods), the pins falling up to one ``hclk`` period apart in either order, the first word
read of LOAD in the first cycle after ``bus_rst`` falls must return 0, and so must LOST in every LOAD read of the
register writes, read-backs and load request that follow. With ``rst_n`` alone the test records what the first
read returns once ``cross_rst_hclk`` has fallen, and it fails only on an unknown value, ERROR, a hung bus or a
later read with LOST at 1. At commit beaef37 all 16 runs passed in 3.6 s. Six of the eight starts held LOST = 1
before ``hresetn`` and every one read 0. After ``rst_n`` alone the first read returned LOST = 1 in 7 of 8 runs,
although no write had been issued, which is the case of R5-3 in *Hokkaido-NR design review*. Seed 8 read 0,
because its random start held a captured LOAD read, which cleared the flag on the first ``hclk`` edge.
``make flag-reset-bad`` (7.3 s) passed. The bus-reset mutant failed 7 of the 8 runs with ``hresetn``, seed 8 for
the same reason, and the stalled LOAD read of ``tests/faults/load_read_stalls.patch`` hung all 16 runs::

    FLAG RESET both seed 2: start LOST 1 PENDING 0 PENDING_LATE 0, first LOAD read 00000004 OKAY
    bus_reset_removed: FLAG RESET FAIL 9/16 runs passed
    load_read_stalls: FLAG RESET FAIL 0/16 runs passed

The block runs in two states here, so its outputs cannot be unknown and the test's check for unknown values
guards only its own drive. The four-state check starts from X instead. The chains were not shifted in a netlist,
and the test was run on the RTL alone.
