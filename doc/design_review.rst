Design review
=============

Before design work the plan was reviewed by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the run or check that covers it.
A second review of the revised plan found the cases S1 to S5.

Bench runs are named by their plusargs (``test=workload`` and so on). The
four-state run, the shift simulation and the skew, power-ratio, gated-flop,
Vt and floorplan checks are the project's own scripts, and the remaining
checks are those of signoff.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sequential page stream sends 576 jobs per 512 demands to one queue,
       so it runs at 0.889 demands per cycle at best (0.33 with aligned
       bases).
     - high
     - A new job equal to a waiting job of its level in its queue is merged
       and counted. Jobs that can be granted are never merged with.
     - ``test=streams``, ``test=workload``
   * - R2
     - With one head register a queue issues at most every other cycle.
     - high
     - Three-entry read-ahead head FIFO per queue, sized from the registered
       read loop.
     - ``test=streams``, ``test=workload``
   * - R3
     - The platform's SRAM models have the wrong pins or OR their writes, so
       queued jobs read back wrong and March C- fails on good memory.
     - high
     - Own models of both SRAMs with the LEF's pins and overwrite, in RTL and
       netlist simulation, write mask tied high.
     - ``test=mbist`` on RTL and in gatesim, a planted stuck bit that fails
       ``test=mbist`` (signoff faults)
   * - R4
     - A registered ``chk0_ready`` keeps a job in the slice one cycle too
       long, so the engine takes it twice with one tag.
     - medium
     - Ready inputs drive the output slices' load enables directly, and the
       grant uses registered slice occupancy.
     - ``test=backpressure`` (random ready on every port, each tag and
       prefetch taken once)
   * - R5
     - Two streams alternating on one pattern SRAM lose every write-back,
       and training on each demand learns zero deltas.
     - medium
     - Four region registers ahead of the table, lookup on a miss, write-back
       on eviction, training on a change of offset.
     - ``test=prefetch``
   * - R6
     - Registers behind closed clock gates see no edge during a synchronous
       reset, so ``chkN_valid`` leaves reset unknown.
     - high
     - Gate-enable registers reset open, reset ORed into each coarse
       enable, reset length covering synchronizer, enable register and
       gated edge.
     - four-state run, ``test=resets`` at minimum length, gatesim from
       random and all-ones starts
   * - R7
     - After a core reset alone a stale result for tag 0 retires the first
       new check with tag 0, and a result on the wrong port retires a tag.
     - high
     - Tag carries the port number, results ignored in reset, wrong-port and
       free-tag results are counted protocol errors, engines share the core
       reset (Integration notes).
     - ``test=resets`` with results in flight, ``test=errors``
   * - R8
     - A ring write during a core reset leaves its request high, and the
       core performs it after the reset.
     - high
     - Four-phase handshake, core reset state synchronized to the ring,
       error responses during a core reset, core acts only on a request
       seen low, core reset at least 3 ring cycles.
     - ``test=resets`` (each reset in each cycle of a ring transfer, access
       in the first cycle after each reset), signoff crossings
   * - R9
     - In ``mbist`` no clock reaches the SRAMs, and demands accepted during
       the test mix with March data.
     - high
     - The running test opens the coarse and SRAM gates, ``mbist_mode``
       holds ``dmd_ready`` low and stops grants and prefetches, and a core
       reset follows the test.
     - ``test=mbist`` with demands offered during the test, then reset and
       traffic
   * - R10
     - Four arrivals and at most four departures per cycle leave no spare
       rate, so a lost grant is never recovered.
     - medium
     - None in hardware. The sustained workload is defined, streams rely on
       merging, and the rate under reservations is the reference model's.
     - ``test=workload``, ``test=reservations`` (``STALL_COUNT`` against the
       model)
   * - R11
     - With one bump per rail every 5,000 um2 a comparable grid reaches about
       3.4% drop against 2.4%.
     - high
     - M8 and M9 sized for one rail's bump spacing, bumps fed over their pad
       footprint, IR analysed from the floorplan stage.
     - signoff ir, floorplan-stage IR run
   * - R12
     - The 80 ps skew limit and the power, gated-flop and SLVT targets are
       not among the locked limits.
     - high
     - None to the limits. Own scripts measure each target, fail on a miss
       and run in ``make signoff``.
     - skew, power-ratio, gated-flop and Vt scripts, each seen failing once
       on a bad input
   * - R13
     - A copy placed an odd number of bump pitches away has VSS bumps over
       its VDD straps.
     - medium
     - Each copy's origin on a VDD bump site, copies on the same-rail lattice
       in R0 (Integration notes).
     - IR run with that alignment
   * - R14a
     - The limits plan 96,000 cells, twice the estimate of 48,000.
     - medium
     - None. It stays a ceiling for the size check, since synthesis settings
       alone move the count by half.
     - signoff size, first synthesis count
   * - R14b
     - ``macro_mw`` adds to the SRAM Liberty's own energy per edge, counting
       each SRAM at about 4.5 mW.
     - medium
     - The flow's run-time copies of the SRAM Liberty files carry no internal
       power.
     - power report lists each SRAM at 2.0 mW
   * - R15
     - A rotated SRAM has its M4 supply stripes parallel to the M5 straps and
       no grid connection.
     - medium
     - No macro is rotated (R0 or MY only).
     - floorplan check, signoff macros and grid

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset ``dmd_ready`` rises at once and demands are checked
       against bases cleared by the reset.
     - high
     - ``CONTROL.enable``, cleared by core reset, gates ``dmd_ready``, and
       the bases can be written only while it is clear (Interface).
     - ``test=resets`` (demands offered before ``enable``), ``test=errors``
       (base write while enabled)
   * - S2
     - The first grant after an idle period uses reservations frozen when the
       scheduler's clock gate closed.
     - medium
     - The ``bank_resv`` pin register and the reservation stage run on the
       ungated core clock.
     - ``test=reservations`` (reservation raised just before the first
       grant after idle), gated-flop script's list of ungated flops
   * - S3
     - With the tail job as the only merge candidate, a queue receiving A, B,
       A, B merges nothing and the stream drops to 0.5 demands per cycle.
     - high
     - Four merge candidates per queue, one per level, valid while the job is
       in staging or in the SRAM.
     - ``test=streams`` with levels 0 and 1 in one bank group, ``MERGE_COUNT``
       against the model
   * - S4
     - The ring has no backpressure, so a request meeting a busy node, or a
       response meeting a forwarded frame, is lost.
     - high
     - One outstanding request on the ring, next request only after the
       response, node idle when its response leaves, a request reaching a
       busy node is dropped.
     - ``test=errors`` (request to a busy node), ``test=resets``
   * - S5
     - The controller holds a bank for a demand read that waits at the demand
       port. The queue whose head needs that bank fills behind it, the
       pipeline holds, ``dmd_ready`` stays low and the read never enters, so
       the bank is never released.
     - high
     - A limit on how long a bank may stay reserved while ``dmd_ready`` is
       low, after which it stays clear until ``dmd_ready`` rises (Interface,
       section Check issue). Every reservation source of the testbench keeps
       it.
     - ``test=reservation_hold`` (each held read behind a burst that fills
       its bank's queue, every demand accepted and checked, ``STALL_COUNT``
       against the model). With ``+resv_forever`` the same run hangs on
       release 1.1 and its watchdog fails it. Release 1.2 holds the limit
       in the block (rows E1 to E5), and the run then passes.

