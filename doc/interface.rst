Interface
=========

The integrity scheduler receives demand reads from one DDR5-7200 channel's
read queue, derives the four metadata blocks that each read needs, and issues
verification jobs for them to four MAC engines. A delta prefetcher requests
counter blocks ahead of demand. Software reaches the block's registers over a
daisy-chained control ring. This page defines everything that is visible at
the ports and in the registers, and is the reference for the testbench and
the reference model.

Addresses and fields
--------------------

Physical addresses are 52 bits wide. Every address that crosses a port is a
line address, the physical address without its six offset bits
(``line = pa[51:6]``, 46 bits).

.. list-table:: Address derivation for a demand at line address ``line``
   :header-rows: 1

   * - item
     - value
   * - page ``p``
     - ``line[45:6]`` (40 bits, 4 KB pages)
   * - counter block line address (level 0)
     - ``CTR_BASE + p``
   * - level k node line address, k = 1, 2, 3
     - ``Lk_BASE + (p >> 3k)``
   * - slot of the level 0 block in its level 1 parent
     - ``p[2:0]``
   * - slot of the level k node in its parent, k = 1, 2, 3
     - ``p[3k+2:3k]``
   * - bank group of a job
     - ``node[2:0]`` of the job's node line address (physical address bits 8:6)
   * - bank within the group
     - ``node[4:3]`` (physical address bits 10:9)
   * - reservation bit of a job
     - ``bank_group * 4 + bank``

All additions are modulo 2^46. The level 4 root is held by the engines, so
every demand produces exactly four jobs, one per level 0 to 3. The bank
group and bank bit positions are the parameters ``BANK_GROUP_LSB = 0`` and
``BANK_LSB = 3`` of the line address.

Ports
-----

Every output is driven straight from a register. Every valid and data input
is captured in a register beside its pin. The ready inputs ``chkN_ready`` and
``pf_ready`` drive the load enables of two-entry output slices directly, so a
transfer takes place in exactly the cycle in which valid and ready are both
high at a rising edge of ``core_clk``.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - control ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``dmd_valid``, ``dmd_ready``, ``dmd_req``
     - in, out, in
     - 1, 1, 64
     - core_clk
     - west
     - demand reads from the read queue
   * - ``pf_valid``, ``pf_ready``, ``pf_req``
     - out, in, out
     - 1, 1, 56
     - core_clk
     - west
     - counter-block prefetch requests to the read queue
   * - ``bank_resv``
     - in
     - 32
     - core_clk
     - west
     - banks held for demand reads, bit ``group * 4 + bank``
   * - ``chkN_valid``, ``chkN_ready``, ``chkN_job`` (N = 0 to 3)
     - out, in, out
     - 1, 1, 96
     - core_clk
     - east
     - verification jobs to MAC engine N
   * - ``resN_valid``, ``resN_data`` (N = 0 to 3)
     - in, in
     - 1, 16
     - core_clk
     - east
     - results from MAC engine N; there is no ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - south
     - control ring frames from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - south
     - control ring frames to the next node
   * - ``scan_en``, ``test_mode``, ``mbist_mode``
     - in
     - 1
     - static
     - south
     - test controls; all low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - south
     - scan chains; ``scan_out`` is low until the chains are stitched

Demand request ``dmd_req``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:0
     - line address of the data line
   * - 63:46
     - controller's own request tag; ignored by this block

Prefetch request ``pf_req``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:0
     - line address of the counter block to prefetch
   * - 47:46
     - confidence of the pattern that predicted it (1 to 3)
   * - 55:48
     - prefetch sequence number, counting issued prefetches modulo 256 from 0 after reset

Check job ``chkN_job``
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:0
     - node line address
   * - 47:46
     - level (0 counter block, 1 to 3 tree nodes)
   * - 50:48
     - slot in the parent node
   * - 53:51
     - bank group
   * - 55:54
     - bank
   * - 63:56
     - tag: bits 63:62 are the port number N, bits 61:56 the index within the port's pool
   * - 95:64
     - issue time stamp: the value of the free-running 32-bit core cycle count when the job was granted;
       the count is cleared by a core reset: 0 in the cycle after the second or third ``core_clk`` edge
       after the rise of ``core_rst_n``

