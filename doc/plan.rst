Specification
=============

The integrity scheduler sits between the read queue of one DDR5-7200 channel
and the four MAC engines of the memory encryption engine. Each demand read
needs its counter block and its level 1, 2 and 3 tree nodes verified. The
block derives those four nodes, queues one verification job per node in the
queue of the node's DDR5 bank group, and issues up to four jobs per cycle to
the engines, passing over banks that the controller holds for demand reads.
A delta prefetcher learns counter-block access patterns and requests counter
blocks ahead of demand. The block is built flat in ASAP7 with a 900 MHz core
and a 200 MHz control ring, and the processor places it twelve times.

Ports, bit fields, registers, ordering rules and the visible effect of each
reset are defined in Interface and are not repeated here.

Data flow
---------

Demands enter on the west edge and checks leave on the east edge, and the
units are laid out along that path.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - instance
     - function
     - storage
   * - ``demand_frontend``
     - ``u_frontend``
     - two-entry input slice, page and node addresses, four job words per
       demand
     - registers
   * - ``delta_prefetcher``
     - ``u_prefetcher``
     - pattern-table lookup and training, prefetch candidates
     - two ``fakeram_256x64`` (``u_table0``, ``u_table1``)
   * - ``inflight_filter``
     - ``u_filter``
     - CAM of ``FILTER_ENTRIES`` issued prefetches, prefetch output slice,
       prefetch-hit detection
     - registers
   * - ``job_distributor``
     - ``u_distributor``
     - merge compare, routing of four jobs per cycle to the staging buffers
     - registers
   * - ``bank_group_queue``
     - ``u_queue_0`` to ``u_queue_7``
     - staging buffer, merge candidates, 128-entry queue, head FIFO,
       empty-queue bypass
     - one ``fakeregfile_128x64`` each
   * - ``check_scheduler``
     - ``u_scheduler``
     - reservation registers, grant of up to four heads, tag assignment,
       check output slices, time stamp counter
     - registers
   * - ``scoreboard``
     - ``u_scoreboard``
     - outstanding tags of each port, retirement, protocol errors
     - registers
   * - ``control_ring``
     - ``u_ring``
     - ring node (``ring_clk``), handshake crossing, register file and
       counters
     - registers
   * - ``mbist_controller``
     - ``u_mbist``
     - March C- on all ten SRAMs through their wrappers
     - registers

Each SRAM sits behind a wrapper that holds its clock gate, the MBIST input
multiplexer and the MBIST compare. Clock gates and synchronizers are
instances of the wrappers ``clock_gate`` (``ICGx1_ASAP7_75t_R``),
``sync_2ff`` and ``reset_sync``.

Bank mapping. The bank group of a job is bits 2:0 of its node line address
and the bank is bits 4:3 (physical address bits 8:6 and 10:9, Interface,
section Addresses and fields). Consecutive lines therefore rotate over the
eight bank groups, which must match the channel controller's address map for
``bank_resv`` to mean the same banks. Consecutive nodes of one tree level fall
into consecutive queues, and under the sustained workload (random pages over
a large footprint) the four jobs of a demand go to independent, uniformly
spread queues. Sequential streams are the hard case. All demands of a page
need the same four nodes, and a level 1, 2 or 3 node repeats for 512, 4,096
or 32,768 consecutive demands, which merging absorbs (section Queues,
staging and merging).

Pipeline and latency
--------------------

Edges are counted from the rising edge of ``core_clk`` at which
``dmd_valid`` and ``dmd_ready`` are both high.

.. list-table:: Demand-to-check pipeline
   :header-rows: 1

   * - edge
     - register loaded
     - unit
   * - 0
     - input slice entry (the accepting edge)
     - ``demand_frontend``
   * - 1
     - page ``p`` and the four node line addresses
     - ``demand_frontend``
   * - 2
     - four job words with level, slot, bank group and bank
     - ``demand_frontend``
   * - 3
     - staging buffers, after the merge compare
     - ``job_distributor``, ``bank_group_queue``
   * - 4
     - head FIFO, through the empty-queue bypass
     - ``bank_group_queue``
   * - 5
     - check output slice, after the grant in cycle 4, so ``chkN_valid`` is
       high from this edge
     - ``check_scheduler``

On an idle bank with empty queues the first check is presented 5 cycles
after the accepting edge, against the limit of 10 (Interface, section Demand
path). Clock gating adds no cycle, because each unit computes its wake a
cycle ahead (section Clock gating and power). The demand frontend takes
``dmd_valid`` straight from the pin into its wake for this reason. The
remaining 5 cycles are spare for timing closure. A register stage added to
address derivation or to the grant must be entered in this table. The run
``test=latency`` prints the figure ``first_check_cycles``.

The address stage adds the frontend's own copy of the four bases. The copy is
marked stale while ``accept_enable`` is low and loaded once it is high again
and the input slice holds no demand, and ``dmd_ready`` stays low while it is
stale, so a held demand keeps the bases of its acceptance (Interface, section
Demand path). Base writes need ``enable`` clear, which ``accept_enable``
follows one cycle later, and a ring write takes several core cycles, so no
base changes in a cycle in which ``accept_enable`` is high.

The prefetch path runs beside the demand path and never holds it. An
accepted demand's page reaches the prefetcher at edge 1. The planned stages
are the region-register compare (edge 2), the table read on a miss (edge 3),
training and prediction (edge 4), the candidate address (edge 5), the filter
compare and insertion (edge 6) and the prefetch output slice (edge 7). No
limit applies to this path.

Queues, staging and merging
---------------------------

A job passes through three stores in its queue: the staging buffer, the
queue SRAM and the head FIFO. The staging buffer takes up to four jobs per
cycle and passes one per cycle on, to the SRAM's write port or, when the
SRAM holds no job and no read is in flight, straight to the head FIFO. The
bypass keeps a lightly loaded queue from accessing its SRAM at all.

