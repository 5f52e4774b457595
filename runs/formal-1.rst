formal-1: the lost-write flag's proof with lemmas on the write FIFO
======================================================================

``make eco-formal`` proves the claim of *Hokkaido-NR interface*, section Lost-write flag, on the patched bridge:
``lost_write_flagged`` (the flag is 1 from the clear that dropped a write that got OKAY until a word read of LOAD
or ``bus_rst``) and ``pop_of_pushed_entry`` (the read side pops only entries pushed since the write side's last
clear). Up to signoff-6 the flag's run held these two properties alone, and abc pdr gave no verdict: not within
1,500 s in signoff-6 nor within 3,600 s in the run after it (``runs/signoff-6.rst``).

What was tried first
--------------------

Seven variants of the unchanged check ran side by side for 10 to 25 minutes each, one thread each, beside the
release run release-5. None gave a verdict before it was stopped, and none was run to its end:

- the check as it stood (abc pdr, anytime schedule over both properties): frame 35 after 25 minutes;
- with ABC's sequential clean-up ahead of pdr: frame 21 after 10 minutes; with clean-up, signal correspondence
  and ``dc2`` ahead of pdr: frame 57;
- ``pop_of_pushed_entry`` alone: frame 33, still working;
- ``lost_write_flagged`` with ``pop_of_pushed_entry`` assumed: frame 30, still working;
- pdr without the anytime schedule: frame 29; pdr with generalization by ``down``: frame 28;
- pdr with CTG handling in ``down`` stopped at once on an internal assertion of ABC.

The frames kept rising, which pointed at relations that pdr has to learn clause by clause: the order of 4-bit
pointers and their Gray copies in two synchronizers, modulo 16, against the check's own counts of pushes and pops,
in each state of the read side's reset.

The change
----------

The check now states those relations as 16 lemmas (``lemma_*`` in ``eco/formal/lost_write_check.sv``), asserted in
the flag's run beside the two properties, so that pdr proves them too; none is assumed anywhere. The check tracks
the read side's state (running; hit by a ``clk`` edge at which the crossing reset rose and may have reset only
some bits; held after an edge that reset all), what each stage of the release pointer's synchronizer holds (a
running pointer, zero, or anything), and whether the write side has been cleared since a reset last rose. The
lemmas say:

- the write pointer equals the count of pushes since the last clear, and its Gray copy matches it;
- while the read side runs, every pointer and synchronizer stage lies in order between the pushes and the pops
  within 8 entries (write pointer, both stages of its synchronizer, fetch pointer, release pointer, both stages of
  the release synchronizer), the release pointer equals the count of pops, the output register is valid exactly
  when fetch and release differ, PENDING is 1 unless the write side sees the FIFO empty, and the newest write that
  got OKAY and waits lies between pops and pushes;
- while the read side is held, its pointers, their Gray copies, its valid bit and both stages of the write
  pointer's synchronizer are 0; once the write side has been cleared after the reset rose, both release stages
  hold zero, no pop has been counted, and PENDING is 1 if anything was pushed;
- a stage marked as holding zero holds zero.

``eco/formal/expose.ys`` brings the read side's pointers and the synchronizer stages to ports for the check, and
the proof of release 1.2's properties (the ``prove`` task) leaves the lemmas out, since it runs without the reset
shapes that they rest on. Four covers show the lemmas' cases reached: two or more entries waiting with the read
side running, a running read side with zero still in the release synchronizer after pushes, a read side hit on
some bits, and pushes after the clear with the read side still held.

Results
-------

Before committing, a bounded run of the lemmas to depth 30 (smtbmc, yices) found no failure after two corrections
of the check's own tracking. Then ``make eco-formal`` and ``make eco-formal-bad`` in the working copy at commit
932767c, beside release-5, gave::

    flag: exit 0 after 42 s
    cover: exit 0 after 48 s
    prove: exit 0 after 78 s
    prove: every property holds (abc pdr, unbounded)
    flag: every property holds (abc pdr, unbounded)
    cover: 16 cases reached
    FORMAL LOST WRITE PASS

    eco-formal-bad: the flag without its set term fails the proof with a counterexample

The flag's run proved all 18 of its properties in 41 s, the last one (frame 1, converged) after the lemmas. The bad
case, the flag's set term removed in a copy of the RTL, failed ``lost_write_flagged`` at step 11 in 9 s. The proof's
time limit (``ECO_FLAG_TIMEOUT``) is 900 s again, and CI now runs ``make eco-formal``.

Not done: the lemmas were not each run against a design fault of their own; the bad case checks the flag's
property. A k-induction run (depth 8) on an earlier version of the lemmas failed its induction step and was not
pursued, since pdr proves them.

A crash in the check's launch
-----------------------------

``make eco-formal`` starts its three tasks (``prove``, ``flag`` and ``cover``) at once from one configuration. Up to
commit 3d078b2 they shared one status database, which a task clears when it starts. Now that the flag's task is
short, the proof of release 1.2's properties crashed on that database (``no such table: task_property_status``)
in signoff-7 and in a CI trial of commit 2dda2ec, after proving 7 of its properties, and the check rightly
reported no verdict. Since 3d078b2 each task names its own work folder and keeps its own database. Three runs of
``make eco-formal`` in the working copy then passed (prove 41 to 51 s, flag 31 to 42 s, cover 39 s), and
``make eco-formal-bad`` failed ``lost_write_flagged`` at step 11, as it must.
