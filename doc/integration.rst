Integration notes
=================

The integrity scheduler is one hard block per DDR5 channel. The processor
places it twelve times, each copy between its channel's read queue on the
west and the four MAC engines on the east, with the control ring, clocks,
resets and test ports on the south. The block is delivered as fixed views
and is not reopened at the chip level.

Figures marked with a run name come from that run's routed layout. They
follow the die and the clock tree, and each is printed by the command given
beside it.

Views
-----

``make views`` builds the views from the final database into
``build/flow/views`` and then runs the hand-off check (see Hand-off check).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``integrity_scheduler.gds``
     - the final layout, as streamed by the flow
   * - ``integrity_scheduler.lef``
     - the abstract: outline, signal pins, the VDD and VSS pins under the
       bumps, obstructions
   * - ``integrity_scheduler_MODE_CORNER.lib``
     - a timing model for each mode (``func``, ``shift``, ``mbist``) and
       corner (SS, TT, FF), nine in all
   * - ``integrity_scheduler.v``
     - the final netlist, scan chains stitched, without fill and tap cells
   * - ``integrity_scheduler_CORNER.spef``
     - parasitics extracted from the final layout
   * - ``integrity_scheduler_MODE.sdc``
     - the block's constraints of each mode, with the port references
       resolved for the built clock tree

Each Liberty model is written in an OpenROAD session that has only its own
corner loaded, from the SDC file of its mode. With several corners loaded,
the fast model would take the slow corner's clock-to-output and hide hold
misses at the chip level. The SDC files hold no driving cells, because
``write_timing_model`` counts a port's driving cell into every arc of that
port, and the chip level adds its own drivers. The kit has one set of
extraction rules, so the three SPEF files hold the same extraction.

Placement and bumps
-------------------

The outline is 182.736 x 140.400 um (r25) with its origin at the lower-left
corner. The package's bumps form a 50 um checkerboard of alternating VDD and
VSS sites with 16 um pads. The block's own origin must lie on a VDD bump
site. Every copy then sees the bumps of each rail over the same straps, which
is what the block's IR analysis assumes. In block coordinates a site
(50i, 50j) is VDD when i + j is even.

Two copies of the same orientation keep VDD on VDD when they are displaced
by multiples of 50 um whose counts along x and y add up to an even number,
so by multiples of 100 um along one axis or by 50 um along both. The LEF
allows the four orientations R0, MX, MY and R180 (``SYMMETRY X Y``). For
each of them the corner of the placed outline that carries the block's own
origin goes on a VDD site.

.. list-table::
   :header-rows: 1

   * - orientation
     - corner on a VDD site
     - pin edges in the chip
   * - R0
     - lower left
     - west, east and south as in Pins
   * - MX
     - upper left
     - west and east unchanged, the south edge faces north
   * - MY
     - lower right
     - west and east exchanged
   * - R180
     - upper right
     - west and east exchanged, the south edge faces north

Quarter turns are not allowed, since the supply pins run north to south on
M9 and would cross the chip's M9 direction. The mirror changes no rail and no
timing, because the bumps over a mirrored copy are the mirror of those over
a copy in R0.

The copies are arranged in two rows of six, 200 um apart in each row, which
leaves 17.2 um between neighbours and 9.6 um between the rows (r25). The
lower row is placed in MX with
its copies' origins at (50 + 200k, 150) um, and the upper row in R0 with its
origins at (200k, 200) um, for k = 0 to 5. Both rows then turn their south
edges to one channel of 50 um, which carries the ring daisy chain, the
clocks, the resets and the test signals. The pitch of 200 um is no multiple
of the 48 nm track pitch of M4 and M5, so ``place_macro`` without ``-exact``
moves each copy by less than a track (at most 32 nm here) to bring its pins
onto the chip's tracks. The pads still cover every supply pin. The closest arrangement that this
outline allows is 200 um within a row and rows 150 um apart, shifted by
50 um (r25, printed by ``make handoff_check``).

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The
LEF obstructs M1 to M7 over the whole die, and M8 and M9 along the block's
own straps. No chip-level wire may run over the block, apart from the bump
connections to the supply pins.

Supplies and IR drop
--------------------

VDD and VSS are pins on the block's M9 straps under the pads of their own
rail's bumps, 1.6 um wide and up to 16 um long (10 VDD and 11 VSS pin
shapes in r25). The bumps land on them directly, and the block joins no
other supply metal of the chip.

The block's share of the supply's drop budget is the specification's limit
of 3% per rail at 1.25 times the power of the sustained workload, which is
2.4% at the workload's power. It covers the static drop from the block's
supply pins to its cells, with each SRAM counted at 2.0 mW. Run r25
measured 1.48% on VDD and 1.60% on VSS at the workload's power (estimate,
printed by ``signoff run``), and 1.91% and 2.20% at SS at 1.25 times that
power (``make reports``). The package, the bumps and
any chip-level metal between a bump and the block's pins need a share of
their own, because drops at the two levels add.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south
edge. The north edge has no pins. Bus bits ascend from south to north on
the west and east edges and from west to east on the south edge.

