Release 1.2 layout, run r25
===========================

Run r25 built release 1.2's RTL (the reservation limit and the bases of
acceptance, commit cc105ac) with ``make signoff`` from a clean clone, on
twelve threads with nothing else heavy on the machine. Its clone was moved
to commit efbd5aa at 21:55, before the repair after the tree had ended;
the commits in between change the bench, the model, the cases and the
documents, which no layout stage reads. The run stopped in the release's
ECO stage, so no final layout, sign-off or own check of release 1.2 was
made.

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
     - 910, stopped
     - skew 88.9 ps at SS before (clock pins 522.1 to 611.0 ps), 26 delay buffers; its detailed route stopped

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
(1,400 s). The ECO's setup, leakage and hold steps had started when this
record was written; their results are not recorded here.

Not run: the ECO's setup, leakage and hold steps, fill, the final layout,
its timing per mode and corner, the views, sign-off and the project's own
checks.
