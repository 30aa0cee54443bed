Runs s12 and t27 to t28: clock trees of both levels, and the top's core reset
=============================================================================

Run s12 takes the slice from run s11 with the RTL of 3b929e1 unchanged and
with changes to its tree, its repairs and its Vt swap. Runs t27 and t28 are
the first top runs on run s11's views (RTL 3b929e1 for t27, 7309c05 with the
top's reset copies for t28). Threads were pinned at 4 (s12) and 6 (t27, t28).
Probes are OpenROAD sessions on the runs' databases, outside the flow; their
scripts are not committed, and what they showed is given here with the
database they read.

What run s11 left in its clock tree
-----------------------------------

Read from run s11's databases (``4_cts.odb``, ``5_1_grt.odb`` and the routed
``6_final.odb``):

- The timing repair at global routing swapped cells of the tree to SLVT:
  ``clkbuf_0_clk`` (the root buffer), ``delaybuf_20_clk`` to
  ``delaybuf_22_clk``, ``clkbuf_1_0__f_clk``, ``clkbuf_leaf_1_clk`` and
  ``u_issue/delaybuf_18_clk`` were LVT in ``4_cts.odb`` and SLVT in
  ``5_1_grt.odb``. The tree's cells were kept out of the repairs only during
  the tree stage. On the routed database the worst setup path, from
  ``in_ret_qp[3]`` into ``u_issue/g_entry[14].u_entry/count[1]``, had its
  launch clock at 399.1 ps and its capture clock at 312.6 ps.
- The routed Vt swap (``vt_swap.tcl``) swapped 409 cells, among them clock
  buffers such as ``clkbuf_1_0_0_clk_regs`` and ``clkbuf_leaf_0_clk_regs``.
  Run again on s11's ``6_eco_in.odb`` with the tree's cells left alone
  (variants ``eco_A`` and ``eco_B`` in ``build/wqf_slice11``), the swap took
  setup at SS from -42.86 ps to -34.52 ps with 154 cells and left hold at
  +1.09 ps; the recorded run's +9.81 ps setup had come with the tree's swaps,
  and with the hold miss of -4.89 ps that sign-off found.
- ``u_ctx/op_entry[0]`` was placed at (70.6, 95.3) µm, 60 µm from the
  BUFx12f at (130, 115) µm that the tree builder hung it on, together with
  six registers beside that buffer; the 25.5 fF of wire gave 132.6 ps of
  clock slew at TT on it and 81 to 90 ps on its neighbours.
- The slew misses of the electrical check were behind hold buffers: the worst,
  ``u_ctx/_1933_/A2`` (385.5 ps), is driven by ``u_ctx/hold18032``, a BUFx2 40
  µm away.
- On placement estimates the completion gate's registers came 46 ps after the
  free registers (449.9 against 403.9 ps at SS).

Changes
-------

``flow/common/post_cts.tcl`` keeps the tree's cells dont-touch for the rest
of the flow; ``vt_swap.tcl`` leaves every cell that drives a clock net, keeps a
cell undone for hold undone, and undoes swaps beside a hold-critical path as
well as on it. ``flow/common/clock_far_sinks.tcl`` gives a register over 45 µm
from its clock driver a buffer of its own (6 buffers in s12; a first version
that also buffered the tree's own buffers and gates put 30 in and was
stopped). ``balance_gates.tcl`` clocks a gate whose registers come over 20 ps
late from the net above its driving buffer (s12: the completion gate, 46.4 ps
late, raised one level). ``flow/wqf_slice/post_global_route.tcl`` repairs slew
and load again after the hold repair at global routing. The shift mode's
functional inputs keep the 20 ps hold budget of the functional mode.

