Run s1: first placement of the slice
====================================

The slice RTL as it stood at 07:00 (``RESIDENT_QPS`` 32) was synthesized,
floorplanned and placed at 1.0 GHz with 6 threads. Synthesis gave 54,824
cells at the first pass and 46,832 on this snapshot, against the plan's
estimate of 25,000. The floorplan generator sized the core from that area at
54% utilization, which gave a core of 163.1 um a side instead of the plan's
142 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -255 ps / -367 ns
   * - hold WNS at FF, before the tree
     - -8.5 ps on 14 endpoints (``scan_in`` into the first scan flops)
   * - utilization
     - 54.3%
   * - placed cells
     - 51,199, of them 7,958 buffers
   * - SLVT share
     - 19.8%
   * - scan
     - 7,197 flops swapped to ``SDFHx1``, 8 chains of about 900
   * - run time
     - synthesis 157 s, floorplan 350 s, placement 988 s

The worst path groups all start at the context SRAM or the context
operation's queue pair number::

   u_ctx/u_ram/u_ram/rd_out[66]  239.80  (clock to output, 10% derate)
   u_poll/...                     bypass mux
   u_prefetch/...                 new-work compare
   u_issue/g_entry[4].u_entry/... resident lookup
   u_prefetch/waiting[189]/D     1201.50  slack -255

Causes, read from the paths: the new-work compare, the resident lookup and
the waiting-set update follow the context SRAM read in one cycle (about 25
levels); the queue pair number fans out to a 256:1 read of the unretired
counts that updates the resident entries in the same cycle (-229 ps); the
picker's choice selects and increments a count in the same cycle (-193 ps).
The fix is in the RTL: register the context word before the decisions, read
the count a cycle earlier, and increment the picked count a cycle later with
a bypass into the next fence check. ``ABC_AREA = 1`` was also tried on the
same snapshot and was worse (-358 ps, 50,978 cells), so the speed script
stays.

The slice's size is set by the unretired counts (256 x 4 bits with their
increment and decrement), the cache's slot flags and write buffers and the
resident entries. ``RESIDENT_QPS`` was lowered to 24, the least the
architects accept, which saves about 3,900 generic cells; the slice stays
about 1.5 times the estimate.

Picture: ``wqf_slice_place.png``.
