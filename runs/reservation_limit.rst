Release 1.2 ECO: reservation limit
==================================

Release 1.2 makes the block hold the reservation limit itself, as a
functional ECO on release 1.1's final database (Specification, section
Release 1.2 ECO). This record covers the first trials and run e2. Their start
database is run r22, a clean ``make signoff`` of release 1.1's commit
39d06d7 on eight threads, which repeated r21's figures where both were read
(global route after repair: +4.28 ps setup, +9.19 ps hold).

RTL, bench and model
--------------------

The RTL patch touches four files (44 lines added, 2 removed): 32 five-bit
counts and the mask at ``bank_resv_q`` in the scheduler, the override flop
on the free core clock in the register file, and the wiring through the
ring and the top. With the patch, the release's bench passes its twelve
runs with the release's figures and log lines. Synthesized with the
release's settings it gives 72,476 cells against 71,604, and 11,480 flops
against 11,319, with the same 336 clock gates, every gate with the same
members. Before layout, the new paths from ``bank_resv`` have 418 to 569 ps
of slack at SS.

The test patch, written from the specification by another author than the
RTL patch, puts the new cases into ``test=reservation_hold`` (the bench
keeps twelve runs). On the patched RTL the run passes, and on the release
RTL it fails, as does ``+resv_forever`` on its watchdog:

.. code-block:: text

   hang: no demand accepted in 2000 cycles, bank 6 held for demand 160, 115 of 1288 accepted

The lockstep comparison (``make eco_lockstep``) runs the release and the
patched RTL on stimulus that keeps the limit, with about 8,500 holds at the
limit, 94 to 113 holds of exactly 16 low edges that end at the rising edge,
135 core resets and 380 STATUS reads a seed. Three seeds of a million
cycles pass in 36 s. With the threshold at 15
(``eco/reservation_limit/faults/threshold_15.patch``) every seed finds a
mismatch within 1,700 cycles (``make eco_lockstep_fault``).

Netlist merge
-------------

On r22's final database the merge removes 277,486 fill cells, adds 1,086
cells (161 SDFHx1 flops and 925 gates) and removes 65: 54 buffers of the
release's repair on the wires from the west input buffers to
``bank_resv_q``, which drive nothing once the D pins move, and 11 gates of
the old read path of STATUS bit 14. No unchanged cell moved (0 of 84,844),
the largest displacement of a new cell is 35.5 um (median 3.7 um), and 941
of the 1,086 new cells lie in the western quarter of the core. The core
chains go from 742 and 743 flops to 753 and 754, and the walk from every
``scan_in`` to its ``scan_out`` passes for all 11,480 flops. The merged
netlist is proved equivalent to the patched synthesis with ``scan_en``
low: the next state of all 11,480 registers, the clock enables of the
11,319 registers with a traced clock, 1,958 SRAM pins and 495 output bits
(ABC ``cec``). The check was seen to fail on an inverted D input.

The eastern chains 8 to 14 take flops from the western cluster to keep the
chains balanced, which adds 208 to 395 um of scan wire to each, and the
new mask gates near the west edge now drive ``bank_resv_q`` without the
release's repair buffers. Both are left to the repair steps.

Clock and routing
-----------------

The clock step, on a merge of r22's routed database before the ECO stage,
found 15 branches in the free tree and added 9 leaf buffers and 3 branch
buffers. At SS on placement parasitics the register clock pins arrived
from 568.4 to 629.9 ps before and after, the new flops inside that window
(91.5 ps of summed miss over the leaves).

The first incremental route took 2,537 s and failed:

.. code-block:: text

   route: 1226 nets to route, 1226 of them made again, 128 of them lose their old wires
   route: eco_rl_net1085 has no wires
   Error: route.tcl, 50 route: 1098 nets without wires

The 1,098 nets that the merge and the clock step created had no wires
after detailed routing. The second try stopped at once on a clock delay
buffer that the release's tree keeps untouchable:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clkdelay10444
   Error: route.tcl, 51 ODB-0370

Each net in the list is now made again with its pins and signal type, so
that the incremental router sees it as a new net, and the untouchable
clock cells are released for the reconnection and held again after it. The
third try, on the same clock database, routed every net with no violation
in 4,313 s on four threads, 52 minutes of it in detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

On the extracted trial layout the core clock pins at SS arrived from 564.9
to 636.1 ps (skew 71.2 ps), and each new leaf's median lay within 17 ps of
the mean of the 40 old pins nearest to it.

Run e2
------

