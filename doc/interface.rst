Interface
=========

The work-queue fetcher is seen from outside through five port groups on two
clocks: the host read-request and completion ports, the WQE output, the retire
return, the register port and the scan ports. All of them except the register
port and scan run on ``clk``. This chapter gives what each port carries, the
handshakes, the register map, the context word and the outcome wherever two
requests meet on one address or resource. Numbers needed by a testbench are
stated once, here.

A queue pair number ``qpn[9:0]`` selects the slice with ``qpn[9:8]`` and the
queue pair inside the slice with ``qpn[7:0]``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``hreq_valid``
     - out
     - 1
     - clk
     - host read request present
   * - ``hreq_ready``
     - in
     - 1
     - clk
     - host controller takes the request
   * - ``hreq_addr``
     - out
     - 64
     - clk
     - byte address
   * - ``hreq_len``
     - out
     - 9
     - clk
     - length in bytes: 8 for a poll, 64, 128, 192 or 256 for a WQE read
   * - ``hreq_tag``
     - out
     - 8
     - clk
     - tag; ``tag[7:6]`` is the slice
   * - ``hcpl_valid``
     - in
     - 1
     - clk
     - completion beat present
   * - ``hcpl_ready``
     - out
     - 1
     - clk
     - block takes the beat; high in every cycle out of core reset
   * - ``hcpl_tag``
     - in
     - 8
     - clk
     - tag of the request that the beat answers
   * - ``hcpl_line``
     - in
     - 2
     - clk
     - 64-byte line of the request that the beat carries
   * - ``hcpl_last``
     - in
     - 1
     - clk
     - last beat of this tag
   * - ``hcpl_status``
     - in
     - 2
     - clk
     - 0 success, 1 unsupported request, 2 completer abort, 3 reserved (an error)
   * - ``hcpl_data``
     - in
     - 512
     - clk
     - one 64-byte line
   * - ``wqe_valid``
     - out
     - 1
     - clk
     - WQE present
   * - ``wqe_ready``
     - in
     - 1
     - clk
     - transmit pipeline takes the WQE
   * - ``wqe_qpn``
     - out
     - 10
     - clk
     - queue pair of the WQE
   * - ``wqe_data``
     - out
     - 512
     - clk
     - the WQE as read from host memory
   * - ``ret_valid``
     - in
     - 1
     - clk
     - retire message present (one credit spent)
   * - ``ret_qpn``
     - in
     - 10
     - clk
     - queue pair whose reads or atomics retired
   * - ``ret_count``
     - in
     - 3
     - clk
     - number retired, 1 to 7; 0 is ignored
   * - ``ret_credit``
     - out
     - 1
     - clk
     - one retire credit returned
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register access requested
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access complete, for one cycle
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - byte address, 32-bit aligned
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid with ``reg_ack``
   * - ``reg_err``
     - out
     - 1
     - reg_clk
     - the access failed, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; the clamp enable is then ``scan_slice_off``
   * - ``scan_slice_off``
     - in
     - 1
     - static
     - clamp enable in test mode
   * - ``scan_in``
     - in
     - 37
     - shift
     - chain inputs: ``[8s+7:8s]`` slice ``s``, ``[35:32]`` top on ``clk``, ``[36]`` top on ``reg_clk``
   * - ``scan_out``
     - out
     - 37
     - shift
     - chain outputs, numbered as ``scan_in``; ``[31:0]`` are 0 while ``scan_mode`` is low

Every output is driven from a register, except ``wqe_qpn`` and ``wqe_data``,
which pass one 2:1 multiplexer after the two registers of the WQE output
buffer. The input and output budgets, counted from the mean clock arrival at
the registers, are 400 ps for ``hreq_*`` and ``hcpl_*``, 550 ps for
``wqe_*``, 500 ps for ``ret_*`` and 1.8 ns for ``reg_*``.

Handshakes
~~~~~~~~~~