Staging depth. The number of jobs that reach one queue in a cycle is
binomial with n = 4 and p = 1/8 under the sustained workload: none with
probability 0.586, one 0.335, two 0.072, three 0.0068 and four 0.0002. The
distributor holds the demand pipeline for a cycle when some queue's staging
buffer cannot take that queue's jobs of the demand, and each such cycle
costs one demand slot for good. The stationary distribution of the staging
occupancy gives the chance of that event per queue and cycle, and the sum
over eight queues bounds the hold rate.

.. list-table:: Staging depth against hold rate
   :header-rows: 1

   * - entries
     - per queue and cycle
     - eight queues
   * - 4
     - 5.4e-4
     - 4.3e-3
   * - 5
     - 1.1e-4
     - 8.8e-4
   * - 6
     - 2.3e-5
     - 1.8e-4
   * - 7
     - 4.6e-6
     - 3.7e-5
   * - 8
     - 9.4e-7
     - 7.5e-6

The sustained-rate goal of 0.999 demands per cycle allows a hold rate of
1e-3. Five entries would use nearly all of it and six leave a factor of
five. Each staging buffer holds eight, which keeps its pointers in powers of
two. The hold decision reads the registered occupancy and not the job that
leaves the buffer in the same cycle, so eight entries act as seven and the
hold rate is 3.7e-5. Counting that job put the drain decision of every
queue ahead of the distributor's hold, on the worst path of the first
routed layout. Any depth of four or more takes all four jobs of one demand
in one cycle.

Head FIFO depth. The loop from grant to SRAM read is registered. A job popped
at edge e frees a head entry, the read-ahead logic sees the free entry in
cycle e and presents the read address, the SRAM's output register takes the
word at edge e+1, and the head FIFO takes it at edge e+2. The refilled entry
can be granted in cycle e+2 and popped at edge e+3, so an entry is reused
every three cycles and three entries let one queue issue in each cycle.
Reads in flight count against the free entries. The grant logic does not
see the macro's clock-to-output delay, and nothing relies on the SRAM
holding its output after the edge at which the head FIFO takes it.

Queue depth. Under the sustained workload four jobs arrive and at most four
leave per cycle. The total number of queued jobs rises only in cycles in
which fewer than four heads are eligible, and it never falls while a demand
arrives every cycle. It grows while the queues are nearly empty and hardly
at all once most heads hold a job, because the chance that five of eight
queues are empty falls steeply with the total. No queue can hold more than
that total, so a rotating start queue keeps the queues from filling and no
priority by length is needed. The 128 entries serve the reserved-bank case.
A queue whose head is held by a reservation keeps receiving 0.5 jobs per
cycle while the other seven drain, so it fills from empty in about 256
cycles (284 ns), several DDR5 row cycles, before its staging buffer holds the
pipeline.

Merging. Each queue keeps four merge candidates, one per level. A candidate
holds the node address of the most recent job of its level that entered the
queue, and stays valid while that job is in the staging buffer or the SRAM.
It is cleared when the job moves into the head FIFO, so a job that can be
granted is never merged with. An arriving job is compared only with the
candidate of its own level in its own queue, a 43-bit comparison because
the queue implies the three bank-group bits. A merged job is counted in
``MERGE_COUNT`` and not queued. Candidates per level matter when two levels
of a page stream share a bank group. With the last-entered job as the only
candidate, such a queue would receive A, B, A, B, merge nothing, and limit
the stream to 0.5 demands per cycle. With candidates per level both nodes
merge and the stream runs at one demand per cycle.

Check issue and tags
--------------------

Reservations. ``bank_resv`` is captured at every edge in one 32-flop
register, ``bank_resv_q``, in the scheduler. It runs on the ungated core
clock, so the first grant after an idle period uses the reservations
sampled at the edge before it and not values frozen when the scheduler's
clock gate closed. Its input path has what the west budget leaves of the
cycle, and the placer keeps the register near the west pins. A reservation
sampled at edge n is in the register from edge n, blocks the grant made at
edge n+1, and so blocks any job loaded into an output slice at edge n+1 or
later. This is the rule of Interface, section Check issue.

Because jobs never reorder within a queue, a reservation that outlasts the
queue's room stops the demand port. Release 1.1 left the reservation limit
to the controller. From release 1.2 the block holds it, as Interface,
section Check issue, paragraph Reservation limit, states. Each bank bit has
a five-bit saturating count beside ``bank_resv_q``, cleared by the core
reset and at every edge at which the ``dmd_ready`` register is high, and
incremented at every other edge at which the bit is sampled high. The
register then takes the pin sample with every bit cleared whose count
already stands at 16 while ``dmd_ready`` is low. The counts and this mask
read the ``dmd_ready`` register itself, whose value before an edge is the
one that the controller sees at that edge, since a delayed copy would be
one edge late and mask a legal sample. The counts have no hold enable, so
synthesis gives them no clock gate, and they run on the free clock. The
sticky ``STATUS.reservation_override`` is a flop on the free clock as well,
because the register file's gated clock can be stopped when the override
happens (``enable`` clear, queues empty, ring idle).

Grant. In each cycle the grant takes up to four of the eight heads whose
bank bit is clear in the reservation stage, starting from a rotating queue,
and gives each to a different check port. A port can take a grant when its
output slice holds at most one job, judged from the registered occupancy,
so ``chkN_ready`` stays out of the selection logic. With ready engines a
port then takes one job per cycle. Each port keeps its next free tag in
a register, found a cycle ahead from its outstanding vector, so the grant
selects a tag and does not search for one. The time stamp is the
free-running 32-bit cycle count at the grant.

Tag pools. A port issues at most one check per cycle, so by Little's law its
outstanding tags equal its issue rate times the engine round trip, which
runs from the cycle a check is presented to the capture of its result. The
64 tags of a port sustain one check per cycle as long as the round trip is
at most 60 core cycles (66.7 ns), since a tag is used again four cycles
after its result (capture, retirement, the next-tag register and the grant).
This is an assumption about the engines: the DRAM read of the node, with the
controller's queueing, plus the MAC computation. A round trip of R cycles
limits a port to 64 checks in every R + 4 cycles, and grants then go to the
ports with free tags.