Run e2 takes the ECO's stages from synthesis onward on r22's final
database, at eight threads, in a build folder copied from r22. Make is
told to take the release's final database, scan listing, global placement
and Liberty copies as they are (``make -o``), because the release's hold
stage and every later one hash all SDC files, and a comment in the mbist
constraints changed after 39d06d7, so make would otherwise rebuild release
1.1 from hold onward. Synthesis (114 s), merge (35 s) and the
equivalence proof (182 s) gave the figures of the merge above. The clock
step on the final database chose worse than on the trial start:

.. code-block:: text

   clock: clkbuf_reservation_branch_0 on clknet_1_0_0_core_clk_regs as BUFx4_ASAP7_75t_L, leaves 1034.1 ps from their targets in all, 20.0 predicted
   clock: clkbuf_reservation_branch_0 on clknet_3_2_0_core_clk_regs as BUFx12_ASAP7_75t_L
   clock: after, 11306 register clock pins from 568.4 to 656.7 ps at SS

The step predicts each free branch from delays measured with the branch
buffer beside the nearest branch, and then measured the five best branches
at their predicted size alone. The early branch ``clknet_1_0_0_core_clk_regs``
lies far from the new flops, and its predicted BUFx4 broke the slew limit on
the longer wire, so the step kept the late branch ``clknet_3_2_0_core_clk_regs``
for two of the three branch buffers. Six leaves then arrived 32 to 44 ps
after their targets, and the latest pin moved from 636.2 to 656.7 ps, which
would have taken the core skew past 80 ps. The step now measures each of
the five best branches at every branch size. The second run of the step
kept the early branch for all three branch buffers:

.. list-table::
   :header-rows: 1

   * - clock step, SS, placement parasitics
     - leaves from targets, summed
     - latest register clock pin
   * - measured at the predicted size
     - 225.6 ps
     - 656.7 ps
   * - measured at every size
     - 31.6 ps
     - 636.2 ps (as before the step)

The step took 734 s against 438 s.

The incremental route on e2's clock database then stopped in the third
pass of detailed routing, after 1,903 violations in the second:

.. code-block:: text

   [ERROR DRT-1231] Pin entries\[131\]$_DFFE_PP_/SI does not have access point
   Error: route.tcl, 67 DRT-1231

The flop's scan input is on a net that the ECO does not change, but the
new gate ``eco_rl_129284`` (AND5x1) was placed abutting the flop, which
changes the pin access of its neighbour. The route step now also routes
again the signal nets of every old cell within one site of a new cell in
its row: 1,091 old cells and 2,979 nets in all, against 1,226. With that,
the route finished clean in 1,927 s on eight threads, 21.5 minutes of it
in detailed routing (6,486 violations after the first pass, 0 after the
seventh), with 654,775 um of wire:

.. code-block:: text

   route: 1091 old cells beside new ones, 2979 nets in all
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

The repair stage then stopped in its first step, the release's clock
balancing on the extracted layout:

.. code-block:: text

   eco clock: before, clock pins from 566.3 to 646.0 ps at SS, skew 79.7
   eco clock: pass 0, 26 delay buffers, clock pins from 570.6 to 646.0 ps
    clkbuf_reservation_5 (BUFx12_ASAP7_75t_L) overlaps _111230_ (XOR2x2_ASAP7_75t_R)
    hold13406 (HB4xp67_ASAP7_75t_R) overlaps clkbuf_reservation_2 (BUFx12_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The clock step tries a last size on each leaf after it has legalized the
new buffers, and two leaves grew to BUFx12 in place. The step now
legalizes the new buffers again after that.

Why the routed tree was late
----------------------------

The core clock pins of that first routed layout were compared, pin by pin,
with release 1.1's final database (r22), both timed at SS from their own
extraction without derates. The median pin arrived 6.5 ps later, but the
leaves of three gated subtrees (the prefetcher's write-back gate
``_068575_`` and the gates ``_068287_`` and ``_068281_``) arrived 33 to
43 ps later. The new leaves themselves sat beside them, at the top (646.0
ps), so the new leaves were matched to their neighbours as intended; the
neighbours had moved. No wire of those clock nets had changed: the
prefetcher's leaf net ``clknet_leaf_2_u_prefetcher.gated_clk`` keeps its
53.2 um, yet its extracted wire capacitance went from 5.82 to 10.35 fF.
Its coupling capacitance now runs to new ECO nets (0.56 fF to
``eco_rl_net212``, 0.55 fF to ``eco_rl_net360``, 0.31 fF to
``eco_rl_net198``), which the router laid beside it. The new logic's nets
are long: 1,086 new nets with 33,654 um of wire, the longest 268 um, since
the counts' cones join registers on both sides of the western half.

Run e2, second route and repair
-------------------------------

The route of the clock database with both fixes finished clean in 1,524 s,
and the release's clock step then read a smaller skew:

.. code-block:: text

   eco clock: before, clock pins from 562.7 to 639.2 ps at SS, skew 76.5
   eco clock: pass 0, 8 delay buffers, clock pins from 569.1 to 639.2 ps
   eco clock: after, clock pins from 570.5 to 638.7 ps at SS, skew 68.2

But setup failed widely. The release's ECO step found 1,207 endpoints
failing at SS, worst -422.3 ps at ``reservation_override_q``, and its
threshold-voltage swaps (1,689 cells) brought that only to -94.4 ps, total
-4,683 ps, after which the run was stopped. The worst path starts at a new
count flop, an SDFHx1 whose QN drives 36.9 fF over 268 um (587 ps slew),
and goes through eight new gates, none of them sized for its wire. Most
failing endpoints were old paths (``head_job``, ``chk*_job``, queue
heads): the scan join of chain 14 hangs 155 um of wire and a new flop's
scan input on the output of the old flop ``u_scheduler.ahead[58]``, whose
net grew from 8.9 to 33.8 fF, with 536 ps of slew into its old loads.

The ECO now runs the release's slew and load repair and its setup repair
on the new and changed nets before routing (stage ``7_2_buffer``, see the
plan, section Release 1.2 ECO). On e2's clock database it gave:

.. code-block:: text

   buffer: 1086 new cells, 1213 new or changed nets, 1661 old cells on them
   buffer: before, 1293 endpoints failing setup
   worst slack max -250.13
   [INFO RSZ-0038] Inserted 216 buffers in 70 nets.
   buffer: after slew and load repair, 34 endpoints failing setup
   worst slack max -71.62
   buffer: after setup repair, 33 endpoints failing setup
   worst slack max -25.41

The 33 endpoints left are old paths between old cells (worst from
``entries[165]`` to ``u_queue_3.enqueue_position_q[6]``), which the
placement estimate times pessimistically against the release's extraction;
no old cell was resized or moved. The resizer cannot put a buffer in front
of a pin of an untouchable cell (RSZ-3006 on ``eco_rl_net365``, whose
loads include an old scan input), so the old cells on the changed nets
stay open in the session and take their own sizes back afterwards; none
needed to.

The route of that database (3,693 nets, 1,296 old neighbours) finished
clean in 1,780 s. Extracted and timed at SS, ten endpoints failed setup,
six of them new: worst -147.2 ps from ``bank_resv[16]`` to
``reservation_override_q``, then -28.5, -9.5 and -2.4 ps at three counts.
The same path read +33.6 ps on the estimate. Along it the routed nets
carried 1.6 to 2.1 times their estimated capacitance (10.3 against 5.0 fF
after ``eco_rl_129277``, 16.4 against 9.2 fF after ``eco_rl_129280``), and
the input buffer of ``bank_resv[16]`` drove 21.7 fF with 130 ps of slew.

The buffer step's second version estimates every signal wire at twice the
platform's capacitance (the release's flow uses 1.1 times) and repairs
setup to the placement stage's margin of 50 ps. It added 452 cells. On
its own estimate 41 of the 193 new endpoints stay within 50 ps and the
worst reads -154.7 ps; on the release's estimate the worst reads -1.9 ps
and 3 lie within 50 ps. The worst path runs from the ``bank_resv[26]``
input, whose first cell is a hold buffer of the release's (HB4xp67, 189
ps on that estimate), through seven new gates to a count flop:

.. code-block:: text

   445.0 1072.9 v input external delay
   9.7  173.8  189.5 1265.5 v hold14451/Y (HB4xp67_ASAP7_75t_R)
   ...  seven new gates ...
                    1723.6   data arrival time
   550.0 1661.0   clock network delay (propagated)
                    -154.7   slack (VIOLATED)

The input delay of 445 ps and a capture clock 78 ps earlier than the mean
leave about 500 ps for the count logic, and the step may not resize the
release's hold buffer. The new leaves sit at the early end of the old
tree's pins there, as the clock step matched them to their neighbours.

The route of the second version's database (4,446 nets, 1,583 old
neighbours) stopped in the second optimization pass of detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10185.
   [INFO DRT-0199]   Number of violations = 824.
   [ERROR DRT-1231] Pin l3_base\[38\]$_DFFE_PP_/SI does not have access point
   Error: route.tcl, 111 DRT-1231

