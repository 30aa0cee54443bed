Model checking
==============

The ordering rules of the slice are checked in two Murphi models before the
issue scheduler and the context pipeline are written. The message model covers
tags, chunks, per-QP order with out-of-order completions, fences against
retires, the error rule and the slice reset. The context pipeline model covers
the read-modify-write of the context SRAM cycle by cycle, with the poll slots,
the chunk pool, the waiting queue pairs and the resident entries. Both are
checked with Rumur, which turns a model into a C verifier.

``make model`` builds and runs the three checks below (the message model in
two configurations) with two threads each, and fails if a verifier reports an
error, finds no result in its log or runs for more than 300 s.
``make model_mutants`` runs the mutants of the last section, each of which
must be rejected with its own message. Neither runs in CI.

Message model
-------------

The model holds one slice, the top's request arbiter, tag table, WQE merge and
retire router, the host and the transmit pipeline. Every rule is one message
or one step of a unit, taken whole:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - rule
     - what it does
   * - post
     - software writes WQE ``i`` into ring slot ``i mod 4`` and moves the
       producer index; a slot is written again only after its WQE has left
   * - poll request
     - the slice takes a free poll slot and a request place for an enabled
       queue pair without a poll outstanding
   * - read request
     - a prefetch advance takes a free chunk below ``CHUNK_CAP`` and a
       request place, reads up to ``4 - i mod 4`` WQEs from the fetch index
       and links the chunk to the queue pair's list
   * - forward request
     - the arbiter takes the oldest request and writes the tag table
   * - WQE beat, error beat, poll beat
     - the host answers any outstanding tag: one line of a WQE read in any
       order, interleaved across tags, an error beat with the last flag at any
       point, or a poll answer with the current producer index; the top drops
       beats of stale tags and frees a tag on its last beat
   * - pick
     - the head slot of a queue pair's first chunk goes to the merge when it
       is filled, a fenced WQE only with the unretired count at zero, a read
       only below the bound
   * - discard
     - after an error the head chunk is freed at its discard mark once its
       read is complete
   * - WQE leaves
     - the merge hands the oldest WQE to the transmit pipeline
   * - retire, route retire
     - the transmit pipeline retires 1 or 2 reads; the top lowers the stale
       count while the slice drains and the slice's count otherwise
   * - context rewrite
     - software re-enables a queue pair after a slice reset or an error,
       from the index that the transmit pipeline has seen
   * - slice reset
     - the slice loses every table; outstanding tags become stale, the reads
       and atomics out become stale retires, the top flushes the slice's
       requests and WQEs

WQE kinds are a send, a read (RDMA read or atomic) and a fenced send. A WQE
carries its ring index as data, so a WQE read from the wrong slot, a stale slot
or twice is seen when it leaves. Reading a field that the model has undefined
is an error in Rumur, which catches any use of a freed chunk, slot or tag
entry.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - parameter
     - order
     - collision
   * - queue pairs
     - 1
     - 2
   * - chunks (WQE tags), ``CHUNK_CAP``
     - 2, 2
     - 2, 2
   * - poll slots (poll tags)
     - 1
     - 1
   * - ring size, index modulus
     - 4, 8
     - 4, 8
   * - WQEs posted
     - without bound
     - 5 and 2
   * - kinds posted
     - read at 1, 3 and 6, fenced send at 2 and 4, sends elsewhere
     - sends
   * - unretired bound (15 in the design)
     - 2
     - 2
   * - request places, merge entries, retire queue
     - 2, 2, 1
     - 2, 2, 1
   * - slice reset, error completions
     - yes, yes
     - yes, yes

The order configuration has a read ahead of a fence in the same chunk and in
the next chunk, reads against the unretired bound and an index that wraps the
ring without end. The collision configuration has two queue pairs sharing the
poll slot, the chunks and the merge, with beats of both interleaved, and a tag
that passes from one queue pair to the other across a slice reset.

It checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - property
   * - ownership
     - no request is forwarded on an outstanding tag; a chunk is on exactly
       one list, of its owner; a poll slot is held exactly while its queue
       pair has a poll out; a live tag belongs to the chunk or slot that
       made it; a chunk is freed only after its tag's last beat; no beat
       reaches a chunk or slot that does not expect it
   * - data
     - every WQE that leaves is the WQE of its ring index, read from a slot
       that holds it, exactly once; the chunks of a queue pair follow its
       fetch index
   * - order
     - WQEs of a queue pair leave in ring order; a fenced WQE leaves only
       when none of the queue pair's reads and atomics is unretired; the
       slice's count never falls below the reads out; no WQE before the
       first failed one is discarded and none from it on leaves
   * - deadlock
     - from any reachable state, once software stops posting and the host
       stops failing reads, every path ends with every posted WQE out and
       every tag, chunk, request place and retire free

The drain phase is entered from any state by a rule of its own. Polls in that
phase are made only while the queue pair has unseen work, and no rule of the
phase can repeat without end, so every path ends, and the verifier reports
as a deadlock any end other than the drained state.

It leaves out the core reset, the register port, the sweep and backoff, the
resident table (every queue pair may be resident), the cache banks and their
write buffers, the other three slices, fenced reads and the latency of the
paths. A beat passes from the host through the router into the slice in one
step, and a slice reset and its context initialisation are one step.

Context pipeline model
----------------------

The model is cycle by cycle. In every cycle the pipeline makes one step, the
chunk pool may grant, and one input event arrives: software posts, a poll is
answered (with or without an error), a chunk's WQEs have all issued, a
request place comes back, a sweep visit falls due, a WQE read fails, a
register write arrives, or nothing happens.

The context SRAM is single ported. An operation reads its word in one cycle
and writes it in the next, and the next operation reads no earlier than the
cycle after that write. The model keeps this two-cycle form. The RTL since
registers the word between the read and the write, so its operations take
three cycles, one at a time; the order of reads and writes, and the
no-bypass argument, are the same. The modify step uses the side tables as they stand in the write cycle
and is the only place where poll slots, chunks, resident entries and request
places are taken by an operation. No bypass is needed, because no operation
reads a word while another one holds it. The next operation is chosen in a
cycle without a write, in this order: error update, poll completion, prefetch
advance, register write, sweep visit.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 60 40

   * - parameter
     - value
   * - queue pairs, context words
     - 2
   * - poll slots and poll completion queue entries
     - 1
   * - chunks, ``CHUNK_CAP``, resident entries
     - 1, 1, 1
   * - WQEs a chunk takes in the model
     - 1
   * - work a queue pair may have posted and not fetched
     - 1
   * - request places
     - 2

Each context word holds ``enable``, ``poll_out``, ``error``, ``waiting`` and
the work seen and not yet fetched. A ghost copy of every word is updated
in the serial order of the operations, and each operation compares the word
that it read with the ghost when it writes.

It checks that no update is lost (every operation reads the result of the one
before on its queue pair), that ``poll_out`` matches the poll slots, that
``waiting`` matches the waiting set and the grants, that a granted chunk has
its prefetch advance pending, that no queue pair holds more than
``CHUNK_CAP`` chunks or a chunk without a resident entry, that a queue pair in
error holds no place in the waiting set, and that no poll or read is made for
a queue pair that is disabled or in error. For deadlock it checks that from
every reachable state there is a path on which every enabled queue pair that
is not in error has all its work fetched and waits for nothing.

It leaves out the sweep interval and the backoff (a visit falls due at any
cycle), the 256-cycle initialisation, context reads by the register port, the
ring indices (work is a count), the poll completion queue's latency and the
issue scheduler, whose chunk frees arrive as events. The round-robin order of
the waiting queue pairs is modelled, but the check shows only that every
queue pair can be served, not that it is served in turn.

Rules fixed by the models
-------------------------