Results. ``resN_valid`` and ``resN_data`` are captured in registers beside
the east pins. Results have no ready, so the valid bits run on the free
clock and the data registers load on valid. The scoreboard retires the tag,
or flags a protocol error, in the next cycle.

Prefetcher and filter
---------------------

Pattern table. An entry needs 48 bits (valid 1, tag 25, last offset 6, two
deltas of 7 and confidence 2) and fills the lower 48 bits of a 64-bit word,
the rest being zero. The two SRAMs hold 512 regions, which cover 128 MB of
data, interleaved by ``r[0]``. Four registers in front of the table hold the
most recently used entries. A stream within one region needs no SRAM access,
and a stream that moves across regions costs one lookup per new region and
one write-back per eviction. Training waits for a change of counter-block
offset, because 64 consecutive lines share one counter block.

After each core reset the prefetcher writes every entry of both SRAMs
invalid, one address per cycle in both together, which takes 256 cycles.
Without this the table would hold its power-up contents, whose valid and tag
bits could match and predict arbitrary blocks, and which are unknown in
four-state simulation. Observations that arrive during the clear are
dropped, and the demand path is not held.

Filter. At the highest prefetch rate of one per cycle, entries are replaced
oldest first after ``FILTER_ENTRIES`` cycles, so the filter covers the
prefetches of the last ``FILTER_ENTRIES`` cycles. A prefetch stays in flight
for about a DRAM read latency in the read queue and the DRAM. At lower rates ``FILTER_LIFETIME`` bounds the window. Entries
age on a tick every 16 core cycles, which is why ``FILTER_LIFETIME`` counts
in units of 16, and the age counters are clocked once in 16 cycles.

An entry holds a 40-bit counter-block page, a valid bit and an 8-bit age,
and has two 40-bit comparators, one for new candidates and one for the
prefetch-hit check of each demand. Trial synthesis counted 76,722 cells at
48 entries and 73,421 at 32, about 206 cells (about 35 um2) per entry, so
no value from 32 to 64 comes near the 48,000-instance estimate, whose excess
lies in the queues' staging buffers, merge candidates and head FIFOs.
``FILTER_ENTRIES`` is therefore 32, the accepted value nearest the
estimate, which also leaves the most slack on the one-cycle match. At one
prefetch per cycle 32 entries cover 36 ns, and ``FILTER_LIFETIME`` bounds the
window at lower rates. The demand and check rates do not depend on it.

Control ring
------------

The ring node in the ring domain registers each input frame and forwards
requests and responses two ring cycles later (Interface, section Control
ring). A request for this node is loaded into a request register and passed
to the core by a four-phase handshake.

#. The node loads the request register and raises the request.
#. The core sees the request through ``sync_2ff``, performs the register
   read or write, loads the response register and raises the acknowledge.
   The core acts only on a request that it has seen low since its own reset
   ended.
#. The node sees the acknowledge through ``sync_2ff`` and drops the request.
#. The core sees the request low and drops the acknowledge.
#. The node sees the acknowledge low, sends the response frame and is idle.

The response leaves only in step 5, so a node is idle whenever its response
is on the ring. The ring master sends its next request only after it has
received the response to the previous one, so at most one request is
outstanding on the whole ring. A request therefore cannot find its node busy.
The protocol never sends frames for later nodes past a node that serves a
request, but if it happens forwarding has priority at the node's output and
a ready response leaves in the first ring cycle with no forwarded frame. A request that does reach a busy node is outside the protocol and is
dropped. A transfer takes about 8 ring and 6
core cycles, near 47 ns.

The request register is stable from before the request rises until the core
has dropped its acknowledge, and the response register from before the
acknowledge rises until the next request arrives. Their bits therefore
cross without synchronizers, under a maximum delay of one core period. A
core-domain register that is high while the core is in reset crosses to the
ring domain through ``sync_2ff``. While it is high the node
answers a request for this node with an error response and starts no
handshake. A handshake that is open when the core reset arrives is
abandoned. The node drops the request, waits for the acknowledge to be low,
and then sends an error response.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - source and relation
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - the DRAM command clock (3.6 GHz) divided by 4, shared with the read
       queue and the MAC engines, so the west and east ports are synchronous
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - control ring clock, asynchronous to ``core_clk``
   * - shift clock
     - 10 ns (100 MHz)
     - on both clock ports during scan shift

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Setup
and hold are signed off at SS (0.63 V, 100 C) and TT, and hold also at FF,
with extracted parasitics and 5% OCV.

Port timing. A west port leaves 445 ps of the period outside the block, an
east port 555 ps, a ring port 2.5 ns, and ``scan_in`` and ``scan_out`` half
the shift clock's period. ``scan_en``, ``test_mode`` and ``mbist_mode`` are
static in every mode and not timed. A west input thus has 636 ps from its
pin to its capture register (1.111 ns less 445 ps and 30 ps of
uncertainty), and an east input 526 ps.
Every port delay is set from the register nearest the mean arrival of the
built tree (Integration notes, section Clocks), so the ``core_clk``
insertion delay, 494 to 588 ps at SS in run r25, moves the reference of the
budgets and is not taken from them. An output has the same time as an input
of its group for clock-to-output and the wire to its pin, less its
register's lateness against the mean arrival, so output registers sit at
their pins. ``chkN_ready`` and ``pf_ready`` drive the load enables of
their output slices within the same budget, with the capture clock's
insertion in their favour.