Release 1.2 change
------------------

The change of release 1.2, in which the block holds the reservation limit
itself, was reviewed in the same way against the released specification,
RTL, testbench and ECO record. It also found that the plan described the
reservation register as a pin register and a stage, while the RTL has one
register of 32 flops. The plan now describes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - About 165 new flops on the leaf that clocks ``bank_resv_q`` make a
       leaf of about 185 sinks, against at most 20 in the frozen tree. Its
       slew passes 60 ps at TT and its arrival moves against the skew
       margin. Left on the ``core_clk`` net they are clocked about 550 ps
       early and hold into ``bank_resv_q`` fails. A count with a hold
       enable gets 32 new clock gates from synthesis.
     - high
     - The counts are written without a hold enable. The ECO builds leaf
       buffers of their own for the new flops from a free branch near the
       west edge, matched in delay to the leaves around them, and the frozen
       check lists them as exceptions.
     - sign-off clocks and frozen on the ECO's layout, the core skew script
       at every corner and the clock pin slew at TT on the ECO's layout
   * - E2
     - With ``dmd_ready`` high at edge 0, low at edges 1 to 16 and high at
       edge 17, a bank held at edges 1 to 17 keeps the limit. A one-edge-late
       copy of ``dmd_ready`` reads low at edge 17 with the count at 16,
       masks the sample, grants the bank while it is reserved and sets the
       status bit.
     - high
     - The counts and the mask read the ``dmd_ready`` register itself at
       each edge. No delayed copy is used.
     - ``test=reservation_hold`` (that sequence, no override), and the
       lockstep comparison of the release and patched RTL on stimulus that
       holds reservations to the limit
   * - E3
     - The core chains hold 742 to 743 flops and the floorplan and scan
       check allows one flop of difference. 165 flops in one segment make a
       chain of about 907.
     - medium
     - The new flops are spread over the 15 core chains, each group joined
       where its chain passes nearest.
     - floorplan and scan check and the scan shift simulation through every
       chain on the ECO's final netlist
   * - E4
     - With ``CONTROL.enable`` clear, queues empty and the ring idle, the
       register file's gated clock is stopped, and a sticky bit on that
       clock stays 0 while the 17th sample is masked. Adding the event to
       the wake term would change the ring's gate-enable register.
     - medium
     - The sticky bit is a flop on the ungated core clock.
     - ``test=reservation_hold`` (override while ``enable`` is clear and the
       ring idle, then a STATUS read)
   * - E5
     - The release's ECO clock step moves and resizes buffers (13 in r20)
       and its slew step resized a driver to a larger outline (r20b). The
       frozen placement item fails on any moved start cell.
     - medium
     - The ECO's sign-off configuration lists each start cell that a repair
       step resizes or moves as an exception, with the step's reason, and
       bounds their number by a goal.
     - sign-off frozen and goals on the ECO's layout