No new cell lies in the row of ``l3_base[38]`` or the rows beside it
(the nearest, a BUFx16f of the buffer step, is 1.7 um away and two rows
up), and its scan-in net is not one of the ECO's. The router tears up
nets of every kind around its violations, and this old pin had no access
point when it did; the neighbour rule of the route step does not reach
it. A second route of the same database, with the router asked for at
least three access points a pin (``-min_access_points 3``, a local change
to the route step that was not kept), stopped at the same pin after the
same violation counts (10,185 and 824). The router did prepare pin access
for every cell, as in the release's full route:

.. code-block:: text

   release route (r22)   #scanned instances = 84898, #unique instances = 605, 51644 groups
   ECO route (e2)        #scanned instances = 86394, #unique instances = 599, 51577 groups

so the stop does not come from cells left out of that step.

Release repair on the first version's route
-------------------------------------------

The release's repair steps (stage ``7_4_repair``, commit 42716e7) then ran
on the routed database of the buffer step's first version, at eight
threads. Clock balancing moved the prefetcher's gated root buffer and
added 18 delay buffers; the threshold-voltage step closed setup:

.. code-block:: text

   eco clock: before, clock pins from 566.6 to 642.9 ps at SS, skew 76.3
   eco clock: clkbuf_0_u_prefetcher.gated_clk_regs moves to the middle of its 6 loads
   eco clock: 1 buffers resized or moved, 18 delay buffers added
   eco clock: after, clock pins from 572.8 to 643.0 ps at SS, skew 70.1
   worst slack max -151.60      (before the swaps, 37 endpoints, total -348.73)
   eco: 1089 cells to a slower flavour for leakage, after 5456 of 6545 went back for setup
   worst slack max 6.15         (after 1,126 swaps, total 0.00)
   worst slack min -14.82

The hold step then resized two inverters for slew, put 47 delay buffers
in front of 40 endpoints under its 2 ps margin, and its route stopped in
the second optimization pass on another old scan input, whose net the
ECO does not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_3.enqueue_position_q\[1\]$_SDFFCE_PN0P_/SI does not have access point
   Error: eco_hold.tcl, 133 DRT-1231

This is a known stop of the router in an ECO on a routed block: routing
the named pin's net afresh from its guides lets it through. The ECO's
routing steps now run through a wrapper of the router
(``eco/reservation_limit/access_retry.tcl``): on DRT-1231 the pin goes into
the step's ``*_access_pins.txt``, and the step runs again from its input
database with that net's wires removed, up to six runs. A trial of the
hold step on the same input at six threads, with that one net routed
afresh, finished its detailed route with no violation (199, 21 and 16
after the first three passes, 0 after the fourth) and read setup +6.22 ps
and hold +2.03 ps. It still failed the step's electrical gate:

.. code-block:: text

   eco hold: max_slew eco_rl_116205/A slack -136.56
   eco hold: max_slew u_scheduler.bank[4].hold_count_q[1]$_SDFF_PP0_/QN slack -130.64
   Error: access_retry.tcl, 73 eco hold: 47 pins over their slew or capacitance limit

All 47 pins are on new nets: count flops (SDFHx1, which has no larger
scan twin) and new gates drive routed wires that carry 1.6 to 2.1 times
their estimate, and the release's hold step resizes only buffers and
inverters. The first version's repair on the release's estimate does not
reach them, so the buffer step keeps its second version, which estimates
signal wires at twice the platform's capacitance; its route (below) is
the one taken further.

Second version routed, slew step
--------------------------------

The route of the second version's database (commit 028426b, eight
threads) ran through the access retry. Its first run stopped as before on
``l3_base[38]``'s scan input; the second, with that net's wires removed,
finished clean:

.. code-block:: text

   run 1: violations 10,185, 824, then [ERROR DRT-1231] Pin l3_base\[38\]$_DFFE_PP_/SI does not have access point  (1,491 s)
   run 2: access retry: _003053_ on l3_base\[38\]$_DFFE_PP_/SI loses its wires
          violations 10,186, 824, 560, 70, 0; 658,403 um of wire  (1,708 s)

On that layout's extraction the release's ECO step left 51 pins over their
slew limit for the hold step, and the hold step resizes only buffers and
inverters, so the stage would have failed its electrical gate as the first
version's did. Most of the 51 lie on the outputs of count flops, which
also drive a scan join: ``u_scheduler.bank[4].hold_count_q[1]``'s output
net carries 21.6 fF routed against 12.6 fF on the buffer step's doubled
estimate, with 392 ps of slew against 241. The slew stage (``7_3_slew``,
commit 27b4c52) found 71 pins over their limit on the extraction, put a
BUFx4 beside the driver of each of the 21 nets whose driver is a new cell,
left ``net7174`` (an old buffer of the release's, which the release's ECO
step resizes) to the later steps, and routed the changed nets in one run
with no violation (314, 32, 21, 0; 1,575 s).