.. list-table:: Crossings and asynchronous inputs
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ``core_rst_n``
     - pin, ``core_clk``
     - ``reset_sync`` (two flops), synchronous reset behind it
   * - ``ring_rst_n``
     - pin, ``ring_clk``
     - ``reset_sync`` inside ``control_ring``
   * - request
     - ring node, core
     - ``sync_2ff``, four-phase handshake
   * - acknowledge
     - core, ring node
     - ``sync_2ff``, four-phase handshake
   * - core reset state
     - core, ring node
     - ``sync_2ff`` on a level
   * - request register (address, type, write data)
     - ring node, core
     - held stable by the handshake, maximum delay one core period
   * - response register (read data, status)
     - core, ring node
     - held stable by the handshake, maximum delay one core period
   * - ``mbist_mode``
     - pin, ``core_clk``
     - none: static, changed only while the block is idle, with a core reset
       after each memory test
   * - ``test_mode``, ``scan_en``
     - pins
     - constant in each mode (case analysis), no synchronizer

Resets
------

Both resets are asserted asynchronously at the port, synchronized by two
flops in their own domain, and act synchronously, because no ASAP7 scan
flop has an asynchronous reset. The synchronized reset is ORed into every
coarse gate enable and each gate-enable register resets to open, so all
registers see clock edges while in reset. The minimum lengths in Interface,
section Resets follow from what each reset must clear. A length of L cycles
gives at least L - 1 edges at which the synchronized reset is high, because
the first sample after an asynchronous fall can resolve either way.

Core logic. The synchronized core reset must be high at two consecutive
edges. The first loads the open value into the gate-enable registers, and
the second clocks the gated registers with reset high. The core domain alone
therefore needs three core cycles. ``dmd_ready``, ``pf_valid`` and
``chkN_valid`` must take the reset at the third edge after the fall
(Interface, section Resets), one edge before a closed gate would pass it. The
``dmd_ready`` register therefore runs on the free clock, and the
``pf_valid`` and ``chkN_valid`` registers sit behind gates that are open
whenever they are high, because their ready inputs can change the slices in
any cycle.

Ring view of a core reset. The ring node must see each core reset, or a
handshake open at the reset would wait for an acknowledge that the core
never gives, since the core acts only on a request that it has seen low. The
core reset state is caught by the ring's two-flop synchronizer when it is
stable across one ring edge, which needs more than one ring period plus the
flop's setup and hold window. The core reset state can be one core cycle
shorter than the pin's low time, so the low time must exceed
T\ :sub:`ring` + T\ :sub:`core` plus that window, about 6.2 ns at the
functional frequencies and 20 ns plus the window in shift, where both clocks
run at 10 ns. Three ring cycles cover this whenever ``core_clk`` is at least
as fast as ``ring_clk``.

Sixteen core cycles (17.8 ns at 900 MHz) exceed three ring cycles (15 ns) in
the functional and MBIST modes, so there a reset generator that counts
``core_clk`` cycles alone meets both rules. The three cycles that the core
logic needs are far below either. The three-ring-cycle rule binds only when
``ring_clk`` runs slower than 3/16 of the ``core_clk`` frequency.

Ring reset. The synchronized ring reset must be high at three consecutive
ring edges. The node's gate is open while a handshake is open, so the first
of these edges clears the node's request, input and output registers. An
idle node needs two edges (its enable register, then the gated edge) and has
no handshake to wait for.
The core sees the request fall and drops its acknowledge within four core
cycles (one sample that may be lost, two synchronizer stages and the
acknowledge register), 4.4 ns, which is less than one ring period. The next
two ring edges carry the low acknowledge through the node's synchronizer, so
the node leaves reset with the handshake idle on both sides. With one cycle
lost at the asynchronous fall the low time is four ring cycles.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - needed by
     - need
     - specified
   * - ``core_rst_n``
     - gated core registers
     - 3 core cycles
     - 16 core cycles
   * - ``core_rst_n``
     - ring node sees the core reset
     - T\ :sub:`ring` + T\ :sub:`core` and the sampling window
     - 3 ring cycles
   * - ``ring_rst_n``
     - ring node and handshake idle
     - 4 ring cycles
     - 4 ring cycles

With both resets asserted together each domain behaves as it does alone.
``CONTROL.enable``, which a core reset clears, keeps demands from being
checked against bases lost in the reset (Interface, section Registers).

Modes
-----

The pin values of each mode are in Interface, section Test modes. Each mode
has a separate SDC.

.. list-table:: Timing modes
   :header-rows: 1

   * - mode
     - clocks
     - what is timed
   * - ``func``
     - ``core_clk`` 1.111 ns, ``ring_clk`` 5 ns
     - all functional paths, port budgets, crossings under their maximum
       delays
   * - ``shift``
     - both ports 10 ns
     - scan paths from ``scan_in`` through the chains to ``scan_out``, with
       the clock gates opened by ``scan_en``, all ports at 50% of the
       period
   * - ``mbist``
     - ``core_clk`` 1.111 ns, ``ring_clk`` 5 ns
     - the MBIST controller, its broadcast bus, the wrappers' multiplexers
       and compare, and the ring, with the functional paths still timed

Hold at FF matters most in ``shift``, where each SDFHx1's QN drives the next
scan input over a short wire.

Clock gating and power
----------------------

Coarse gates. Each unit has one coarse gate, ``u_coarse_gate``, whose enable
comes straight from the register ``gate_enable_q``. That register runs on
the free clock, resets to 1 and loads ``wake | rst | mbist_active`` in every
cycle. A unit's ``wake`` in cycle t is high whenever its gated registers
could change at the edge that ends cycle t+1, so opening the gate costs no
cycle. This gives sixteen coarse gates on ``core_clk``: one each for the
frontend, distributor, scheduler, scoreboard, prefetcher, filter, ring
register file and MBIST controller, and one for each of the eight queues.
They are placed together near the root of the ``core_clk`` tree, each with
its enable register beside it. The ring node has one more gate of the same
kind on ``ring_clk``, open while a frame or a handshake is in progress.

A valid bit enters ``wake`` only where the stage behind it can change. The
frontend's last stage wakes it only while that stage is held, since a job
that leaves at once needs no further edge. The prefetcher's training stage
wakes it only when prefetching is enabled and the region entry can train.
The scoreboard wakes on results, on queues with jobs and on a check that
waits in the second entry of an output slice, since every tag it must record
comes from one of them.

