Specification
=============

The work-queue fetcher (WQF) fetches work queue elements (WQEs) for 1,024
fast-path queue pairs (QPs) of an RDMA NIC that uses no doorbells. It polls
the producer index of each QP in host memory, prefetches new WQEs into
on-chip caches and hands them to the transmit pipeline in per-QP order. A WQE
with the fence bit is held until the earlier RDMA reads and atomics of its QP
have retired. The NIC carries two of these blocks, one for each PCIe Gen5 x16
host link. One block moves 64 bytes a cycle at 1.0 GHz (64 GB/s), which
matches its link.

The block is built in ASAP7 as two levels. ``wqf_slice`` is a hardened
partition that serves 256 QPs. Four copies of it (``u_slice0`` to
``u_slice3``) sit on a switched rail. ``wqf_top`` is always on and holds the
host interface, the outstanding-read table, the completion router, the request
arbiter, the WQE merge, the retire router, the register port and the clamps.
``qpn[9:8]`` selects the slice and ``qpn[7:0]`` the QP inside it.

What is seen at the ports is given in the Interface chapter: port lists,
handshakes, the register map, the context word, the resets, the power
sequence, error handling and the outcome wherever two requests meet. This
chapter gives the units behind the ports, their pipelines, the budgets, the
clocking, the power intent and the floorplan. No figure in it has been
measured yet. Sizes, timing, utilization and IR drop are estimates derived
from the architecture, and the tables mark them so.

Data flow
---------

In normal operation a WQE takes these steps.

#. The poll engine of a slice visits each of its QPs once a sweep. When the
   skip count of the QP has run out, the slice sends a poll request, and the
   top reads the QP's 8-byte producer record from host memory.
#. The completion router looks up the tag of the returning beat and hands the
   beat to its slice. The context pipeline compares the producer index with
   the fetch index.
#. If there is new work, the prefetcher takes a free chunk of four cache slots
   and sends a read of up to four WQEs, tagged with the chunk number.
#. The WQE beats return in any order and are written into the slots of the
   chunk.
#. The issue scheduler picks one resident QP a cycle whose head slot is valid
   and not held by a fence, and sends that WQE to the top.
#. The WQE merge interleaves the four slices onto ``wqe_*``.
#. The transmit pipeline returns a retire message for RDMA reads and atomics
   on ``ret_*``, and the retire router passes it to the slice of the QP.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - unit
     - module
     - function
   * - poll engine
     - ``wqf_poll``
     - sweeps the 256 QPs and starts polls
   * - context pipeline
     - ``wqf_ctx``
     - read-modify-write pipeline over the 256x128 context SRAM
   * - prefetcher
     - ``wqf_prefetch``
     - chunk and tag allocation, WQE read requests, the waiting rule
   * - WQE cache
     - ``wqf_cache``
     - 128 slots of 512 bits in two banks, fills and issue reads
   * - issue scheduler
     - ``wqf_issue``
     - resident QP table, chunk lists, slot flags, unretired counts, picker

Poll engine
~~~~~~~~~~~

The poll engine visits the 256 QPs of its slice in turn, in ascending order of
local QP number, one visit each ``SWEEP_GAP`` cycles. One sweep takes
256 × 16 = 4,096 cycles at the default and minimum gap of 16. A visit is one
context operation. A visit to a QP that is enabled, not in error and has no
poll outstanding lowers a skip count above 1 by one. At 1 or 0 it sends a poll
and sets the count to 0 if a poll slot and a place in the request queue are
free. Otherwise it leaves the word as it is, and the QP is polled at a later
visit. A visit to any other QP leaves its word as it is.

An empty poll raises the backoff exponent by one, up to ``BACKOFF_CAP``, and
sets the skip count to ``2**backoff_exp`` sweeps. A poll that shows new work
sets the exponent to 0 and the skip count to 1, and the QP is polled again
one sweep later. At the default cap of 8 an idle QP is polled once in 256
sweeps (1.05 ms at the default gap). At the largest cap of 11 it is polled
once in 2,048 sweeps (8.4 ms), which the 12-bit skip count holds.

A slice has 32 poll slots (local tags 32 to 63). A slot is taken when the poll
request is queued and released when its completion leaves the poll queue for
the context pipeline. The poll queue has 32 entries (local QP and 16-bit
producer index), one for each slot. It cannot overflow, and the slice takes a
completion beat in each cycle without a ready. When the queue is empty and the
pipeline is idle, a poll completion goes straight into the pipeline, which is
the latency path.

At the minimum gap a slice starts one poll in 16 cycles, and 32 slots keep up
with a host read latency of up to 32 × 16 = 512 cycles. Beyond that, polls
wait for a slot and the effective interval stretches, but no beat is refused
and no pipeline stops.

Context pipeline
~~~~~~~~~~~~~~~~

The context of the 256 QPs is one single-ported 256x128 SRAM
(``wqf_ctx_ram``), laid out as given in Interface, Context word. An operation
is a read-modify-write over three cycles. The address is registered into the
SRAM at the first edge, the word read is registered at the second, and the new
word is computed from that register and written back at the third. The word
is registered before any decision is taken on it, to meet the clock. The
pipeline starts one operation every three cycles, and each operation reads the
result of the one before it without a bypass.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - operation
     - rate at the minimum gap
     - fields written
   * - sweep visit
     - 1/16 a cycle
     - ``skip_count``, ``poll_out``
   * - poll completion
     - 1/16 a cycle
     - ``last_pi``, ``fetch_idx``, ``backoff_exp``, ``skip_count``,
       ``poll_out``, ``waiting``
   * - prefetch advance or chunk grant to a waiting QP
     - up to 3/16 a cycle
     - ``fetch_idx``, ``waiting``
   * - error update
     - rare
     - ``error``
   * - register access
     - one a register access
     - one 32-bit word

When the pipeline can start an operation, it takes the first source that can
start, in the order error update, poll completion, chunk grant or prefetch
advance, register access, sweep visit. A poll completion or a chunk grant can
start only while a place in the request queue is free. Poll completions follow
only the rare error update, because they carry the latency path. The load is
1/16 + 1/16 + 3/16 = 0.31 operations a cycle against a capacity of 0.33, a
margin of only 6%, and reads of fewer than four WQEs raise the prefetch share.
Overlapping the read of the next operation with the write of the last one, for
a different queue pair, would give a capacity of 0.5. The prefetch figure is
that of a slice that takes the whole fill bandwidth of the block, 0.75 WQEs a
cycle in reads of four. A queue pair alone in the waiting set, with chunks
free and room under ``CHUNK_CAP``, is granted a chunk every four cycles, and
each sweep visit in between delays the next grant by two cycles, which meets
that figure. After its reset the slice writes all 256 words to zero, one a
cycle, and then raises ``stat_ready``.

A poll completion with new work makes the first read of that work in its own
operation. It compares ``last_pi`` with ``fetch_idx``, allocates the chunk and
queues the request in the cycle after the SRAM read, and the latency path
carries no second operation.

Prefetcher
~~~~~~~~~~

A read starting at fetch index ``i`` carries
``min(4 - i mod 4, last_pi - fetch_idx)`` WQEs. Ring bases are 256-byte
aligned and a ring holds a power of two of at least four WQEs. The end of a
ring is therefore a
256-byte boundary, and the same rule keeps each read inside its ring. A read
of at most 256 bytes that stays inside a 256-byte block cannot cross the 4 KB
boundary that a PCIe read request may not cross. The address is
``ring_base*256 + (i mod 2**log2_size)*64`` and the length 64 bytes a WQE.

Each read takes one free chunk of four consecutive slots, and its local tag is
the chunk number. The operation starts only when it holds the chunk, the tag
and a place in the request queue of the slice, which keeps the context pipeline
from waiting on a request credit. A QP needs a resident entry to hold chunks.
There are ``RESIDENT_QPS`` entries and 32 chunks a slice. A QP holds at most
``CHUNK_CAP`` chunks, and at most one while its head WQE waits on a fence. A
resident QP whose chunk frees while it still has work gets a prefetch advance.

New work that finds no free chunk or no free resident entry records the
producer index, sets the ``waiting`` bit of the QP and ends. A freed chunk goes
to a waiting QP before any resident QP takes another, and the waiting QPs of a
slice are served in round-robin order on two levels: among the groups of 16
QPs that hold a waiting bit, and then among the waiting QPs of the group.
Without this rule four QPs at
``CHUNK_CAP`` 8 hold all 32 chunks and take back each one that frees, and the
other QPs of the slice never get one.

WQE cache
~~~~~~~~~

The cache holds 128 slots of 512 bits in four 64x256 SRAMs
(``wqf_cache_ram``). SRAMs 0 and 1 form bank 0 (low and high halves of the
even slots) and SRAMs 2 and 3 form bank 1 (the odd slots). One bank word is
one WQE. Slot ``chunk*4 + line`` receives the beat with ``hcpl_line`` equal to
``line``, and the WQEs of a chunk alternate between the banks.

An issue read has priority over a fill in the same bank. The fill then waits
in a one-entry write buffer of that bank. A bank whose buffer is full is given
to the buffered write in the next cycle, and the picker skips heads in that
bank for that cycle. A slice receives at most one beat a cycle, and one entry
is enough for a fill never to stall. A slot becomes valid for issue only when
it is written into the SRAM, and the buffer needs no bypass.