Slice hold cells after the tree (``scripts/hold_cells.py`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - kind
     - s11
     - s12
   * - scan input
     - 650
     - 660
   * - port input
     - 2,505
     - 1,592
   * - SRAM input
     - 230
     - 286
   * - functional
     - 1,361
     - 1,362
   * - all
     - 4,746
     - 3,900

Run s12 stopped at global routing: with the clock gates dont-touch as well,
the slew repair of ``post_global_route.tcl`` could not put a buffer ahead of an
entry gate's SE pin (RSZ-3006, after 80 minutes of the stage). The gates are
released again after the tree stage since d1cde97; buffers and inverters stay
dont-touch.

Setup after the tree's repair, on placement estimates: s11 -20.2 ps, s12
-35.4 ps (122 endpoints, -0.48 ns), both ending in the issue entries' counts
from ``u_issue/step_entry``. That path runs about 830 ps through the step's
decode and the 24-way selection of the retired counts; its launch register is
on the builder's register tree and its capture registers behind the entries'
clock gates, which hang on the builder's separate gate tree from the root, so
the 5% derates apply to both full branches (about 40 ps at SS). A probe that
hung every gate on the register tree one level above its nearest leaf, on s12's
placement, gave -262.3 ps before repair against -193.3 ps for the tree as
built, and was not taken further.

Run s13 (RTL 1d2514f, review T6) keeps the stepped entry as the picker's
one-hot grant, so the decode leaves that path. After the tree's repair setup
reads +19.5 ps and hold -1.6 ps on placement estimates; at global routing,
after the repair there and the second slew repair, +18.4 ps and +15.0 ps, at
55% utilization (54% after the tree). Hold cells by kind, on ``4_cts.odb``
and ``5_1_grt.odb``: scan input 598 and 713, port input 717 and 740, SRAM
input 585 and 585, functional 2,336 and 2,514 (4,236 and 4,552 in all). The
functional share grew against s12 (1,362); its cause is not traced.

The one-hot change moved the sign-off's mutant draw: the slice's bench caught
25 of 30 of the draw over all modules (at least 26). Survivors 26 and 29,
which hold the below-cap flag of an entry low or high for the cycle after an
append, halve the grant rate of a queue pair alone in the waiting set. The
``latency`` run now measures reads 2 to 8 of six queue pairs that join slice 1
in turn against 32 cycles, from the context pipeline's 3/16 of a read a cycle
(28 cycles on the design, 56 with either mutant, seen on mutated copies of the
RTL outside the repository). ``signoff run --only design,bench,mutants``: 27
of 30 (90%) and 17 of 20 in control logic. Survivors 11 (bank 1's upper SRAM
written in every cycle), 25 (``failing_pending`` without its reset) and 27
(every bank 0 fill loaded into the write buffer) are not seen at the ports or
change only throughput, and are left.

The top's core reset (t27)
--------------------------

Run t27 (RTL 3b929e1, s11's views) placed the core reset synchroniser beside
the hub at (268, 182) µm. On placement estimates its net reached the WQE
merge's credit registers through four BUFx16f wire buffers of 101 to 194 ps
each, with the path's arrival at 1,217 ps: -271.1 ps over 22 endpoints, and
-113.1 ps at slice 3's retire stage (t26, on s7's views: worst -79.1 ps, at
``wqe_data``). The tree stage then stopped on ODB-0373: gate cloning joined a
copy of a clamp gate to ``raw_scan_out[4]``, a dont-touch slice output net.

RTL 7309c05 (review T5) gives the WQE merge, each clamp, each retire stage and
the slice reset register a register of their own for the core reset. make sim
passes 12 of 12; a first version that also delayed the hub's units failed
``+test=reset_core`` (a retire sent in the first cycle after reset lost a
credit) and was not committed. The top's repairs neither clone gates nor swap
pins (run t28's first tree stage stopped on ODB-0373 at the same net with gate
cloning off; the move that did it is not known).

The top's clock tree (t28)
--------------------------

With the builder's own tree, t28's register groups came from 846.0 to 1,231.3
ps at SS against a target of 909.5 ps: the branch to the upper left band ran
from the tree's root beside the hub at (197, 284) µm down to (185, 57) µm and
back up to (66, 427) µm past three buffers of the clock net repair (probe of
``4_cts.odb`` of that try). After the tree's repair: setup -117.5 ps (954
endpoints), hold -155.4 ps at ``u_wqe_merge/wqe_valid``.

``flow/wqf_top/clock_regions.tcl`` splits the top's clock sinks into twelve
groups by k-means on their locations and gives each a buffer at its middle,
which the builder takes as the root of a tree of its own. On the same
placement: groups from 732.6 to 897.8 ps against a target of 818.7 ps before
the trim and 786.1 to 897.8 ps after it, 3 long wires repaired instead of 15,
and after the tree's repair setup -95.3 ps over 7 endpoints (-0.26 ns), hold
+10.0 ps. The worst setup paths are the scan inputs of slice 1 straight from
the top's ``scan_in[15]`` and ``scan_in[14]`` (-95.3, -85.4 ps); then
``ret_valid`` into the retire router's input registers (-26.2 ps).

Run s13 routed and signed off
-----------------------------

The detailed route of s13 ended with no violation after its stubborn-tiles
iterations (19,439 after the first pass, 2,232 after the third), in 73
minutes on 6 threads. Routed, the Vt swap's own session read setup -3.52 ps
(TNS -5.08 ps) and hold +7.04 ps at SS, and swapped 50 cells, none of them in
the tree: setup +9.47 ps, hold unchanged. The first sign-off run (``build/signoff/s13``) passed
every check and failed only on the three pending rows of the slice (slack,
clocks, electrical), under which nothing failed any more. With those rows
removed, the recorded run (``build/signoff/s13r``, ``runs/signoff.csv``)
reads SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - s11 (recorded)
     - s13 (recorded)
   * - setup at SS, func
     - +9.8 ps (with clock buffers swapped)
     - +9.5 ps
   * - hold, func (SS, TT, FF)
     - -4.9, +2.0, +2.9 ps
     - +14.7, +11.1, +5.0 ps
   * - hold, shift (SS, TT, FF)
     - -4.9, -1.6, -7.1 ps
     - +14.7, +11.1, +5.0 ps
   * - port registers from the mean arrival, SS
     - 78.1 ps (471 of 1,264 over 50)
     - 25.3 ps (0 of 1,266)
   * - clock pin slew at TT
     - 132.6 ps (14 pins over 60)
     - 45.5 ps
   * - pins over the 320 ps slew limit at SS
     - 13 (worst 385.5 ps)
     - 0 (worst 294.3 ps)
   * - IR drop, VDD and VSS
     - 0.47%
     - 0.52% and 0.47%
   * - utilization, routed
     - 56.1%
     - 55.1%
   * - hold cells, routed
     - 6,651
     - 4,552
   * - power, workload at TT
     - 38.16 mW
     - 37.89 mW

The layout and congestion pictures of s13 are ``wqf_slice_route.png`` and
``wqf_slice_congestion.png`` (``make slice-route-images`` on
``build/wqf_slice13``). The slice's mutant draw passes with one mutant to
spare, so a change of the RTL can fail it again; survivors 11, 25 and 27 are
described above.

Not run on s13: the project's own checks (flat timing with the top, the
four-state simulations on its final netlist, the routed floorplan check),
which need a top routed on its views.

Run t29 (the top on s13's views, flow of 976fdb9, 100 rounds of global
routing) had passed its tree stage at landing: register groups from 669.0 to
776.3 ps at SS after the trim (target 683.9), setup -0.4 ps after the tree's
repair and hold -19.7 ps (2 endpoints, ``wqe_ready`` into the WQE merge's
select copies), on placement estimates. Its global route was running.
