Quarter-load power
==================

The first measurement of the power ratios on a routed layout, run r7 with
extracted parasitics at SS, missed the quarter-load target:

.. code-block:: text

   PASS gated flops 11231 of 11319 (99.2%, at least 95%), clock roots core_clk ring_clk
   PASS full     standard cells 19.376 mW over 1036.4 to 5484.4 ns (sequential 4.612, combinational 9.641, clock 5.123, leakage 0.557)
   PASS quarter  standard cells 8.470 mW over 921.8 to 5369.8 ns (sequential 2.008, combinational 3.554, clock 2.908, leakage 0.586)
   PASS idle     standard cells 1.559 mW over 1239.9 to 4575.9 ns (sequential 0.147, combinational 0.696, clock 0.715, leakage 0.683)
   PASS idle/full 8.0% (at most 15%)
   FAIL quarter/full 43.7% (at most 40%)

The placed netlist had read 36.7% with placement parasitics. If every
load-dependent part scaled with the demand rate, quarter load would draw the
idle power plus a quarter of the rest, 6.01 mW or 31.0%. The 2.46 mW above
that was traced by instance power, with combinational cells assigned to the
unit whose registers they feed, and by the duty of each coarse gate's
enable in the quarter-load activity.

.. list-table:: Quarter-load power above the proportional share, r7
   :header-rows: 1

   * - unit
     - excess (mW)
     - main cause
   * - queues, eight together
     - 1.04
     - gate open four cycles for each job, and 74 control flops per queue on the coarse clock
   * - frontend
     - 0.44
     - 396 stage flops behind one fine gate whose enable is ``~hold``, so they are clocked every cycle
   * - scoreboard
     - 0.33
     - gate open 75%, tag vectors behind gates opened by present and retire in different cycles
   * - scheduler
     - 0.28
     - gate open 75%, since the output slices wait on the engines' ready
   * - ring register file
     - 0.18
     - 461 flops with reset ahead of load enable, which synthesis cannot group behind a fine gate
   * - prefetcher
     - 0.17
     - gate open every cycle through the training stage's valid

By cell class the excess is 1.01 mW in clock buffers, 0.75 mW in flops,
0.35 mW in repair buffers and 0.31 mW in other logic. Coarse gate enables at
quarter load were open 100% of the cycles in the frontend and prefetcher,
75% in the scheduler and scoreboard, and about 50% in each queue, the
distributor and the ring register file. Control nets that sit at 1 under
full load, such as the distributor's push broadcast, toggle twice for each
demand at quarter load (0.26 mW above their share), which no gating removes.
The ring register file's enable alternates every cycle at quarter load
because the demand and check counters count in different cycles. Each of
those edges is needed.

Changes and estimates
---------------------

The changes below were tried on a copy of the RTL and measured at RTL level
(enable duty and toggles) with the bench passing and every port's activity
unchanged. The power figures are scaled from r7's instance power and are
estimates until a layout confirms them.

.. list-table::
   :header-rows: 1

   * - change
     - quarter (mW)
     - full (mW)
   * - frontend stage registers load only with valid data
     - -0.38
     - 0
   * - queue counters and pointers in three groups that load only on change
     - -0.23
     - -0.18
   * - ring register file: reset folded into the load enable of bases and counters
     - -0.27
     - -0.47
   * - scoreboard tag vectors in groups of eight tags
     - -0.20
     - -0.36
   * - scoreboard wake from queue activity and pending second checks
     - -0.06
     - 0
   * - prefetcher wake: training stage only when it can train
     - -0.05
     - 0

Together they give an estimated 39.6% (about 7.27 of 18.37 mW), within a
point of the target. Smaller cells for the tree builder's own latency
buffers (109 ``BUFx12`` below the coarse gates and 74 at the root) would add
an estimated two points of margin. None of these changes is in the RTL of
the layouts r7 and r12.

On the layout
-------------

The six RTL changes went in as commit e0ce3cb, and the tree builder's root
buffer became ``BUFx4`` (Clock tree, section Root buffer). The power-ratio
script on the routed layout of run r16, continued past its hold gate, read:

.. code-block:: text

   PASS full     standard cells 17.349 mW over 1036.4 to 5484.4 ns (sequential 3.865, combinational 9.738, clock 3.746, leakage 0.515)
   PASS quarter  standard cells 6.758 mW over 921.8 to 5369.8 ns (sequential 1.320, combinational 3.615, clock 1.822, leakage 0.540)
   PASS idle     standard cells 1.371 mW over 1239.9 to 4575.9 ns (sequential 0.153, combinational 0.729, clock 0.489, leakage 0.630)
   PASS idle/full 7.9% (at most 15%)
   PASS quarter/full 39.0% (at most 40%)

