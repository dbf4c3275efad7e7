Run r20 and release 1.0
=======================

Run r20
-------

r20 built every stage from a clean clone of commit f2d4b51 with ``make
signoff`` on eight threads: synthesis to GDS, the ECO with its slew step,
the views with the hand-off check, the full sign-off run and the project's
own checks, each stage once, with no stage resumed and the checkout
unchanged while it ran. It took 15,369 s and ended with exit status 0.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 753 s
   PASS  slack        54 of 54 items passed, 756 s
   PASS  clocks       24 of 24 items passed, 1731 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` has nothing to compare in a clone outside the project's working
tree, ``frozen`` has no ECO configuration to judge, the kit has no antenna
rules, the configuration lists no committed view for ``rebuilt``, and no
macro is a hardened block of the project, which leaves ``levels`` nothing
to compare. Every one of the project's own checks passed (floorplan and
scan rules, scan shift, core clock skew, power ratios, SLVT share, the
four-state reset run and the hand-off check with its five bad inputs).

The flow's inputs equal those of r19 up to the ECO, but the runs part at the
detailed placement of the placement stage, which mirrored 26,037 cells
where r19 mirrored 26,038. Every later figure differs a little.

.. list-table:: r19 and r20 by stage, worst slack in the flow's merged constraints (ps)
   :header-rows: 1

   * - stage
     - r19 setup (SS)
     - r19 hold
     - r20 setup (SS)
     - r20 hold
   * - repair after the tree
     - -1.42
     -
     - -1.42
     -
   * - hold repair (``func`` gate)
     - -8.86
     - 8.63 (FF)
     - -9.01
     - 8.63 (FF)
   * - global route, before and after its repair
     - -35.62, -1.25
     - 8.55
     - -35.62, -1.36
     - 9.80
   * - ECO clock step, then threshold-voltage swaps
     - -22.85, +5.07 (63 cells)
     - -6.12
     - -21.09, +5.16 (134 cells)
     - -5.26
   * - ECO hold buffers
     - +5.05 (60)
     - +2.06
     - +5.16 (33)
     - +2.08

The clock step read 82.7 ps of skew at SS on r20's routed layout, resized
or moved 13 buffers, added 5 delay buffers and left 70.2 ps. The slew step
found no pin over its limit, and the electrical gate at the end of the ECO
passed.

.. list-table:: Sign-off and own-check figures
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - setup at SS
     - +5.05 ps
     - +5.16 ps
   * - hold at FF
     - +2.06 ps
     - +2.08 ps
   * - worst data slew (limit 320 ps)
     - 332.2 ps at FF, 34 pins over
     - 311.0 ps at FF
   * - register clock pin slew at TT
     - 48.6 ps
     - 49.4 ps
   * - port register skew at SS, ``core_clk``
     - 25.3 ps
     - 34.0 ps
   * - core skew at SS, TT and FF
     - 69.6, 57.4, 53.4 ps
     - 70.4, 55.8, 49.5 ps
   * - quarter-load and idle ratios
     - 39.0%, 8.0%
     - 39.0%, 7.9%
   * - SLVT share
     - 2.7% (2,243)
     - 2.7% (2,257)
   * - IR drop, VDD and VSS
     - 1.49%, 1.57%
     - 1.49%, 1.57%
   * - cell area, wire length
     - 11,112 um2, 624,329 um
     - 11,110 um2, 625,657 um

Run r20b
--------

A second clean clone of commit f2d4b51 ran ``make signoff`` at the same
time as r20, at the lowest scheduling priority, and ended with exit status
0 after 15,550 s: SIGNOFF PASS, and every own check passed. Its detailed
placement mirrored 26,038 cells, as r19's did, and its stages up to the
ECO's swaps repeated r19's figures exactly. The ECO's slew step then met
r19's miss: after a faster flavour (``BUFx8`` L to SL) the net ``net2980``
still had 30 pins over the limit, and the hold step took its driver up to
``BUFx16f``. The worst data slew came to 288.8 ps at FF, as in r19b, with
setup +5.05 ps, hold +2.06 ps, core skew 69.6, 57.4 and 53.4 ps, and the
quarter-load and idle ratios at 39.0% and 8.0%. Both clean runs of the
commit pass, along the two placements that the flow has given so far.

Release
-------

After ``make signoff`` had finished, r20's checkout ran ``make
layout_image``, ``make handoff_check handoff_check_cases`` and ``make
reports`` on its database, then ``signoff run --record`` (``--only
size,placement,power,routing,bench,slack,clocks,ir``) to write
``runs/signoff.csv`` from r20, and then ``signoff run --release``, which
compares the figures with that record. Sign-off refuses the two options in
one run (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``).

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The release run took 1,936 s. ``lock`` had nothing to compare there either,
as in the full run. ``signoff lock`` in the project's working tree, where
the locked limits are at hand, passed. The release commit,
b44501e, adds r20's records, reports, layout picture and sign-off record
to f2d4b51, with ``scripts/power_groups.py``, and changes no input of any
stage.

Run r21
-------

r21 built commit e05f831 from a clean clone with ``make signoff`` on eight
threads, with the three quarter-load changes of the quarter-load power
record (section Delay chains, delay cells and leakage) and no stage
resumed. Trial runs on r20's databases shared the machine while it ran,
which took it to 18,317 s. It ended with exit status 0:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 430 s
   PASS  slack        54 of 54 items passed, 437 s
   PASS  clocks       24 of 24 items passed, 1468 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every own check passed, the quarter-load ratio at 37.7%. The record check
compared r21 with the record written from r20 and found every figure
within its tolerance.

.. list-table:: r20 and r21, final figures
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - setup at SS (ps)
     - +5.16
     - +5.63
   * - hold at FF (ps)
     - +2.08
     - +2.63
   * - core clock skew at SS (ps)
     - 70.4
     - 63.8
   * - port register skew at SS, core (ps)
     - 34.0
     - 38.3
   * - worst data slew (ps)
     - 311.0 (FF)
     - 289.9 (SS)
   * - cells, cell area (um2)
     - 83,360, 11,110
     - 80,456, 10,994
   * - SLVT share
     - 2.7%
     - 2.3%
   * - quarter/full, idle/full
     - 39.0%, 7.9%
     - 37.7%, 6.5%
   * - IR drop at workload power, VDD and VSS
     - 1.49%, 1.57%
     - 1.46%, 1.56%

After the run, ``make layout_image``, ``make handoff_check
handoff_check_cases`` (the five bad inputs each failed with their own item)
and ``make reports`` ran on r21's database, and ``signoff run --only
size,placement,power,routing,bench,slack,clocks,ir --record`` wrote
``runs/signoff.csv`` from it.

``signoff run signoff/integrity_scheduler.toml --release`` then ran on
r21's database after the record was written, and gave SIGNOFF PASS in
2,149 s (29 passed; not applicable: lock, frozen, antenna, rebuilt,
levels). Release 1.1 is made from r21.
