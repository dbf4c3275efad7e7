Release 1.2 layout, run r25
===========================

Run r25 built release 1.2's RTL (the reservation limit and the bases of
acceptance, commit cc105ac) with ``make signoff`` from a clean clone, on
twelve threads with nothing else heavy on the machine. Its clone was moved
to commit efbd5aa at 21:55, before the repair after the tree had ended;
the commits in between change the bench, the model, the cases and the
documents, which no layout stage reads. The run stopped twice in the
release's ECO stage and was resumed from its saved databases each time
(below). The final layout met setup and hold in every mode and corner,
``make signoff``'s sign-off passed every check but ``record``, whose
figures were still those of r21, and every one of the project's own checks
passed. ``signoff run --record`` then wrote ``runs/signoff.csv`` from
r25, and the release run on r25's database gave SIGNOFF PASS (section
Release sign-off).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis to detailed placement
     - 1,361
     - placed setup -56.8 ps, total -21,498 ps
   * - tree
     - 183
     -
   * - repair after the tree
     - 6,227
     - -205.6 ps to -27.5 ps, 8 endpoints left
   * - hold
     - 2,787
     - every mode passes its gate; func setup -30.5 ps at SS, hold 8.67 ps at FF
   * - global route
     - 2,289
     - 0 overflow; setup -60.5 ps before its repair, -4.94 ps after (total -39.8 ps), hold 10.05 ps
   * - detailed route
     - 2,922
     - 0 violations, 630,415 um
   * - ECO clock step
     - 910, stopped; then 763, 1,191 and 1,400 with the access retry
     - skew 88.9 ps at SS before (clock pins 522.1 to 611.0 ps), 26 delay buffers, 14 buffers resized or moved; 73.9 ps after (548.0 to 621.9 ps)
   * - ECO setup and leakage swaps
     - 644
     - setup -41.38 ps to +5.0 ps by 124 swaps to a faster flavour; 3,304 cells to a slower flavour for leakage
   * - ECO hold step
     - 1,395
     - 53 delay buffers, 0 violations in one run; every mode passes its gate, setup +5.18 ps at SS, hold +2.05 ps at FF
   * - fill, final, GDS
     - 218
     -

The worst paths after the repair after the tree run from
``u_scheduler.bank_resv_q`` through the grant to the enables of queue 1's
and queue 2's SRAM clock gates, which sit on the queues' gated leaves and
see the clock about 210 ps before the launching register:

.. code-block:: text

   _131269_/ENA (ICGx4_ASAP7_75t_R)     1379.19 1406.70  -27.51 (VIOLATED)
   _131296_/ENA (ICGx4_ASAP7_75t_R)     1374.56 1395.12  -20.55 (VIOLATED)
   _131293_/ENA (ICGx4_ASAP7_75t_R)     1366.88 1367.24   -0.36 (VIOLATED)

Paths of this kind bound release 1.1 too, whose run r16 reached -1.8 ps
worst after the same repair. The repair
at global route brought them within the floor of -10 ps for detailed
routing.

The stop
--------

The ECO clock step inserts its delay buffers and routes the changed nets
with ``detailed_route``. The router stopped five minutes into its routing,
on a pin of a net that the step had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin candidate_node\[807\]$_DFFE_PP_/SE does not have access point
   Error: eco_clock.tcl, 149 DRT-1231

This is the stop that the reservation limit ECO met on release 1.1's
routed database (``runs/reservation_limit.rst``), where an access retry
removes the named net's wires and runs the step again from its input
database. The release flow's ECO steps had no such retry, and no earlier
run of the release flow had met the stop. The flow now runs its ECO clock
and hold steps through the same retry (``flow/access_retry.tcl``, up to
six runs a step, each run's log kept as ``logs/NAME.runN.log`` and the pins
in ``NAME_access_pins.txt``).

Resumed from r25's routed database with the retry, the clock step repeated
exactly: the same skew before (88.9 ps at SS), the same 26 delay buffers and
the same stop at ``candidate_node[807]``'s scan enable (763 s). Its second
run, with that net routed afresh, stopped on another untouched scan input
(1,191 s):

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_0.head_q\[82\]$_DFFE_PP_/SI does not have access point
   access retry: run again, u_queue_0.head_q\[82\]$_DFFE_PP_/SI has no access point

