Runs t22 and t23: the top's grid, bumps, WQE buffer and repair
==============================================================

Runs t22 and t23 are the top at d423ade (RTL freeze) with the views and GDS
of run s5v's slice, built from synthesis (8 threads to global routing, 10 for
detailed routing): t23 by the flow at a3dfbf7, t22 by the same flow without
its last three changes (below). The ECO stage ran on t23 at 8f3860d, and
again with the fixed join at f08ba98. Each change answers a miss of run
t21's sign-off (:doc:`t21_top_route`).

Causes read from run t21
------------------------

* VDDS in pieces: each slice's switched-rail straps (M7 to M9) are a grid of
  their own, fed by the bumps over that slice and joined through the package.
  The net had no pin, so sign-off's connectivity check (with terminals not
  required) took one island as the net and found the other three cut off.
* Static drop: the worst point was the tag RAM ``u_tag_table/u_ram_high``
  (22.4 mV). The RAM is 8.4 um wide and its 44 supply pins of each net lie
  across it on M4; the top's M5 straps, 5.4 um apart, cross it once, so its
  current ran along one 0.12 um strap. Away from the RAM, the worst drop
  (16.7 mV) lay in the 20 um band between slice 0 and the notch, where no
  bump fitted: the array's columns stood at 25 um + 50 um k, and the pad at
  225 um crossed the notch's edge at 230 um.
* Slew: the worst 45 pins (up to 4.35 ns) were on ``scan_mode`` and
  ``scan_slice_off``, two die-wide nets that the flow's constraints held by
  case analysis, which the resizer does not buffer. Most of the other 480 lay
  within 20% of the limit, after a single repair on placement estimates.
* Router violations, DRC and LVS shorts: slice 3's WQE buffer (2,750 cells,
  518 um2) was packed into 40% of the bottom band's rows, two sites apart, at
  86% of its area.
* Setup: the worst path ran from the buffer's count register through a
  120 ps delay cell that the hold repair had put on the credit enable (it was
  allowed to lengthen setup paths) and two 100 ps wire buffers into
  ``wqe_credit[3]``, with its launch clock 205 ps after the capture clock.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - file
   * - VDDS pins on every M9 strap of the switched rail (84 shapes, over each
       of the four slices)
     - ``flow/wqf_top/vdds_pins.tcl``, after pdngen (``post_pdn.tcl``)
   * - tag RAM M5 straps every 1.08 um, joined to its M4 pins and the top's M6
     - ``flow/wqf_top/pdn.tcl``
   * - bump columns at 20 um + 50 um k: 22 VDD bumps (20 before), one above
       the notch's corner in the 20 um band
     - ``flow/wqf_top/bumps.tcl``, ``signoff/wqf_top.power.toml``
   * - slice 3's WQE buffer over the lower 60% of the bottom band's rows,
       16 cells a row, 24 sites apart (about 36% of its area)
     - ``flow/wqf_top/place_merge_buffer.tcl``
   * - ``scan_mode`` and ``scan_slice_off`` free and unconstrained in the
       flow's mode, so that the resizer buffers them; sign-off's modes hold
       them as before
     - ``constraints/wqf_top.sdc``
   * - repair of slew and load aimed 20% inside the limits
     - ``SLEW_MARGIN``, ``CAP_MARGIN`` in ``flow/wqf_top/config.mk``
   * - t23 only: hold repair after the tree without leave to lengthen setup
       paths
     - ``flow/wqf_top/pre_cts.tcl``
   * - t23 only: the repair after global routing on again, with a legalizer
       that may move its buffers off the slices
     - ``SKIP_INCREMENTAL_REPAIR``, ``flow/wqf_top/pre_global_route.tcl``
   * - after t23's route: the switched rail joined in metal (22 M9 joins
       across the column's channels in place of VDD stubs, 11 M8 joins from
       slice 2 to slice 3), at the floorplan for later runs and in the ECO
       stage for t23
     - ``flow/wqf_top/join_vdds.tcl``, ``post_pdn.tcl``, ``eco_grid.tcl``

The legalizer's reach in ``pre_global_route.tcl`` was written as 1,600 sites
and 320 rows, but ``-max_displacement`` takes microns: run t23 ran with
1,600 um and 320 um, that is without a bound, and its cells moved at most
66.5 um. The file now bounds the move at 86 um; t23's stage stamps were
written again for the new text without running the stages, since the bound
was not reached. Its global route stage ran twice (the second time by a
mistaken command) and gave the same result.