``hreq``, ``hcpl`` and ``wqe`` are valid/ready streams: a transfer happens on a
rising edge of ``clk`` where valid and ready are both high. Once valid is high,
the payload holds and valid stays high until the transfer. Ready may be high
without valid. ``hcpl_ready`` is low during core reset and high otherwise, so
the host controller can treat the completion port as always ready.

``wqe_ready`` is taken only into the state registers of a two-entry output
buffer: its two full flags, ``wqe_valid``, its read pointer and the copies of
the read pointer that select the output bits. The handshake is the one above.
No WQE moves while ``wqe_ready`` is low, and the transmit pipeline needs no
skid buffer of its own. ``wqe_valid`` does not depend on ``wqe_ready`` in the
same cycle. After a transfer the next WQE is presented in the following cycle
if the buffer holds one. While ``wqe_ready`` is low the presented WQE holds,
and one more WQE, always of another slice, can wait behind it. When
``wqe_ready`` rises again, the two leave in consecutive cycles. With
``wqe_ready`` high in every other cycle, one WQE leaves every two cycles.

``ret`` is credit based. After core reset the transmit pipeline holds 8 credits
(``RET_CREDITS``). Each ``ret_valid`` cycle spends one, and each cycle with
``ret_credit`` high returns one. A ``ret_valid`` without a credit is a protocol
error whose outcome is undefined. The transmit pipeline must reset its credit
count with ``rst_n``. After a core reset the transmit pipeline sends no retire
before the first cycle in which ``hcpl_ready`` is high, because a retire sent
while the retire router is still in reset is lost with its credit.

A retire with ``ret_valid`` high in cycle t lowers the unretired count of its
queue pair from cycle t+6. It passes the retire input register, the retire
queue, the routing register, a register stage beside its slice, the slice's
input register and the count. A fenced WQE that the retire releases can be
transferred at ``wqe_*`` in cycle t+10 at the earliest.

The register port is a request/acknowledge handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
all four until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one
``reg_clk`` cycle per access and carries ``reg_rdata`` and ``reg_err``. The
master may keep ``reg_req`` high in the cycle after the acknowledge to start
the next access, with new fields. ``reg_ack`` is low from the second
``reg_clk`` edge after ``rst_reg_n`` asserts until the reset ends. At the
first edge the front end's registers take either their reset or their next
state, because the synchronized reset falls asynchronously to ``reg_clk``. An
acknowledge that rose before a reset asserted stays high until the next
``reg_clk`` edge.

An access in flight when ``rst_n`` asserts is acknowledged once. If the
front end took the core's response before the reset asserted, ``reg_ack`` can
rise at one of the first three ``reg_clk`` edges after the assertion, with the
read data and error flag of that response. An access that is not acknowledged
at those edges is carried out by the core after the reset ends, on the reset
register values, and acknowledged then. ``reg_ack`` does not rise between
those three edges and the end of the core reset.

Requests
~~~~~~~~

A poll reads the 8-byte producer record of queue pair ``n`` at
``DB_BASE + 8*n``, with ``hreq_len`` 8. The host answers with one beat, line 0,
with ``hcpl_last`` high, and the producer index in ``hcpl_data[15:0]``. Bits
``[511:16]`` are ignored.

A WQE read fetches 1 to 4 consecutive WQEs of one ring, 64 bytes each. A read
never crosses the ring's end and never crosses a 256-byte address boundary,
because ring bases are 256-byte aligned and a read of WQE index ``i`` holds at
most ``4 - i mod 4`` WQEs. A WQE read therefore never crosses a 4 KB boundary.

The host answers a WQE read with one beat a WQE, ``hcpl_line`` giving its
place in the read, in any order and interleaved with other tags. ``hcpl_last``
marks the last beat sent for the tag, whichever line it carries. An error
completion is one beat with nonzero status and ``hcpl_last`` high, whose data
is ignored. Every WQE that it has not delivered is failed.

Tags
~~~~

