Verification
============

The top-level testbench, ``tb/wqf_tb.sv``, drives ``wqf_top`` at its ports
only. It models the host controller behind ``hreq_*`` and ``hcpl_*``, the
transmit pipeline behind ``wqe_*`` and ``ret_*``, and software on the register
port, and it checks every transfer against the rules of the Interface chapter
as it happens. Each WQE that leaves is compared with the WQE that the host
holds at that index of the ring, in ring order for its queue pair, and fences,
the unretired limit, CHUNK_CAP, tag use, the error rule, the counters and the
register map are checked in the same pass. ``model/wqf_model.py`` checks the
traces of the same runs (``make model-check``) against a separate reading of
the rules.

A register write can take effect at any time before its acknowledge. The
chunk limit is therefore checked against the larger of the old and new
CHUNK_CAP from the start of a write until 200 cycles after its acknowledge.

The slice has no bench of its own. Its sign-off configuration takes the same
runs with the slice under test at ``dut.u_slice0``, so everything that the
slice does is judged at the top-level ports.

Runs
----

A run is chosen with ``+test=NAME``. Each prints ``BENCH PASS`` or
``BENCH FAIL`` as its last line, and stops at a cycle limit of its own.
``make sim SIM_WORK=DIR`` builds the bench with Verilator and runs all twelve.

In every run a WQE is taken only at an edge where ``wqe_valid`` and
``wqe_ready`` are both high, and a WQE that waits must keep ``wqe_valid`` high
and ``wqe_qpn`` and ``wqe_data`` unchanged until it is taken. Two WQEs taken
in consecutive cycles must come from different slices, because the merge never
grants a slice twice in a row and the output buffer takes a second WQE only
from another slice.

The transmit pipeline of most runs takes WQEs at random or holds
``wqe_ready`` high. With ``+wqe_ready=toggle`` it drives ``wqe_ready`` high
and low in alternate cycles from the first clock edge to the end of the run,
whatever the run would otherwise do, and the run prints the number of cycles
in which a WQE waited with ``wqe_ready`` low. It fails if ``wqe_ready`` ever
kept its level or no WQE ever waited. The ``order`` run is listed in this
mode. ``workload`` and ``tags`` set ``wqe_ready`` themselves for their windows
and held chunks, and fail at once when given the mode.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus and checks
   * - ``workload``
     - All 1,024 queue pairs polled at the minimum gap, 16 of each slice with
       work, a host read latency of 256 cycles. A 512-cycle window from four
       full caches gives ``FIGURE wqe_per_kcycle``, and a 256-cycle window with
       half of the chunks filled and half requested gives the power window
       (``FIGURE power_from_ns``, ``FIGURE power_to_ns``), in which every cycle
       must carry a completion beat and a WQE. A last window of 512 cycles,
       with ``wqe_ready`` high and low in alternate cycles and every cache at
       least three quarters full, must carry a WQE in each of its 256 cycles
       with ``wqe_ready`` high.
   * - ``latency``
     - Uncontended poll completions with new work on slices 0 and 3, the worse
       of the two giving ``FIGURE poll_to_request_cycles`` against the bound
       of 13. Backoff exponents after an empty and a productive poll, and the
       skip count of two sweeps after an empty poll. Then four queue pairs of
       slice 2 hold all of its chunks with reads left unanswered while the 240
       queue pairs of its other fifteen groups find new work, so that each of
       their bits of the waiting set is taken. Once the reads are answered,
       each of the 240 must make a read before any makes its second.
   * - ``order``
     - Rings of 4 to 1,024 WQEs, indexes that wrap at 2^16, ring offsets,
       CHUNK_CAP 3 and random host order and latency. 25 queue pairs a slice
       stop at a fence behind three held reads, or fail there, so the resident
       table fills and fences, partial retires and failed reads reach every
       entry. Each is polled with new work while it waits, which must take no
       chunk. Request stalls, one of a whole sweep, with the round-robin rule
       checked after each. Fills that meet issue reads in one bank. The
       listed run toggles ``wqe_ready`` in every cycle
       (``+wqe_ready=toggle``), so that WQEs wait at the port throughout.
   * - ``fence``
     - Fences behind reads and atomics, the limit of 15 unretired, retires
       that meet reads, retires for queue pairs that are not resident, retires
       of more than is outstanding. More queue pairs with unretired reads than
       resident entries on slice 3, while send-only queue pairs there must
       still drain. Queue pairs in every row of each count array leave the
       resident table with three reads unretired and return with a fenced WQE.
       A queue pair whose head waits on a fence takes no chunk for new work.
       In this and every other run, a fenced WQE must leave no earlier than 10
       cycles after the retire that cleared its count (Interface, Where
       requests meet), and the run prints the shortest time that it saw.
   * - ``errors``
     - Failed reads with each error status, lines delivered after the failed
       one, a failed poll, beats on tags that are not outstanding, recovery by
       a context rewrite. Then 24 queue pairs a slice fail a read at once, one
       in each entry of the smallest resident table. They must go unpolled for
       a sweep, and deliver their WQEs once the fetch index and word 3 of each
       context are rewritten.
   * - ``regs``
     - Reset values, unmapped and unaligned addresses, writes to read-only
       registers, stored field limits, context accesses refused by a slice in
       reset, clamped or clearing, context read-back, the clamp of a ready
       slice, and ``scan_slice_off`` as the clamp enable in test mode.
   * - ``tags``
     - Every tag outstanding with completions held, a sweep with every poll
       slot taken, poll completions returned back to back one slice at a time,
       CHUNK_CAP 8, and waiting queue pairs, one in each group of slice 0's
       waiting set, served within a bound once chunks free. A queue pair at
       CHUNK_CAP with work left and a waiting queue pair on slice 0, whose
       other chunks are held by unanswered reads. The first chunk to free is
       one of the capped queue pair's own, and the waiting queue pair must
       take it. On each slice, with ``wqe_ready`` low and CHUNK_CAP 2, 23
       queue pairs of one chunk each fill all but the last entry of the
       smallest resident table and a queue pair of two chunks takes the last.
       Its new work, polled while no queue pair waits, must take no chunk.
   * - ``reset_core``
     - Core reset in mid-traffic with a register write and then a read in
       flight, and a beat and a retire in the first cycle after it.
   * - ``reset_reg``
     - Register port reset in each cycle of a plain write, a context write and
       a read.
   * - ``reset_min``
     - Each reset at its minimum length, alone and together, in mid-traffic.
   * - ``slice_reset``
     - Slice 2 reset with reads outstanding, stale beats and stale retires,
       the draining status, and traffic after the reset.
   * - ``power``
     - Slice 1 drained, clamped and reset, context accesses to it, slice 3
       clamped in mid-traffic, a core reset with slices off, and power-up.