The coarse gates see the clock early, by the insertion delay below them,
while the wake logic is launched from unit registers at the leaves. The path
into ``gate_enable_q`` loses that difference and the wire from the unit to
the gate cluster (up to about 100 um, 70 ps). ``wake`` is therefore a shallow OR of
valid bits and pin registers. The path from ``gate_enable_q`` to its gate is
short and launched and captured at the root.

SRAM gates. Each SRAM wrapper gates its SRAM clocks, both of a queue SRAM
and the one of a pattern table, with an enable that is high only in a cycle
with an access, and holds the SRAM's enables low otherwise.

Fine gates. Synthesis adds fine gates to register groups that share a load
enable. Stage registers load only when their stage takes valid data, so at
quarter load a pipeline stage is clocked one cycle in four. The output
slices loaded by ``chkN_ready`` and ``pf_ready`` have late enables from the
pins, and a fine gate's clock arrives ahead of its flops' by the gate and the
subtree below it. If those gates miss timing, synthesis leaves the slice
registers ungrouped and their enables become multiplexers behind the unit's
coarse gate. The 32-bit time stamp counter is split into a 4-bit low part
and a 28-bit high part that loads when the low part wraps, which puts 28 of
its flops behind one fine gate.

A register whose reset comes ahead of its load enable cannot share a fine
gate, because it loads in every reset cycle and synthesis sees no common
enable. Queue counters and pointers, the ring register file's bases and
counters, and the scoreboard's tag vectors therefore fold the reset into the
enable and load only on reset or on a change. The queue control is split
into three groups (staging, SRAM and head), and each port's 64 tag bits into
eight groups of eight that load when one of their own tags is presented or
retired. At quarter load this keeps these groups' clocks stopped in the
cycles between demands.

Ungated flops. The flops on the free clock are the capture registers of
``dmd_valid`` and ``resN_valid``, the ``dmd_ready`` register, the
reservation register (32), the sixteen gate-enable registers, the ring
node's enable register, the synchronizers, the low part of the time stamp
and the scoreboard's error and fail event counts, which must clear without
a gated edge. The reservation counts (160 flops), the override status flop and the
front end's ``base_stale_q`` are on the free clock as well. On run r25's
layout 256 of 11,665 flops were ungated (2.2%), against the limit of 5%. Input data registers load only on
a transfer and so sit behind fine gates.

Skew. All ``core_clk`` registers and SRAM clock pins, gated or not, are
balanced to within 80 ps at every corner. The free branches are short and
need delay to match the gated ones, which pass through an ICG and a subtree.
That delay is built from ``BUFx2`` in RVT, which draws about a third of the
power of the tree builder's own balancing buffer (``BUFx4`` in LVT) for each
picosecond. The tree builder's chains are therefore taken out, and every
clock cell whose whole subtree arrives early takes delay buffers in front of
it, as high in the tree as its latest pin allows, until every pin at SS lies
within 50 ps of the latest one.
An SRAM clock pin sits below two gates, its unit's and its wrapper's, and is
balanced with the rest. A fine gate can clock registers that placement puts
far apart, such as a queue's merge candidates beside the distributor's
compare and their positions beside the queue. A leaf net with a register
more than 40 um from its driver is split at the widest gap between its
registers, with a buffer at each group, so that the clock slew at every
register stays within 60 ps at TT.

Power ratios. Standard-cell power is taken at SS from the final netlist with
extracted parasitics, with the activity of ``test=workload`` as full load.
``test=idle`` must draw at most 15% of it and ``test=quarter`` at most 40%.
In idle only the clock trunks up to the coarse gates, the ungated flops
and leakage draw power. Let f be the share of full-load power that does
not depend on load (leakage, trunk and ungated flops). If the rest scaled
with the demand rate, quarter load would draw f + 0.25 (1 - f), which is
36% at f = 15%. The 40% limit leaves four points for gates that stay open in
cycles without work, so ``wake`` has no hang-over cycles. Leakage is a large
part of f at SS. SLVT cells leak about 40 times as much as RVT and are kept
for repair, within the cap of 35% of instances, and the idle ratio limits
them further.

SRAM power. Each SRAM is taken as 2.0 mW when accessed in every cycle. The
flow's run-time copies of the SRAM Liberty files carry no internal power, so
that 2.0 mW is the whole of each SRAM's power in the power and IR reports.
SRAM power is not part of the standard-cell ratios.

Floorplan
---------

Die size. The core is a rectangle with its width 1.3 times its height, the
long side along the west-to-east data flow. An estimated 8,000 um2 of
standard cells and 3,652 um2 of macros (2 x 702.2 um2 of ``fakeram_256x64``
and 8 x 280.9 um2 of ``fakeregfile_128x64``) at 53% utilization need
21,985 um2, which gives 169.1 x 130.0 um, taken as 170 x 130 um. The first
synthesis replaces the cell estimate and sets the real size. At 32 filter
entries the netlist at RTL freeze had 72,591 cells (12,907 um2 with the
macros, runs, synthesis and filter size), which puts the outline at 53% at
a die area of 25,250 to 25,970 um2. With the quarter-load clock gating the
netlist has 71,604 cells, 11,319 flops and 336 clock gates, 12,684 um2 with
the macros' LEF outlines. The floorplan script takes the height of a core
at 53% to the nearest 8-row step and fits the width to the die's 1.3:1: a
core of 178.416 x 136.080 um in a die of 182.736 x 140.400 um (25,656
um2), at 52.2%. One step of height moves the core area by about 3.2%, so
the nearest step stays within 0.85 points of 53%. Utilization is taken on
the synthesized netlist. The scan swap later adds 0.073 um2 per flop
(SDFHx1 is 1.35 um wide and DFFHQNx1 1.08 um, in 0.27 um rows), about
880 um2 for the estimated 12,100 flops, which raises utilization to about
57% before clock and hold buffers.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - instance
     - size (um)
     - orientation
     - place
   * - P0
     - ``u_prefetcher.u_table0.u_sram``
     - 16.72 x 42.0
     - MY
     - north-west, flush with the north edge, 15 um or more from the west
       edge
   * - P1
     - ``u_prefetcher.u_table1.u_sram``
     - 16.72 x 42.0
     - MY
     - south-west, flush with the south edge, 15 um or more from the west
       edge
   * - Q0 to Q3
     - ``u_queue_0.u_ram.u_sram`` to ``u_queue_3.u_ram.u_sram``
     - 8.36 x 33.6
     - Q0 and Q2 MY, Q1 and Q3 R0
     - north row in the middle, flush with the north edge
   * - Q4 to Q7
     - ``u_queue_4.u_ram.u_sram`` to ``u_queue_7.u_ram.u_sram``
     - 8.36 x 33.6
     - Q4 and Q6 MY, Q5 and Q7 R0
     - south row in the middle, flush with the south edge