Each slice owns 64 tags, ``tag[7:6]`` being the slice. Local tags 0 to 31 are
WQE reads, one for each cache chunk (the local tag is the chunk number), and
local tags 32 to 63 are the slice's poll slots. A tag is outstanding from the
first cycle in which its request is presented at ``hreq_*`` until its last
beat. The block never reuses an outstanding tag.

A beat whose tag is not outstanding is dropped and counted in
``UNKNOWN_BEATS``. A beat whose tag was outstanding when its slice entered
reset is stale. It is dropped and counted in ``STALE_BEATS``, and its last beat
frees the tag.

WQE format
~~~~~~~~~~

The block reads only two fields of a WQE, and passes all 64 bytes on unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - ``[7:0]``
     - opcode
     - bit 4 set marks an RDMA read or atomic (0x10 read, 0x11 compare-and-swap, 0x12 fetch-and-add)
   * - ``[8]``
     - fence
     - the WQE waits until every earlier read and atomic of its queue pair has retired

Order and fences
~~~~~~~~~~~~~~~~

WQEs of one queue pair leave the block in ring order, each exactly once, with
``wqe_qpn`` set to that queue pair. WQEs of different queue pairs can leave in
any order. A WQE with the fence bit leaves only when the count of earlier reads
and atomics of its queue pair that have left the block and not yet been retired
is zero. A retire message lowers that count by ``ret_count``. The block keeps
at most 15 unretired reads and atomics a queue pair, so the sixteenth read or
atomic waits for a retire.

A retire for a queue pair whose count is below ``ret_count`` lowers it to 0.

Throughput
~~~~~~~~~~

On cache hits the block puts out one WQE a cycle while ``wqe_ready`` is high
and at least three slices hold issuable WQEs. One slice alone issues up to two
WQEs in five cycles, which is bounded by the credits between the slice and the
WQE merge. The merge decides each grant a cycle ahead and never grants one
slice in two consecutive cycles, and the output buffer holds at most one WQE
of each slice.

A poll completion that shows new work, for a queue pair with a free chunk and
no other traffic, becomes its WQE read request at ``hreq_*`` at most 13 cycles
after the completion beat is taken at ``hcpl_*``.

Register map
------------

Registers are 32 bits at byte addresses. Unlisted addresses read 0 and set
``reg_err``, and writes to them are ignored with ``reg_err`` set. Writes to
read-only registers are ignored with ``reg_err`` set. Bits outside a
register's fields read 0 and are ignored on write. Every register resets with
``rst_n`` to the value given.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57510100
     - block identifier and version
   * - 0x004
     - ``SLICE_CTRL``
     - RW
     - 0x000000FF
     - ``[3:0]`` ``CLAMP`` for slices 0 to 3, ``[7:4]`` ``SLICE_RESET`` for slices 0 to 3
   * - 0x008
     - ``SLICE_STATUS``
     - RO
     - 0x00000000
     - ``[3:0]`` ready (context initialised, clamp open), ``[7:4]`` draining (stale tags or stale retires left)
   * - 0x00C
     - ``DB_BASE_LO``
     - RW
     - 0
     - ``[31:13]`` producer record base, bits 31 to 13; bits ``[12:0]`` read 0
   * - 0x010
     - ``DB_BASE_HI``
     - RW
     - 0
     - producer record base, bits 63 to 32
   * - 0x014
     - ``SWEEP_GAP``
     - RW
     - 16
     - ``[7:0]`` cycles between sweep visits; a value below 16 is stored as 16
   * - 0x018
     - ``CHUNK_CAP``
     - RW
     - 8
     - ``[3:0]`` chunks a queue pair may hold, 1 to 8; 0 is stored as 1 and above 8 as 8
   * - 0x01C
     - ``BACKOFF_CAP``
     - RW
     - 8
     - ``[3:0]`` largest backoff exponent, 0 to 11; above 11 is stored as 11
   * - 0x020
     - ``CTX_QPN``
     - RW
     - 0
     - ``[9:0]`` queue pair for context access
   * - 0x030 to 0x03C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - RW
     - n/a
     - word 0 to 3 of the context of ``CTX_QPN``
   * - 0x040
     - ``STALE_BEATS``
     - RO
     - 0
     - completion beats dropped as stale, saturating
   * - 0x044
     - ``UNKNOWN_BEATS``
     - RO
     - 0
     - completion beats on tags not outstanding, saturating
   * - 0x048
     - ``CPL_ERRORS``
     - RO
     - 0
     - completion beats with nonzero status, stale and unknown beats included, saturating
   * - 0x04C
     - ``RET_DROPS``
     - RO
     - 0
     - retire messages dropped while their slice is in reset or draining, ``ret_count`` 0 included, saturating