.. list-table::
   :header-rows: 1

   * - standard cells at SS (mW)
     - r12 full
     - r12 quarter
     - r16 full
     - r16 quarter
   * - sequential
     - 4.552
     - 1.987
     - 3.865
     - 1.320
   * - combinational
     - 9.973
     - 3.674
     - 9.738
     - 3.615
   * - clock
     - 5.393
     - 3.059
     - 3.746
     - 1.822
   * - leakage
     - 0.578
     - 0.609
     - 0.515
     - 0.540
   * - total
     - 19.919
     - 8.720
     - 17.349
     - 6.758

Quarter load fell by 1.96 mW, two thirds of it in the clock buffers, and
the ratio from 43.8% to 39.0%. That meets the specification's 40%, but
not the 38% that would leave the estimate two points of margin. The
combinational share at quarter load hardly moved (3.674 to 3.615 mW), so
the next cause is logic that toggles without a transfer, such as the
distributor's push broadcast, which the analysis above found toggling
twice for each demand. The root buffer also cost the tree its skew and
clock slew limits (Closure runs r14 to r17, section Sign-off of r17).

Power by cell group in r20
--------------------------

``scripts/power_groups.py`` splits the power-ratio check's figures on the
signed-off layout of run r20 (commit f2d4b51) by cell group, from the same
window activity and extracted parasitics at SS:

.. code-block:: text

   group                                 cells  full mW quarter mW  idle mW leakage full mW
   other logic                           62364    9.502      3.378    0.539           0.397
   clock tree buffers and inverters       2648    3.031      1.351    0.304           0.061
   flops                                 11319    3.866      1.321    0.153           0.045
   tree builder's delay buffers            241    0.523      0.373    0.177           0.003
   hold buffers                           6450    0.250      0.248    0.195           0.010
   clock gates                             338    0.207      0.107    0.010           0.002
   total                                 83370   17.379      6.777    1.378           0.519
   quarter/full 39.0%, idle/full 7.9%

   head                                  cells  full mW quarter mW  idle mW
   port dmd_req                            239    0.058      0.077    0.078
   port res0_data                           95    0.007      0.028    0.028
   port res1_data                           96    0.007      0.027    0.027
   port res3_data                           96    0.006      0.025    0.025
   port res2_data                           80    0.006      0.024    0.024

Two groups draw nearly the same power at every load, so they raise the
quarter-load ratio most. The hold buffers behind the ``dmd_req`` and
``resN_data`` inputs (606 cells, about four ``BUFx2`` on each bit of
``dmd_req`` and six on each result bit)
draw 0.18 mW at quarter load and at idle, because the bench drives new data
on those ports in cycles without a transfer. The tree builder's 241 delay
buffers, which balance the ungated branches against the gated ones, draw
0.37 mW at quarter load. The ratio reaches 38% when the quarter-load power
falls by 0.17 mW at unchanged full load, or when power common to both
falls by 0.27 mW. The next steps are one delay cell in place of each chain
of hold buffers on those inputs (the hold repair bars the kit's delay
cells, ``*xp*``, today), and a tree whose gated branches need fewer delay
buffers. Both change the flow from the tree onwards and were not run.

Delay chains, delay cells and leakage
-------------------------------------

Three changes were judged on run r20's own databases before a clean run,
each against r20's database of the same stage measured the same way. The
power-ratio script ran on each database with the window activity of its
own netlist, on parasitics estimated from placement before routing and on
r20's extraction after it.

- Delay chains. The tree builder balanced ``core_clk`` with 244 ``BUFx4``
  LVT cells (``delaybuf``), about 2.2 uW each at full load in r20, against
  0.8 uW for the ``BUFx2`` RVT delay cell of the stage's own balancing.
  The tree stage now removes the
  tree builder's chains and lets its own balancing build them again from
  the delay cell. On r20's placement (trial t1) it added 426 delay cells
  in place of 244 plus 161, and the latest clock pin at SS fell from 699.7
  to 660.2 ps with the same spread below it (63.6 ps, 64.2 in r20).
- Delay cells for hold. Hold repair may use ``HB1xp67`` to ``HB4xp67`` in
  RVT, which the dont-use list bars for every other repair. On r20's setup
  database (trial t2) it chose 3,336 ``HB4xp67`` in place of 5,997
  ``BUFx2``, cell area fell by 97 um2 and the worst setup slack in the
  flow's constraints rose from -4.3 to -1.7 ps.
