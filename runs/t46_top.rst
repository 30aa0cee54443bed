Runs t46 and t46v: retire-stage flavours, VSS straps and the routed repair
==========================================================================

Session of 2026-12-30. Run t45 (``runs/t45_top.rst``) left the top below
t40's figures on three items: the VSS drop at 1.81% (limit 1.8%), five
pins over the 320 ps slew limit at SS (worst 392.7 ps) and flat hold at FF
of -16.2 ps at the retire inputs of slices 0 and 1. Both runs start from
t42's routed database, as t43 and t45 did. t46v is the ECO stage with the
repair off; t46 is the same stage with the routed repair on, which came
back clean from the held route and then failed at the VSS straps.

Flat hold at the retire inputs
------------------------------

Flat timing of t45 at FF reads the path from
``g_slice[1].u_ret_stage/out_qp[7]`` (SDFHx1, LVT) through one INVx2 (SLVT)
straight into ``u_slice1/in_ret_qp[7]``, behind the slice's own hold buffer
and port buffer. The slice's register is clocked 88 ps after the stage's
(391.9 against 304.3 ps), and the top's delay of 80.3 ps from the stage's
clock pin to the slice's register falls 16.2 ps short. A probe with t45's
flat netlist and SPEF (``build/own45/flat``) and every register and
inverter of the retire stages of slices 0 and 1 in RVT read:

.. list-table::
   :header-rows: 1

   * - retire stages
     - worst hold at FF, flat
     - TNS over the 48 retire inputs
   * - as t45
     - -16.2 ps (``in_ret_qp[7]`` of slice 1)
     - -142.9 ps
   * - 24 registers and 24 inverters in RVT
     - -5.2 ps (``in_ret_count[0]`` of slice 1)
     - -12.2 ps

The flavours share outline and pins, so no wire moves.
``flow/wqf_top/retire_trim.txt`` lists the 48 cells, and the ECO stage's
flavour trims (``flavour_trims`` in ``hold_eco.tcl``, which also takes the
clock trims of t45) apply them ahead of every other step and mark them
``dont_touch``, so the Vt swap leaves them.

The VSS drop
------------

The drop peaks at (377.4, 280.3) um, on the completion router's clock leaf
buffers and the completion port's wire buffers: the 24 um square around it
draws 2.0 mW (1.2 mW of it switching), about twice the square at
(300, 275) um and a hundred times the squares below it. The nearest VSS bumps
stand 58 and 67 um away; the site of the array at the corner, (360, 274) um,
is a VDD bump. Sign-off's own drop script, run again on t45's database with
one group of layers at half its resistance at a time, placed the drop:

.. list-table::
   :header-rows: 1

   * - layers at half resistance
     - VSS drop
   * - none (t45)
     - 1.81%
   * - M8, M9 and V8
     - 1.40%
   * - M1 to M7 and their vias
     - 1.25%
   * - M1, M2, V1, V2
     - 1.68%
   * - V3 to M6
     - 1.47%
   * - V6, M7, V7
     - 1.69%

