Design review
=============

The architecture was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show. R1 to R9
are the faults of that review. A second reading of the plan against the
requirements gave S1 to S6. T1 to T4 are setup failures of the frozen RTL in
the sign-off runs s7 (slice) and t24 (top), at SS in ``func``, whose fixes move
latencies at the ports; T5 is one of the top's placement in run t27, T6 one
of the slice's tree stage in run s12. Each of these faults is fixed in the Specification
and the Interface chapters. Bench runs are named by their ``+test`` argument.
F1 to F7, in their own section below, are faults of the top floorplan and
grid of the new outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Above a host latency of about 585 cycles at peak all 256 tags are busy.
       A slice holding a request without a tag stalls its context pipeline
       and lowers its completion ready, and the shared completion bus stops
       behind it, so no tag is ever freed.
     - serious
     - Slices have no completion ready and take a beat in every cycle. Each
       slice owns 64 tags, 32 for reads and 32 poll slots. A context
       operation that makes a request starts only with its tag and a place in
       the request queue. Poll completions wait in a 32-entry queue.
     - message model (``make model``), ``+test=tags``
   * - R2
     - An RDMA read in slot 8 is picked in cycle t and its opcode leaves the
       SRAM only after edge t+1. In cycle t+1 the fenced WQE in slot 9 sees a
       count of zero and issues ahead of the read.
     - serious
     - The fence and read-or-atomic flags are taken from the fill beat into
       flops beside the valid bits, and the unretired count rises in the pick
       cycle.
     - ``+test=fence``
   * - R3
     - Three picks in bank 0 in a row while fills for bank 0 arrive. With a
       registered completion ready two beats are in flight when the slice
       lowers it, so a one-entry write buffer loses a beat or the shared bus
       stalls for every slice.
     - serious
     - A bank whose buffer is full is given to the buffered write in the next
       cycle, and the picker skips heads in that bank for that cycle. One
       entry is enough and a fill never stalls.
     - ``+test=order``
   * - R4
     - Software waits for ``stat_ready`` before clearing ``CLAMP``, but the
       clamp holds ``stat_ready`` at 0, so power-up never ends. A register
       access to a clamped slice never gets its acknowledge.
     - serious
     - ``CLAMP`` is cleared at least 8 cycles after ``SLICE_RESET`` is
       released, with every slice output register reset, and software waits for
       ready after that. An access to a clamped, reset or unready slice
       completes at once with ``reg_err``.
     - ``+test=power``, ``+test=regs``, four-state power-down simulation
   * - R5
     - A QP with reads outstanding over a 5 µs round trip never leaves the
       resident table, and 32 such QPs starve the other 224. A QP whose second
       WQE is fenced takes all 32 chunks.
     - serious
     - Unretired counts for all 256 QPs are kept in 4-bit counters outside
       the table, and an entry is freed when its chunk list empties. A QP
       holds at most ``CHUNK_CAP`` chunks, and one while its head waits on a
       fence.
     - ``+test=fence``
   * - R6
     - Slice 2 is reset with 40 reads outstanding. It reuses chunk tag 0 for a
       new QP, a delayed beat from before the reset fills that chunk, and four
       WQEs of another QP leave under the new QP's number.
     - serious
     - On a slice reset the top marks the slice's outstanding tags stale,
       drops and counts their beats, and holds its requests until none is
       left. The host controller completes or cancels every read before
       ``rst_n`` is released.
     - ``+test=slice_reset``
   * - R7
     - ``SLICE_CTRL.CLAMP`` is a scan flop, so in shift it gates the slice scan
       outputs on some cycles, and in ``shift_off`` the case analysis does not
       match the hardware.
     - serious
     - New ports ``scan_mode`` and ``scan_slice_off``. In test mode the clamp
       enable is ``scan_slice_off``, low in ``shift`` and high in
       ``shift_off``.
     - scan shift simulation, ``signoff run --early``
   * - R8
     - The host-side buses of C and D, about 640 wires each, had to climb a
       12 µm channel with 578 usable tracks, and a 330 µm width left 34 µm for
       the left band and a strip for D. The bottom band and the hub did not
       fit the outline.
     - serious
     - New floorplan. The left column stands 40 µm above D so that the host
       pins of C face the hub, D gets a right strip, the WQE pins move to the
       bottom of the slice's left edge so that those of D face the bottom
       band, and band widths are derived from wire counts.
     - global route of the top, floorplan check
   * - R9
     - Polls take 25% of the beats and each slot is held for a host latency,
       so one sustained run cannot show one WQE a cycle, and power activity
       taken from it would come from a lower rate.
     - moderate
     - The figure is taken over a 512-cycle window that starts with all four
       caches full, polls at the minimum sweep and completions saturated. The
       testbench states the host latency it models. Power has its own window
       (S6).
     - ``+test=workload``
   * - S1
     - In a ring of 128 WQEs whose base is 4 KB aligned, a read of four
       starting at index 62 covers bytes 3,968 to 4,223 and crosses a 4 KB
       boundary, which a PCIe read request may not do.
     - serious
     - A read ends at the next 256-byte boundary and ring bases are 256-byte
       aligned, so the read at index 62 carries two WQEs.
     - ``+test=order``, which checks every request for a 4 KB crossing
   * - S2
     - A retire for a read issued before a slice reset arrives after it. It
       releases a fence set after the reset, or drives the count of a QP
       below zero.
     - serious
     - The top counts the unretired reads and atomics of each slice, drops
       the retires of a slice after its reset until that count is spent, and
       holds its WQEs meanwhile. The transmit pipeline drains before
       ``rst_n`` is released.
     - ``+test=slice_reset``
   * - S3
     - A WQE read that fails holds its chunk for ever, and four bad QPs at
       ``CHUNK_CAP`` 8 take all 32 chunks and stop the slice.
     - serious
     - The error rule of Interface, Errors. The earlier WQEs of the QP leave,
       the failed and later ones are discarded as their reads complete, and
       then its chunks and resident entry are freed.
     - ``+test=errors``
   * - S4
     - ``rst_n`` is pulsed while the slice rail is off. With ``CLAMP`` and
       ``SLICE_RESET`` resetting to 0, the clamps open onto unpowered outputs
       and unknown values enter the top.
     - serious
     - ``CLAMP`` and ``SLICE_RESET`` reset to 1, and software runs the
       power-up sequence after every core reset.
     - ``+test=power``, four-state power-down simulation with ``rst_n``
       pulsed while the rail is off
   * - S5
     - Four busy QPs at ``CHUNK_CAP`` 8 hold all 32 chunks of a slice and take
       back every chunk that frees, so the other QPs of the slice never get
       one.
     - serious
     - New work that finds no chunk sets the ``waiting`` bit of its QP. Freed
       chunks go to the waiting QPs in round-robin order before any resident
       QP takes another.
     - ``+test=tags``
   * - S6
     - The 512-cycle window starts with all caches full and no read
       outstanding, so for the first host latency its completion bus carries
       only polls, and it cannot hold the peak workload for power.
     - moderate
     - A separate 256-cycle power window starts with half of the chunks valid
       and half requested. The testbench checks a completion beat and an
       issued WQE in every cycle of it.
     - ``+test=workload``
   * - T1
     - The slice's ``rst_n`` has 400 ps of its cycle outside the slice and
       drove a buffer tree straight into the synchronous resets and holds of
       the resident entries (``u_issue/g_entry[11].u_entry/head_valid``),
       missing setup by 50.9 ps.
     - serious
     - ``rst_n`` enters one register at the slice's pin, which feeds one
       register for each unit with a full cycle to its loads. The slice
       follows its reset two cycles later, so ``SLICE_RESET`` takes four
       cycles and ``rst_n`` six of their 16. The top drops what the slice sends
       in those cycles with its flushed buffers, and ``CLAMP`` is still
       cleared 8 cycles after the release.
     - ``+test=reset_core``, ``+test=reset_min``, ``+test=slice_reset``,
       ``+test=power``, four-state reset and power-down simulations
   * - T2
     - ``u_issue/credit_ok`` went through the picker and the bank read OR
       into the enable of a cache bank's write buffer clock gate
       (``u_cache/g_bank[0].u_buffer_gate``), whose clock pin is about 200 ps
       ahead of the leaves, missing setup by 43.0 ps.
     - serious
     - The buffer's gate opens on every fill of its bank, decoded from the
       slice's input registers. The full flag keeps the exact load, and a
       beat loaded without it is never read.
     - ``+test=order``, ``+test=workload``
   * - T3
     - ``wqe_ready`` has 550 ps of its cycle outside the block and drove the
       hold multiplexers of the 522-bit WQE output register, missing setup by
       106.8 ps.
     - serious
     - A two-entry output buffer, loaded from registers only. ``wqe_ready``
       reaches its two full flags, ``wqe_valid``, its read pointer and eight
       copies of it, and the output bits pass one 2:1 multiplexer. The buffer takes
       a second WQE only from another slice, so a slice still has at most
       three WQEs picked and not taken while ``wqe_ready`` is low. The
       handshake and the rate of one WQE a cycle are unchanged.
     - ``+test=workload`` (``FIGURE wqe_per_kcycle``), random ``wqe_ready`` in
       every run, ``+test=tags``, ``+test=slice_reset``
   * - T4
     - The retire return reached slice 3 (D) at the bottom right from the
       router in the left band, missing the slice's 400 ps input budget by
       271.5 ps at ``in_ret_qp`` in flat timing.
     - serious
     - A register stage for each slice (``g_slice[s].u_ret_stage``), placed
       beside the slice's retire pins. Credits and the stale retire count stay
       at the router. A retire reaches the counts in 6 cycles and releases a
       fenced WQE at ``wqe_*`` 10 cycles after ``ret_valid``.
     - ``+test=fence``, the reference model's check of the retire-to-fence
       time on every trace (``make model-check``)
   * - T5
     - The top's core reset went from its synchroniser beside the hub
       straight into every synchronous reset of the top. In run t27 its buffer
       tree crossed the die through four 100 to 190 ps wire buffers into the
       WQE merge's credit registers, missing setup by 271.1 ps on placement
       estimates (22 endpoints), and by 113.1 ps at slice 3's retire stage.
     - serious
     - The WQE merge, each clamp, each retire stage and the slice reset
       register take the core reset through a register of their own, with a
       full cycle to their loads, and leave reset one cycle after the hub.
       Every slice is clamped and in reset then, and a retire taken in the
       hub's first cycle reaches its retire stage a cycle later.
     - ``+test=reset_core``, ``+test=reset_min``, ``+test=power``
   * - T6
     - The issue stage kept the stepped entry as a 5-bit index and decoded it
       in the cycle of the step, ahead of the 24-way selection of the entries'
       retired counts that a new entry takes as its count. In run s12 the
       path from ``u_issue/step_entry`` to the entries' ``count`` registers
       missed setup by 34.9 ps after the tree's repair (23 of the 27 failing
       endpoints), about 120 ps of it in the decode and its buffering.
     - moderate
     - The stepped entry is registered as the picker's one-hot grant, which
       has exactly one bit set whenever a pick is made, so the selection
       reads a register. Function and latencies are unchanged.
     - all twelve bench runs; the sign-off's equivalence of netlist and RTL