Result ``resN_data``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag of the job that this result retires
   * - 15:8
     - status from the engine; zero means the node verified

Demand path
-----------

``dmd_ready`` is driven from a register. It is high when the two-entry input
slice has a free entry for the next cycle, the core is out of reset,
``CONTROL.enable`` is set and ``mbist_mode`` is low. A demand is accepted at
a rising edge at which ``dmd_valid`` and ``dmd_ready`` are both high. Each
accepted demand is checked at the nodes of the bases in force at its
acceptance, so once ``enable`` has been cleared while demands are held in
the input slice, ``dmd_ready`` stays low until the cycle after those demands
have left it.

Each accepted demand produces four jobs, one per level. A job goes to the
bank-group queue of its bank group. A queue holds 128 jobs in its SRAM plus
its staging buffer and head FIFO. Jobs in one queue are issued in the order
in which they entered the queue. Jobs of different queues have no order.

Merging. Each queue keeps, for each level, the most recent job of that level
that entered the queue as a merge candidate, while that job is still in the
staging buffer or in the SRAM. A new job whose node address equals the
candidate of its level in its queue is merged: it is not queued, and the
merge counter increments. Once a candidate moves into the head FIFO it can
no longer be merged with, so a job that has been granted, or can be granted
in the current cycle, is never merged with. Whether a given job is merged
therefore depends on timing, and the following always holds:

* number of checks issued + ``MERGE_COUNT`` = 4 x number of demands accepted;
* for every accepted demand and every level, some check with that node
  address and level is presented on a check port no earlier than the cycle
  in which the demand was accepted, and no check is presented for a node
  that no accepted demand needed.

Two jobs of one demand that fall into one queue enter it in level order, 0
first. Jobs of an older demand enter a queue before jobs of a younger one.

When a queue's staging buffer cannot take the jobs of the demand at the
distribution stage, the demand pipeline holds, and ``dmd_ready`` falls once
the input slice is full. Demands are never dropped.

Latency. With an idle bank, empty queues and all engines ready, the first
check of a demand is presented on a check port at most 10 cycles after the
edge at which the demand was accepted (the figure ``first_check_cycles``).

Sustained rate. With a demand offered every cycle to random pages spread
over a large footprint, no reservations and all engines ready, the block
accepts one demand per cycle and issues four checks per cycle.

Check issue
-----------

Each cycle the scheduler grants up to four of the eight queue heads. A
queue's head is the oldest job of its head FIFO, which a job enters four
cycles after its demand's acceptance at the earliest. A head is eligible when its queue holds a job, its bank's bit is clear in the
registered reservation vector, ``mbist_mode`` is low, and a check port with
a free output-slice entry and a free tag is available. Grants rotate their
starting queue so that, while all four ports are free and the same E heads
stay eligible, each of them is granted in at least one of any two
consecutive cycles and exactly min(4, E) times in any E consecutive cycles.
Granted jobs get a tag from the pool of the port that they leave on and are
loaded into that port's output slice.

Reservations. ``bank_resv`` is sampled at every rising edge into a register
on the ungated core clock. A reservation sampled at edge n blocks every job
for that bank that would first be presented on a check port after edge
n + 1. A job that is already in an output slice is not recalled. A head
that is skipped because of its reservation counts one stall cycle
(``STALL_COUNT`` increments by one in each cycle in which at least one
otherwise eligible head is skipped for its reservation).

Reservation limit. A head that waits for its bank holds back every later job
of its queue, so a long reservation fills that queue and its staging buffer,
the demand pipeline holds and ``dmd_ready`` falls. A reservation that waited
for the block to accept a demand would then never end. While ``dmd_ready`` is
low, the controller may therefore keep each bit of ``bank_resv`` high at no
more than 16 rising edges of ``core_clk``, counted from the last edge at which
``dmd_ready`` was high, and then low until an edge at which ``dmd_ready`` is
high. The limit is twice the depth of a staging buffer, which passes one job
per cycle on while its queue's SRAM has room, so the short holds that staging
causes with ready engines end well within it. The controller may keep a bank
reserved for a read that waits at the demand port, as long as it keeps to
this limit.