Results up to global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - t21
     - t22
     - t23
   * - buffers of the repair on placement estimates
     - 7,500 in 2,437 nets
     - 9,378 in 2,623 nets
     - as t22
   * - setup after the tree (estimates)
     - -119.2 ps
     - -115.1 ps
     - +0.25 ps
   * - hold after the tree (estimates)
     - +10.0 ps, 5,094 hold cells
     - -43.2 ps
     - -43.1 ps (u_clamp0_status's register; TNS from -107 ns to -0.24 ns)
   * - repair at global routing
     - skipped
     - skipped
     - 132 slew buffers in 92 nets, setup on 30 endpoints (9 left, all
       ``scan_out`` ports of the flow's mode), 587 hold cells to +10.0 ps
   * - setup at global routing
     - -162.2 ps
     - -199.8 ps (``wqe_credit[3]``)
     - -75.7 ps (``scan_out[7]`` in the flow's mode); TNS -18.6 ns
   * - overflow
     - 0 after 9 extra iterations
     - 0 after 23
     - 0
   * - time to global routing
     - 
     - place 479 s, tree 387 s, global route 469 s
     - place 492 s, tree 381 s, global route 1,472 s

Detailed routing and sign-off of run t23 before its ECO
--------------------------------------------------------

Run t22 was not routed: its setup at global routing (-199.8 ps on the WQE
credit path) was the reason for t23's last two changes.

Run t23's detailed route took 4,930 s on 10 threads (26.6 GB at its peak),
with violations after each iteration of 28,009, 7,028, then 1,296 after the
fifth, 760 after the ninth, 168 after the thirteenth and 122 after the
seventeenth and last, all but one in the left band between (20, 120) and
(60, 160) um, where slice 2's WQE pins meet its clamps and its WQE buffer
(t21: 26,023 after the first and 142 at the end, at slice 3's buffer). The
final stage took 708 s.

A whole ``signoff run`` on the routed database before the ECO (not
recorded; ``build/signoff/t23_base``) read:

.. list-table::
   :header-rows: 1

   * - check
     - t23 before its ECO
     - t21
   * - setup in func at SS
     - -106.8 ps, 540 of 19,756 endpoints, TNS -38.9 ns; worst ``wqe_ready``
       into the WQE output register
     - -212.3 ps, 536, TNS -44.2 ns
   * - hold in func
     - SS -41.0 ps (11 endpoints), TT -37.7 ps (51), FF -35.0 ps (604, TNS
       -4.06 ns); worst the completion router's input register into the
       request arbiter's scan input
     - SS -15.7 ps, TT -26.0 ps, FF -32.4 ps (466)
   * - slew at SS
     - 102 pins over 320 ps, worst 486 ps
     - 525 pins, worst 4.35 ns
   * - port registers from the mean at SS
     - up to 92 ps (548 of 1,193 over 50 ps)
     - up to 121 ps (310 over 50 ps)
   * - clock pin slew at TT
     - 147 ps on 4 pins
     - 148 ps on 7 pins
   * - static drop
     - VDD 2.20% at the tag RAM, VSS 2.86% at slice 3; VDDS not judged
     - VDD 3.20%, VSS 2.90%, both at the tag RAM
   * - grid, macros
     - VDDS still cut off, pins on every island notwithstanding
     - VDDS cut off
   * - LVS
     - 22 shorts, at slice 2's WQE buffer; no open
     - 17 shorts and VDDS open
   * - routing
     - the router's 122 violations in 19 rules, all by slice 2's buffer
     - 139, at slice 3's buffer
   * - DRC
     - 15 markers in 3 judged rules (M4 bend and spacing, V4 spacing) on the
       492 of 2,460 windows the deck ran, all by slice 2's buffer; 246,314
       markers in 18 rules that stock blocks break, not judged
     - 30 markers in 7 judged rules, at slice 3's buffer

OpenROAD's own check (``check_power_grid``) also read VDDS cut off with its
terminals required, so the islands needed joining in metal
(``join_vdds.tcl``, dc767e2). On this layout the joins made VDDS one net in
that check and left VDD whole.

The ECO stage on run t23
------------------------

``make top-eco`` (``flow/common/hold_eco.tcl``) was first run with its hold
repair on. With extracted parasitics the repair found 1,509 endpoints under
its 10 ps margin (worst -41.0 ps in the flow's view) and met the margin with
848 delay cells (1,544 instances added or changed). With the fillers locked
in place the legalizer had found room for none of the new cells (a trial on
run t21); with them removed first, all went in by diamond moves (at most
14.5 um). The router's pass over the repaired database then began at 696,024
violations after a tenth of the die, with 3,196 nets to route, and was
stopped after 20 minutes; the cause was not traced. The same had happened
to an ECO route of the slice before (843,000 violations). The repair is
therefore off (``TOP_HOLD_ECO_REPAIR = 0``), and the stage adds only the
switched rail's joins (22 on M9 in place of VDD stubs in the column's
channels, 11 on M8 from slice 2 to slice 3) and keeps the pins, on the
routed database whose cells and signal wires it leaves as they were, then
runs the flow's final report and GDS (the eco variant, 6 minutes).

The recorded sign-off run reads that variant:

.. list-table::
   :header-rows: 1

   * - check
     - run t23 after the ECO stage (recorded)
   * - verdict
     - SIGNOFF OPEN, 21 checks passed; open: routing, ir, drc, lvs, slack,
       clocks, electrical, levels, each with its pending row
   * - grid, macros
     - pass: VDDS is one net and every slice's VDD reaches it
   * - static drop
     - VDD 2.20% (15.4 mV) at the tag RAM, VDDS 2.99% (20.9 mV) at slice 1,
       VSS 2.86% (20.0 mV) at slice 3; limit 1.8%
   * - LVS
     - 22 shorts at slice 2's WQE buffer, as before the stage; and the VDD
       port without a pin shape (unlabelled and open), since the join had
       destroyed the port's one pin with all its shapes (below)
   * - slack, clocks, electrical, routing, DRC
     - as before the stage: setup -106.8 ps at SS (540 endpoints), hold
       -41.0 ps at SS and -35.0 ps at FF (603), port registers up to 92 ps
       from the mean, 102 slew pins at SS; DRC the same 15 markers in 3 judged rules at slice 2's buffer (246,316
       markers in 19 rules that stock blocks break, not judged)
   * - pass
     - lock, size, placement, crossings, design, structure, equiv, coverage,
       bench, grid, rtl, gatesim, parasitics, corners, power, macros,
       exceptions, constrained, sdc; antennas are not judged in this kit

The join destroyed the VDD port's only pin, which pdngen makes with all 92
of the port's M9 shapes, where one shape lay on a stub that gave way.
``join_vdds.tcl`` now makes the pin again without the 22 stubs' shapes (70
left) and stops if none is left (f08ba98); the two sign-off feed points that
stood on given-way stubs are gone from ``signoff/wqf_top.power.toml``.
The ECO stage was run again with the fixed script on a copy of t23's work
folder (``build/wqf_top23b``), and ``signoff run --only lvs,grid,macros,ir``
on it (not recorded; ``build/signoff/t23b_fix``) reads grid and macros
PASS, LVS with only the 22 shorts (the port labelled, no open) and the same
drop.

Own checks on the ECO variant (``make own-checks``, build/own23): the reset,
power-down and scan shift simulations on the final netlists pass (26 control
outputs known after reset; 8,607 flops and 678 output bits known through
both power-downs, traffic resumed; 37 chains shift with the clamps open,
slice chains read 0 with them closed). Flat timing fails: setup -271.5 ps in
func at SS from ``u_ret_router/retire_qp[2]`` into slice 3's
``in_ret_qp[2]``, where the slice's view reads -46.9 ps, so the view hides
225 ps on that input; hold -41.0 ps at SS and -40.7 ps at FF (views -35.0),
with 3,722 drivers left without parasitics in the flat session. Clock slew
fails on 40 pins over 60 ps at typical (worst 147 ps). The routed check
fails on the slice's utilization (58.0% against 54 +- 2). The goals check
needs the sign-off report and ran before it existed; run again on the
recorded report it passes (1,000 WQEs per 1,000 cycles, 10 cycles from poll
to request).

Pictures (``make top-image``, ``make top-route-images``, run t23):
``runs/wqf_top_place.png``, ``runs/wqf_top_route.png`` and
``runs/wqf_top_congestion.png``; the congestion map puts the densest place
in the left band beside slices 1 and 2, where the router's violations stand.

Left open
---------

* The left band beside slice 2 (router violations, LVS shorts, DRC): the
  WQE pins, clamps and buffers of slices 1 and 2 share it with the merge.
* ``wqe_ready`` into the WQE output register (setup) and hold at the slices'
  WQE outputs: the register's clock sits early at SS and late at FF against
  the mean arrival.
* The routed hold repair: its router pass did not converge (cause not
  traced).
* Static drop: the slices' VSS and VDDS draw through the slice grids' M7
  straps (0.544 um every 21.6 um); the tag RAM is still the worst VDD point.
* Slice 3's input ``in_ret_qp``: flat timing finds 225 ps more than the
  slice's view.