The write buffer of a bank is clocked by every fill of that bank and not only
by the fills that it keeps. Whether a fill is kept depends on the picker's
choice in the same cycle, which reached the buffer's clock gate enable 43.0 ps
too late (run s5v), because the gate's clock pin lies about 200 ps ahead of
the leaves. The fill decode comes from the slice's input registers. A beat
loaded while the buffer's full flag stays low is never read.

The fence flag (WQE bit 8) and the read-or-atomic flag (opcode bit 4) of each
slot are taken from the fill beat into flops beside the valid bits, because
the picker needs them before the slot is read.

Issue scheduler
~~~~~~~~~~~~~~~

Each resident entry holds its QP, the head and tail of its chunk list and the
head slot. Chunks are linked in fetch-index order and only the head slot of a
QP issues, which keeps per-QP order across out-of-order and multi-beat fills.
An entry is freed as soon as its chunk list empties. ``RESIDENT_QPS`` is a
parameter (32 planned, 24 to 32 accepted) that is set at the first synthesis
to come nearest 25,000 placed cells a slice.

The count of issued reads and atomics not yet retired is kept for all 256 QPs
in an array of 4-bit counters outside the resident table. It rises in the
cycle a read or atomic is picked and falls by ``ret_count`` when a retire
arrives, both in one cycle if they meet, and not below zero. Keeping the
counts outside the table lets a QP with reads outstanding over a long round
trip leave the table. A QP whose count is 15 holds its next read or atomic.

The picker is a round-robin arbiter over all entries whose head slot is valid,
whose head is not a fenced WQE behind a nonzero count, whose head bank is not
taken by a buffered write, and for which the slice holds a WQE credit. It
picks in each cycle. The issue pipeline has three steps.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - t
     - the pick spends a credit, clears the valid bit of the slot and raises
       the count if the WQE is a read or atomic
   * - t+1
     - the slot address is registered into the bank and the SRAM reads
   * - t+2
     - the WQE is in the output register and ``wqe_valid`` is high for one
       cycle

Errors in the slice
~~~~~~~~~~~~~~~~~~~

The rule seen at the ports is given in Interface, Errors. Inside the slice a
WQE read that completes with an error status marks the lines of its chunk that
have not been delivered as failed. When a failed slot reaches the head of its
QP, that slot and all later WQEs of the QP are discarded without issue as
their fills complete. An error update sets the ``error`` bit in the context,
``stat_qp_error`` pulses for one cycle, and the chunks and the resident entry
of the QP are then freed. The WQEs ahead of the failed one leave first. A
chunk is freed only after its read has completed, and a late beat of its old
tag cannot reach it. Without the rule a failed read would hold its chunk
for ever, and four bad QPs at ``CHUNK_CAP`` 8 would stop their slice.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - request arbiter
     - ``wqf_req_arb``
     - per-slice request buffers, round-robin over the slices, tag table
       write, outstanding vector, poll addresses, ``hreq_*``
   * - tag table
     - ``wqf_tag_table``
     - 256 entries of 64 bits in two 128x64 1R1W macros
   * - completion router
     - ``wqf_cpl_router``
     - tag lookup, broadcast of the 512-bit beat with one valid a slice,
       stale and unknown beats
   * - WQE merge
     - ``wqf_wqe_merge``
     - per-slice WQE buffers, 4:1 round-robin into a two-entry output
       buffer on ``wqe_*``, unretired count of each slice
   * - retire router
     - ``wqf_ret_router``
     - ``ret_*`` into a credit-managed FIFO, routing to the slices, stale
       retires, a register stage beside each slice (``wqf_ret_stage``)
   * - register port
     - ``wqf_regs``
     - request/acknowledge front end on ``reg_clk``, crossing to ``clk``,
       register file, indirect context access
   * - clamps
     - ``wqf_clamp``
     - one AND gate a slice output bit, always on, clamp value 0

Slice boundary
~~~~~~~~~~~~~~

The ``req`` and ``wqe`` outputs of a slice are credit streams with 2 credits
each (``REQ_CREDITS``, ``WQE_CREDITS``), not valid/ready handshakes. All
slice ports are registered. A ready that is registered on both sides of the
boundary arrives several cycles late, and the sender would need a skid buffer
as deep as that loop on each stream (521 bits wide for WQEs). With credits the
buffer sits once, in the top, and a slice sends a one-cycle beat only while it
holds a credit. ``cpl`` and ``ret`` carry no back-pressure at all, because
the slice accepts a beat in each cycle.

The WQE credit loop is five cycles long.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - t
     - the slice picks a WQE and spends a credit
   * - t+1
     - cache SRAM read
   * - t+2
     - ``wqe_valid`` from the slice output register
   * - t+3
     - the WQE sits in the merge buffer of its slice
   * - t+4
     - the merge moves it to the output buffer and returns the credit
   * - t+5
     - the credit count of the slice has risen and a pick can use it

One slice alone therefore issues at most 2 WQEs in 5 cycles (0.4 a cycle).
Two slices give 0.8 a cycle, and three or more slices reach the full rate of
one WQE a cycle at ``wqe_*``. With all four slices busy the merge takes 0.25 a
cycle from each, well inside the credit bound. The request loop has the same
length, and a slice needs at most 1/16 + 3/16 = 0.25 requests a cycle against
the 0.4 that its two credits allow.

Request arbiter
~~~~~~~~~~~~~~~

Each slice has a request buffer of ``REQ_CREDITS`` entries in the top, which
also serves as the arbiter input register. The arbiter chooses among the
slices with a request in round-robin order. The winning entry returns the
credit of the slice and moves into the host request output register, which
holds until ``hreq_ready`` takes it. In the first cycle in which the request is
presented at ``hreq_*``, its tag table entry is written from that register and
its tag is marked in the 256-bit outstanding vector. ``hreq_ready`` reaches
only that register's load enable and the buffer pop, because 400 ps of its
cycle are spent outside the block.