The block holds the limit itself. For each bit it counts the edges at which
the bit is sampled high since the last edge at which ``dmd_ready`` was high
(the edges need not be consecutive). The value of ``dmd_ready`` at an edge is
the one that the controller sees at that edge. From the 17th such sample on,
the bit is taken as clear in the registered reservation vector, so the heads
of that bank are eligible and no stall cycle is counted for it, and
``STATUS.reservation_override`` is set at the edge of each such sample. At the
next edge at which ``dmd_ready`` is high every count returns to zero and the
pin sample is honoured again. A controller that keeps the limit sees the
same behaviour at every port and register, cycle for cycle, as with a block
that does not count.

.. list-table::
   :header-rows: 1

   * - ``dmd_ready`` at edges
     - bit high at edges
     - result
   * - high at 0, low at 1 to 16, high at 17
     - 1 to 17
     - honoured at every edge, no override
   * - high at 0, low at 1 to 20
     - 1 to 20
     - honoured at 1 to 16, taken as clear at 17 to 20, override set at 17
   * - high at 0, low at 1 to 40
     - 1 to 8 and 21 to 30
     - honoured at 1 to 8 and 21 to 28, taken as clear at 29 and 30

The counts and the status bit are core-domain registers, cleared by a core
reset and kept through a ring reset. During a core reset every count is held
at zero, and counting starts at the first edge after it. Because the
controller counts from an edge before the reset, the block can then honour a
bit for longer than the limit allows the controller, never for less.
Counting does not depend on ``CONTROL.enable`` or ``mbist_mode``. While
``enable`` is clear, or while a memory test runs, ``dmd_ready`` is low, so a
bit held for more than 16 edges is taken as clear and sets the status bit
even though no demand waits. The status bit is set at that edge even while
the ring is idle and the register file's clock is stopped, and the next
STATUS read returns it. The core reset that must follow a memory test
clears it.

Which port a job leaves on, and which free tag it gets, is free. A port
whose output slice holds two jobs, or whose 64 tags are all outstanding,
gets no grant.

Results and tags
----------------

Each check port has a pool of 64 tags. A tag is outstanding from the cycle
in which its job is presented until a result with that tag is captured on
the result port of the same number. A result on ``resN`` whose tag names
another port, or names a tag of port N that is not outstanding, is a
protocol error: it retires nothing, ``PROTOCOL_ERROR_COUNT`` increments,
``STATUS.protocol_error`` is set and ``ERROR_WORD`` captures the port number
and result word, if the sticky bit was clear. A result with a non-zero
status retires its tag normally, increments ``INTEGRITY_FAIL_COUNT`` and is
captured in ``LAST_FAIL``. A protocol error counts only as a protocol error,
whatever its status. Every protocol error and every integrity fail is
counted, also when several ports have one in the same cycle, and then
``ERROR_WORD`` captures the lowest-numbered of those ports and ``LAST_FAIL``
the highest-numbered.

Results are ignored while the core is in reset. Results captured at the
first three ``core_clk`` edges after the rise of ``core_rst_n`` are ignored,
and at the fourth may be. The engines share the core reset, so no result for a tag
issued before a core reset arrives after it (an integration rule).

Prefetch
--------

The prefetcher watches the counter-block page of each accepted demand. A
region is 64 consecutive counter blocks (4 KB of counter-block space):
region ``r = p >> 6``, offset ``o = p[5:0]``. The pattern table holds one
entry per region: valid, tag ``r[33:9]``, last offset, two deltas ``d1``
(the most recent) and ``d2`` (the one before), and a two-bit confidence.
Regions interleave over the two pattern-table SRAMs by ``r[0]``, indexed by
``r[8:1]``. The four most recently used entries are held in registers in
front of the table.

Training. A demand whose offset equals the entry's last offset changes
nothing but makes the entry the most recently used. Otherwise ``d = o - last`` (from -63 to 63):

* if ``d == d1``, confidence increments (saturating at 3) and the predicted
  delta is ``d``;
* else if ``d == d2``, confidence increments and the predicted delta is
  ``d1`` (an alternating pattern);
* else confidence is cleared and there is no prediction.