.. list-table:: Pin order along each edge (r25, printed by ``make handoff_check``)
   :header-rows: 1

   * - edge
     - groups in order, with their span in um
   * - west, from south to north
     - ``bank_resv`` 51.9 to 54.8, ``dmd_valid``, ``dmd_ready``,
       ``dmd_req`` 64.4 to 70.5, ``pf_valid``, ``pf_ready``, ``pf_req``
       79.8 to 85.1
   * - east, from south to north
     - port 3 at 5.5 to 35.7, port 2 at 39.5 to 69.8, port 1 at 70.3 to
       84.6, port 0 at 104.3 to 118.6, each as ``resN_valid``,
       ``resN_data``, ``chkN_valid``, ``chkN_ready``, ``chkN_job``
   * - south, from west to east
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data`` 42.3 to 51.7, then ``core_rst_n``, ``core_clk``,
       ``ring_clk``, ``ring_rst_n`` at 91.2 to 91.5, then ``scan_en``,
       ``test_mode``, ``mbist_mode``, ``scan_in``, ``scan_out`` 123.2 to
       126.4

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``core_clk``
     - 900 MHz
     - the DRAM command clock divided by 4, the clock of the read queue and
       the MAC engines
   * - ``ring_clk``
     - 200 MHz
     - the ring master's clock, asynchronous to ``core_clk`` and shared by
       all nodes of the ring
   * - both
     - 100 MHz
     - the shift clock during scan shift

Port budgets count from the clock edge as it reaches the block's registers,
at the mean arrival of the block's tree. The chip's tree must therefore
deliver ``core_clk`` to the block's pin earlier than to the controller and
engine registers that the ports connect to, by the block's insertion delay.
The models give the earliest and the latest arrival at the block's registers
as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin.
``make reports`` sets them beside the routed block's own earliest and latest
arrivals, timed as the models are written, without derates and driving
cells.

.. list-table:: Insertion delay of the rising edge, in ps (r25, ``func`` models, printed by ``make reports``)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 494 to 588
     - 355 to 430
     - 271 to 339
   * - ``ring_clk``
     - 214 to 236
     - 158 to 172
     - 124 to 135

``ring_clk`` may have any phase relation to ``core_clk``.

Ports and timing models
-----------------------

.. list-table:: Port budgets, the share of the period outside the block
   :header-rows: 1

   * - group
     - edge
     - budget
   * - ``dmd_*``, ``pf_*``, ``bank_resv``
     - west
     - 445 ps (40%)
   * - ``chkN_*``, ``resN_*``
     - east
     - 555 ps (50%)
   * - ``ring_*``
     - south
     - 2.5 ns (50%)
   * - ``scan_in``, ``scan_out``
     - south
     - 50% of the shift clock's period
   * - ``scan_en``, ``test_mode``, ``mbist_mode``
     - south
     - static in every mode, not timed

An input may arrive as late as its group's budget after the clock edge at
the block's registers, and may change right at that edge. An output is valid
at the pin at least its group's budget before the next edge. The block was
signed off with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output.

The models are written without driving cells, so their setup and hold
figures hold for a sharp edge at the pin, and the chip's timing adds the
delay and slew of its own drivers. Each input carries the block's own pin
capacitance. Each output has one clock-to-output table against its load,
from 1.44 to 92.16 fF, which gives the latest arrival. The chip's timer
takes that table for hold as well, while the earliest arrival at an output
is up to 48 ps sooner at SS (r25). The models also leave out the
block's 5% on-chip variation derates, which move a port's slack by up to
49 ps at SS (r25). Both figures are printed by ``make handoff_check``.
The chip level must keep these margins at the block's ports, or time the
ports flat with the netlist and SPEF.

The block bounds ``core_rst_n`` and ``ring_rst_n`` by a maximum delay of
one core period from the pin to the first synchronizer stage, without clock
latency. A model can state this only as a setup check against the clock at
the pin, so the chip's own constraints must bound the reset wires up to the
block's pins. The SRAMs' Liberty views have typical timing only and are used
at every corner with a 10% derate inside the block.

``chkN_ready`` and ``pf_ready`` act in the cycle in which they are sampled,
and a transfer takes place at each rising edge at which valid and ready are
both high. Ready may rise and fall in any cycle. Results have no ready, so an
engine may return one result per port in each cycle. Each result must come
back on the result port with the number of its check port, with the tag
unchanged. A result for a tag that is not outstanding, or from another port,
is counted as a protocol error and retires nothing.