The top forms the poll addresses as ``{DB_BASE[63:13], qpn[9:0], 3'b000}`` with
a length of 8 bytes. ``DB_BASE`` is a top register and is 8 KB aligned. The
address is then a concatenation without an adder, the slice sends no poll
address, and no copy of ``DB_BASE`` goes to the slices. The requests of a slice
that is in reset or draining are held.

Tags and the tag table
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - tag bits
     - meaning
   * - ``tag[7:6]``
     - slice
   * - ``tag[5:0]`` 0 to 31
     - WQE read, the local tag is the chunk number
   * - ``tag[5:0]`` 32 to 63
     - poll slot

The tag table has 256 entries in two ``fakeregfile_128x64`` macros behind
``wqf_tag_ram``, with ``tag[7]`` selecting the macro (slices 0 and 1 in macro
0, slices 2 and 3 in macro 1). An entry holds the slice (2 bits), the local QP
(8), the kind, poll or WQE (1), the chunk (5) and the WQE count (3), which is
19 of its 64 bits. The completion router reads one entry a cycle and the
arbiter writes one a cycle, which the 1R1W macros serve without arbitration. A
read cannot meet a write of the same entry in a legal flow, because a tag is
written only when its request leaves and the host cannot answer before that. A
beat that does meet one is on a tag that is not outstanding, and it is dropped
as unknown whatever the read returns.

Beside the macros the top keeps the 256-bit outstanding vector in flops and
one stale flag a slice. The flag is set by the reset of its slice and cleared
when the last outstanding tag of that slice is freed. The requests of the slice
are held meanwhile, and any tag of the slice that is outstanding while the flag
is set dates from before the reset.

Completion router
~~~~~~~~~~~~~~~~~

The router takes each beat into the completion input register. The next edge
reads the tag entry from the macro while the beat moves through a second
register, and the edge after that loads the broadcast register, which drives
the 512-bit data to all four slices with one valid each. ``hcpl_ready`` is high
in each cycle out of core reset, because no slice can refuse a beat.

A beat whose tag is not outstanding is dropped and counted in
``UNKNOWN_BEATS``. A beat on a stale tag is dropped and counted in
``STALE_BEATS``, and its last beat frees the tag. Every beat with a nonzero
status is counted in ``CPL_ERRORS``, stale and unknown beats included. Such a
beat on a live tag is passed to the slice, which applies the error rule. The
last beat of a tag clears its outstanding bit.

The data bus runs around the notch to the far slice (``u_slice0``). One spare
register stage is allowed on the branch toward that slice, between the
broadcast register and the slice (edge 11 of the latency budget).

WQE merge
~~~~~~~~~

Each slice has a merge buffer of ``WQE_CREDITS`` entries of 520 bits (local QP
and WQE). The merge chooses among the non-empty buffers in round-robin order,
without a bubble between slices, and loads a two-entry output buffer with
``wqe_qpn = {slice, local QP}`` and the WQE. The grant is decided a cycle
ahead, from registers, and a slice just loaded sits out the next grant.

The output buffer drives ``wqe_*``. Its entry at the read pointer is
presented, and the other entry takes the WQE that follows, so one WQE a cycle
leaves while ``wqe_ready`` is high. An entry is loaded when the buffer is
empty, or when one entry is full and the new WQE comes from another slice,
and these conditions are formed from registers alone. The grant leaves out a
slice whose WQE will still wait in the buffer in the next cycle. A slice thus
never has two WQEs in the buffer. With ``wqe_ready`` low at most three WQEs of
a slice are picked and not taken, and a WQE of a slice entering reset that is
not yet presented can be dropped. ``wqe_ready`` reaches only the two full
flags, the ``wqe_valid`` register, the read pointer and eight copies of it,
one for each 66 bits of ``wqe_qpn`` and ``wqe_data``. Each copy drives the
2:1 multiplexers of its group of output bits, and the read pointer itself
only the buffer's control. The entries load through their own clock gates.

A single output register that holds through its data input would put
``wqe_ready``, which has 550 ps of its cycle outside the block, on the hold
multiplexers of all 522 bits. That path missed setup by 106.8 ps (runs t23
and t24).

The merge also counts, for each slice, the reads and atomics (opcode bit 4)
that it has loaded into the output buffer and that have not yet been retired.
The count rises a cycle after the load and falls by ``ret_count`` for each
retire that the router passes to the slice or drops for it. A WQE that the
buffer drops on a slice reset is taken off the count again. A slice holds at
most 256 × 15 = 3,840 of them, which needs a 12-bit count.

Retire router
~~~~~~~~~~~~~

Retire messages enter a FIFO of ``RET_CREDITS`` = 8 entries. Each entry freed
returns one credit on ``ret_credit``, and no credit is returned during core
reset. The head message goes to slice ``ret_qpn[9:8]`` and lowers the
unretired count of that slice by ``ret_count``. Slices accept a retire in each
cycle, and the FIFO drains at one message a cycle.

Each slice takes its retires from a register stage of its own
(``g_slice[s].u_ret_stage``, 12 flops), which the flow places beside the
slice's ``ret_*`` pins. From the router in the left band the path to slice 3
(D) at the bottom right is far longer than the slice's 400 ps input budget,
and without the stage it missed setup by 271.5 ps in flat timing (runs s7 and
t24). The stage holds no back-pressure and changes neither the credits nor
the top's stale retire count, which are kept at the router. It adds one cycle
to the path from ``ret_*`` to the counts of a queue pair.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - loaded at the end of the cycle, for ``ret_valid`` high in cycle t
   * - t
     - retire input register
   * - t+1
     - FIFO entry
   * - t+2
     - routing register and credit register
   * - t+3
     - register stage beside the slice
   * - t+4
     - slice input register
   * - t+5
     - unretired count of the queue pair, seen by the picker from cycle t+6

A fenced WQE that the retire releases is picked in cycle t+6 at the earliest
and leaves at ``wqe_*`` in cycle t+10, which the bench's ``fence`` run shows.

Slice reset in the top
~~~~~~~~~~~~~~~~~~~~~~

When ``SLICE_RESET`` puts a slice into reset, the top marks its outstanding
tags stale, flushes its request and merge buffers to match the 2 credits a
stream that the slice holds after its reset, and moves its unretired count into
a stale retire count. While the slice is in reset, and after it until no stale
tag is left and the stale retire count is zero, the top holds its requests and
its WQEs and drops its retires. Each dropped retire lowers the stale count by
``ret_count`` and is counted in ``RET_DROPS``. ``SLICE_STATUS`` shows the slice
as draining while stale tags or stale retires are left.

The slice reuses its tags and QPs after its reset. A late beat on a reused
chunk tag would fill the chunk of another QP, and a retire from before the
reset would release a fence set after it or drive a count below zero. No WQE
of the slice leaves while stale retires are counted, and any retire that
arrives for the slice in that time belongs to the old traffic. The count is
kept per slice, not per QP, which is enough because the drop only needs to
know when the old retires are used up.

The slice follows ``SLICE_RESET`` four cycles late (see Clocks, resets and
modes) and keeps running until then. Its requests and WQEs of those cycles are
dropped, since the top flushes the slice's request and merge buffers while
``SLICE_RESET`` is set, and the WQE output buffer drops a WQE of the slice that
is not yet presented. No other port needs to be quiet in those cycles. No
credit reaches the slice after the top's buffers were flushed, completions and
retires for the slice are dropped from the first cycle of ``SLICE_RESET``, and
those already on their way reach the slice before its registers are reset.
The release is safe for the same reasons, and the slice raises ``stat_ready``
only after its context clear, 256 cycles after it leaves reset.

A core reset clears these registers of the top as well, and after it no tag is
outstanding or stale and no retire is counted. For this reason the host
controller completes or cancels its reads and the transmit pipeline drains its
retires before ``rst_n`` is released.

Register port
~~~~~~~~~~~~~

The front end on ``reg_clk`` takes an access, holds its fields and raises a
request level. The level crosses to ``clk`` through ``wqf_sync``, the core side
carries out the access on the register file and returns the read data and error
flag with a response level, which crosses back through ``wqf_sync``. The fields
hold still while the request is up, and the response and its data hold still
while the response is up, except that a core reset clears them one ``clk`` edge
after ``rst_n`` asserts. The multi-bit paths of the crossing therefore carry no
synchronizer and are bounded with ``set_max_delay`` at one ``clk`` period
(1.0 ns) in both directions.

The front end learns of a core reset from ``core_ready``, the output of a
``wqf_reset_sync`` on ``reg_clk`` whose clear is ``rst_n``
(``u_core_ready_sync`` in ``wqf_top``). ``core_ready`` falls asynchronously to
``reg_clk``, so it passes a ``wqf_sync`` of its own in the front end
(``u_core_sync``), and every flop of the front end takes one value of it at
each edge. The front end takes the read data and error flag at the edge where
it sees the response with the core out of reset, and raises ``reg_ack`` three
``reg_clk`` edges later, only if the synchronized ``core_ready`` stayed high at
each of those three edges. A core reset clears the response no earlier than
``rst_n`` asserts, and ``core_ready`` falls within the 1 ns that bounds the
reset input. If the data was taken after the clearing, the synchronizer's
first stage therefore samples ``core_ready`` low at the next edge, and the
synchronized value is low at the third edge at the latest, even after a
metastable first stage. Data taken from a response that the reset has cleared
is never acknowledged. When the synchronized ``core_ready`` falls during the
wait, the taken data is dropped, the request stays up and the core carries
the access out after its reset. Interface, Handshakes gives what the master
sees. With a two-flop synchronizer in each direction and the wait of three
edges, one access takes at least five ``reg_clk`` cycles and two ``clk``
cycles beyond the register file itself.

The register file, its reset values and the meaning of each field are given
in Interface, Register map. ``CLAMP`` and ``SLICE_RESET`` reset to 1, and each
slice comes out of core reset clamped and in reset, whatever the state of its
rail. A context access is passed over ``cfg_*`` to the context pipeline of
slice ``CTX_QPN[9:8]`` and answered over ``stat_*``. It is refused at once
when the slice is clamped, in reset or not ready, because ``stat_ack`` of a
clamped slice reaches the top as 0 and would never come.

``reg_err`` reports the failed accesses: an unmapped address, a write to a
read-only register and a refused context access. Read data alone cannot show
a failure, because 0 is a valid value of most registers.

Clamps
~~~~~~

Each slice output bit passes one ``AND2x2_ASAP7_75t_R`` in the always-on
domain before it reaches top logic, with clamp value 0. The flow may size a
clamp or change its threshold voltage, which keeps its function; the power
intent names every ``AND2`` of the kit's R, L and SL libraries as an isolation
cell. The clamps of a slice form groups of at most 66 cells (11 groups a
slice). Each group has its own copy of ``CLAMP[s]``, registered one ``clk``
cycle later, and its own enable net ``pass``, the inverse of
``scan_mode ? scan_slice_off : copy``, which drives only that group's gates.
``pass`` low isolates in every mode. The register bit and its copies are scan
flops that change with each shift cycle, so they cannot be the enable in test
mode. The power intent has one isolation strategy a group (44 in all), whose
isolation signal is the group's ``pass`` net with sense low. The clamp cells
and their enable nets have fixed instance names, because the ``func_off`` and
``shift_off`` constraints set case analysis on them. ``stat_qp_error`` is not
used at the top and has no clamp.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - slice outputs
     - bits
   * - ``req_valid``, ``req_tag``, ``req_qp``, ``req_addr``, ``req_len``
     - 88
   * - ``wqe_valid``, ``wqe_qp``, ``wqe_data``
     - 521
   * - ``stat_ack``, ``stat_rdata``, ``stat_ready``
     - 34
   * - ``scan_out``
     - 8
   * - total a slice
     - 651

The four slices need 2,604 clamp cells, about 227 µm² at 0.087 µm² each.

Ordering rules
--------------

Per-QP order across out-of-order completions, fences against retires, and the
allocation of tags and chunks are checked in two Murphi models, one of the
messages and one of the context pipeline cycle by cycle. The models, their
sizes, what they leave out and the rules that they fixed are given in the
Model checking chapter.

Poll-to-request latency
-----------------------

A poll completion that shows new work, for a QP with a free chunk and no other
traffic, must become its WQE read at ``hreq_*`` within 13 cycles (see
Interface, Throughput). The path is 11 register edges long, counted for the far
slice.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - edge
     - stage
     - level
   * - 1
     - completion input register
     - top
   * - 2
     - tag table read
     - top
   * - 3
     - route and broadcast register
     - top
   * - 4
     - slice input register
     - slice
   * - 5
     - context SRAM read, address registered into the SRAM
     - slice
   * - 6
     - context word register (new-work result, read size and address computed from the raw word)
     - slice
   * - 6a
     - new-work decision, chunk allocation
     - slice
   * - 7
     - request output register
     - slice
   * - 8
     - arbiter input register (request buffer)
     - top
   * - 9
     - arbitration, tag table write
     - top
   * - 10
     - host request output register
     - top
   * - 11
     - spare retiming stage toward the far slice, between edges 3 and 4
     - top

The beat is taken at edge 1, and the request is in the host request output
register after edge 10, or after edge 11 when the spare stage is used. That is
10 or 11 cycles after the transfer, 3 or 2 inside the bound. The table is a
budget, and an implementation may use fewer edges. Arbitration can load the
host request output register directly, with the tag table written from that
register a cycle later, which removes edge 9. The write still comes before any
completion of the tag, because the host cannot answer a request before it
leaves that register.

The RTL uses these edges with the context word registered at edge 6 and the
decision at edge 6a, and with edge 9 removed as described, which gives 10
cycles from the beat's transfer to the first cycle of the request. The context
pipeline starts one operation in three cycles, so a poll completion that
arrives just after a sweep visit has started waits up to two cycles more. The
bench's ``latency`` run measures 10 cycles on slice 3 and 12 on slice 0, where
one completion met a sweep visit started a cycle earlier, 1 cycle inside the
bound. With the spare stage toward the far slice in use, that case would
reach the bound of 13.

Two stages start at an SRAM output (edges 2 to 3 and 5 to 6). Such a stage has
1,000 ps less 30 ps of uncertainty, 240 ps of SRAM clock-to-output (218 ps in
the typical-only model with its 10% derate) and about 40 ps of flop setup,
which leaves about 690 ps, or 0.65 ns of logic and wire at the 5% late derate.
A stage that ends at an SRAM input loses the 50 ps setup of the SRAM instead.
The ``latency`` run of the testbench measures the path on slice 3 and slice 0
and prints ``FIGURE poll_to_request_cycles`` with the worse of the two.

Bandwidth and throughput
------------------------

The completion bus carries one 64-byte beat a cycle. At the minimum gap each
of the 1,024 QPs is polled once in 4,096 cycles. Polls then take
1,024 / 4,096 = 0.25 beats a cycle, and 0.75 beats a cycle (48 GB/s) remain
for WQE fills. The request port then carries 0.25 polls and 0.75 / 4 = 0.19
reads a cycle, 0.44 requests in all.

Every cache slot is held from its request until its WQE issues. A slice
therefore fills at most 128/L WQEs a cycle for a host read latency of L
cycles, and the block 512/L.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - host latency L
     - slice, 128/L
     - block, 512/L
     - sustained block fill
   * - 256 cycles
     - 0.50
     - 2.0
     - 0.75, set by the link
   * - 512 cycles
     - 0.25
     - 1.0
     - 0.75, set by the link
   * - 683 cycles
     - 0.19
     - 0.75
     - 0.75
   * - 1,024 cycles
     - 0.13
     - 0.50
     - 0.50, set by the caches

Above 683 cycles the caches and not the link bound the sustained fill rate.
One WQE a cycle at ``wqe_*`` is therefore a burst rate out of full caches, and
the testbench states the host latency that it models.

The tag split keeps polls and reads apart. Poll slots run out at a latency of
512 cycles (see Poll engine), and the 32 read tags of a slice go with its
chunks and give the same bound of 128/L. A single pool of 256 tags would be
exhausted at 256 / 0.44 = 585 cycles. A slice does not refuse beats, and
running out of tags slows requests without stopping the completion bus.

The rate at ``wqe_*`` is bounded by the credit loop between slice and merge
(see Slice boundary). It reaches one WQE a cycle when three or more slices hold
issuable WQEs.

Throughput window
~~~~~~~~~~~~~~~~~

``FIGURE wqe_per_kcycle`` is taken over 512 cycles that start with all four
caches full, polls at the minimum gap, completions saturated and ``wqe_ready``
high. The caches hold 4 × 128 = 512 WQEs, one for each cycle of the window
even if no fill returned in it, and the merge takes about 0.25 a cycle from
each slice. The bound of 1,000 WQEs a thousand cycles leaves no room for a
bubble. Each cycle of the window must put out a WQE.

Power window
~~~~~~~~~~~~

The peak workload for power is a separate window of 256 cycles. It starts with
half of the chunks valid and half requested, which is 256 WQEs ready to issue
and 256 WQE beats on their way. In each cycle of the window a completion beat
arrives and a WQE leaves, and the testbench checks both. The window is no
longer than the WQEs ready at its start or the beats in flight, and neither
issue nor completions can run dry inside it. The throughput window cannot
serve for power, because it starts with no read outstanding, and for the first
L cycles its completion bus carries only polls. The testbench prints the edges
of the power window as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns
     - the slices and all of the top but the register port front end
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - register port front end
   * - shift
     - 10 ns on ``clk`` and ``reg_clk``
     - scan shift in both domains

Setup uncertainty is 3% of each period (30 ps, 120 ps and 300 ps) and hold
uncertainty is 8 ps. Setup and hold are closed at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C) with extracted parasitics and 5% on-chip variation on cells and
nets. The SRAM macros have only a typical Liberty view (0.7 V, 25 C). They
get a 10% derate, and the timing figures that depend on them are estimates.