Both SRAM LEFs have all signal pins on their left edge, so R0 faces them
west and MY east. P0 and P1 face east towards the prefetcher logic. The
queue SRAMs form mirrored pairs (Q0 and Q1, Q2 and Q3, Q4 and Q5, Q6 and
Q7) whose pin edges face a shared channel. That channel holds the two
queues' staging buffers, merge candidates, head FIFOs and read-ahead logic,
and its width follows from the first synthesis. The two pairs of a row are
separated by a gap at the die's centre line. Both macro types have
east-west supply stripes on M4 that reach the grid only by crossing the
vertical M5 straps, so no macro is rotated (R0 or MY only). Macros sit flush
with the core edge, and any gap between two macros or between a macro and
the core edge is either zero or at least 14 um, because shorter rows get no
taps. Pin sides carry halos for the hold buffers that the SRAM pins need.
The floorplan script finds the macros by instance name and master.

The band between the macro rows is the logic spine, 46 um high between P0
and P1 and 62.8 um between the queue rows. From west to east it holds the
pin registers and frontend, the prefetcher, the filter, the distributor, the
queue channels, and then the scheduler, scoreboard and check output slices
against the east edge, which has no macros. The ring node and register file
sit in the south-east corner.

::

                             north edge, no pins
   +--------------------------------------------------------------------+
   |      +--+          +-+    +-+   +-+    +-+                         |
   |      |P0|          |Q|<ch>|Q|   |Q|<ch>|Q|                         |
   |      +--+          +-+    +-+   +-+    +-+                         |
   W  pins frontend  prefetcher  filter  distributor  channels  scheduler  E
   |      +--+          +-+    +-+   +-+    +-+         scoreboard      |
   |      |P1|          |Q|<ch>|Q|   |Q|<ch>|Q|               ring node |
   |      +--+          +-+    +-+   +-+    +-+                         |
   +--------------------------------------------------------------------+
          south edge: clocks and resets at the centre gap,
          ring and test pins in the east third

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - groups
     - pins
   * - west
     - demand: ``dmd_valid``, ``dmd_ready``, ``dmd_req[63:0]`` (66), prefetch:
       ``pf_valid``, ``pf_ready``, ``pf_req[55:0]`` (58), ``bank_resv[31:0]``
       (32)
     - 156
   * - east
     - for each engine N: ``chkN_valid``, ``chkN_ready``, ``chkN_job[95:0]``,
       ``resN_valid``, ``resN_data[15:0]`` (115), four engines
     - 460
   * - south
     - clocks and resets (4), ring: ``ring_in_valid``, ``ring_in_data[47:0]``,
       ``ring_out_valid``, ``ring_out_data[47:0]`` (98), test: ``scan_en``,
       ``test_mode``, ``mbist_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
       (35)
     - 137
   * - north
     - none
     - 0
   * - total
     -
     - 753

Pins on the west and east edges are on M4 and pins on the south edge on M5,
both with a 48 nm track pitch. At four tracks (0.192 um) per pin, the 460
east pins need 88 um of the 130 um edge and the 156 west pins 30 um, which
fits in the 46 um between P0 and P1. The east edge holds the four engine
groups in port order from north to south, each group's check and result pins
together. The west pins sit between P0 and P1 with the demand pins in the
middle. On the south edge the clock and reset pins sit in the centre gap of
the south queue row, so that the clock trunk runs straight up into the
spine to the coarse gates, and the ring and test pins sit in the east third
beside the ring node. The pin script places the pins by port group.

.. list-table:: Register estimate (the first synthesis replaces it)
   :header-rows: 1

   * - unit
     - flops
     - main contents
   * - ``demand_frontend``
     - 600
     - input slice, address stage, job stage, observation register
   * - staging buffers
     - 3,100
     - eight buffers of eight 48-bit entries (the queue implies the bank
       group)
   * - merge candidates
     - 1,650
     - eight queues, four levels, 43 address bits, queue position and a
       valid bit
   * - ``bank_group_queue`` (eight)
     - 1,500
     - three-entry head FIFOs, pointers, read-ahead control
   * - ``check_scheduler``
     - 900
     - output slices (4 x 2 x 96), reservations (32), time stamp (32)
   * - ``scoreboard``
     - 370
     - 4 x 64 outstanding bits, result capture, error and fail words
   * - ``delta_prefetcher``
     - 450
     - four region registers, pipeline, table clear counter
   * - ``inflight_filter``
     - 1,700
     - 32 entries of 51 bits, output slice
   * - ``control_ring``
     - 950
     - ring node (about 200, ``ring_clk``), bases, counters, crossing
       registers
   * - ``mbist_controller`` and wrappers
     - 100
     - sequencer, expected-bit delays, fail flags
   * - total
     - 12,100
     -

Power grid and IR
-----------------