These rules are the writer's decisions where the plan or the interface was
silent, and each is a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - M1
     - A chunk is freed only after the last beat of its read has been taken,
       also when it is discarded after an error. Its tag is reused only
       after that.
   * - M2
     - A read or atomic raises its queue pair's unretired count in the cycle
       it is picked. A fenced WQE is picked only with the count at zero.
   * - M3
     - Error discard is marked in the chunk. An error beat marks its chunk
       from the first slot that it has not delivered, and marks every later
       chunk of the queue pair whole. Slots ahead of the mark issue in order.
       The head chunk is freed at its mark once its read is complete, so
       chunks are discarded in list order. The failed WQE is the earliest
       undelivered one of all the queue pair's failed reads.
   * - M4
     - A poll that completes with an error sets the error bit, clears
       ``waiting`` and stops polling and fetching. WQEs already fetched or
       in flight still issue in order.
   * - M5
     - A queue pair whose head WQE is fenced and waiting takes no further
       chunk.
   * - M6
     - While a slice drains after its reset, the arbiter takes no request
       from it, so the tag table entry of a stale tag is not written before
       its last beat. Retires for the slice are dropped against its stale
       count, which is the number of its reads and atomics that have left at
       ``wqe_*`` and not been retired when the reset begins. WQEs flushed
       from the merge are not counted.
   * - M7
     - Holding the slice's WQEs while it drains follows from M6, because no
       read is fetched until the drain ends. The model passes without it, and
       the top keeps it.
   * - M8
     - Software rewrites the context of a queue pair in error only once the
       queue pair holds no chunk and none of its WQEs waits between the slice
       and ``wqe_*``.
   * - P1
     - A context operation reads its word in one cycle and writes it in the
       next. The next operation reads no earlier than the cycle after the
       write. No bypass is used.
   * - P2
     - Operations enter the pipeline in the order error update, poll
       completion, prefetch advance, register write, sweep visit.
   * - P3
     - A poll completion that shows new work for an enabled queue pair that
       is not in error takes a chunk in its write cycle only when no queue
       pair waits, a chunk is free, the queue pair is below ``CHUNK_CAP``, it
       holds or can take a resident entry and a request place is free.
       Otherwise it records the producer index and sets ``waiting``. For a
       queue pair that is disabled or in error it records the producer index,
       fetches nothing and clears ``waiting``. The model leaves ``waiting`` of
       a disabled queue pair as it is.
   * - P4
     - A free chunk goes to the next waiting queue pair in round-robin order
       together with a resident entry, where needed, and a request place. The
       grant queues a prefetch advance. An advance that finds the queue pair
       disabled, in error, not waiting or without work gives all three back.
       An advance that leaves work behind puts the queue pair at the end of
       the waiting order.
   * - P5
     - An operation that sets the error bit (error update or failed poll)
       clears ``waiting`` and takes the queue pair out of the waiting set.
   * - P6
     - A register write to a context word keeps ``poll_out`` and
       ``waiting``, which belong to the block.
   * - P7
     - A sweep visit that finds no poll slot or request place leaves the
       context as it is, and the queue pair is polled on a later visit.

The model also passed with the chunk pool granting in the write cycles of the
pipeline (5,156,000 states, 210 s), because a grant serves only waiting queue
pairs and a poll completion takes a chunk only when none waits. The pool may
therefore grant in every cycle. The checked configuration grants only in
cycles without a write.

Counterexamples
---------------

Each counterexample below was found while the models were written, or by
removing the rule it names from the finished model. ``make model_mutants``
repeats the second kind.