Each slice builds a ``clk`` tree of its own in its flow. The top tree drives
the top registers and the four slice ``clk`` pins. It balances each slice pin
with the insertion delay of the slice included, to give the registers on both
sides of a slice port about the same arrival. Port budgets count from the mean
clock arrival at the registers. A slice's functional inputs (``cpl_*``,
``ret_*``, ``cfg_*``, ``rst_n`` and the two credits) take their hold budget
partly at the top: their data must arrive at least 20 ps after the mean
arrival, in functional and shift mode alike, which the top's register, wires and repeaters give (in the flat run
of m1 these inputs of slices 1 to 3 held +45 ps or more with the slice's own
repair counted from 0), and the flat timing check holds the top to it. Scan
inputs keep a budget of 0. The ``reg_clk`` tree serves only the front end
in the bottom band.

The top's tree is built to a latency target after the tree builder has run.
Branches that arrive late move up past the builder's delay buffers, slice
pins included, whether a clock buffer stands between them or not (in run t38
slice 2's pin hung directly on five of them, and its registers stayed 49 ps
after the target), as long as the branch's latest group and every slice below
it stay at or after a floor half the tolerance before the target (in run t40's
first tree stage a branch moved on its latest group alone took slice 3 76 ps
before the other slices, and the target with it). A slice pin's floor is the
latest of the other slices less half the tolerance. The target is then the
mean register arrival of the four slices plus 10 ps. Before that, registers
more than 45 µm from their leaf buffer get a BUFx8 of their own, placed
halfway between the leaf and them, so that neither net carries the whole
wire. Early groups get BUFx4 stages until they lie within 10 ps of it. The
completion input registers behind ``u_cpl_router/u_input_gate`` are placed,
by their mean arrival, 25 ps before the target, which eases hold on their 512
inputs and keeps them inside the 50 ps port window about the mean arrival of
the top's registers; stages ahead of the gate can only delay them. On run t38
every port register but one lay within 50 ps of that mean at SS (the worst
60.2 ps). The register port is the only crossing between the two
clocks (see Register port).

Each reset pin enters a ``wqf_reset_sync`` in the domain it resets. Its two
non-scan flops assert asynchronously and release synchronously, because no
ASAP7 scan flop has an asynchronous reset, and their output is a synchronous
reset for the rest of the domain. The units of the hub (request arbiter,
completion router, retire router, register file) take the core reset from the
synchroniser. The units away from it take it through one register each
(``rst_clamp_n[c]`` for each of the twelve clamps, ``rst_ret_stage_n[s]``,
``rst_wqe_merge_n`` and ``rst_slices_n``), placed among their loads with a full
cycle to reach them, and leave reset one cycle after the hub. Taken straight
from the synchroniser, the net crossed the die through four 100 to 190 ps wire
buffers into the WQE merge's credit registers and missed setup by 271 ps on
placement estimates (run t27). No transfer reaches these units in the hub's
first cycle out of reset: every slice is clamped and in reset, and a retire
taken by the retire router reaches its retire stage a cycle later. Each slice
gets a separate ``rst_n`` from a top register on ``clk``, low while the core
reset (through ``rst_slices_n``) is active or the ``SLICE_RESET`` bit of the
slice is set. The minimum lengths given in
Interface, Resets cover the paths below with room to spare.

Inside the slice ``rst_n`` enters one register at its pin (``rst_edge_n``),
which feeds one register for each unit: ``rst_input_n`` (the input valid
registers), ``rst_ctx_n``, ``rst_poll_n``, ``rst_prefetch_n``,
``rst_queue_n`` (with the request outputs), ``rst_cache_n``, ``rst_issue_n``
and ``rst_wqe_n`` (the WQE outputs). Each of these is placed among its loads
and has a full cycle to reach them, and no register takes ``rst_n`` from the
pin in the cycle it arrives. ``rst_n`` has 400 ps of its cycle outside the
slice, and its buffer tree into the resident entries missed setup by 50.9 ps
when the entries took it from the pin (run s5v). The copies carry a keep
attribute, so that synthesis does not merge them. A slice therefore enters and
leaves reset two cycles after its ``rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - reset
     - what must pass before the last register is reset
     - cycles
   * - ``rst_n``
     - synchronizer, slice reset register, the slice's two reset registers,
       one synchronous edge in the slice
     - 6 of 16
   * - ``rst_reg_n``
     - synchronizer, one synchronous edge in the front end
     - 3 of 4
   * - ``SLICE_RESET[s]``
     - slice reset register, the slice's two reset registers, one edge in the
       slice, and the flush of the top buffers in parallel
     - 4 of 16

