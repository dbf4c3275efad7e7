Clock tree on the routed layout
===============================

Run r17 missed two clock targets on its routed layout. Ten register clock
pins were over the 60 ps slew limit at TT (70.7 ps at
``u_queue_6.candidate[0].valid_q``), and the core clock pins spread by
86.5 ps at SS against 80 ps. The tree stage had balanced the same pins to
64.1 ps with the placement estimate. On the extracted layout the early end
moved by 21 ps, while the late end stayed:

.. list-table:: core clock pins at SS, r17
   :header-rows: 1

   * - database
     - parasitics
     - earliest (ps)
     - latest (ps)
   * - ``4_1_cts``
     - placement estimate
     - 635.5 (``u_filter.entry_page[667]``)
     - 699.7
   * - ``6_final``
     - extracted
     - 614.5 (``u_ring.response_data[8]``)
     - 705.3

(Both rows include the SDC's derates; the skew target is read without
them, which gives 585.2 to 671.7 ps on the final layout.) Between the 0.5
and 99.5 percentiles the extracted pins spread by 72.5 ps, so the miss lay
in the tails: about 400 pins of the ring, the prefetcher and the filter
below 600 ps, and a few leaf nets of the queues' merge candidates and the
scheduler above 665 ps. The slow pins were the loads of five leaf buffers
(``BUFx4``) whose routed wire was longer than the estimate.

The fix
-------

The ECO now begins with a clock step on the routed database
(``flow/eco_clock.tcl``). It reads the extracted layout at SS and TT
without derates and

1. gives every buffer that drives a clock pin over 50 ps at TT the next
   size of the tree's buffer list (``BUFx4``, ``BUFx8``, ``BUFx12``), in up
   to three rounds,
2. balances the core clock pins at SS to a 68 ps window below the latest
   pin, with the tree stage's procedure (``flow/clock_balance.tcl``): each
   clock cell whose whole subtree is early takes ``BUFx2`` delay buffers in
   front of its clock input, as high in the tree as the latest pin below
   it allows,
3. places the new and resized cells with every other cell locked, routes
   their nets again and extracts the layout.

The later steps of the ECO (threshold-voltage swaps for setup and hold,
delay buffers in front of hold misses) then work on this database.

Trials on r17's routed database
-------------------------------

Each trial ran the step on a copy of r17's ``5_2_route.odb`` at the
commit named, on eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - resized
     - delay buffers
     - core clock pins at SS after routing (ps)
     - skew (ps)
   * - t1
     - extraction and routing in one session
     - 8
     - 11
     - crashed in detailed routing
     -
   * - t2 (5036adc)
     - extraction in a session of its own, three balancing passes with a
       step of 25 ps
     - 8
     - 13
     - 604.0 to 681.7
     - 77.7
   * - t3 (7fb4edb)
     - one balancing pass with a step of 31 ps
     - 8
     - 13
     - 601.7 to 671.1
     - 69.4

In t1 the detailed router of the session that had just extracted the
layout found 95 data nets broken and stopped:

.. code-block:: text

   Error: checkConnectivity break, net _000642_
   Error: checkConnectivity break, net chk2_job[71]
   Command terminated by signal 11

The extraction now runs in a session of its own (``flow/extract.tcl``), as
it did for the hold step. In t2 the second balancing pass put another delay
buffer in front of the prefetcher's coarse gate, because the timer sees a
new buffer without its wire. The two buffers added 62.2 ps after routing,
31 ps each against the 25 ps that the tree stage assumes, and the
prefetcher's pattern registers became the latest pins at 681.7 ps. The step
now balances in one pass with 31 ps a buffer. In t3 the worst register
clock pin slew at TT is 53.1 ps (``u_queue_7.u_ram.expect_q``). The SRAM
gate of pattern table 0 still sees 74.9 ps at its clock input, from a
``BUFx12`` at the end of a long wire. Sign-off's clock slew item counted
11,319 pins in r17, the register clock pins of both clocks, and that
gate's input is not among them.

t3 was taken through the rest of the ECO, fill and the final stage with
the committed scripts. The setup swaps brought setup from -12.6 ps after
the clock step to +5.0 ps, 66 delay buffers went in front of 63 hold
misses, and every mode passed its gate:

.. code-block:: text

   5_2_eco: worst slack per mode and corner (ps)
     pass 5_2_eco_func_SS: setup 4.83, hold 4.39
     pass 5_2_eco_func_FF: setup 256.19, hold 1.84
     pass 5_2_eco_mbist_SS: setup 4.83, hold 4.39
     pass 5_2_eco_mbist_FF: setup 263.63, hold 1.84

On its final database the skew script read 69.4 ps at SS, 55.9 ps at TT
and 52.6 ps at FF, and ``signoff run --only clocks,slack,electrical``
passed every item of the three checks (setup +4.8 ps, hold +1.8 ps). Its
one failure was the pending row for the clock slew, under which nothing
failed any more. Both rows were then taken out of ``signoff/pending``. t3
is a trial on r17's routed database and not a run of the flow. Run r18
builds every stage from a clean checkout with this ECO.