M1 and M2 rails follow the rows. M5 (vertical) and M6 (horizontal) straps
connect the rails to the mesh and are spaced widely over the macros to leave
M5 to M7 tracks for the queue read paths and the check buses. M8
(horizontal) and M9 (vertical) form the main mesh and carry no signals. The
macros' M4 stripes connect to the M5 straps that cross them.

Bumps sit over the block at a 50 um pitch, VDD and VSS alternating in a
checkerboard. The block's origin is on a VDD bump site, so in block
coordinates VDD bumps are at (50i, 50j) with i + j even and VSS bumps at
i + j odd. Each rail has one bump per 5,000 um2 and no point is more than
50 um from a bump of each rail. Over a 170 x 130 um die VDD has sites at
(0, 0), (100, 0), (50, 50), (150, 50), (0, 100) and (100, 100), and VSS at
(50, 0), (150, 0), (0, 50), (100, 50), (50, 100) and (150, 100), those on
the edges being shared with neighbouring area. The M8 and M9 straps are
sized for the spacing of one rail's bumps, not of both.

The specification's limit is a static drop of 3% per rail at 1.25 times the
power of the sustained workload. Static drop is proportional to current, so
this equals 2.4% at the workload's power (16.8 mV at 0.7 V), which is the
limit that the IR check applies. At about 2 W/mm2 (estimate) the block
draws about 45 mW, 64 mA per rail at 0.7 V, or about 13 mA per bump. The IR
analysis feeds each rail on M9 at its bump sites, each bump modelled by
feed points over its pad footprint (taken as 20 x 20 um until the package
gives the figure), and runs from the floorplan stage on. The floorplan-stage
run sets the width and pitch of the M8 and M9 straps. The IR figures rest on
the abstract SRAM power and are estimates.

Scan and MBIST
--------------

Full scan uses 16 chains. Chains 0 to 14 hold the ``core_clk`` flops and
chain 15 the ``ring_clk`` flops, so no chain crosses a clock domain. With
the register estimate the core chains are about 790 flops long and chain 15
about 200, so one load takes about 7.9 us at 100 MHz. The first synthesis
sets the real lengths.

Synthesis maps all flops to DFFHQNx1 (DFFHQx4 is excluded). OpenROAD's
scan insertion (``scan_replace``) does not work with the ASAP7 library, so
after global placement a project script swaps each DFFHQNx1 for SDFHx1 and
stitches the chains in placement order. SDFHx1 has only a QN output, so a
chain inverts at every stage, and the shift simulation expects this. No
chain ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable and are open during shift. The platform's
list of cells not to use names SDF and ICG cells, so the flow removes those
two patterns from it. The shift simulation passes a pattern through every
chain of the final netlist.

The MBIST controller runs March C- (Interface, section Test modes) on all
ten SRAMs together over 256 addresses, and a queue wrapper ignores
addresses 128 and above. The controller broadcasts one operation per cycle:
read or write, address, data bit and expected bit. Each wrapper registers
the bus before its SRAM, which gives the bus a full cycle to cross the die,
delays the expected bit by its read latency, compares the whole word and
keeps a sticky fail flag, so only ten flags return. The test takes ten
operations per address, 2,560 cycles, and ``mbist_done`` rises 2,567 core
cycles after the write of ``mbist_start`` takes effect, about 2.9 us. While ``mbist_active`` is high all coarse gates are open and each
wrapper's SRAM gate follows the test's accesses. Reads and writes are never
issued in the same cycle, so a queue SRAM is not read and written at one
address together. The test is started by ``CONTROL.mbist_start`` in the
``mbist`` mode and reported in ``STATUS``. A core reset must follow the test
before functional traffic, and the table clear after that reset leaves the
pattern tables empty.

SRAM models
-----------

The platform's Verilog models do not serve. The ``fakeregfile_128x64``
model has the single-port pins of a fakeram rather than the LEF's two-clock
pins, and both models OR the write data into the old word, so a word
written over unknown or older contents reads back wrong, and a March w1,
w0, r0 reads 1. The project has its own
models of both SRAMs, with the LEF's pin names, overwrite on write and read
data registered on the read clock, used in RTL and netlist simulation alike.
They hold their output between reads. The write mask of the queue SRAM is
tied high.

The platform ships one Liberty view of each SRAM, at typical conditions.
The flow uses it at every corner with a 10% derate. Timing at the SRAM pins,
skew at their clock pins, and the power and IR figures therefore rest on
typical-only views and are estimates.

Repair margins
--------------

Setup is repaired after the tree on the placement estimate, with signal
wires at 10% more capacitance than the platform's figure, which matched
extraction at the median endpoint of a routed layout. Hold is repaired at
SS and FF with 10 ps of margin, which the routed clock tree consumes:
run r16 lost 17.5 ps of hold between global route and extraction. Hold
repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67`` in RVT),
which every other repair leaves alone. One delay cell takes the place of a
chain of buffers, which matters most on the demand and result data inputs,
whose data toggles at every load. Global
route repairs slew with a 25% margin, setup on its own parasitics, and
hold again, and detailed routing starts only at -10 ps of setup or better.
The ECO works on the extracted layout. It first mends the clock tree:
every buffer that drives a clock pin over 50 ps at TT takes the next size,
10 ps inside sign-off's limit of 60 ps, and the core clock pins are
balanced at SS to a window of 68 ps below the latest pin, which leaves
12 ps of the 80 ps skew target for the routing of the new buffers. Each
delay buffer is counted at 31 ps, its delay once routed. The ECO then
swaps threshold voltages for setup, returns every cell with more than
40 ps of setup slack to the next slower flavour to save leakage, slows cells
back for hold where setup allows it, and puts a delay buffer in front of every endpoint still under
2 ps of hold, which covers the half picosecond by which a mode's own port
references differ from the merged constraints'. No repair resizes or swaps
a clock buffer apart from the ECO's clock step. The hold stage and the ECO
end with each mode's own constraints timed at SS, TT and FF, and fail on
any negative slack there (the hold stage on hold alone).

Reservation limit ECO
---------------------

