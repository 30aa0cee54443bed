Runs s2, t2 and t3: pipelining after the first placements
=========================================================

The first placements (s1, t1) missed setup by 255 ps in the slice and 670 ps
at the top, with causes in the RTL. Each cause was removed by registering a
signal, and the levels were placed again at 1.0 GHz.

Slice (s2, RTL of 9023547). The context pipeline gets a stage between the
SRAM read and the decide-and-write cycle, and everything that depends only on
the word (new-work result, read size, next index, the 58-bit read address) is
computed from the raw word there. The unretired count and the resident-entry
match are read in that stage too. A freed entry writes back its count without
the pick increment, which takes the picker off the path into the count array.
Poll to request grows from 9 to 10 cycles, and a context operation now takes
three cycles (see the specification, Context pipeline, for the thin margin
that leaves).

Top (t2, t3). The WQE merge picks from registered per-slice eligibility and
selects the 520-bit WQE with a one-hot AND-OR; the arbiter's stale state is a
register shared with the merge; each clamp group has its own copy of the
``CLAMP`` bit, grouped by the side of the slice it serves. t2 used the slice
views of s1, t3 those of s2.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS at SS (ns)
     - cells
   * - s1, slice before
     - -255
     - -367
     - 46,832 at synthesis
   * - s2, slice after
     - -117
     - -96
     - 43,492 at synthesis
   * - t1, top before
     - -670
     - -431
     - 32,627 at synthesis
   * - t3, top after
     - -311
     - -95
     - 30,871 at synthesis

A further slice run (r3) that changed the cache's write-buffer clock gate and
the prefetcher's resident check came out worse (-169 ps) and was taken back.

Remaining paths, read from the reports:

* slice, -117 ps: the chunk-table link write (``chunk_next``) after the step
  slot, the chunk size, the leaving test, the fetch request and a 24:1 tail
  mux; next, the retire path through the 24 entry compares into the count
  array (-81 ps) and ``stat_rdata`` (-65 ps);
* top, -311 ps: ``u_wqe_merge`` buffer count to the 520-bit ``wqe_data``
  register; the status outputs of the slices feed the register file's ready
  logic in the same cycle as the clamp; ``scan_out`` of slice 3 crosses the die
  to the left edge in 400 ps.

None of these is met yet, and the target of about -50 ps at placement stands
open at both levels. Hold was not read on s2 and t3.