Register port at a core reset
-----------------------------

A two-state simulation gives every register one value of a net at an edge, so
it cannot show registers that take an asynchronous fall differently.
``make reg-reset`` (``sim/reg_reset.py``) maps ``wqf_regs`` and the three
reset synchronizers, wired as in ``wqf_top``, to kit cells and gives every
register that ``core_ready`` reaches its own copy of the gates between them.
Icarus then drops ``rst_n`` 50 ps before a ``reg_clk`` edge, and each copy sees
the fall before that edge or 50 ps after it. Every choice is run for four
loads or fewer, and otherwise all early, all late and each load alone on
either side, with the fall before each of the eight edges up to the
acknowledge of access 1. The sequence is a write of ``SWEEP_GAP`` (0x40), a
read of ``ID`` (access 1), the core reset for 16 ``clk`` cycles, a write of
0x80 (access 2) and a read of ``SWEEP_GAP`` (access 3). Each access must be
acknowledged exactly once with its own data, access 3 must read 0x80, and
``reg_ack`` must never be unknown or rise later than Interface, Handshakes
allows. ``make reg-reset-case`` runs the same check with
``tests/cases/reg_front_unsynced.sv``, a front end that takes ``core_ready``
as data at its acknowledge edge, and expects it to fail. Both run in CI.

Coverage and mutants
--------------------

``signoff run`` measures line and branch coverage over all twelve runs and
draws mutants from the RTL as Yosys reads it. Two pieces of RTL are excluded
from coverage in the sign-off configurations, each with its reason there: a
slice's answer to a context access during its context clear, an access that
the register file never sends, and the default arm of the register file's
write case.

Some surviving mutants change nothing that the ports can show, as read from
each one's change in the RTL, so no run catches them:

* a write enable stuck at 1 on a cache SRAM, which then also writes the slot
  being read, a slot that the read frees,
* the missing reset of the register that marks the owner of a failing chunk,
  whose input is 0 from the first cycle of a reset,
* the clock enable of a register whose value is used only in the cycle after
  the enable, which then loads in every cycle,
* a clamp select in test mode on bits of a slice's WQE data bus while that
  slice's valid is clamped,
* the output registers of a slice's request queue loading in every cycle,
  since the top takes a request only with its valid,
* the error update of a failed queue pair started again until its entry
  frees, which writes the same error and waiting bits.

Others only cost cycles. A write buffer loaded by every fill holds its bank
for a cycle after each one. A chunk limit seen wrongly for one cycle after an
allocation (after an append, or for a new entry at CHUNK_CAP 1, 2 or 3) at
most passes a waiting queue pair over once, or offers it a chunk that the
fetch decision then refuses. The interface promises no rate that these break.

The remaining survivors would show at the ports, but act on one queue pair or
one entry in a state that the runs do not reach:

* the store select of one queue pair in a count array, whose own stores are
  lost while the stores of the other queue pairs in its column land in it,
* the candidate test of one entry, which passes its queue pair over in the
  waiting round for as long as it stays resident,
* a freeing pick of one entry that meets an append in the same cycle, after
  which the entry's head moves although the append revived it.

The ``fence`` run returns one queue pair of each row of a count array with
reads unretired, not every queue pair, and the ``latency`` run fills the
waiting set with queue pairs that hold no entry.