Repair, fill and final layout
-----------------------------

The release's repair steps then ran on the slew stage's layout (commit
27b4c52, eight threads), and every mode and corner met setup and hold in
fresh sessions:

.. code-block:: text

   eco clock: before, clock pins from 569.8 to 645.4 ps at SS, skew 75.6
   eco clock: 1 buffers resized or moved, 22 delay buffers added
   eco clock: after, clock pins from 570.3 to 645.5 ps at SS, skew 75.2
   worst slack max -65.36       (before the swaps, total -408.27)
   eco: 1266 cells swapped, every net keeps its wires
   worst slack max 5.21         (total 0.00)
   eco: 0 pins still over their slew or capacitance limit, for the hold step
   eco hold: 82 endpoints under 2 ps
   eco hold: 109 delay buffers
   eco hold: no pin over its slew or capacitance limit

   7_4_repair: worst slack per mode and corner (ps)
     func   SS setup 4.75  hold 14.80   TT 184.82 / 7.52   FF 270.60 / 2.12
     shift  SS setup 4357.38 hold 14.80 TT 4546.90 / 7.52  FF 4641.58 / 2.12
     mbist  SS setup 4.75  hold 14.80   TT 185.65 / 7.50   FF 269.99 / 1.34

The hold step's route needed one run (no access retry). The final
layout's extracted timing gives the same figures, and its clock report
reads core skew 79.1 ps at SS (598.9 to 678.0 ps), 66.0 at TT and 60.7 at
FF: within the 80 ps limit, but with 0.9 ps to spare at SS, against 65.9
ps on release 1.1. The step times were 1,575 s for the slew stage, 1,451
and 603 s for clock balancing and swaps, and 1,320 s for hold.

On the repaired database, ``signoff run --only frozen`` against release
1.1's final database passed with the configuration's exceptions: ports,
pins, pin order, outline and placement unchanged but for the 65 removed
cells, and the clock tree unchanged but for the new flops and leaves, the
22 delay buffers of the release's clock balancing and the 22 old tree
cells and clock gates that those now drive:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 188 s
   figures: cells_added=1702 cells_removed=65 cells_resized=809 cells_moved=0 nets_rerouted=4600

Sign-off and own checks of run e2
---------------------------------

The layout, hand-off views and reports were then made from the repaired
database (fill 17 s, final 163 s, GDS 17 s). The ECO's sign-off on that
final layout passed 29 checks and failed one:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       7 of 7 items passed, 526 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 13 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 8 more
   SIGNOFF FAIL integrity_scheduler_reservation_limit (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, levels

The lock check has nothing to compare in run e2's folder, which lies
outside the project's place; the failed ``record`` check asks for the
configuration's layout and timing figures, which only a run with
``--record`` writes into ``runs/signoff.csv``. The own checks on the same
database all passed:

.. code-block:: text

   scan_shift: PASS     (chains 0 to 14 with 753 or 754 flops, chain 15 with 184)
   PASS SS: skew 75.3 ps (at most 80) over 11296 register and 18 SRAM clock pins
   PASS TT: skew 62.9 ps      PASS FF: skew 57.8 ps
   PASS idle/full 7.8% (at most 15%)
   PASS quarter/full 38.6% (at most 40%)
   PASS SLVT 2.1% of 82091 cells (at most 35%)
   PASS gated flops 11225 of 11480 (97.8%, at least 95%)

The quarter-load ratio rose from 37.7% on release 1.1 (r22) to 38.6%.

Release 1.1 rebuilt
-------------------

r22's own sign-off of release 1.1 ended in SIGNOFF PASS (29 checks passed,
lock, frozen, antenna, rebuilt and levels not applicable), and every own
check passed on its database: scan shift through all 16 chains, core skew
65.9, 49.4 and 45.8 ps at SS, TT and FF, quarter/full 37.7%, idle/full
6.5%, gated flops 99.2%, SLVT 2.3%. The whole ``make signoff`` took
8 h 14 min of wall time, with other runs sharing the machine. Its stages
took 7,213 s for the repair after the tree, 3,115 s for hold, 1,799 s for
global route and 2,818 s for detailed route on eight threads, and the
sign-off run about one hour.