The bank group and bank of a job are physical address bits 8:6 and 10:9.
The channel controller's address map must use the same bits, since
``bank_resv`` names banks by them.

The check ports run at one check per cycle each as long as an engine's round
trip, from a check's presentation to its result at the block's pin, is at
most 60 core cycles (66.7 ns). A tag is used again four cycles after its
result, so a round trip of R cycles gives a port 64 checks in every R + 4
cycles.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released asynchronously. The block synchronizes each in its own domain. The
minimum low times are given in Interface, section Resets (16 ``core_clk``
cycles and 3 ``ring_clk`` cycles for the core reset, 4 ``ring_clk`` cycles
for the ring reset). The two resets need no order.

The MAC engines and the channel's read queue must share ``core_rst_n`` with
the block. A result for a check issued before a core reset then cannot
arrive after it, and no demand or prefetch transfer is left open across it.
After a core reset ``CONTROL.enable`` is clear, and software must write the
four base registers and then set ``enable`` before demands are accepted.

Control ring
------------

The blocks of the twelve channels and the ring master form one daisy chain,
each copy's ``ring_out_*`` driving the next copy's ``ring_in_*``, and the
last copy's output returning to the master. A node forwards a frame two ring
cycles after it arrives, and the 4-bit hop count in each request selects the
node, so a chain of twelve copies leaves room for four more. The ring master
must keep at most one request outstanding on the whole ring and send the next
request only after it has received the response to the previous one. A
request that reaches a node while that node still serves an earlier request
is outside the protocol and is dropped. While a block's core is in reset its
node answers with error responses. One access takes the travel around the
ring, two ring cycles per node, plus about 47 ns at the addressed node.

Test
----

``scan_en``, ``test_mode`` and ``mbist_mode`` are held low in functional
use. During scan shift both clock ports carry the shift clock, ``test_mode``
and ``scan_en`` are high, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``, inverting its data at every stage.

.. list-table:: Scan chains (r25, printed by ``make check-scan-shift``)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``core_clk``
     - 765 or 766
   * - 15
     - ``ring_clk``
     - 184

One load of the longest chain takes 7.66 us at 100 MHz. The chains of the
twelve copies may be joined or run in parallel at the chip level.

The memory test is run by setting ``mbist_mode``, writing
``CONTROL.mbist_start`` over the ring and reading ``STATUS`` until
``mbist_done`` is set, with the ten fail flags beside it. ``mbist_mode`` is
changed only while the block is idle, and a core reset must follow a test
before functional traffic.

Hand-off check
--------------

``make handoff_check`` reads the views as the chip level will. It first
holds the LEF against the GDS, read with KLayout through the flow's layer
map: the outline holds the die, every pin shape lies on metal of its layer
and on its own net (a signal pin holds the layout's label of that pin and
no other, and a supply pin's strap joins its rail's label through the
supply layers), and every metal shape of M1 to M9 lies under a PIN or an
OBS of its layer. The stream-out draws a DEF pin on the pin datatype of its
layer only, so the routed wire starts inside the pin shape: on up to 71% of
a pin shape, the first 60 nm of its 84 nm from the die edge, there is pin
datatype alone, and the 25 inputs that reach no cell have no drawn metal at
all (r25). The check counts the pin datatype as metal and prints both
figures. The chip's wire to a pin should therefore run the full depth of
the pin shape. It then loads the
LEF and the nine Liberty models in OpenROAD and checks that every model has
the LEF's signal pins. It places twelve copies in the arrangement above in a
scratch top with ``place_macro`` and checks that they lie inside its die,
overlap nothing, sit on the manufacturing grid with every signal pin on the
chip's tracks, keep their own origin within a track of a VDD site, and have
every supply pin under a pad of its own rail. It then times the ports of each mode at SS twice, on the
routed block with its parasitics and on the model, with the same port
delays and without drivers and derates. The setup and hold slack of every
input and the setup slack of every output must agree within 2 ps, the
interpolation of the output tables between load points. The reset ports and
the inputs that reach no cell are left out. ``make handoff_check_cases``
runs the check on a wrong copy pitch, a shifted supply pin, a shifted
signal pin, a LEF without its M8 obstructions and a LEF with two pins'
names exchanged, and fails unless each of them fails with its own item.

Sign-off's ``lef`` check, which holds an abstract against its layout,
belongs to drawn layouts and cannot run here: signoff has no deck for drawn
layouts in ASAP7 (``error run: asap7 has no deck for drawn layouts``), and
the block's configuration has no ``lef`` check under which a pending row
could stand. The first item of ``make handoff_check`` stands in for it.

Estimates
---------

The SRAMs' views have typical timing and no power of their own, so these
figures are estimates: timing at the SRAM pins inside the block, and with
it the models' figures for any port path that reaches an SRAM, the power
figures, and the IR drop.
