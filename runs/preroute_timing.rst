Pre-route timing
================

Run r12 read setup at SS as -8.7 ps after the hold repair that follows the
tree, -85.8 ps at global route and -72.0 ps on the routed layout with
extracted parasitics. The repair after the tree had therefore worked
against an estimate about 65 ps too kind, and global route repaired only
slew and hold, on the assumption that its parasitics read setup
pessimistically. They did, by 14 ps, which does not excuse leaving setup
to the ECO.

Estimated and extracted wires
-----------------------------

r12's routed database (``5_2_route.odb``, commit b0af6f4) was timed at SS
with the placement estimate at several scalings of the platform's signal
wire figures, and with its extracted parasitics. The clock wires kept the
flow's M5 figures throughout.

.. list-table::
   :header-rows: 1

   * - signal wires
     - WNS (ps)
     - TNS (ps)
     - extracted minus estimated slack, median of the 3,000 worst endpoints (ps)
   * - platform figures
     - -8.8
     - -26.7
     - -16.4
   * - capacitance x 1.1
     - -38.9
     - -8,547
     - -0.8
   * - capacitance x 1.2
     - -87.3
     - -59,581
     - 14.0
   * - resistance x 1.2, capacitance x 1.1
     - -58.5
     - -55,125
     - 15.9
   * - extracted
     - -72.0
     - -22,386
     -

The routed wire of signal and clock nets is spread over the layers as
follows (detailed routes of r12, 641,730 um in all):

.. code-block:: text

   M2 21.6%   M3 35.0%   M4 23.7%   M5 11.2%   M6 8.1%   M7 0.4%

Weighted by these lengths, the platform's per-layer figures give 0.0307
ohm/um and 0.1727 fF/um, the same as its average signal figures (0.0323 and
0.1733). The layer use is therefore not the cause. The routes are longer
than the placement's Steiner trees and carry coupling, which extraction
counts. A capacitance 10% above the platform's figure matches extraction at
the median endpoint, and the flow now estimates signal wires with it.

The 300 worst extracted endpoints still read 33 ps worse than this
estimate. 195 of them are in the ring's core register file (60) and the
copies of the tree bases (135), and 103 in the queues. No single wire
scaling covers both them and the median. Global route, whose parasitics
follow the routed layers, sees them, and setup is
now repaired there too, with incremental routing of the nets that the
repair changes. Detailed routing starts only with the global-route setup
slack at -10 ps or better.

Before and after
----------------

Worst setup slack at SS on the flow's merged constraints, and its total, at
the end of each stage, for r12
(commit b0af6f4) and for r16 (commit a780299), which carries the
calibrated estimate, the setup repair at global route and the tree that no
repair touches. The estimate before routing is the placement estimate, and
at the routed stages extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - r12 WNS (ps)
     - r12 TNS (ps)
     - r16 WNS (ps)
     - r16 TNS (ps)
   * - repair after the tree
     - -9.2
     - -43.1
     - -1.4
     - -1.8
   * - hold repair
     - -8.7
     - -41.3
     - -4.3
     - -6.3
   * - global route, before its repair
     - -75.2
     - -62,999
     - -35.6
     - -6,312
   * - global route, after its repair
     - -85.8
     - -86,676
     - -1.3
     - -1.3
   * - detailed route, extracted
     - -72.0
     - -22,361
     - +4.6
     - 0
   * - ECO
     - +5.1 (821 swaps)
     - 0
     - +10.1 (1 swap)
     - 0

r16 reached detailed routing within 1.3 ps and routed with 4.6 ps to spare,
so the ECO had no setup left to close. The r12 estimate read 8.7 ps
where global route read 75 to 86 ps and extraction 72 ps; r16's calibrated
estimate read 4.3 ps where global route read 35.6 ps before its own repair,
and extraction then agreed with global route within 6 ps.

r18 (commit 7fb4edb) followed r16 closely: -1.4 ps after the repair after
the tree, -35.6 ps and -1.4 ps at global route before and after its
repair, and -1.9 ps routed and extracted. Its ECO's new clock step then
delayed early branches of the tree and cost 19 ps of setup, which 134
swaps recovered to +5.2 ps (``runs/clock_eco.rst``).

r19 (commit 370a67f) equalled r18 up to the hold repair and read -35.6 ps
and -1.25 ps at global route before and after its repair. After the ECO's
clock step it read -22.9 ps, which 63 swaps took to +5.1 ps
(``runs/electrical_eco.rst``).
