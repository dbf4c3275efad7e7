Placement repeatability
=======================

Identical inputs at eight threads have given two placements: r19 and r20b
mirrored 26,038 cells in the placement stage, r20 mirrored 26,037, and every
later figure of r20 differed a little. To find the command that parts them,
the placement stage's script was run with a digest after every command (the
name, master, location and orientation of every instance, sorted, then
SHA-256), starting each time from the scan database of run r22, a clean
rebuild of release 1.1 (commit 39d06d7). Runs e to g also had address-space
randomization switched off (``setarch x86_64 -R``).

.. list-table:: placement stage from one scan database
   :header-rows: 1

   * - run
     - threads
     - mirrored
     - DEF SHA-256 (first 16 digits)
   * - r22 (the make run itself)
     - 8
     - 26,038
     - bf5f978c6192208d
   * - a, b
     - 8
     - 26,038
     - bf5f978c6192208d
   * - c
     - 8
     - 26,037
     - 7a25f62dd01d5ff4
   * - d
     - 4
     - 26,038
     - bf5f978c6192208d
   * - e
     - 8, no randomization
     - 26,038
     - bf5f978c6192208d
   * - f, g
     - 8, no randomization
     - 26,037
     - 7a25f62dd01d5ff4

Every digest up to and including ``detailed_placement`` was the same in all
runs (tie cells, port buffers, ``repair_design``, ``repair_timing`` and
legalization). The runs part only at ``optimize_mirroring``, and only in one
cell, ``_094210_`` (AOI21x1, LVT, at 106.380 by 56.160 um), which is left in
R0 or mirrored to MY:

.. code-block:: text

   a: [INFO DPL-0020] Mirrored 26038 instances
   c: [INFO DPL-0020] Mirrored 26037 instances
   < _094210_ AOI21x1_ASAP7_75t_L 106380 56160 MY
   > _094210_ AOI21x1_ASAP7_75t_L 106380 56160 R0

The cause is in the tool. Its mirroring step keeps the nets' bounding boxes
in a hash map keyed by the net's address, takes the candidates from the
nets in that map's order after an unstable sort by wirelength, and mirrors
a cell when the wirelength of its nets does not grow. Nets of equal
wirelength therefore come in an order that follows memory addresses, and a
cell whose mirroring is a tie can be decided either way, depending on which
of its neighbours was mirrored first. Switching address randomization off
did not help (e against f and g). That points to the allocation order of
the multi-threaded steps before it, which was not traced further.

Two runs of the stage with identical inputs do give identical DEF files
(a, b, d, e and r22), but about one run in three takes the other tie. The
flow keeps the tool's command, so that ``make`` rebuilds release 1.1's
databases with the release's own scripts. Both outcomes have been signed
off (r19 and r20b with 26,038, r20 with 26,037). Not tried: the mirroring in
a single-threaded session of its own, which would fix the allocation order
only for one environment and would change the release's placement stage.

The repair stage after the tree and the hold stage call the same mirroring
step after their legalization, so they can part in the same way. Those
stages were not repeated here.