Then ``d2 = d1``, ``d1 = d``, ``last = o``. A prediction with confidence of
at least 1 after the update, and a target offset ``o + delta`` within 0 to
63, produces a prefetch candidate for counter-block page
``(r << 6) + o + delta``, at line address ``CTR_BASE`` plus that page. A
region that misses in the registers and in the table gets a new entry with
its offset as last offset, deltas 0 and confidence 0, and no prediction.

Table access. A demand that misses the four registers looks its region up
in the SRAM selected by ``r[0]``. The least recently used register entry is
written back to its own SRAM when it is replaced. The write-back is made in
the cycle after the miss that replaces the entry. A write-back that meets a
lookup on the same SRAM in the same cycle is dropped, so that region's
training is lost. A demand of a region accepted one or two cycles after a
demand that missed on that region is not observed. The prefetcher never holds
the demand path.

After a core reset the prefetcher writes every entry of both tables invalid,
one address per cycle in both SRAMs together, which takes 256 cycles.
Observations that arrive during these cycles are dropped.

Filter. A candidate is compared against every live entry of the in-flight
filter (``FILTER_ENTRIES``, 32), including the entry inserted in the
previous cycle. A match drops the candidate. Otherwise the candidate is
inserted, replacing the oldest entry, and loaded into the prefetch output
slice; if that slice is full, the candidate is dropped and not inserted. An
entry lives for ``FILTER_LIFETIME * 16`` to ``FILTER_LIFETIME * 16 + 15``
core cycles after its insertion. An entry keeps the lifetime in force at its
insertion. A demand whose counter-block page matches a
live entry counts one prefetch hit (``PREFETCH_HIT_COUNT``).

Prefetches are issued only while ``CONTROL.enable`` and
``CONTROL.prefetch_enable`` are set and ``mbist_mode`` is low. A prefetch
that is already in the output slice when ``CONTROL.enable`` or
``CONTROL.prefetch_enable`` is cleared is still presented. Training does not
depend on ``prefetch_enable``.

Control ring
------------

The ring is a chain of nodes, one per channel, clocked by ``ring_clk``. A
frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data: write data in a request, read data in a response (type 2) to a
       read, zero in every other response
   * - 39:32
     - register address (word address)
   * - 43:40
     - hop count: a request is for the node that receives it with a hop count of 0
   * - 45:44
     - type: 0 read request, 1 write request, 2 response, 3 error response
   * - 47:46
     - sequence number, copied from request to response

A node registers every frame on its input. A request with a non-zero hop
count is forwarded with the hop count decremented; a response is forwarded
unchanged. Forwarding takes exactly two ``ring_clk`` cycles from input to
output. A request with a hop count of 0 is taken by the node and not
forwarded. The node then performs it in the core domain and sends its
response, with the request's address and sequence number and a hop count of
0, once the four-phase handshake with the core domain has returned to
idle. Should frames for later nodes arrive while a response is ready, which
the protocol does not produce, they keep their two-cycle delay and the
response leaves in the first ring cycle in which no forwarded frame leaves. A node is therefore idle again whenever its response is on the ring.

At most one request is outstanding on the whole ring: the ring master sends
the next request only after it has received the response to the previous
one. A request frame that reaches a node while that node is still serving an
earlier request is therefore outside the protocol; the node drops it.

A write to an address that is not writable, a read of an unmapped address,
and a write to a base register while ``CONTROL.enable`` is set each get an
error response and change nothing. While the core is in reset, the node
answers each request for it with an error response without starting a
transfer. A request that the node registers at one of the first two
``ring_clk`` edges after the rise of ``core_rst_n`` may also get an error
response.

Registers
---------