.. list-table::
   :header-rows: 1
   :widths: 6 42 10 42

   * - item
     - counterexample
     - rule
     - testbench case
   * - C1
     - A read and a fenced send follow a send in one chunk. The send and the
       read are picked into the merge, the send leaves, and the fenced send
       is picked with the count still 0 because the read has not left. It
       leaves with the read unretired.
     - M2
     - ``+test=fence``: a read followed by a fenced WQE in the next slot,
       picked back to back, in the same chunk and across chunks, with
       ``wqe_ready`` low for a few cycles after the read
   * - C2
     - A poll is out on the slice's poll tag when the slice is reset. The
       queue pair is enabled again at once and polled, and the request on
       the same tag is written into the tag table while the stale read is
       outstanding.
     - M6
     - ``+test=slice_reset``: slice reset with a poll and a read outstanding,
       contexts written and enabled at once, stale completions delayed; no
       tag of the slice is reissued before its stale last beat
   * - C3
     - A read has left and is unretired when the slice is reset. The slice's
       count is 0 after the reset, so the retire for the old read would lower
       a new count and let a fenced WQE pass early.
     - M6
     - ``+test=slice_reset``: slice reset with reads unretired, retires after
       the reset, a read and a fenced WQE on the same queue pair after it is
       enabled again; ``RET_DROPS`` counts the dropped retires
   * - C4
     - WQE 0 is read on chunk 0 and WQE 1 on chunk 1. Chunk 0 fails, both
       are marked, and chunk 1 is freed before its own beat arrives, which
       then finds chunk 1 in other hands.
     - M1
     - ``+test=errors``: error completion on the earlier of two reads of one
       queue pair while the later one is outstanding, then traffic on
       another queue pair that needs the chunks
   * - C5
     - A second poll fails while a read of the queue pair is outstanding.
       Software rewrites the context from the transmit index, and the old
       chunk's WQEs would leave a second time.
     - M8
     - ``+test=errors``: poll error with a WQE read outstanding; the
       outstanding WQEs leave once, and the context is rewritten only after
       the queue pair is idle
   * - C6
     - A read of two WQEs delivers line 0 and then fails. The whole chunk is
       discarded, losing WQE 0, which comes before the failed one.
     - M3
     - ``+test=errors``: error beat after some lines of a four-line read, in
       each order of the lines; the WQEs before the first undelivered line
       leave, the rest and every later WQE do not
   * - C7
     - A waiting queue pair is granted a chunk while one request place is
       free. A sweep visit polls another queue pair and takes the place, and
       the prefetch advance finds none.
     - P4
     - ``+test=tags``: two queue pairs at minimum sweep competing for one
       free chunk with ``hreq_ready`` held low, so the request places stay
       full
   * - C8
     - A register write to the word holding ``poll_out`` clears it while the
       poll is out. The poll slot stays held with no poll recorded, and the
       completion is not expected.
     - P6
     - ``+test=regs``: context write of word 3 while a poll is outstanding
       and while the queue pair waits for a chunk; the poll completes and
       the read is made
   * - C9
     - A poll of a waiting queue pair fails. The error bit is set but the
       queue pair stays in the waiting set and would be granted a chunk.
     - P5
     - ``+test=errors``: poll error for a queue pair that waits for a chunk;
       the chunk goes to the next waiting queue pair and no read is made for
       the failed one
   * - C10
     - A queue pair is granted a chunk and then a WQE read of it fails. The
       prefetch advance ignores the error bit and makes a read.
     - P4
     - ``+test=errors``: WQE read error on a queue pair with a grant
       pending; no read follows for it
   * - C11
     - With one operation a cycle, an operation reads the word in the cycle
       in which the one before writes it, and the second update is lost.
     - P1
     - ``+test=regs``: register write to a queue pair in the cycle after its
       poll completion is taken, and a poll completion right after a prefetch
       advance; the next read of the context shows both

C7 and C9 were found in the first runs of the context pipeline model, whose
grants did not take the request place and whose failed polls left
``waiting`` set. The rest were found by removing the rule from the finished
models.

Runs
----

Rumur 2025.02.02 with ``--threads 2 --deadlock-detection stuck``, the
verifier compiled with ``cc -O2 -mcx16``. Each check was run three times, and
the times are the range of wall clock on the shared build machine. A whole
``make model`` took 5 min 47 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - states
     - rules fired
     - time
   * - message model, order
     - 381,100
     - 1,781,861
     - 6 to 7 s
   * - message model, collision
     - 4,659,992
     - 23,310,181
     - 116 to 125 s
   * - context pipeline model
     - 4,008,488
     - 23,156,520
     - 171 to 180 s

Larger configurations did not finish in 300 s and were cut to the ones above.
Earlier versions of the message model with two queue pairs carrying reads and
fences explored more than 10 million states in 300 s without an error and
without finishing, and so did the context pipeline model with two chunks and
two or three WQEs of work a queue pair.
