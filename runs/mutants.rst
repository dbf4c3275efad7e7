Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic.
With the bench of commit 6ab876c on the RTL of commit 6446084 the draws
gave:

.. list-table::
   :header-rows: 1

   * - draw
     - first bench: all, control
     - current bench: all, control
   * - default
     - 26/30, 19/20
     - 27/30, 20/20
   * - seed 1
     - 24/30, 15/20
     - 26/30, 16/20
   * - seed 2
     - 25/30, 16/20
     - 27/30, 17/20
   * - seed 3
     - 26/30, 17/20
     - 28/30, 18/20

Tests added for survivors: even service of backlogged queues (each queue
granted in at least one of any two cycles, and exactly min(4, E) grants in
any E cycles with E eligible queues), no training from the demand before a
core reset, prefetches held in the output slice across a change of the
enables, a repeat of each filter entry's prediction in the last cycle of its
shortest life, four protocol errors and four integrity fails in one cycle,
every tag of every port, counters started near the wrap, and ring writes at
every edge around the rise of the core reset.

Survivors that remain, with the reason that no port or register shows them:

* ``u_mbist.active_q`` held after the test ends: it keeps clock gates open
  and the SRAMs on their test inputs until the core reset that the
  specification requires after a memory test.
* MBIST drain timing (fail capture one count early, the active flag cleared
  early) and ``two_operations`` in element 0: the flags are final by then,
  and the test's duration is not specified.
* ``protocol_events_q`` and port 2's tag register without reset: the first
  follows its input every cycle and is 0 by the end of reset; which free
  tag a job gets is free.
* ``armed_q`` stuck at 1 in the register file: at the minimum reset length
  the ring request clears before the core leaves reset (400 reset offsets
  tried).
* Clock-gate enables stuck open or inverted, and extra pattern-table reads:
  power only.
* ``bist_in_range`` stuck at 0 in a queue wrapper, a pattern table's
  ``fail_q`` stuck at 0 and ``bist_read`` of table 0: seen only with a
  faulty SRAM. ``python3 tb/run.py --stuck`` places a stuck cell in each of
  the ten SRAMs in turn and catches all three, and the two patches under
  ``tb/faults`` are sign-off faults that must fail ``test=mbist``; mutants
  cannot combine with a faulty SRAM model.
* ``insert_slot_q[2]`` in the filter's replacement (seed 1): it needs a
  candidate, one cycle after an insertion, equal to the page that the
  insertion evicted, which the training rules allow only for a chosen slot.
* ``rst`` inverted in the ring's gate enable (seed 1): it matters only from
  a power-on state with every wake term and the enable register at 0, which
  the bench cannot force.

Quarter-load gating
-------------------

The quarter-load RTL change (commit e0ce3cb) moved the draw, and the check
read 25 of 30 against a bar of 26. Two of the new survivors had a real
effect:

* 15, ``second_valid[1]`` inverted in the scoreboard's wake: a check that
  waits in the second entry of port 1's output slice while every queue is
  empty would be presented with the scoreboard's clock stopped, and its
  result would count as a protocol error. ``test=errors`` now ends with
  exactly that case and checks the error counters against the model.
* 23, port 2's ``retire_mask[57]`` stuck at 0: tag 57 of port 2 never
  frees. ``test=errors`` now also holds results back for 400 cycles under
  steady demand, so that every port fills its 64 tags three times, and
  requires every tag of every port to be presented at least twice.

Each was seen failing its run with the mutation applied by hand and with
sign-off's mutated netlist. Sign-off's design check allows twelve bench
runs, and the reservation-hold run made thirteen, so the two seeds of
``test=backpressure`` are now one run with a core reset between them. With
these, sign-off's coverage and mutant checks read 100% of 828 lines and
433 branches, 27 of 30 mutants and 19 of 20 in control logic (commit
bb87baf). The survivors are 6, 30 and 33, as before, and 93, which keeps
the scoreboard's gate open and costs only power.

Release 1.2 patched design
--------------------------

Sign-off's coverage and mutant checks on the patched design
(``signoff/integrity_scheduler_reservation_limit.toml``, RTL and test
patches applied) read 100% of 837 lines and 439 branches, and 28 of 30
mutants and 19 of 20 in control logic, three and one of them proved
equivalent. The survivors are 6 (``u_mbist.active_q``), 31 (queue 6's
``bist_in_range`` stuck at 0) and 93 (``|queue_busy`` in the scoreboard's
wake), all in release logic and of the kinds above. One mutant of the draw
falls in the new logic (``bank[9].count_step`` stuck at 1), and
``test=reservation_hold`` catches it. A draw with another seed, run once
for comparison, read 25 of 30 and 17 of 20, below the bar; its two mutants
in the new logic were caught, and its eight survivors are release logic.
One of them, 18 (``second_valid[2]`` in the scoreboard's wake), looks
catchable by running the lone second-entry case of ``test=errors`` on
port 2 as well as port 1. That test was not added, so the release bench
stays as released.

Faults planted by hand in the patched RTL, each caught by
``test=reservation_hold``: threshold 15, a one-edge-late copy of
``dmd_ready`` for the mask, the count clear or both, the status bit on the
gated clock, counts kept through a core reset, bit 3's write clearing bit
14, counting only consecutive samples, and the status bit without reset.
Not caught: a clear that wins over an override at the same edge, since at
the ports a ring write's core edge cannot be told apart from its
neighbours (the bench checks an override at every edge of a clearing write
instead).