The reservation limit (Interface, section Check issue) was first made as a
functional ECO on release 1.1's final database. Release 1.2 is built by the
flow from the RTL that holds it, so the ECO is no longer part of the build
or of CI. Its RTL patch, test and model patch and scripts stay in
``eco/reservation_limit/`` and run at commit b1dbb6e, where make applies the
patches to a copy under ``build/eco/reservation_limit/``, synthesizes the
patched RTL with the release's settings, and takes release 1.1's database
through the stages below, each of which writes its own database.

Netlist. The changed and new registers are ``bank_resv_q``, the 160 count
flops, the override flop and bit 14 of the register file's response
register. Their fan-in cones are copied from the patched synthesis into a
copy of the release's final database. A cone ends at a register output,
which is found by the register's name (the synthesized flops and the
release's scan flops both drive QN), at an input port, after the port's
buffer, or at a constant, which gets a tie cell. Gates of the old cones that
drive nothing any more are removed. The new flops are scan flops of the
release's own master.

Placement. Fill cells are removed and every unchanged cell stays where it
is. Each new cell starts at the centroid of the placed pins that it
connects to and is legalized with every other cell locked, which puts the
new cells into free sites between the west pins and the scheduler.

Scan. The new flops go to the 15 core chains that pass nearest to them,
as many to each as keeps the core chains within one flop of each other, and
each chain takes its group at the link where the group adds the least wire.
The chain listing is written again for the ECO's database.

Clock. The frozen tree's leaves drive at most 20 sinks, and the new flops
would overload any of them. They get leaf buffers of their own, in groups
of at most 20 by place, under branch buffers taken from the free (ungated)
tree near the west edge. Each leaf is matched to the mean arrival of the 40
register clock pins nearest to its group, so that core skew stays within
80 ps at every corner. The five free branches that predict the smallest
miss are each measured at every branch buffer size, and the best measured
one is kept, because a far branch has a longer wire to its leaves than the
prediction assumes.

Buffering. Synthesis sized the new logic for short wires, but its cells
span the western half of the core, and the scan joins of the eastern
chains hang up to 400 um of wire on the outputs of old flops. Before
routing, the release's slew and load repair and its setup repair run on the
placement estimate, with signal wires at twice the platform's capacitance
(routed ECO nets carried 1.6 to 2.1 times the release's estimate) and the
placement stage's setup margin of 50 ps, on the new and changed nets and
the new cells only: old cells keep their size and place, old nets that
the merge left alone keep their wires, and the clock cells stay as the
clock step left them. The buffers that the repair inserts are legalized
into free sites with every old cell locked.

Routing and repair. Only nets whose pins changed are routed again, by
incremental global routing and detailed routing. On the extracted routed
layout, each net over its slew or capacitance limit whose driver is a new
cell (a count flop, whose SDFHx1 has no larger scan twin, or a new gate)
gets one buffer (``ECO_SLEW_BUFFER``, BUFx4) beside its driver that takes
all its loads, and only those nets are routed again (stage ``7_3_slew``):
routed new nets carry up to 1.7 times even the buffer step's doubled
estimate, and the release's hold step resizes only buffers and inverters
for slew. The release's ECO steps
then run unchanged on the extracted layout: clock balancing, threshold
voltage swaps for setup and leakage, slew, and hold delay cells, each mode
timed again in a fresh session at every corner. Fill, extraction, the GDS
and the hand-off views follow, all from the ECO's database.

On a routed database the detailed router can stop on a pin of a net that
the ECO did not touch (DRT-1231, no access point), when a later pass tears
up that net's old wires near a changed cell. Each routing step of the ECO
then runs again from its input database with that net's wires removed, so
that the net is routed afresh from its guides, up to six runs a step; the
pins are listed in the step's ``*_access_pins.txt`` and count among the
rerouted nets.

Sign-off. The ECO's configuration includes the same locked limits, names
the patched design, and compares the final layout with release 1.1's in
its frozen table: pins, pin order, outline, placement and clock tree kept,
with the removed cells, the new clock buffers and each start cell that a
repair step moves or resizes listed as exceptions, each with its step.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - sustained demand rate
     - at least 0.999 per cycle
     - ``test=workload``, figure ``demand_rate``
   * - sustained check rate
     - at least 3.996 per cycle
     - ``test=workload``, figure ``check_rate``
   * - first check after acceptance
     - at most 10 cycles
     - ``test=latency``, figure ``first_check_cycles``
   * - idle power
     - at most 15% of full load
     - power-ratio script, ``test=idle`` against ``test=workload``, SS
   * - quarter-load power
     - at most 40% of full load
     - power-ratio script, ``test=quarter`` against ``test=workload``, SS
   * - flops behind clock gates
     - at least 95%
     - gated-flop script on the final netlist
   * - SLVT cells
     - at most 35% of instances
     - Vt script on the final netlist
   * - ``core_clk`` skew
     - at most 80 ps over every register and SRAM clock pin, every corner
     - skew script on the final layout
   * - static IR drop
     - at most 2.4% per rail at the workload's power
     - signoff ``ir``
   * - starting utilization
     - 53%
     - floorplan check
   * - cell count
     - ceiling of 96,000 planned cells
     - signoff ``size``

Known risks
-----------

#. The queue read paths and the check buses cross the macro rows and compete
   with the grid straps for M5 to M7.
#. The coarse gates meet an early clock at 900 MHz while the gated trunks
   must still hold 80 ps of skew.
#. The 2.4% IR limit at about 2 W/mm2 with one bump per rail every
   5,000 um2.
#. The SRAM views have typical timing only and carry a 10% derate, so every
   figure that depends on them is an estimate.
#. The quarter-load ratio has about four points of margin if the fixed share
   reaches the idle limit.
#. Staging buffers, merge candidates and the filter hold over half of the
   estimated flops. If the first synthesis is well above the cell estimate,
   the staging depth can drop to six (hold rate 1.8e-4).
#. The tag pools assume an engine round trip of at most 60 core cycles.