``DB_BASE`` is 8 KB aligned, so the producer record of queue pair ``n`` lies at
``{DB_BASE[63:13], n[9:0], 3'b000}``.

A context access goes to slice ``CTX_QPN[9:8]`` and takes a few tens of core
cycles. ``SLICE_STATUS`` ready, and the ready test of a context access, follow
a write of ``CLAMP`` or ``SLICE_RESET`` one ``clk`` cycle later. It completes at once with ``reg_err`` set, and has no effect, when that
slice's ``CLAMP`` or ``SLICE_RESET`` bit is set or the slice is not ready. A
context write replaces one 32-bit word, except bits 109 (``poll_out``) and
111 (``waiting``), which keep their value because the block owns them. Context writes and the block's own
context updates are applied in one order per queue pair, each seeing the result
of the one before, so a context write to a queue pair in use can be undone by
the next poll. Software changes a queue pair's ring only while its enable bit
is clear and no poll is outstanding (bit 109 clear), and its WQEs have all left.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[55:0]``
     - ``ring_base``
     - ring base address bits 63 to 8 (rings are 256-byte aligned)
   * - ``[59:56]``
     - ``log2_size``
     - ring size is ``2**log2_size`` WQEs, 2 to 15
   * - ``[75:60]``
     - ``last_pi``
     - last producer index read, free running
   * - ``[91:76]``
     - ``fetch_idx``
     - index of the next WQE to read, free running
   * - ``[95:92]``
     - ``backoff_exp``
     - backoff exponent; the poll interval is ``2**backoff_exp`` sweeps
   * - ``[107:96]``
     - ``skip_count``
     - sweeps left before the next poll
   * - ``[108]``
     - ``enable``
     - queue pair is polled and fetched. While it is clear, a poll completion
       records ``last_pi`` and fetches nothing, and ``waiting`` is cleared
   * - ``[109]``
     - ``poll_out``
     - a poll is outstanding
   * - ``[110]``
     - ``error``
     - a read of this queue pair failed; it is no longer polled or fetched
   * - ``[111]``
     - ``waiting``
     - new work found no chunk and waits for one
   * - ``[127:112]``
     - reserved
     - written as given, read back, not used

WQE ``i`` of a ring lies at ``ring_base*256 + (i mod 2**log2_size)*64``. New
work is ``last_pi - fetch_idx`` (mod 2^16), which software keeps at or below
the ring size. A slice clears every context word to zero in the 256 cycles
after its reset, then raises ready.

Slice ports
-----------

Every slice output is a register, reset to 0 with data included, and every
slice input goes to a register at the slice's edge. The slice's reset is
synchronous, from a top register. The slice takes ``rst_n`` into a register at
its pin and from there into one register for each unit. Its registers are
therefore reset at the third edge that samples ``rst_n`` low, and take their
first values out of reset at the third edge that samples it high, two cycles
later than ``rst_n`` itself.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low
   * - ``cpl_valid``
     - in
     - 1
     - routed completion beat for this slice
   * - ``cpl_tag``
     - in
     - 6
     - local tag
   * - ``cpl_qp``
     - in
     - 8
     - local queue pair, from the tag table
   * - ``cpl_line``, ``cpl_last``, ``cpl_status``, ``cpl_data``
     - in
     - 2, 1, 2, 512
     - as at ``hcpl_*``
   * - ``req_valid``
     - out
     - 1
     - read request
   * - ``req_credit``
     - in
     - 1
     - one request credit returned by the arbiter
   * - ``req_tag``
     - out
     - 6
     - local tag
   * - ``req_qp``
     - out
     - 8
     - local queue pair
   * - ``req_addr``
     - out
     - 64
     - byte address of a WQE read; ignored for a poll
   * - ``req_len``
     - out
     - 9
     - length in bytes
   * - ``wqe_valid``
     - out
     - 1
     - WQE
   * - ``wqe_credit``
     - in
     - 1
     - one WQE credit returned by the merge
   * - ``wqe_qp``, ``wqe_data``
     - out
     - 8, 512
     - local queue pair, WQE
   * - ``ret_valid``, ``ret_qp``, ``ret_count``
     - in
     - 1, 8, 3
     - retire for a local queue pair
   * - ``cfg_sweep_gap``, ``cfg_chunk_cap``, ``cfg_backoff_cap``
     - in
     - 8, 4, 4
     - the registers of the same names
   * - ``cfg_valid``
     - in
     - 1
     - context access, one cycle
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 32
     - write or read; ``{local queue pair, word}``; data
   * - ``stat_ack``
     - out
     - 1
     - context access done, one cycle
   * - ``stat_rdata``
     - out
     - 32
     - read data
   * - ``stat_ready``
     - out
     - 1
     - context initialised
   * - ``stat_qp_error``
     - out
     - 1
     - a queue pair entered error, one cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

``req`` and ``wqe`` are credit streams between slice and top. After reset the
slice holds 2 request credits and 2 WQE credits (``REQ_CREDITS``,
``WQE_CREDITS``) and sends a beat, ``valid`` high for one cycle, only while it
holds one. The top returns a credit when it frees the entry that the beat took.
A request for a poll slot carries ``req_len`` 8 and the top forms its address.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles low
     - every ``clk`` register of the top and, through their own resets, all four slices; ``CLAMP`` and ``SLICE_RESET`` come out set
   * - ``rst_reg_n``
     - 4 ``reg_clk`` cycles low
     - the register port front end on ``reg_clk``
   * - ``SLICE_RESET[s]``
     - 16 ``clk`` cycles set
     - slice ``s``, and the top's buffers and credits for it

Both pins are synchronised in their own domain, so assertion is asynchronous
and release takes effect two cycles of that clock later. The WQE merge, the
clamps, the retire stages and the slice reset register sit away from the
synchroniser and take the core reset through a register of their own, one
``clk`` cycle later in both directions, while every slice is still clamped and
in reset. A slice follows its
``SLICE_RESET`` bit four ``clk`` cycles late, in both directions, through the
top's slice reset register and the slice's own two reset registers (see Slice
ports). No port accepts a transfer while the logic behind it is in reset:
``hcpl_ready``, ``hreq_valid``, ``wqe_valid`` and ``ret_credit`` stay low
during core reset. ``reg_ack`` is low from the second ``reg_clk`` edge after
``rst_reg_n`` asserts until that reset ends, an acknowledge that rose before a
reset asserted stays high until the next ``reg_clk`` edge, and an access in
flight at a core reset is acknowledged as Handshakes gives.

A core reset alone leaves the register front end running. An access in flight
is acknowledged once, either with the response that the front end took before
``rst_n`` asserted or after the reset ends, when the core has carried it out
on the reset register values (see Handshakes). The host controller must
complete or cancel every outstanding read, and the transmit pipeline must
drain its retires and reset its credits, before ``rst_n`` is released. After
every core reset software runs the power-up sequence below.

A register port reset alone abandons the access in flight without an
acknowledge. A write in flight may or may not have taken effect. The core
domain returns its side of the crossing to idle by itself, and the port
accepts the next access once it has, within 8 ``reg_clk`` cycles of the end of
the reset. The master may raise ``reg_req`` in any cycle after the reset ends,
and the port takes the access once it is idle. Core traffic is not disturbed.

A slice reset by ``SLICE_RESET`` makes the top mark every
outstanding tag of that slice stale, flush that slice's entries in the request
arbiter and the WQE merge, and take the unretired reads and atomics that the
slice has sent out as stale. While the slice is in reset, and after it until
no stale tag and no stale retire is left, the top holds its requests and WQEs,
and drops retires for it (each lowering the stale count by ``ret_count``).
``SLICE_STATUS`` shows draining while stale tags or stale retires are left.
The slice runs on for the four cycles before its reset takes effect. Requests
and WQEs that it sends then are
dropped with the flushed entries, and a WQE of the slice that waits in the WQE
output buffer behind another slice's WQE is dropped as well. A WQE of the
slice already presented at ``wqe_*`` stays until it is taken, and a read or
atomic among such WQEs counts as stale. After its reset the slice clears its
context words in 256 cycles and then raises ready. It leaves reset with empty
context, no resident queue pair and every unretired count zero. A core reset
clears the top's tag, credit and count state altogether, which is why the host
controller and the transmit pipeline must finish their traffic before
``rst_n`` is released.

Power-down and power-up
-----------------------

The four slices share one switched rail, ``VDDS``. It is dropped only in this
order: software drains every slice's queue pairs (clears their enable bits and
waits until their WQEs have left and their reads and atomics have retired),
sets all four ``CLAMP`` bits, sets all four ``SLICE_RESET`` bits, and then the
board regulator drops the rail. While ``CLAMP[s]`` is set every output of slice
``s`` reaches the top as 0. ``CLAMP`` and ``SLICE_RESET`` of one slice may also
be used alone with the rail up, to take that slice out of service.

