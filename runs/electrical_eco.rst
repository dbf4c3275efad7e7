Run r19 and the ECO's slew step
===============================

Run r19
-------

r19 built every stage from a clean clone of commit 370a67f with ``make
signoff`` on eight threads: synthesis to GDS, the views with the hand-off
check, the full sign-off run and the project's own checks, each stage once,
with no stage resumed and the checkout unchanged while it ran. It took
15,124 s and ended with exit status 2, since sign-off failed.

The stages up to the hold repair equal r18's: the hold stage read the same
-8.86 ps of setup and 12.05 ps of hold at SS in ``func``. The repair at
global route did not repeat exactly. It ended at -1.25 ps of setup and
8.55 ps of hold where r18's ended at -1.36 ps and 9.80 ps, so the routed
layout and every later figure differ a little from r18's.

.. list-table:: r19 by stage, worst slack in the flow's merged constraints (ps)
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
   * - repair after the tree
     - -1.42
     -
   * - hold repair (``func`` gate)
     - -8.86
     - 8.63 (FF)
   * - global route, before and after its repair
     - -35.62, -1.25
     - 8.55
   * - ECO clock step, then threshold-voltage swaps (63 cells)
     - -22.85, +5.07
     - -6.12
   * - ECO hold buffers (60)
     - +5.05
     - +2.06

The clock step read 86.2 ps of skew at SS on the routed layout, resized or
moved 13 buffers, added 12 delay buffers and left 69.6 ps.

Sign-off of r19
---------------

Sign-off failed on the data slew limit alone:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 395 s
           fail slew/func/SS: 4 pins over; worst _080724_/B 0.3202 ns (at most 0.32), _080726_/B 0.3201 ns (at most 0.32)
           fail slew/func/FF: 34 pins over; worst _080724_/B 0.3322 ns (at most 0.32), _080726_/B 0.3322 ns (at most 0.32)
   PASS  clocks       24 of 24 items passed, 1500 s
   PASS  slack        54 of 54 items passed, 402 s
   SIGNOFF FAIL integrity_scheduler (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The ``shift`` and ``mbist`` items read the same pins. Every other check
passed: setup +5.05 ps at SS, hold +2.06 ps at FF, the worst register clock
pin slew 48.6 ps at TT against 60, port register skew 25.3 ps at SS, IR
drop 1.49% on VDD and 1.57% on VSS. Every one
of the project's own checks passed: core skew 69.6 ps at SS, 57.4 ps at TT
and 53.4 ps at FF; quarter-load and idle ratios 39.0% and 8.0%; 99.2% of
the flops gated; SLVT 2.7%; 16 of 16 scan chains; the four-state reset run;
the floorplan at 52.9% and 1.3015:1; and the hand-off check with its three
bad inputs.

Cause
-----

All 34 pins are loads of one net, ``net2980``, which a ``BUFx8`` of the L
flavour (``place2980``, placed by the repair) drives into 66 loads. At FF
the loads' input pins are larger than at SS, and the net carries 74.8 fF
against 52.7 fF at SS:

.. code-block:: text

   net net2980 driver place2980/Y BUFx8_ASAP7_75t_L loads 67
    Pin capacitance: 38.405-60.460
    Wire capacitance: 14.336-14.336
    Total capacitance: 52.742-74.796
    Number of loads: 66

The limit was already broken on the routed layout before the ECO's swaps:
the same query on the database after the clock step found 30 pins over,
worst -7.8 ps at FF. The swaps took more of the loads to the SL flavour,
whose pins are larger again, and that made it 34 pins and -12.2 ps. The
slew repair at global route runs before the setup and hold repairs there,
and nothing repairs slew after them; no later step of the flow looked at
the slew limits, so the miss first showed in sign-off.

Fix
---

Commits 22e4dd0 and 9074bfe add the slew step to the ECO, at the end of the
flow where the last misses are mended:

- ``flow/electrical.tcl`` lists the pins over their slew or capacitance
  limit at the loaded corners from the timer's own check report, and its
  gate stops a stage on any of them.
- After the swaps, ``flow/eco.tcl`` gives the driver of each net with a pin
  over its limit the next faster flavour of the same outline, which keeps
  the wires.
- ``flow/eco_hold.tcl`` then gives a buffer or inverter that still drives
  such a net the next larger size of its family and flavour, places it with
  the other changed cells and routes their nets again, before it judges
  hold. It ends with the gate, so the ECO stage fails where a pin stays
  over its limit.

The gate was run by a scratch script on r19's ECO database, where it
failed as it should:

.. code-block:: text

   eco electrical: max_slew _080724_/B slack -12.22
   ...
   eco electrical: 34 pins over their slew or capacitance limit

A trial of the swap step alone on r19's database after the clock step
(trial t5, with the first form of commit 22e4dd0) gave ``place2980`` the
SL flavour and took nine swapped loads back to their flavour; the net still
read -6.4 ps at FF on 25 pins. Taking loads back undoes setup repair, so
commit 9074bfe leaves the loads and gives the driver a larger size instead.

A slew repair after the setup and hold repairs at global route would meet
the cause earlier in the flow. It changes the global route stage, and a run
from that stage did not fit in this session, so it is not made.

r19b: the ECO again at commit 9074bfe
-------------------------------------

r19b took a copy of r19's flow folder into a clean clone of commit 9074bfe
and ran ``make signoff``, which started at the ECO, since only the ECO's
scripts changed. The clock step repeated r19's (69.6 ps of skew). The swap
step swapped 64 cells and gave ``place2980`` the SL flavour, which left 30
pins over the limit; the hold step then took the driver through
``BUFx10``, ``BUFx12`` and ``BUFx12f`` to ``BUFx16f``, where no pin was
over, added 60 hold buffers and routed the changed nets:

.. code-block:: text

   eco hold: place2980 to BUFx16f_ASAP7_75t_SL for the slew of net2980
   eco hold: 1 drivers resized for slew
   eco hold: 60 delay buffers
   worst slack max 5.05
   worst slack min 2.06
   eco hold: no pin over its slew or capacitance limit

Sign-off passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 485 s
   PASS  slack        54 of 54 items passed, 490 s
   SIGNOFF PASS integrity_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The worst data slew is 288.8 ps at FF (``_080700_/B``, a load of the same
net) and 272.7 ps at SS, setup +5.05 ps at SS, hold +2.06 ps at FF, and the
worst register clock pin 48.6 ps at TT. Every one of the project's own
checks passed as well: the floorplan and scan rules, the scan shift through
all 16 chains, the core clock skew (69.6 ps at SS), the power ratios, the
SLVT share and the four-state reset run. ``make signoff`` exited with 0
after 7,074 s from the ECO on. Being resumed, r19b shows that the
step mends r19's layout; it does not sign the block off, which takes a
clean run of commit 9074bfe or later.