The first review also checked and found sound the 11-edge poll-to-request
path against 13 cycles, the read and write ports of the tag table, per-QP
order across out-of-order tags and multi-beat fills, the count of 22 macros,
the slice macro area and its 54% utilization, the IR split, and the port
budgets and pin density on every edge.

Top floorplan and grid of the new outline
-----------------------------------------

The outline of 406.0 × 596.2 µm and the grid with its 6 µm M8 and M9 mesh
were read against the Floorplan and the Power grid and IR drop sections
before their first placement. The floorplan database built on run t23's
synthesis, the grid built on the same outline for analysis p2, run t23's
routed database and the netlists of run t23 and of the RTL after the freeze
gave the figures below. The fix column gives the change that each needs.
F1 to F5 and F7 were then made in the floorplan and placement scripts and the
Specification (the outline became 406.24 × 595.89 µm, with a left band of
33.07 µm and a notch band of 22.66 µm); whether they hold is judged at the
first run's global route (run t25). F6 asked for wording only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The left band is sized for one WQE bus at any cut, 558 wires over
       cells at 25.7 tracks a µm, which take 21.7 of its 23.76 µm (91% of
       the supply). In run t23's routed database 1,122 to 1,240 signal nets
       cross that band between y 160 and 350 µm, about twice that count,
       because the placer put every join of the chain beside the output
       ports (its AO22 cells around y 297 µm), so slice 3's bus and slice 2's
       buffer output both ran up past slice 2. The logic beside slice 1
       (merge, output buffer, slice 1's buffer, clamps and retire router,
       about 1,500 µm² after scan insertion) has about 800 µm² beside that
       slice's WQE pins at the placement density of 0.45, so it spreads along
       the band where the buses overlap. Run t11 overflowed there at a band
       width of 31.9 µm. The box can widen by only 5.1 µm before its height
       over width falls below 1.45, which moves the notch by 2.8 µm, so the
       band cannot be widened for a second bus.
     - serious
     - Place the chain before global placement, as slice 3's buffer is
       placed. Each merge buffer goes into the rows beside its slice's WQE
       pins at about 36% of their area, the first join's cells beside slice
       2's buffer, and the last joins and the output buffer beside the
       ``wqe_*`` ports. The width that F2 frees goes to this band. Without
       this the first global route is expected to overflow beside slices 1
       and 2.
     - global route of the top on the new outline, with the crossings of
       the left band counted in its routed database
   * - F2
     - The notch band is sized for the host sides of slices 0 and 1 counted
       apart, 1,432 wires at 45.2 tracks a µm, which take 31.68 of its 31.86
       µm (99%). Slice 1's completion wires are the broadcast register's 531
       nets, which also feed the spare stage toward slice 0, and the two
       slices share 59 configuration nets. With the spare stage beside slice
       0, where run t23's placer put it (x 210 to 216, y 367 to 534 µm), the
       band's foot carries about 850 nets. With the stage in the hub it
       carries 1,373. The 85 wires of ``hreq_*``, ``clk`` and ``rst_n``, whose
       pins stand at the band's foot (y 287 to 292 µm), are not counted, nor
       is the second M7 pair of F5, which make the worst case 1,458 wires on
       1,434 tracks. Nothing places the spare stage. Run t8's count (1,074
       wires, 54 a µm) counts the same bus twice as well, and run t23's foot
       carried 820 nets in 20 µm (41 a µm) and routed.
     - moderate
     - Fix the spare stage's registers and clock gate beside slice 0's host
       pins before global placement. Move ``hreq_*``, ``clk`` and ``rst_n``
       to the hub's top edge left of ``hcpl_*`` (x 222 to 280 µm), which is
       also a notch edge. Count the band from the netlist with shared nets
       once, which gives about 21 µm, and give the rest to the left band.
       Keep the hub's top-left corner, where these wires turn, clear of the
       arbiter by a partial blockage.
     - global route of the top, the floorplan check of pin edges
   * - F3
     - ``floorplan.py`` reads the M7 pair that ``pdn.tcl`` adds in the
       channel beside slice 3 (one pair, ``-number_of_straps 1``) as straps
       every 21.6 µm over the die, so M7 loses 11.3% to the grid in place of
       5.6%. With the working tree's ``pdn.tcl`` the flow's floorplan is
       408.13 × 596.16 µm (243,312 µm², height over width 1.461), with a left
       band of 24.30 µm, a notch band of 32.42 µm and slice 3 at x 198.58 µm,
       which is neither the Floorplan section's outline nor that of the
       floorplan database that was checked. The slice grids are not read,
       since their name in ``pdn.tcl`` is a Tcl variable, so the supply over a
       slice is the top grid's 11.06 tracks a µm in place of 10.9 from the
       slice grid's 19 straps.
     - moderate
     - Count a strap set given with ``-number_of_straps`` by its straps and
       read the slice grids' M7 straps. Regenerate the Floorplan section's
       figures from the first run's ``floorplan.json``. Every outline rule
       also holds at 408.13 µm.
     - floorplan check in CI, the first run's ``floorplan.json``
   * - F4
     - The 527 ``hcpl_*`` pins stand on every other track of M5 and M7, 18.2
       a µm, in x 329.3 to 358.2 µm, the middle 29 µm of a 122 µm span. The
       input registers behind them draw 6.8 mW in 40 × 30 µm, the worst
       ``VDD`` and ``VSS`` point of the grid analysis (9.9 mV), and held run
       t13's hold cells. The 539 WQE and retire ports stand the same way in
       29.5 µm beside the 75 µm of slice 1's WQE pins.
     - moderate
     - Spread each group over its span, ``hcpl_*`` at about 4.3 pins a µm
       and ``wqe_*`` with ``ret_*`` over slice 1's WQE pin span at 7.2 a µm,
       so that the registers behind them spread too.
     - global route, sign-off's ``ir`` on the routed top
   * - F5
     - The M7 pair for the channel beside slice 3 belongs to the top grid and
       runs the core's whole height (x 191.9 to 193.5 µm). In the grid of
       analysis p2 it crosses the hub's top-left corner and the whole notch
       band, which then holds two M7 pairs (7.6% of its M7 tracks, where the
       band widths count 5.6%).
     - minor
     - Choose the top M7 lattice's offset so that a pair of the lattice falls
       inside that channel (a pair at x 195.5 to 197.1 µm leaves one in the
       notch band), or cut the extra pair back to the channel after pdngen.
     - floorplan database of the first run
   * - F6
     - The grid analysis is said to err on the safe side of sign-off by 6 to
       17%, but the three nets of its table give 6 to 8%. The distance from a
       slice's M7 strap to the next M8 strap of its net is at most 2 µm, not
       3 µm. The bump counts given are those of run t23's outline, and the
       array on the new outline gives 19 ``VDD``, 19 ``VDDS`` and 39 ``VSS``
       bumps. Analysis p2 has none of the top's cells, which draw 71% of the
       ``VDD`` current.
     - minor
     - Correct the text. The budget stands: 57.2 mA a slice and 11.4 mA
       a tag RAM at 0.7 V, 0.72 Ω a pin and 1.4 mV for the M6 stage, 0.29 Ω
       for 28 cuts, 1.20 Ω a square and 5.2 mV for the mesh and 181 of 2,557
       M7 tracks over a slice all check, and each slice has 4 or 5 ``VDDS``
       bumps. The top's cells added 2.9 mV on run t23's outline, which puts
       the new outline near 10 mV of its 12.6 mV. The strap on each slice's
       middle line rests on sign-off tying a block's pins with its current at
       their middles, read from run t23's figures. The slice's own analysis
       feeds its grid at the 21.6 µm pairs, which stay, so the split holds
       in either case.
     - sign-off's ``ir`` on the first routed top of the new outline
   * - F7
     - Figures that the floorplan rests on still describe earlier outlines.
       Sizes gives a 142 µm slice in an L of 335 × 490 µm and about 47,700
       µm² of top area for 3,500 µm² of cells (now about 76,500 µm², and
       5,300 µm² at synthesis after scan insertion). Margins gives band
       widths of 24, 20 and 15 µm. Slice 2 is said to stand ten strap
       pitches of 7.92 µm above slice 3, a lattice that ``floorplan.py``
       still searches and writes out though ``pdn.tcl`` no longer reads it.
       The register port has 82 pins with ``rst_reg_n``, not 81.
     - minor
     - Bring those figures to the first run's floorplan, and take the
       lattice search out of ``floorplan.py`` or give it ``pdn.tcl``'s
       pitch.
     - the Specification's Floorplan and Sizes sections

The outline rules were recomputed and hold on the database: a box of 242,056
µm² (limit 250,000), a notch of 46.0% of the width and 52.5% of the height
and 24.1% of the box, a height over width of 1.468, and channels of 10.62 and
11.93 µm. The floorplan check passes on that database with no failure. The
pin counts agree with the RTL (527 ``hcpl_*``, 83 ``hreq_*``, 524 ``wqe_*``,
15 ``ret_*``, 81 ``reg_*``, 77 ``scan_*``), every group stands on its edge
within its span, and 32,967 cells of about 5,300 µm² at synthesis use about
7% of the 72,000 µm² outside the slices and their closed channels. The right
strip, the bottom band and the channel beside slice 3 (179 wires derived,
90 to 153 nets in the same place in run t23) have room. No placement, global
route, timing or sign-off run was made on the new outline, the drop with the
top's cells on it was not analysed, the DRC of the new via arrays was not
checked, and the floorplan database read was built with an earlier version
of ``pdn.tcl`` than the working tree's.