Power-up is the reverse: the regulator raises the rail with the ``CLAMP`` and
``SLICE_RESET`` bits set. The board tells software when the rail is stable.
Software then holds ``SLICE_RESET`` for at least 16 ``clk`` cycles more, clears
it, waits at least 8 ``clk`` cycles, clears ``CLAMP``, waits for
``SLICE_STATUS`` ready, then writes the contexts and enables queue pairs. In test mode (``scan_mode`` high) the clamp
enable is ``scan_slice_off`` for all four slices.

Errors
------

A WQE read that completes with an error status sets the queue pair's
``error`` bit. The queue pair is no longer polled or fetched. Its WQEs before
the failed one still leave in order. The failed WQE and every later WQE of the
queue pair already in the cache are discarded without leaving, as their reads
complete, and the queue pair's chunks and resident entry are then freed. The
failed WQE is the earliest WQE of the queue pair that a failed read did not
deliver. A poll that completes with an error status sets the ``error`` bit,
clears ``waiting`` and fetches nothing. WQEs already fetched or in flight
still leave in order. Software recovers the queue pair by rewriting its
context, and does so only once the queue pair holds no chunk and none of its
WQEs is still on its way to ``wqe_*``, that is after every read of the queue
pair has completed or timed out at the host controller and the transmit
pipeline has taken its last WQE.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - context word of a queue pair
     - sweep visit, poll completion, prefetch advance, error update, register access
     - applied one at a time in the context pipeline's order, each on the result of the one before; the order among them is free
   * - tag
     - a new request and an outstanding one
     - never: a tag is reused only after its last beat, or after its stale last beat
   * - chunk
     - a queue pair at ``CHUNK_CAP`` and a waiting queue pair
     - a freed chunk goes to the waiting queue pairs in round-robin order before any resident queue pair takes another
   * - cache bank
     - an issue read and a fill in the same cycle
     - the read goes first; the fill waits one cycle and is never lost, and the completion port never stalls
   * - unretired count of a queue pair
     - a read or atomic leaving and a retire in the same cycle
     - both apply
   * - fence
     - a fenced WQE and the retire that brings its count to zero
     - the WQE leaves at ``wqe_*`` at the earliest 10 cycles after the retire is taken at ``ret_*``
   * - slice
     - a context access and a clamp or slice reset
     - the access fails with ``reg_err`` and has no effect
   * - WQE output
     - WQEs of several slices
     - round-robin between slices; the order between queue pairs of different slices is free