The third run, with both nets routed afresh, ended with 0 violations and
the core clock pins at 548.0 to 621.9 ps at SS (skew 73.9 ps, from 88.9)
(1,400 s).

The session then ended while the ECO's swap step was running. The make
rule of the ECO stage starts again from its first step, with the list of
access pins emptied, so ``make`` would have repeated the three runs of the
clock step. The clock step's database and the list of its two pins were
kept, and the rest of the stage was run by the rule's own commands (swaps,
hold step through the access retry, timing gates per mode), after which
``make signoff`` went on from the ECO database. The hold step routed its
53 delay buffers in one run.

Final layout and sign-off
-------------------------

.. code-block:: text

   5_2_eco: worst slack per mode and corner (ps)
     pass 5_2_eco_func_SS: setup 5.18, hold 11.30
     pass 5_2_eco_func_FF: setup 245.03, hold 2.05
     pass 5_2_eco_mbist_SS: setup 5.18, hold 11.30

   PASS  slack        54 of 54 items passed, 886 s
   PASS  clocks       24 of 24 items passed, 3350 s
   FAIL  record       25 of 28 items passed, 0 s
           fail cell_area_um2: 11323, recorded as 10994 (within 220)
           fail synth_cells: 73143, recorded as 71594 (within 1.43e+03)
           fail timed_endpoints: 73969, recorded as 71665 (within 1.43e+03)
   SIGNOFF FAIL integrity_scheduler (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

The three figures moved with release 1.2's new logic: the front end's copy
of the bases (184 flops) and the reservation limit's counters took the
registers from 11,319 to 11,665, and the cell area grew by 3.0%. Every one of the project's own
checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (release 1.1)
     - r25 (release 1.2)
   * - setup at SS, hold at FF (ps)
     - +5.63, +2.63
     - +5.18, +2.05
   * - core clock skew at SS, TT, FF (ps)
     - 63.8, 51.1, 46.8
     - 73.9, 62.2, 60.2
   * - worst data slew at SS (ps, limit 320)
     - 289.9
     - 302.7
   * - flops behind clock gates
     - 99.2% (11,225 of 11,319)
     - 97.8% (11,409 of 11,665)
   * - idle and quarter load against full load
     - 6.5%, 37.7%
     - 7.7%, 38.8%
   * - SLVT share
     - 2.3%
     - 2.9% (2,417 of 82,675)
   * - static IR drop at workload power, VDD and VSS
     - 1.46%, 1.56%
     - 1.48%, 1.60%

The reservation limit's hold counters (five bits for each of the 32 banks)
run on the core clock's free branch, as the sampled reservations do, since
they count every sample. They took the ungated flops from 94 to 256 and the
gated share from 99.2% to 97.8%. The base copy itself is gated. The quarter-load ratio, an
estimate, stays 1.2 points inside its limit of 40%. (Ungated flops counted by name on r25's netlist with the gate
tracing of ``scripts/power_ratios.py``.)

Not run: a second clean ``make signoff`` of the same commit, which would
show whether the placement repeats.

Release sign-off
----------------

``signoff run signoff/integrity_scheduler.toml --only
size,placement,power,routing,bench,slack,clocks,ir --record`` wrote r25's
figures into ``runs/signoff.csv``. The first release run on r25's
database (``--release``, from r25's checkout of commit a247896 with that
file in place) then failed
``record`` on one figure that those checks do not make:

.. code-block:: text

   FAIL  record       27 of 28 items passed, 0 s
           fail timed_endpoints: 73969, recorded as 71665 (within 1.43e+03)
   SIGNOFF FAIL integrity_scheduler (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

The figure comes from the ``constrained`` check. ``signoff run --only
constrained --record`` on the same database (3,198 s) wrote it, commit
722d54a committed the file, and the second release run, from a checkout of
722d54a on r25's database, passed in 3,398 s of wall time (15:27 to 16:24):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 921 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  clocks       24 of 24 items passed, 3245 s
   PASS  constrained  26 of 26 items passed, 3246 s
   PASS  sdc          30 of 30 items passed, 3247 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 150 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its figures are those of the record run above (setup +5.18 ps, hold
+2.05 ps, 73,143 synthesized cells, cell area 11,323 um2, 73,969 timed
endpoints). The mutant check drew the same three survivors (6, 31 and 93)
as the full run.
