Run t34: the top routed on s13's views
======================================

Run t34 is the top's whole flow on slice run s13's views, from a clean clone
of 2828a46 (flow of c8b2e8d, run t33's clock tree with the channel feeders)
with ``build/`` linked, on 12 threads:

::

    make top-final TOP_WORK=build/wqf_top34 TOP_THREADS=12

The slice views are those of t29 to t33 (s13's routed database after its Vt
swap, one Liberty and one SPEF per corner, each written in a session of its
own). Synthesis, floorplan, placement and the tree stage repeat t33's
figures: register groups from 618.3 to 755.4 ps at SS after the trim (target
663.1 ps), setup +0.05 ps and hold -22.0 ps on placement estimates.

Global route
------------

.. list-table:: global route stage, t30 against t34
   :header-rows: 1

   * - figure
     - t30 (tree through slice 1)
     - t34 (channel feeders)
   * - rounds to no overflow
     - 24 (4 min 26 s)
     - 23 (4 min 37 s)
   * - wire length of the global route
     - 1,448,566 µm
     - 1,442,992 µm
   * - repair of slew and load
     - 66 s, 99 buffers on 68 nets
     - 97 s, 107 buffers on 68 nets
   * - setup before the timing repair
     - -100.9 ps, 442 endpoints
     - -102.5 ps, 74 endpoints (``scan_out[31]``, the WQE merge's control)
   * - setup after the timing repair
     - -29.2 ps (``u_slice1/scan_in[5]``)
     - +0.65 ps (22 buffers, 84 cells sized)
   * - hold before the hold repair
     - -158.0 ps, 2,653 endpoints, TNS -123.3 ns
     - -32.4 ps, 323 endpoints, TNS -0.17 ns
   * - hold after the hold repair
     - -84.4 ps, TNS -1.14 ns
     - +10.0 ps (the repair's margin), 266 buffers
   * - time of the stage
     - 2 h 12 min
     - 13 min 49 s

The hold repair stood at -0.96 ps on the slice reset register
``rst_slices_n`` for about 300 of its moves before it cleared it.

Why the global router routes nothing over the slices
-----------------------------------------------------

Runs t29 to t33 found that the global router gives every gcell over a slice
a capacity of 0 on M7, where the slice's abstract leaves M7 free. The cause
is a rule of the router (OpenROAD, ``src/grt/src/GlobalRouter.cpp``,
``extendObstructions`` and ``layerIsBlocked``): where a block's obstructions
reach the layer just below the highest routing layer, the router blocks the
highest layer over them as well, since a single free layer over a block
with nothing above it was taken as unreachable. The slice's abstract
obstructs M1 to M6 over the whole slice (``write_abstract_lef
-bloat_occupied_layers``) and the top routes signals on M2 to M7, so M7 is
closed over every slice.

The fifth probe of t30, which seemed to show that taking the slice's M6
obstruction out changed nothing, had not taken it out: it destroyed the
obstruction boxes through the master in the database, which left all 12 in
place.

A probe on t33's ``4_cts.odb`` measured the free M7 tracks a gcell over the
slices (a global route of 100 rounds, not driven by timing):

.. list-table::
   :header-rows: 1

   * - variant
     - free M7 tracks a gcell over a slice
     - nets across slice 1 on M7
     - overflow
   * - as built
     - 0 (capacity 8.9, all blocked)
     - 0
     - 0
   * - signal layers M2 to M8, M8 adjustment 1.0
     - 2.67
     - 0
     - 0
   * - slice's M6 obstruction cut to 1 µm strips at its pin edges, the top's M6 blocked over the rest
     - 7.26
     - 8
     - 0

The band widths of the specification already hold the left band's wires on
the band's own tracks (Specification, band widths), and t34's global route
has no overflow, so the flow is left as it is. The third variant is the way
to open M7 over the slices where a later floorplan needs it. Neither its
detailed route nor its pin access was tried.

Detailed route
--------------

The detailed route took 72 min 21 s (4,341 s) on 12 threads, peak 26.7 GB,
and ended with no violation after 15 passes (25,833 after the first, 446
after the fourth, 60 after the sixth, 26 after the eleventh, 0 after the
fifteenth), 1,355,715 µm of wire and 636,071 vias. Of the 60 that stood from
the sixth pass to the eighth, 58 lay at the host ports on the notch's lower
edge (y 282.5 to 282.9 µm): the footprint had put some ports on M5 and M7
into the column of one of the grid's straps on the same layer, which ends
0.07 µm short of the port (``hcpl_data[21]`` at x 287.808 to 287.832 µm over
the VSS strap at 287.712 to 287.832 µm), so the router could leave the pin
only with a short or a spacing error. The router cleared them in its last
passes, but since 7d29346 (proc 6cc5f7b) ``flow/wqf_top/pin_clearance.tcl``
moves every port that stands in such a column to the nearest free lane of its
layer after the grid is built: 92 ports on t34's floorplan, the farthest by
1.02 µm. Run t35 carries it.

Routed timing
-------------

The flow's final report (parasitics extracted from the routed database)
reads, in ``func``, where the global route's repair had left setup at +0.65 ps
and hold at +10.0 ps:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - endpoints
     - cause
   * - setup, ``scan_out[5]``
     - -55.7 ps
     - 1 of 15 (TNS -0.23 ns)
     - slice 0's scan path from its clamp at the slice's right end to the port at the die's left edge, 171 µm along the 1.2 µm strip between slice 0 and the die's top edge (``wire14605`` to ``wire6009``, whose stage takes 188.9 ps)
   * - setup, WQE merge
     - -51.7 ps
     - clock-gate enables of the output buffer (``g_skid[1].u_gate``), ``grant[1]`` -21.7 ps
     - the merge's control across the left band
   * - setup, ``u_regs/cfg_valid[0]``
     - -8.8 ps
     - 1 (``reg_clk`` to ``clk``, the SDC's one-cycle max delay)
     - 
   * - hold, ``hreq_ready`` to ``u_req_arb/grant[0]``
     - -46.1 ps
     - 224 (TNS -0.25 ns)
     - the register's clock comes 56 ps after the ports' reference (the mean arrival) on the routed tree, through region 7's trim chain

Routed repairs
--------------

The routed hold repair (``make top-eco TOP_HOLD_ECO_REPAIR=1``, 8 threads)
put 217 delay cells in and raised hold to +10.0 ps on the routed parasitics.
Its router pass stopped at 80% of the first round on a pin without an access
point (DRT-1231, the SE pin of ``u_req_arb/g_slice[1].u_buffer/g_entry[1].data[7]``);
the retry in ``flow/common/hold_eco.tcl`` took out the wires of the 206 nets
on that cell and the cells within 2 µm and started the router again, its
first use. The eight passes then ended at 997 violations (3,088 after the
first, 1,575 after the second, 997 from the fifth on), M1 and M2 spacing and
shorts, 341 of them against VDD or VSS, in the hub at (340 to 380, 240 to
300) µm and in the left band at (0 to 20, 260 to 320) µm. That database was
set aside, and the routed hold repair stays off.

Setup on the routed parasitics was tried in a session of its own:
``repair_timing -setup`` with buffering stopped on RSZ-0074 (it builds its
trees from global routes, which a routed database no longer has); with
``-match_cell_footprint`` it reached -2.95 ps, but 11 of the 20 cells that
it changed took a wider master, since the kit's Liberty has no footprints; with ``-sequence
vt_swap`` it reached -20.9 ps by 20 swaps of equal outline. Since 7a16b45 the
ECO stage ends with ``vt_swap.tcl``, the slice's Vt swap on the routed
database (``make top-eco-setup``): on t34 it swapped 78 cells to SLVT and
took setup from -55.7 to -36.2 ps (one endpoint, ``scan_out[5]``), hold
unchanged at -46.1 ps.

Simulations on the final netlists
---------------------------------

The four-state simulations ran on t34's final netlist
(``build/wqf_top34/results/asap7/wqf_top/base/6_final.v``, before the ECO
stage, which changes no connection) with s13's
(``build/wqf_slice13/results/asap7/wqf_slice/eco/6_final.v``):

::

    make reset-x NETSIM_FROM=final NETSIM_WORK=build/sims_final34 NETSIM_TOP_FINAL=... NETSIM_SLICE_FINAL=...
    make scan-shift (same settings)
    make power-x (same settings)

.. list-table::
   :header-rows: 1

   * - simulation
     - result
   * - reset
     - PASS: 26 control outputs of ``wqf_top`` and 5 of ``wqf_slice`` known in every cycle after reset
   * - scan shift
     - PASS: 37 chains (37,975 flops) shift with the clamps open, the slices' chains read 0 with them closed
   * - power-down
     - FAIL on 8 slice output bits: 22,253 cycles, 9,221 top flops, 678 top output bits and 2,604 slice output bits at their clamps watched, 7,258 state cells of a slice set unknown at each rail drop; no top flop or top output went unknown, and WQEs left every slice after each power-up (``stat_ready`` 252 cycles after the clamp release)

The 8 bits are ``scan_out[2]`` and ``scan_out[3]`` of each slice, unknown
from the clamp's release after a power-up. Chain 2 ends on
``u_issue/g_entry[18].u_entry/chunks[3]`` and chain 3 on the same register
of entry 15 (``$_SDFFCE_PP0P_``, a synchronous reset that acts only when the
entry's enable holds, on the entry's gated clock), which the slice reset
does not reach after a rail drop. The stitch (``flow/common/scan_stitch.tcl``)
keeps chain ends off registers with no reset at all, but not off these; the
slice's netlist holds 259 of them. With t24 and s5v, before the stitch's
rule, 24 bits failed.

Run t35: the ports off the straps
---------------------------------

Run t35 is t34 on 6cc5f7b, whose floorplan moves the 92 ports off the
grid's straps (clone with ``build/`` linked, t34's synthesis reused by the
stage runner, which since 2828a46 names the build folder alike under any
name). Floorplan to global route ran on 4 threads beside t34's detailed
route: global route with no overflow after 24 rounds, setup +0.77 ps and
hold +10.0 ps after its repairs (stage 14 min 30 s). Its detailed route on 12
threads had 25,820 violations after the first pass (t34: 25,833) and 7,433
after the second, and was then killed by the kernel for want of memory
(peak 27.1 GB) while t34's sign-off run, with its DRC, ran beside it. It has
no routed database; whether the moved ports leave the notch's edge clean
from the first passes on is not yet shown.

Sign-off
--------

The top's sign-off ran from the clone on t34's ECO variant, with s13's GDS
and the views of t29 to t34, 3 jobs:

::

    signoff run signoff/wqf_top.toml -j 3 -D top=build/wqf_top34/results/asap7/wqf_top/eco \
      -D slice_views=build/wqf_top34/slice -D slice=build/wqf_slice13/results/asap7/wqf_slice/eco \
      --out build/signoff/t34

The clone lies outside the working folder, so the lock check found no lock
to compare and reads N/A; the project's copy of the limits is the one read.

.. list-table::
   :header-rows: 1

   * - check
     - t23 (first outline)
     - t34
   * - routing
     - 122 router violations
     - 0; passes (the pending row is removed)
   * - LVS
     - 22 shorts
     - passes (the pending row is removed)
   * - static IR
     - VDD 2.20%, VDDS 2.99%, VSS 2.86%
     - VDD 1.32%, VDDS 0.86%, VSS 1.70% (limit 1.8%); passes (the pending row is removed)
   * - DRC
     - 15 markers in 3 rules
     - passes: no marker in a judged rule on 492 of the die's 2,460 windows; 296,797 markers in 19 rules that stock blocks break too, not judged (the pending row is removed)
   * - setup at SS
     - -106.8 ps in ``func``
     - met in ``func``, ``shift``, ``shift_off``; -2.1 ps in ``func_off``
   * - hold
     - -41.0 ps at SS, -35.0 ps at FF (603 endpoints)
     - -41.1 ps at SS (11), -36.5 ps at TT (13), -30.1 ps at FF (18)
   * - port registers from the mean arrival, SS
     - 92 ps (548 of 1,193 over 50 ps)
     - 82.6 ps (14 of 1,713 over 50 ps)
   * - clock pin slew at TT
     - 147 ps on 4 pins
     - 144.4 ps on 10 pins (``slice_rst_n[1]``)
   * - slew over 320 ps at SS
     - 102 pins, worst 486 ps
     - 28 pins, worst 387 ps (``wire6009/A``)

The levels check passes as well: the slice passes whole on the same GDS and
RTL (run s13), and its pending row is removed. Sign-off read ``SIGNOFF FAIL
wqf_top (not signed off): 20 passed; failed: routing, ir, drc, lvs, levels,
record; open: slack, clocks, electrical``. Each of the five failures in
``routing``, ``ir``, ``drc``, ``lvs`` and ``levels`` is a pending row under
which nothing failed, and ``record`` failed since ``runs/signoff.csv`` still
held t23's figures (setup -106.8 against -2.1 ps, 62,032 against 66,610
timed endpoints, among 7 of 20). The rows were removed and the file brought
to t34's figures after the run; the run was not repeated, so the verdict
that these databases give with the new rows (OPEN on slack, clocks and
electrical, by these figures) is not yet read.

The routed floorplan check (``scripts/check_routed.py`` with the arguments of
``make own-checks``) passes on t34's ECO variant and s13: slice utilization
55.1% (54 within 2), channels 11.48 to 11.93 µm, the notch 46.0% by 52.5% of
the box's sides and 24.1% of its area, box 1.467:1, every host port on the
notch's edges, WQE and retire ports on the left edge, register ports on the
bottom, SLVT 13.2% of the top's cells and 18.3% of the block's.

The flat timing check (``scripts/flat_timing.py``, the top with every
slice's own netlist and parasitics, 4 modes at slow, fast and typical, 2
threads) fails:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup flat (views)
     - hold flat (views)
   * - ``func``, slow
     - -113.4 ps (+5.3), ``u_regs/cfg_chunk_cap[0]`` into slice 0's ``in_chunk_cap[0]``
     - -36.8 ps (-43.6), ``hreq_ready`` into ``u_req_arb/grant[0]``
   * - ``func``, fast
     - +204.9 ps (+213.1)
     - -16.6 ps (-30.2)
   * - ``func_off``, slow
     - -113.4 ps (-1.8)
     - -33.5 ps (-37.4)

Across the slice boundary the flat run reads setup into slice 0's inputs
at -113.4 ps where the views read +35.5 ps, and into slice 1's at +72.5
against +231.0 ps, so the views are about 150 ps too kind on the slices'
input paths at SS; hold across the boundary is met both ways (worst +16.9
ps flat, slice 2's inputs). Why the views and the flat run part there has
not been traced. Clock slew fails as sign-off does: 10 clock pins over
60 ps at TT, worst 144.4 ps at ``slice_rst_n[1]``.

Pictures: ``runs/wqf_top_place.png`` (``make top-image`` on t34's
``3_place.odb``), ``runs/wqf_top_route.png`` and ``runs/wqf_top_congestion.png``
(``make top-route-images`` on its ``6_final.odb`` and ``5_1_grt.odb``), which
replaced t23's and are replaced in turn by t38's, and the static drop of the sign-off run,
``runs/t34_wqf_top_VDD_ir.png``, ``t34_wqf_top_VDDS_ir.png`` and
``t34_wqf_top_VSS_ir.png`` (``scripts/ir_map.py`` on ``build/signoff/t34``).

The goals check (``scripts/goals.py`` on the run's report) passes: 1,000
WQEs per 1,000 cycles, 12 cycles from poll to request (at most 13), die
242,076 µm² (at most 250,000).

Not run here: ``make handoff`` on t34 and s13, and the whole ``make signoff``
from a clean checkout.