Most of the drop therefore lies below M8, where the current of the M6
straps travels up to 10.8 um to the nearest M7 VSS strap. Two more VSS
straps on M7 (0.544 um, midway between the grid's VSS straps at
x = 349.8, 371.4 and 393.0 um, from y = 241.08 to 279.5 um, below the
completion port's pin stubs) with the grid's own V6 and V7 vias onto the M6
and M8 VSS straps read 1.59% on t45's database.
``flow/wqf_top/eco_straps.tcl`` adds them after the Vt swap and runs the
router's checker over each strap; a strap across the routed M7 wire of
``slice_req_addr[249]`` (x = 384.784 um) fails it with a short
(``make eco-straps-case``).

The other way, swapping the VDD and VSS sites of the bump array, was also
read on t45 (``signoff run --only ir`` with the array's parity flipped): VSS
1.44%, VDD 1.77% at the same corner, VDDS 0.91%. It moves the hot spot to
VDD with 0.03 point to spare, so the array stays as it is.

The routed repair, t46
----------------------

t46 ran the ECO stage with the repair on (``TOP_HOLD_ECO_REPAIR=1``, 12
threads): 45 hold delay cells at a 6 ps margin, 8 HB1xp67 in front of the
retire inputs of slices 0 and 1 (the pins whose view slack stayed under
25 ps after the flavour trims), and 12 repeaters (the five sign-off pins,
slice pins above slice 1 and by slice 3). The held route routed the 130
new nets in two rounds (136 nets with the held neighbours of 6 violations).

Three faults of the stage's check were found and mended on the way:

* The router's checker, run over a window, reports false markers along its
  tiles' edges (7 by 7 global-routing cells, 3.99 um): 426 of the first
  check's 500 markers lay within 30 nm of such an edge, on patched and
  untouched nets alike. Sign-off's routing check leaves them out as well,
  and so does ``route_patch_check`` now, within 36 nm of an edge.
* Within the ECO session ``drt::check_drc`` keeps the design that it read on
  its first call: three checks with blockages over the markers (t46b) read
  the same 17 corner spacing markers after every new route. The check now
  runs in a session of its own (``flow/common/route_check.tcl``) on a copy
  of the database.
* Blockages alone did not move a wire away from a held one. A marked net
  is now routed again together with its held neighbour in the marker, so
  that the router holds both wires to the corner spacing rule.

With the three mended (t46d), the checks read 17 distinct corner spacing
markers on 32 nets, then 11 on 8 nets, then none on the 157 nets of the
held route, and none on the patched ``net8354``. The Vt swap followed, and
the VSS straps then failed their check: a short with ``hcpl_data[427]``,
which the held route had moved onto M7 at x = 382.02 um from y = 279.41 um,
and a corner spacing marker between ``net559`` and the new hold net
``net16135`` at (382.27, 279.24) um, 58 nm from a tile edge, which the first
reach of 60 nm had left out. The stage wrote no database, and t46 was not
signed off. The straps belong ahead of the repair, so that the held route
sees them, and the repair stays off until that has run.

Run t46v
--------

t46v is ``make top-eco TOP_ECO_VARIANT=t46v TOP_HOLD_ECO_REPAIR=0
TOP_THREADS=3`` at 01e4d15's flow, renamed to the eco variant for sign-off:
the route patch of ``net8354`` (its 5 markers matched, no marker after),
the 5 clock trims and 48 retire trims, the Vt swap (178 cells, as t45: 136
to SLVT for setup, 10 slew drivers, 32 slowed for hold; 5 pins over the
slew limit in its view after), and the two VSS straps with no marker of the
router's checker.

The whole recorded ``signoff run`` of t46v (10 jobs, s15's views and GDS,
``build/signoff/wqf_top``, from 04:44) had reached these results when the
session ended, with DRC, ``levels`` and ``goals`` still running, so it has
no verdict:

.. list-table:: t46v against t45
   :header-rows: 1

   * - item
     - t45
     - t46v
   * - static drop
     - VDD 1.44%, VDDS 0.86%, VSS 1.81% (fail)
     - VDD 1.44% (10.1 mV at (198.4, 270.8) um), VDDS 0.86% at slice 3,
       VSS 1.59% (11.1 mV at (377.4, 280.3) um): pass
   * - setup at SS
     - +33.1 ps (func), +26.1 ps (func_off)
     - +33.7 ps, +26.1 ps
   * - hold
     - met at SS, -0.9 ps at TT, -11.5 ps at FF
     - met at SS, -0.9 ps at TT, -10.3 ps at FF (func), -10.0 ps
       (func_off)
   * - slew
     - 5 pins at SS and 3 at TT and FF, worst 392.7 ps
     - the same
   * - clocks
     - 32 of 32 (after the pending row's removal)
     - 32 of 32

Every other check that had ended passed: lock, size, placement, structure,
design, equiv, crossings, bench, coverage, grid, macros, parasitics,
gatesim, corners, power, exceptions, constrained, sdc, lvs, rtl, routing
(6 of 6) and mutants. Of the own checks (``make own-checks``, 4 threads)
``check_routed`` and the reset simulation had passed; the flat timing,
power-down and scan shift simulations had not ended. The machine was then
replaced, and t46v's database, sign-off folder and logs went with it; t46v
was neither handed off nor drawn, and the delivered layout stayed t45.