The 8 cycles between the release of ``SLICE_RESET`` and the clearing of
``CLAMP`` cover the release through the slice reset register and the slice's
two reset registers, 4 cycles, after which the outputs hold values driven
from the reset state. Two separate register writes are at least 5
``reg_clk`` and 2 ``clk`` cycles (22 ``clk`` cycles) apart, as given under
Register port. Software meets the rule by writing the two bits in separate
accesses.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 22 18

   * - mode
     - clocks
     - ``scan_mode``
     - ``scan_en``
     - clamp enable
     - timed at
   * - ``func``
     - ``clk`` 1.0 ns, ``reg_clk`` 4.0 ns
     - 0
     - 0
     - ``CLAMP`` register
     - top and slice
   * - ``func_off``
     - as ``func``
     - 0
     - 0
     - 1, by case analysis
     - top
   * - ``shift``
     - both 10 ns
     - 1
     - 1
     - ``scan_slice_off`` = 0
     - top and slice
   * - ``shift_off``
     - both 10 ns
     - 1
     - 1
     - ``scan_slice_off`` = 1
     - top

In the ``_off`` modes the closed clamps block the paths from the slices into
the top. The slice is timed in ``func`` and ``shift`` only, because an
unpowered slice has nothing to time.

Scan and clock gating
---------------------

All flops but the reset synchronizers are scan flops (``SDFHx1_ASAP7_75t_R``
after the swap). That cell has only a QN output. The swap inverts the logic
around it, and the chains invert at each flop. Chains stay inside one clock
domain and one power domain, are stitched by placement after global placement,
and each has a pair of ports (see Interface, Top-level ports).

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - level
     - chains
     - clock
     - flops a chain (estimate)
   * - each slice
     - 8
     - ``clk``
     - about 830
   * - top
     - 4
     - ``clk``
     - about 2,000
   * - top
     - 1
     - ``reg_clk``
     - about 100
   * - block
     - 37
     -
     -

The chain lengths follow from the flop estimates under Sizes. The longest chain
sets the shift time, about 20 µs a pattern at 100 MHz. A slice chain leaves
the slice through ``scan_out``, which passes a clamp. In ``shift_off`` the
slice chains therefore read 0, and only the five top chains shift.

Clock gates are explicit ``wqf_clock_gate`` instances (``ICGx1_ASAP7_75t_R``).
The slice gates its resident entries, the cache write buffers, the context
pipeline registers and its wide output registers, and the top gates the merge
buffers, the two entries of the WQE output buffer, the host request output
register and the broadcast register. Their test enable is ``scan_en``, which
opens them for shifting.

A resident entry's gate is open while the entry is valid and in the cycle
that allocates it. Grants, steps, fills, failures and retires reach only a
valid entry, and their decodes arrive too late in the cycle for the gate's
enable, whose clock pin lies ahead of the registers' leaves. Free entries
stay gated.

A gate's clock pin sits about 200 ps (slice) to 300 ps (top, run t8) ahead of
its registers' leaves at SS, which leaves its enable that much less of the
cycle than the registers' data. The entries of the WQE output buffer are
loaded from the merge's grant and the buffer's own flags, and ``wqe_ready``,
which arrives 550 ps into the cycle, reaches no gate. A cache write buffer's
gate opens on every fill of its bank, for the reason given under WQE cache.

Power intent
------------

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 34

   * - domain
     - contents
     - supply
     - state
   * - ``PD_AON``
     - ``wqf_top`` without the slices, the clamps included
     - ``VDD``
     - always on
   * - ``PD_SLICE``
     - ``u_slice0`` to ``u_slice3``
     - ``VDDS``
     - switched by the board regulator

Ground ``VSS`` is shared and joined in metal. There is no power switch on
chip, because the board regulator switches ``VDDS``. The four slices share the
one ``VDDS`` rail, which drops only after all four slices have been drained,
clamped and put in reset. ``CLAMP`` and ``SLICE_RESET`` are kept per
slice so that one slice can be reset and brought back while the rail stays up.
The UPF states both domains, the supplies, the isolation of the ``PD_SLICE``
outputs by the clamps already in the RTL, one strategy for each clamp group
(see Clamps), and the two power states (all on, slices off). It is written by
``upf/write_upf.py`` from a gate netlist of the RTL, which groups the slice
outputs by the enable net of their clamp. Signals from the top into an unpowered slice drive only
gate inputs and need no isolation.

The resets are given in Interface, Resets, and the top side of a slice reset
under Slice reset in the top. Because ``CLAMP`` and ``SLICE_RESET`` reset to
1, a core reset while the slice rail is off leaves the slices clamped and in
reset, and software runs the power-up sequence after each core reset. For a
powered slice that sequence only resets it once more.

The sequences are given in Interface, Power-down and power-up. Their order has
these reasons.

* ``CLAMP`` is set before ``SLICE_RESET`` on the way down, and the top sees 0
  from the slice before its outputs change. ``SLICE_RESET`` then marks its tags
  and retires stale, and it keeps the slice in reset while the rail falls and
  rises.
* On the way up ``SLICE_RESET`` is held for 16 cycles after the rail is
  stable, for the slice registers to be reset by clock edges on a good
  supply.
* ``CLAMP`` is cleared only after the reset is released, and ``stat_ready`` is
  awaited after that, because a clamped ``stat_ready`` reads 0.

A four-state simulation of the final netlists drives all slice outputs to X
while the rail is off. It must show that no top flop or output goes unknown,
also with ``rst_n`` pulsed while the rail is off, and that traffic resumes
after power-up and reset. It has not been run yet.

Floorplan
---------

The block is an L in an upright box of 406.2 × 595.9 µm (242,076 µm²), with
the top-right corner notched out for the replay buffer of the PCIe controller.
Upright is chosen because M7, the one top-level signal layer that can cross a
slice, runs vertically, and the long buses are laid out along it. The
floorplan script (``flow/wqf_top/floorplan.py``) derives every coordinate from
the slice's LEF view, the synthesized areas and netlist, the track pitches and
the straps of the grid script. The figures in this section are its output for
the slice view of run t24 and the CI flow's synthesis of the RTL after the
freeze.

The outline is held to the rules below. The floorplan check applies them to
the flow's settings and to the floorplan database, and the routed check to the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - rule
     - target
     - derived
   * - each side of the notch, as a share of the box's side in its direction
     - 45 to 55%
     - 46.0% of the width (186.9 µm), 52.5% of the height (312.7 µm)
   * - area of the notch, as a share of the box
     - 23 to 27%
     - 24.1% (58,434 µm²)
   * - height over width of the box
     - 1.5 within 0.05
     - 1.467
   * - area of the box
     - at most 250,000 µm²
     - 242,076 µm²
   * - channel between two slices
     - at most 12 µm
     - 11.48 µm beside slice 3, 11.93 µm in the column

The column of three slices, two channels and the bottom band fixes the height,
so the aspect moves only with the width. A tolerance of 0.05 is ±13 µm of
width at this height, so the width can follow the band widths and the notch
while the box keeps its shape. The box is at most as wide as a height over
width of 1.46 allows (408.1 µm), one point inside the limit, and the notch
starts at 46% of that width, one point inside its own limit so that rounding to
sites cannot take it out. The notch band takes what its wires need, and the
left band the rest. Two M7 pairs of the top grid then move the edges. The
channel beside D must hold a pair of the lattice, which puts the column at x
33.07 µm (the widest left band for which a pair falls in that channel, see
Band widths), and the notch starts 0.5 µm short of the next pair, so that the
core's edge cuts no strap. The notch then sets the width at 406.2 µm. The
notch's height is put in the middle of the range that the side and area rules
leave at that width (50.0 to 55.0%), and the hub ends at the notch.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - region
     - x, y (µm)
     - contents
   * - left band
     - x 0 to 33.07, full height
     - WQE merge and its output buffer, merge buffers and WQE clamps of slices
       0 to 2, ``wqe_*`` and ``ret_*`` pins on the long edge opposite the
       notch
   * - ``u_slice2`` (C)
     - x 33.07 to 196.69, y 80.00 to 243.62
     - R0
   * - ``u_slice1`` (B)
     - x 33.07 to 196.69, y 255.55 to 419.17
     - R0
   * - ``u_slice0`` (A)
     - x 33.07 to 196.69, y 431.10 to 594.72
     - MX, the far slice for completions
   * - bottom band
     - x 0 to 196.69, y 0 to 80.00
     - register port pins on the short bottom edge, ``wqf_regs``, the merge
       buffer of D, the WQE bus of D toward the left band
   * - ``u_slice3`` (D)
     - x 208.18 to 371.80, y 1.09 to 164.71
     - R0, the far slice for WQEs
   * - right strip
     - x 371.80 to 406.24, y 0 to 164.91
     - the host-side buses of D up to the hub
   * - hub
     - x 196.69 to 406.24, y 164.91 to 283.23
     - host ports on the notch edges, input registers, tag table at
       (311.96, 207.36) and (340.31, 207.36), router, arbiter
   * - notch band
     - x 196.69 to 219.35, y 283.23 to 595.89
     - the host-side buses of A and B down to the hub, the spare completion
       stage beside the host pins of A
   * - notch
     - x 219.35 to 406.24, y 283.23 to 595.89
     - outside the block
   * - channels
     - 11.48 µm beside D, 11.93 µm in the column
     - always-on rail; the column's channels are closed to cells at placement