Registers are 32 bits wide, in the core domain, and reset by the core
reset. Counters are 32 bits, wrap, and can be written; a ring write and an
increment in the same cycle leave the written value. Unused bits read as
zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CONTROL
     - rw
     - 0
     - bit 0 ``enable``: demands are accepted only while set; bit 1
       ``prefetch_enable``; bit 2 ``mbist_start``, writing 1 while
       ``mbist_mode`` is high starts the memory test (reads as 0)
   * - 0x01
     - STATUS
     - ro, bits 3 and 14 write 1 to clear
     - 0
     - bit 0 ``enable``; bit 1 ``mbist_done``; bit 2 ``mbist_fail``
       (any SRAM); bit 3 ``protocol_error`` (sticky); bits 13:4 fail flag
       of each SRAM (4 and 5 the pattern tables, 6 to 13 queues 0 to 7);
       bit 14 ``reservation_override`` (sticky), a reservation was taken as
       clear under the reservation limit
   * - 0x02, 0x03
     - CTR_BASE_LO, CTR_BASE_HI
     - rw while ``enable`` is clear
     - 0
     - counter-block base line address, bits 31:0 and 45:32
   * - 0x04 to 0x09
     - L1_BASE, L2_BASE, L3_BASE (LO, HI)
     - rw while ``enable`` is clear
     - 0
     - tree-level base line addresses, as CTR_BASE
   * - 0x0A
     - FILTER_LIFETIME
     - rw
     - 0x40
     - bits 7:0, filter entry lifetime in units of 16 core cycles
   * - 0x10
     - PREFETCH_HIT_COUNT
     - rw
     - 0
     - demands whose counter block matched a live filter entry
   * - 0x11
     - STALL_COUNT
     - rw
     - 0
     - cycles in which an eligible head was skipped for its reservation
   * - 0x12
     - MERGE_COUNT
     - rw
     - 0
     - jobs merged into a waiting job
   * - 0x13
     - PROTOCOL_ERROR_COUNT
     - rw
     - 0
     - results with a wrong port or a tag that was not outstanding
   * - 0x14
     - ERROR_WORD
     - ro
     - 0
     - first protocol error since the sticky bit was cleared: bits 15:0
       result word, bits 17:16 result port
   * - 0x15
     - INTEGRITY_FAIL_COUNT
     - rw
     - 0
     - results with a non-zero status
   * - 0x16
     - LAST_FAIL
     - ro
     - 0
     - last result with a non-zero status: bits 15:0 result word, bits 17:16 port
   * - 0x17
     - DEMAND_COUNT
     - rw
     - 0
     - demands accepted
   * - 0x18
     - CHECK_COUNT
     - rw
     - 0
     - checks presented (transfers on the check ports)

A sticky STATUS bit whose event comes at the edge of a write that clears it
stays set.

Base registers can be written only while ``enable`` is clear, and a core
reset clears ``enable``. After a core reset software writes the four bases
and then sets ``enable``; until then ``dmd_ready`` stays low, so no demand is
checked against a base that was lost in the reset.

Resets
------

Each reset affects only its own domain. Both are asserted asynchronously at
the port, synchronized by two flops in their own domain, and act
synchronously on the registers behind them.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 3 ``ring_clk`` cycles
     - every core-domain register returns to its reset value; ``dmd_ready``,
       ``pf_valid`` and every ``chkN_valid`` are low from the third rising
       edge after the fall until the first cycle after the rise; results
       are ignored; queued and in-flight jobs and outstanding tags are
       discarded; the ring node answers requests with error responses
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node returns to idle and drops its request and any frame in
       flight; ``ring_out_valid`` is low; ``ring_in_valid`` is ignored, and
       frames at the first two ``ring_clk`` edges after the rise are ignored,
       and at the third may be; core
       registers keep their values and a transfer that the core had started
       is completed on the core side and discarded

A core reset clears ``enable``, so after it ``dmd_ready`` rises only once
software has set ``enable``, and the first demand can be accepted at the
first rising edge at which ``dmd_ready`` is high. With both resets asserted
together, each domain behaves as above.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - behaviour
   * - func
     - 0
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - 0
     - both clock ports carry the 100 MHz shift clock; 16 chains shift
       from ``scan_in[i]`` to ``scan_out[i]``; chain 15 holds the ring
       domain's flops
   * - mbist
     - 0
     - 0
     - 1
     - ``dmd_ready`` low, no grants and no prefetches; the memory test is
       started by ``CONTROL.mbist_start`` and reported in ``STATUS``

The memory test runs one March C- sequence (up w0; up r0 w1; up r1 w0; down
r0 w1; down r1 w0; down r0) on all ten SRAMs in parallel, over 256 addresses
for the pattern tables and 128 for the queues. ``mbist_done`` rises when all
have finished, 2,567 core cycles after the write of ``mbist_start`` takes
effect. A core reset is required after a test before functional
traffic.
