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

Run r18
-------

r18 built every stage from a clean checkout of commit 7fb4edb, on eight
threads. During its hold stage the checkout was brought to commit 4ef5c48,
which changes ``signoff/pending`` and documents only, so that sign-off read
the emptied pending list. No stage's inputs changed, as the stage hashes
show. The stages up to the tree equal r16's. The hold stage does not: with
the same inputs it read -8.86 ps of setup and 12.05 ps of hold at SS in
``func``, against -9.01 ps and 11.89 ps in r16, so its repair does not
repeat exactly, and every later figure differs a little from r17's.

.. list-table:: r18 by stage, worst slack at SS and FF in the flow's merged constraints (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - repair after the tree
     - -1.42
     -
   * - hold repair (``func`` gate)
     - -8.86
     - 8.63 (FF)
   * - global route, before and after its repair
     - -35.62, -1.36
     - 9.80
   * - routed, extracted
     - -1.93
     - -5.80
   * - ECO clock step, then threshold-voltage swaps
     - -21.09, +5.19
     - -5.25
   * - ECO hold buffers (34 in front of 32 endpoints)
     - +5.19
     - +2.20

The clock step found 82.7 ps of skew at SS on the routed layout, resized
seven buffers, added five delay buffers and brought the skew to 70.4 ps.
It could not mend one leaf net. The driver of queue 7's SRAM read and
write pointer registers went to ``BUFx12``, and its 13 clock pins still
read 75.3 ps at TT:

.. code-block:: text

   clkbuf_1_0__f__068365_/Y ^ 13.22:13.36          (BUFx12, output slew at TT)
   u_queue_7.sram_read_q[2]$_SDFFCE_PN0P_/CLK ^ 66.98:75.25
   Net clknet_1_0__leaf__068365_
    Wire capacitance: 11.71-11.71
    Number of loads: 13

The registers lie about 20 um west of the driver, with queue 7's SRAM
between them, so the routed wire goes round the macro and is 73 um long,
and the slew is that of the wire. A larger driver cannot help there. The step now moves a driver of the largest size whose pins stay slow
to the middle of its loads (commit 35fa316).

Trial t4 ran that step on a copy of r18's routed database. It moved six
drivers, and after routing the skew read 70.2 ps at SS. No register clock
pin was over 50 ps at TT; the one pin left over 50 ps is the clock input of
pattern table 0's SRAM gate at 57.7 ps, which sign-off's item does not
count.

Sign-off of r18
---------------

``make signoff`` took 15,675 s and gave SIGNOFF FAIL on the clock pin slew
alone:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1744 s
           fail slew/func/TT: 75.248 ps (at most 60), u_queue_7.sram_read_q[2]$_SDFFCE_PN0P_/CLK; 13 of 11319 pins over
   PASS  slack        54 of 54 items passed, 594 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL integrity_scheduler (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels

Every other check passed, with setup at +5.2 ps (SS) and hold at +2.2 ps
(FF), and so did every one of the project's own checks. The skew script
read 70.6 ps at SS, 55.9 ps at TT and 49.6 ps at FF, against 86.5 ps, 66.0
ps and 59.3 ps in r17, and the quarter-load ratio stayed at 39.0%.

r18b: the ECO again at commit 35fa316
-------------------------------------

r18b took a copy of r18's build folder after detailed routing into a
clean checkout of commit 35fa316. The stage hashes up to detailed routing
matched, so ``make signoff`` started at the ECO and ran every later stage,
the views, sign-off and the project's own checks. The clock step moved six
drivers and resized seven, added five delay buffers, and read 70.2 ps of
skew after routing. The ECO gate passed in every mode (setup +5.16 ps at
SS, hold +2.07 ps at FF), and sign-off passed:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 1756 s
   PASS  slack        54 of 54 items passed, 461 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The worst register clock pin slew at TT is 49.4 ps
(``candidate_node[245]``). Every one of the project's own checks passed:
the skew script read 70.4 ps at SS, 55.8 ps at TT and 49.5 ps at FF, and
the quarter-load and idle ratios 39.0% and 7.9%. ``make signoff`` took
6,525 s from the ECO on. r18b is a resumed run, so it shows that
the ECO at 35fa316 closes r18's layout, and does not stand for the clean
single pass that signs the block off.

``signoff run signoff/integrity_scheduler.toml --release`` on r18b's
database also gave SIGNOFF PASS (29 checks passed), so the release
bars hold no further check for this layout. It is not the release run,
which must read the database of a clean run.

The next clean run, r19 at commit 370a67f, is recorded in
``runs/electrical_eco.rst``: its clock step left 69.6 ps of skew and no
register clock pin over 50 ps at TT, and it missed the data slew limit on
one net.