A slice has its host-side pins (``cpl_``, ``req_``, ``cfg_``, ``stat_``) on
its right edge, 61.8 to 153.4 µm from its bottom in R0, and its WQE pins
(``wqe_``, ``ret_``) on its left edge, 1.0 to 75.9 µm from its bottom. With the
orientations above, the host pins of C (y 142.2 to 233.7) face the hub, all
but the lowest quarter, which faces the channel beside D. The host pins of B
(y 317.4 to 408.9) and A (y 441.4 to 532.9) face the notch band, and those of D
(y 62.9 to 154.4) face the right strip. The WQE pins of A (y 518.8 to 593.7),
B (y 256.6 to 331.5) and C (y 81.0 to 155.9) face the left band, and those of D
(y 2.1 to 77.0) face the bottom band. B stands upright so that its WQE pins
face the middle of the left band, where the merge joins the buses, and all its
host pins lie above the hub. No slice needs to stand at a given distance from
another for the grid, because every grid puts its M8 and M9 straps on one
lattice of the die. No large bus runs along a channel between slices. The clamps and
the retire stages sit in the rows of the slice pins that they serve.

The merge is placed by the WQE pins of B. Its select is a chain in the order of
the slices along the band: the buffers of D and C are joined by C, the bus
comes up to B, the bus of A comes down to it, and B joins last, beside the
output buffer. One WQE bus, not two, then crosses any cut of the band. The
ports of a group are spread evenly over their span of the die's edge, on the
lanes of every other track of two layers (M4 and M6 on the left edge, M5 and
M7 on the bottom edge and on the hub's top edge), so that the registers behind
them spread along the span as well. The WQE and retire ports on the left edge
follow the order of B's pins of the same bits, not the bits' order, since the
slice's flow places its pins by its own placement: each bit of the output bus
then runs straight across the band from B's pin to its port. A port without a
pin of its own in the slice (the slice number in ``wqe_qpn`` and ``ret_qpn``,
``ret_credit``) stands beside the valid bit of its bus. In bit order, each bit
ran along the band for up to the whole span between B's pin and its port,
across B's own bus (run t29). The request port, the clock and the reset
stand on the hub's top edge left of the completions, where their wires turn
into the hub and none runs in the notch band. A and D stand on the core's top
and bottom edges with their scan pins facing the die's edge across a strip of
about 1.1 µm that holds no row, so each chain's two ports stand on that die
edge just past the end of the slice nearer the chain's pins, where its
clamp stands too. In run t38 all of A's ports stood at one end, and the chains
of the far half ran 168 µm along that strip, where no buffer fits, to 416 ps
of slew.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - ports
     - edge
     - pins a µm
     - span (µm)
   * - ``wqe_*``, ``ret_*`` (539)
     - left
     - 7.2
     - y 256.6 to 331.5, facing the WQE pins of B
   * - ``hcpl_*`` (527)
     - notch, at y 283.23
     - 4.3
     - x 282.8 to 405.2
   * - ``hreq_*``, ``clk``, ``rst_n`` (85)
     - notch, at y 283.23
     - 1.4
     - x 221.3 to 280.8
   * - ``reg_*``, ``rst_reg_n`` (82)
     - bottom
     - 0.9
     - x 104.9 to 196.7
   * - ``scan_*`` of a slice (16)
     - left for B and C, top for A, bottom for D
     - 0.8
     - B, C: 20 µm by the slice, clear of the ``wqe_*`` span; A, D: two
       groups of 8, 1 to 10.5 µm past each end of the slice
   * - top chains and test controls (13)
     - bottom
     - 0.2
     - x 35.0 to 102.9

Band widths
~~~~~~~~~~~

A band is as wide as the wires that cross it need. The supply is counted for
each layer from its track pitch, less the tracks that the top grid's straps
take, less the router's 25% reduction, which is kept as the margin for
detailed routing. A strap takes its width and one track pitch, the rails take
one M2 track in each row, and the via stacks from the rails to M5 take M3 and
M4 as much as the M5 straps take M5. A strap set given by its number of straps
(the pair in a channel, the straps over a slice's middle) takes only the place
where it stands. Where a band holds cells (merge buffers, clamps, the repair's
buffers), their pins take M2 and M3. Over a slice only M7 is free, beside the
slice grid's 19 straps (eight pairs every 21.6 µm and three on the middle
line), which take 7.1% of it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 16 20

   * - layer
     - direction
     - tracks a µm
     - taken by straps
     - left a µm
     - over a slice
   * - M2
     - horizontal
     - 25.93
     - 14.3% (rails)
     - 16.67
     -
   * - M3
     - vertical
     - 27.78
     - 6.2% (via stacks)
     - 19.54
     -
   * - M4
     - horizontal
     - 20.83
     - 6.2% (via stacks)
     - 14.65
     -
   * - M5
     - vertical
     - 20.83
     - 6.2%
     - 14.65
     -
   * - M6
     - horizontal
     - 15.63
     - 13.0%
     - 10.19
     -
   * - M7
     - vertical
     - 15.63
     - 5.6%
     - 11.06
     - 10.89

Vertical wires therefore get 45.2 tracks a µm, 25.7 over cells (M5 and M7)
and 10.9 over a slice. Horizontal wires get 41.5, 24.8 over cells. The figures
agree with the routed runs: the notch band of run t23 carried 716 wires in 20
µm (36 a µm) and routed, and that of run t8 carried about 1,074 in 20 µm (54 a
µm) and overflowed. A slice has 716 host-side signals (``cpl`` 532, ``req``
89, ``cfg`` 60, ``stat`` 35) and 534 WQE-side signals (``wqe`` 522, ``ret``
12).

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 13 15

   * - band
     - wires at the worst cut
     - tracks a µm
     - needed
     - planned
     - spare
   * - left band
     - one WQE side and the retire wires of two other slices beside B, 558,
       over cells
     - 25.7
     - 21.71 µm
     - 33.07 µm
     - 11.36 µm, set by the notch's side and the M7 pair beside D
   * - notch band
     - the nets of A and B that cross its foot, 840
     - 45.2
     - 18.58 µm
     - 22.66 µm
     - 4.08 µm, set by the next M7 pair
   * - right strip
     - the host side of D at the hub, 716
     - 45.2
     - 15.84 µm
     - 34.45 µm
     - 18.61 µm, set by the notch
   * - bottom band
     - the WQE side of D over ``wqf_regs`` and D's buffer, 534, over cells
     - 24.8
     - 21.53 µm and 4.02 µm of logic
     - 80.00 µm
     - 54.45 µm, set by the host pins of C
   * - channel beside D
     - the lowest quarter of C's host pins, 179, and one M7 pair
     - 45.2
     - 5.59 µm
     - 11.48 µm
     - 5.89 µm
   * - hub
     - the host pins of C, to 2 µm above the highest; the tag RAMs and logic
     -
     - 70.45 µm
     - 118.32 µm
     - 47.87 µm, set by the notch

The left band carries one bus at any cut because the merge's chain follows the
slices along the band. Its cells are placed beside each slice's WQE pins, and
the bus runs over them on M5 and M7. Beside B stand the merge's own logic
(select and output buffer), B's buffer and its clamps, 1,025 µm² in run t23's
synthesis, which at 50% over B's height need 12.5 µm. The two-entry output
buffer adds about 190 µm² before scan insertion (in a synthesis of the RTL that
has it), and the retire stage beside each slice 4.3 µm², which keeps them under
15 µm. M7 over the column's left edge would give 11 tracks a µm more, but the
global router closes it. Where a block's obstructions reach the layer just
below the highest routing layer, the router blocks the highest layer over
them as well, and the slice's abstract obstructs M6 over its whole area, so
M7 has no capacity over any slice (runs t29 to t34). The band's wires
therefore have only the band's own tracks, which the 33.07 µm planned still
hold (21.71 µm needed). In run t23 the
band was 46.4 µm wide, sized for three buses, and its cells still piled up in
its right 10 µm by C's pins at up to 92% (in 5 × 20 µm bins of the placed
database), which is where the router left its violations. The band's width is
therefore not what limits it there, and the cells beside the pins need to be
spread, as D's buffer is in the bottom band. The band gets every µm that the
notch band does not need, up to the widest band for which a pair of the top's
M7 lattice (every 21.6 µm from 1.73 µm past the core's edge) falls in the
channel beside D. That pair stands at x 197.21 to 198.84 µm, 0.52 µm right of
C and 9.34 µm left of D, and the grid script then adds no pair of its own
there.

The notch band carries the host sides of A and B, because all of B's host pins
lie above the hub. Its wires are counted from the synthesized netlist as the
nets that cross its foot, each once. The spare completion stage toward A (the
``far_*`` registers of ``u_cpl_router`` and ``u_far_gate``) is fixed beside
A's host pins, so the broadcast register's 531 nets that feed B feed the stage
in the same wires, and only the stage's own valid is added for A's completion
side. A and B share 59 configuration nets. This gives 840 nets (1,371 with the
stage in the hub). The request port, clock and reset do not enter the band.
It carries no cell rows along its length, since with them the same wires would
need 840 / 25.7 = 33 µm. The clamps of A's and B's host sides sit by their
pins. The band holds one M7 pair of the lattice, which is the pair of the
channel beside D, and its core edge stops 0.5 µm short of the next. At the
hub's top-left corner these wires turn right, and they need 840 / 41.5 = 20 µm
of the hub's height there, which the hub's logic should leave free.

The right strip needs 15.8 µm for D's host side, and the rest of its width is
the price of the notch's width. It holds the clamps of D's host side and room
for the hub's logic and the repair's buffers. The bottom band is set by C's
host pins, three quarters of which must face the hub. It holds ``wqf_regs``, D's merge buffer
(fixed at 36% of its area by the band's left end) and D's WQE bus. The hub
needs 70.8 µm to reach past C's host pins and holds the two tag RAMs (8.36 ×
33.6 µm each) with their halos and about 1,560 µm² of router, arbiter and
retire logic (run t23's synthesis). The notch sets it at 118.3 µm.

Slice floorplan
~~~~~~~~~~~~~~~

The slice is 163.62 µm square (see Sizes). The two cache banks stand as two
stacks of two SRAMs (33.25 × 93.6 µm a stack) with their pin edges facing a
central datapath channel. The SRAM pins all lie on one edge, on M4, and one
stack is mirrored. Completion data crosses the right stack on M5 and M6 and WQE
data crosses the left stack, because the SRAMs block M1 to M4 only. At 11.7
tracks a micron on M6, the 532 completion wires take about 45 µm of the stack
height, and the 534 WQE-side wires the same on the left. The context SRAM
(16.72 × 84 µm) sits near the host-side pins with the poll engine and the
context pipeline. The three macro widths take 83 µm of the 163.62 µm, which
leaves about 80 µm for the datapath channel and the halos.

Power grid and IR drop
----------------------

The slice grid has M1 rails and straps on M5 and M6, and macro grids join the
M4 supply pins of its SRAMs. It ends on M6, where the top lands on it. The top
grid has the rails of its own rows, straps on M5, M6 and M7, and an M8 and M9
mesh fed from a bump array at a 50 µm pitch. Over each slice a grid of its own
carries ``VDDS`` and ``VSS`` from M9 down to the slice's M6 pins, and over
each tag RAM a grid joins the RAM's M4 pins to the top's M6 and M7. M8 and M9
carry power only. M7 is also the top's highest signal layer, so its power
straps are kept few. All grids put their M8 and M9 straps on one lattice of
the die, so that the straps of a slice meet the top's in line at every
channel. There the joins carry ``VSS`` on to the top's ``VSS`` and ``VDDS``
from slice to slice, on M9 across a channel between slices one above the other
and on M8 across one between slices side by side, so that ``VDDS`` is one net
in metal.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - layer
     - top (``VDD``, ``VSS``)
     - over each slice (``VDDS``, ``VSS``)
     - over each tag RAM (``VDD``, ``VSS``)
   * - M1, M2
     - 0.018 µm rails on every row
     - the slice's own
     - none
   * - M5
     - 0.12 µm, a pair every 5.4 µm
     - the slice's own
     - 0.12 µm, a pair every 1.08 µm
   * - M6
     - 0.288 µm, a pair every 5.4 µm
     - the slice's pins, 0.288 µm, a pair every 5.4 µm
     - the top's
   * - M7
     - 0.544 µm, a pair every 21.6 µm, a pair in each channel between
       slices side by side that the lattice leaves empty, and two more
       ``VSS`` straps over the hub's corner under the notch
     - 0.544 µm, a pair every 21.6 µm from the slice's left edge, and
       ``VDDS`` on the slice's middle line with ``VSS`` 1.088 µm to either
       side
     - ``VDD`` on the RAM's middle line with ``VSS`` 1.088 µm to either side
   * - M8, M9
     - 2.0 µm, a pair every 6.0 µm
     - 2.0 µm, a pair every 6.0 µm, on the top's lattice
     - the top's

The hub's corner under the notch, by the completion port, draws about twice
the current of the rest of the hub's top edge, and its nearest ``VSS`` bumps
stand 58 and 67 µm away. Two more ``VSS`` straps on M7 stand there, at
x = 360.568 and 382.168 µm from y = 241.08 to 279.5 µm, midway between the
lattice's ``VSS`` straps and below the port's pin stubs, so that the M6
straps carry that current 5.4 µm to M7 instead of 10.8. They are added on
the routed layout by the ECO stage (``flow/wqf_top/eco_straps.tcl``).

The vias are arrays at every crossing of two straps of one net. Between M6 and
M7 the 32 nm cuts stand at a 78 nm pitch, 46 nm apart against the deck's 45
nm, which gives 4 × 7 cuts where an M7 strap crosses a slice pin. Between M7
and M8 the pitch is also 78 nm (7 × 26 cuts), and between M8 and M9 the 40 nm
cuts stand at a 114 nm pitch (17 × 18 cuts), because the default arrays break
the deck's spacing there.

Where a block's edge lies a few tens of nm from the core's edge, pdngen keeps
the piece of each cut strap between the two. Above slice 0 (its top edge at
594.720 µm, the core's at 594.810 µm) the top grid's ``VSS`` straps on M7 left
seven pieces 27 nm high, each with an M7–M8 via on it, which break two of
M7's rules: it may not bend, and a shape must be 44 nm long along the layer.
Such a piece joins nothing but the M8 strap above it. The grid step therefore
takes out every strap piece that is shorter along its layer than across it,
or narrower than the layer's minimum width, with the vias on it
(``flow/wqf_top/grid_slivers.tcl``; the cell rails and pdngen's via fill are
left alone). ``scripts/metal_shapes.py`` measures the bends, the shapes too
short along their layer and the gaps at short edges on M4 to M9, and the
line ends that face each other on one track on M1 to M3, over the whole die,
which sign-off's deck reads only in a sample of windows.

Static drop scales with current, and a slice cell sees the drop of the top
grid down to the slice M6 and the drop of the slice grid below it. The limit
of 3% at 1.25 times peak power is therefore split into 0.6% in the slice and
1.8% at the top, both at the power of the workload run, which is the peak
workload. Their sum, 2.4%, becomes 2.4 × 1.25 = 3.0% at 1.25 times peak. The
cells of the top see only the top share, 1.8 × 1.25 = 2.25% on ``VDD``. At the
0.7 V of the typical corner, where sign-off takes the power, the top's share
is 12.6 mV.

The SRAM power for IR analysis is 4 mW for each 256x128, 3 mW for each 64x256
and 2.5 mW for each 128x64 macro, which makes 16 mW a slice and 5 mW at the
top. Sign-off adds these figures to the power that each macro's Liberty gives
at the workload. The currents below are those of the workload in the sign-off
run of t23.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load
     - power
     - current at 0.7 V
     - rails
   * - each slice
     - 40.0 mW
     - 57.2 mA
     - ``VDDS``, ``VSS``
   * - each tag RAM (5.5 mW from its Liberty, 2.5 mW added)
     - 8.0 mW
     - 11.4 mA
     - ``VDD``, ``VSS``
   * - cells of the top
     - 40.1 mW
     - 57.3 mA
     - ``VDD``, ``VSS``
   * - ``VDD``, ``VDDS``, ``VSS`` in all
     - 56.1, 160.0, 216.1 mW
     - 80.1, 228.7, 308.8 mA
     -

Sizing the straps
~~~~~~~~~~~~~~~~~

Sign-off's drop analysis ties the supply pins of a block together and puts the
block's whole current at the middle of each pin. A slice's 30 M6 pins of each
net run across it, so its current enters on one line at half the slice's
width. In run t23 the nearest ``VDDS`` strap on M7 stood 6.6 µm from that line
and the nearest ``VSS`` strap 7.7 µm. At 1.32 Ω a µm of M6 pin, the 30 pins in
parallel with the straps beyond gave about 0.20 Ω, or 11 to 12 mV of the 20.9
mV that sign-off read on ``VDDS``. A ``VDDS`` strap now stands on the line and
a ``VSS`` strap 1.088 µm to either side of it (0.72 Ω a pin, 1.4 mV in all).
The pairs every 21.6 µm from the slice's edge stay, because the slice's own
sign-off feeds its grid where they cross its pins. The tag RAM is treated the
same way: in run t23 its current ran 6 µm along six M6 straps to the nearest
M7 strap (about 10 mV), and a ``VDD`` strap over its middle now takes it up
where it enters.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage of a slice's supply, each net
     - resistance
     - run t23 (estimate)
     - this grid (estimate)
   * - M6 pins from the middle line to the M7 straps
     - 1.32 Ω a µm, 30 pins
     - 11.5 mV (``VDDS``), 12.4 mV (``VSS``)
     - none (``VDDS``), 1.4 mV (``VSS``)
   * - vias from M6 to M7, 28 cuts at 8.2 Ω
     - 0.29 Ω a crossing, 30 in parallel
     - 0.6 mV
     - 0.6 mV (``VDDS``), 0.3 mV (``VSS``)
   * - M7 strap to the nearest M8 strap, at most 3 µm
     - 0.74 Ω a µm
     - 1.0 mV
     - 0.6 mV
   * - M8 and M9 mesh from the bumps
     - 1.98 Ω a square (t23), 1.20 (now)
     - 8.6 mV
     - 5.2 mV

The mesh's figure is that of a bump feeding 14.3 mA (a slice's current over
its four bumps of each net) radially into the mesh from 6 µm, where its feed
points end, to 40 µm, the radius of the 5,000 µm² that each bump of a net
serves, I × ρ / 2π × ln(40 / 6) with ρ the mesh's resistance a square. A strap
of 2.0 µm every 6.0 µm for each net is the widest that the deck allows at the
densest lattice that keeps 1.0 µm between the nets. The analysis below puts
the mesh's part at 6.7 mV on the worst slice.

Over a slice M7 has 2,557 tracks at its 64 nm pitch. Counting for each strap
its width and one track, the 19 straps take 181 of them (7.1%, from 5.9% with
the 16 straps of run t23), which leaves 2,376 tracks, or 10.9 a µm after the
router's 25% reduction. The middle group costs 29 tracks. In the top, M7 keeps
its 5.6% except for the pair in a channel between slices side by side.

Bumps
~~~~~

Bumps stand on a 50 µm array. A bump whose 16 µm pad lies wholly over a slice
feeds ``VDDS``, any other feeds ``VDD``, and ``VSS`` takes every other site in
both areas. The array is laid from the notch's inner corner, whose nearest pad
stands 1 µm inside both of the notch's edges, so that one column of pads runs
up the band beside the notch and one row along the hub's edge, where the host
ports and their registers are. Of the two ways to alternate ``VSS``, the one
that puts ``VDD`` bumps nearest the tag RAMs, the top's largest loads, is
taken. A pad across a slice's edge that stands over no strap of its net gets
no bump. Each bump feeds its net at points spaced 4 µm along the M9 straps of
that net under its pad, two or three straps of each net, and
``make top-bumps`` writes these points into ``signoff/wqf_top.power.toml``
from the floorplan.

Over a slice three columns and three rows of pads fit, unless one of them
falls within 2.4 µm of the slice's edge, and 4 or 5 of the 9 are ``VDDS``. On
run t23's floorplan the array gives 20 ``VDD``, 18 ``VDDS`` and 38 ``VSS``
bumps, on average 4.0, 12.7 and 8.1 mA a bump. Run t23's array, from a fixed
origin, gave 22, 18 and 41, but no row near the hub's edge.

Results
~~~~~~~

The figures below come from analysis p1, OpenROAD's ``analyze_power_grid`` on
run t23's floorplan, with the grid built by ``pdn.tcl`` and the post-grid
scripts, the bump feed points of ``bumps.tcl``, run t23's placed cells and the
currents above, at the kit's sheet resistances that sign-off uses (M8 and M9
at M7's 0.401 Ω a square). They are estimates, because the cells are those of
t23 and nothing was routed. The same analysis of run t23's own grid reads
above sign-off's figures for that run, so it errs on the safe side by 6 to
17%.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - net
     - run t23, sign-off
     - run t23's grid, same analysis
     - this grid, same analysis
   * - ``VDD``
     - 2.20% (15.4 mV) at tag RAM ``u_ram_high``
     - 2.39% (16.7 mV) at the hub's edge by the completion inputs, the tag
       RAM 2.37%
     - 1.41% (9.9 mV) at the hub's edge by the completion inputs, the tag
       RAMs 1.1% or less
   * - ``VDDS``
     - 2.99% (20.9 mV) at slice 1
     - 3.22% (22.5 mV) at slice 1
     - 1.16% (8.1 mV) at slice 3
   * - ``VSS``
     - 2.86% (20.0 mV) at slice 3
     - 3.03% (21.2 mV) at slice 3
     - 1.41% (9.9 mV) at the hub by the completion inputs, slice 3 1.28%

Every net is within the top's 1.8% with at least 2.7 mV (21%) to spare. The
worst ``VDD`` and ``VSS`` points lie in the 40 × 30 µm by the completion
inputs, which draw 6.8 mW (5.6 µW a µm², 13 times the top's mean), and about
half of their drop is in the mesh and half in the rails, M5 and M6 below it.
Straps of M5 every 2.7 µm in place of 5.4 µm took both to 1.2 to 1.3% in the
same analysis, but double the share of M3 to M5 that the grid takes in the
bands, so they are not used. The slice's own drop of 0.46% is figured from its
grid fed at the crossings of the 21.6 µm pairs, which stay, so it is
unchanged.

The same analysis on this section's outline, with the slices and tag RAMs
placed as in the floorplan table but no cells of the top (a floorplan built
from run t23's netlist for the purpose, analysis p2), reads ``VDD`` 1.03%
(7.2 mV) at tag RAM ``u_ram_low``, ``VDDS`` 1.11% (7.8 mV) at slice 3 and
``VSS`` 1.12% (7.9 mV) at slice 3. On run t23's floorplan the top's cells
added 0.9 mV at the tag RAMs and made the worst point 2.9 mV higher, by the
completion inputs.

The analysis leaves open the drop with the new outline's own placement and
after routing, where the cells move, and the DRC of the new via arrays, in
particular a single row of M6 to M7 cuts where a tag RAM's ``VSS`` strap ends
on a top M6 strap just below the RAM.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - slice
     - top
     - block
     - status
   * - placed cells
     - 25,000
     - 13,000
     - 113,000
     - estimate
   * - cell ceiling
     - 50,000
     - 26,000
     -
     - limit
   * - SRAM macros
     - 5
     - 2
     - 22
     - fixed
   * - macro area
     - 7,629 µm²
     - 562 µm²
     - 31,077 µm²
     - from the LEF views
   * - cell area, taps included
     - 3,300 µm²
     -
     -
     - estimate
   * - core
     - 163.62 × 163.62 µm
     - L in 406.2 × 595.9 µm
     -
     - floorplan
   * - utilization
     - 54%
     -
     -
     - target
   * - SLVT share
     - at most 35%
     - at most 35%
     -
     - limit, not measured

The macro area of a slice is one 256x128 SRAM (16.72 × 84 = 1,404 µm²) and
four 64x256 SRAMs (33.25 × 46.8 = 1,556 µm² each). Utilization counts cells,
taps and macros over the core, and the core is (7,629 + 3,300) / 0.54 =
20,240 µm², a square of 142.3 µm, at the estimate. The first synthesis gave
the larger slice of the Floorplan section, whose die is 163.62 µm square at
54%. Each µm on the slice adds about 3 µm to the height of the box. The top
area outside the slices is about 76,600 µm² of bands, hub and channels,
against about 5,300 µm² of top cells after scan insertion in the CI flow's
synthesis. The size of the top is set by its wires and not by its cells.

The storage that the units name gives a check on these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - storage
     - slice flops
     - top flops
   * - completion input, second stage and broadcast registers
     - 532
     - 1,580
   * - poll queue (32 × 24)
     - 770
     -
   * - unretired counts (256 × 4)
     - 1,020
     -
   * - slot flags, valid, fence, read or atomic, failed (128 × 4)
     - 510
     -
   * - resident entries and chunk links
     - 1,120
     -
   * - cache write buffers and WQE output register
     - 1,560
     -
   * - context pipeline, request queue and output, waiting vector, reset
       registers, other
     - 1,100
     -
   * - merge buffers (4 × 2 × 520) and output buffer (2 × 522)
     -
     - 5,220
   * - request buffers, host request register, outstanding vector
     -
     - 1,040
   * - retire FIFO, retire stages, counts, register file and crossing
     -
     - 790
   * - total (estimate)
     - about 6,600
     - about 8,600

At 0.36 µm² a scan flop, the slice flops alone take about 2,400 µm², which
leaves under 0.05 µm² for each of the other 18,400 estimated cells, less than
a NAND2xp5 (0.058 µm²). The slice cell area is therefore more likely near
4,000 µm², which gives a side of about 147 µm at 54%. At the top the flops and
the 2,608 clamps alone make about 11,200 cells, and the top is likely to reach
15,000 to 16,000 cells, inside its ceiling. The first synthesis replaces both
estimates, and ``RESIDENT_QPS`` is then set within 24 to 32.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - bound
     - derived
     - margin
   * - poll to request, far slice
     - 13 cycles
     - 10 to 12 cycles (bench ``latency``)
     - 1 cycle
   * - context pipeline load
     - 0.33 a cycle
     - 0.31 a cycle
     - 6%
   * - requests of one slice
     - 0.4 a cycle
     - 0.25 a cycle
     - 38%
   * - WQEs of one slice, four issuing
     - 0.4 a cycle
     - 0.25 a cycle
     - 38%
   * - throughput window
     - 1,000 a thousand cycles
     - 1,000
     - none
   * - left band, notch band, right strip
     - 33.07, 22.66, 34.45 µm
     - 21.71, 18.58, 15.84 µm
     - 11.36, 4.08, 18.61 µm
   * - IR drop on ``VDDS`` at 1.25 times peak
     - 3%
     - 3.0% with both shares used
     - none beyond the split
   * - IR drop on ``VDD`` at 1.25 times peak
     - 3%
     - 2.25%
     - 0.75 points
   * - slice cells
     - 50,000
     - 25,000
     - a factor of 2
   * - top cells
     - 26,000
     - 13,000 to 16,000
     - a factor of 1.6 or more

None of these figures has been measured. The runs replace them as the levels
are built.