- Leakage. The ECO returns every cell whose output has more than 40 ps of
  setup slack to the next slower flavour, then sends back the swapped cells
  on the worst path of each endpoint under 40 ps until none is left. On
  r20's routed database (trial t3) 8,338 cells qualified and 3,128 stayed
  slower; the worst slack after the ECO's swaps read 4.98 ps against
  5.16 ps in r20, and the ECO session took 616 s on four threads against
  376 s for r20's on eight.

With both tree-stage changes on r20's placement (trial t4), legalizing
and mirroring the hold repair's cells took two scan paths from the 10 ps
margin to -0.84 ps at FF, and the hold stage's gate failed:

.. code-block:: text

   FAIL 4_3_hold_func_FF: setup 252.63, hold -0.84
   observe_page[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  337.54  336.70   -0.84 (VIOLATED)

A second hold repair after the placement changes now mends such paths. It
took 28 delay cells in the repeated trial t4b, and the gate passed with 5.69 ps
of hold at FF and -9.69 ps of setup at SS in the flow's constraints (r20:
8.63 and -9.01). The first form of the leakage step read the slack again
after every swap and had handled fewer than 200 of the 13,000 candidates
after five minutes, so it was stopped and rewritten as the batch above.

.. list-table:: standard-cell power at SS, trials against r20 (mW, ratio in %)
   :header-rows: 1

   * - database
     - parasitics
     - full
     - quarter
     - idle
     - quarter/full
   * - r20 tree stage
     - placement
     - 15.863
     - 5.814
     - 0.857
     - 36.7
   * - t1 tree stage
     - placement
     - 15.690
     - 5.695
     - 0.812
     - 36.3
   * - r20 hold stage
     - placement
     - 16.365
     - 6.274
     - 1.245
     - 38.3
   * - t2 hold stage
     - placement
     - 16.216
     - 6.102
     - 1.101
     - 37.6
   * - t4b hold stage
     - placement
     - 16.094
     - 5.989
     - 1.059
     - 37.2
   * - r20 ECO swaps
     - extracted
     - 17.378
     - 6.777
     - 1.378
     - 39.0
   * - t3 ECO swaps
     - extracted
     - 17.265
     - 6.690
     - 1.302
     - 38.8

The ratio on the routed layout of r20 read 0.7 points above its hold
stage, so the three changes together were expected near 37.7% on a routed
layout, close to the 38% target. They went into one clean run, r21.

Run r21
-------

r21 built commit e05f831 from a clean clone with ``make signoff`` on eight
threads, every stage once. Its tree stage matched trial t1 and its hold
stage trial t4b to the picosecond. Global route read +4.28 ps of setup and
9.19 ps of hold after its repair (r20: -1.36 and 9.80). In the ECO, 10,846
cells qualified for a slower flavour and 3,389 stayed slower; 8 cells took
a faster flavour for setup. The power-ratio check on the routed layout read:

.. code-block:: text

   PASS full     standard cells 16.939 mW over 1036.4 to 5484.4 ns (sequential 3.869, combinational 9.491, clock 3.580, leakage 0.446), 100.0% of pins annotated
   PASS quarter  standard cells 6.384 mW over 921.8 to 5369.8 ns (sequential 1.321, combinational 3.357, clock 1.706, leakage 0.469), 100.0% of pins annotated
   PASS idle     standard cells 1.107 mW over 1239.9 to 4575.9 ns (sequential 0.153, combinational 0.509, clock 0.446, leakage 0.547), 100.0% of pins annotated
   PASS idle/full 6.5% (at most 15%)
   PASS quarter/full 37.7% (at most 40%)

.. list-table:: standard-cell power at SS on the routed layouts (mW)
   :header-rows: 1

   * - group
     - r20 full
     - r20 quarter
     - r21 full
     - r21 quarter
   * - clock tree buffers, with the balancing chains
     - 3.554
     - 1.724
     - 3.360
     - 1.592
   * - hold buffers and delay cells
     - 0.250
     - 0.248
     - 0.077
     - 0.056
   * - other logic
     - 9.502
     - 3.378
     - 9.413
     - 3.301
   * - flops and clock gates
     - 4.073
     - 1.428
     - 4.089
     - 1.436
   * - total
     - 17.379
     - 6.777
     - 16.939
     - 6.384

Quarter load fell by 0.39 mW and full load by 0.44 mW, and the ratio from
39.0% to 37.7%, which meets the 38% working figure. The figures are
estimates, since the SRAMs have typical-only views.

In the ECO session the worst setup slack read -2,890.89 ps after the
leakage swaps, while the same swaps applied to the routed database and
timed in a fresh session read +5.63 ps, which the mode gates and sign-off
confirmed. The session's later hold and slew steps found nothing to change
on that timing. The record ECO session's worst-slack reading shows it to be
the timer's stale worst-slack summary, since in the same session the worst
path of every path group met timing.
