# wqf: work-queue fetcher

The work-queue fetcher is the doorbell-less WQE fetch block of an RDMA NIC. It
polls the producer index of each of 1,024 fast-path queue pairs in host memory,
prefetches new WQEs into on-chip caches and issues them to the transmit
pipeline in per-queue-pair order, holding fenced WQEs until the queue pair's
earlier reads and atomics have retired. One block serves one PCIe Gen5 x16
host link at 64 bytes a cycle. It is built in ASAP7 at 1.0 GHz as `wqf_top`,
always on, with four hardened `wqf_slice` partitions of 256 queue pairs each on
a switched rail.

<img src="runs/wqf_top_place.png" width="220" alt="placed top level of run t26: the L-shaped die with a corner-quarter notch and four slices">

The placed top level of run t26 on the corner-quarter outline: three slices
in the left column, the fourth at the bottom right, the host-side hub under
the notch, the WQE merge buffers fixed beside each slice's WQE pins in the
left band and slice 3's buffer at the left end of the bottom band.

## Targets and results

The block is not signed off: `wqf_slice` reads SIGNOFF PASS (run s13), and
`wqf_top` has not yet been routed on the new outline. The last whole sign-off runs are those of `make signoff` from
a clean clone of b7c8749 (run m1, `runs/m1_make_signoff.rst`): the slice (run
s7, RTL 6f678ec) read SIGNOFF OPEN with 23 checks passed, and the top (run
t24, RTL d423ade) read SIGNOFF FAIL on a missing GDS of its ECO stage (fixed
at 2df2479), with its other figures equal to run t23's SIGNOFF OPEN. Since
then the RTL has six changes after the freeze, each for a setup path and
each in the review table (T1 to T4 at 3b929e1, T5 at 7309c05, T6 at
1d2514f), the slice's tree and repairs have been reworked (runs s8 to s13,
`runs/s8_s11_slice_closure.rst` and `runs/s12_t28_clock_trees.rst`), and the
top has a new outline with a corner-quarter notch, a new power grid and a
register tree grown from regional roots (runs t25 to t30, to global routing
only, `runs/t25_top_notch.rst`, `runs/s12_t28_clock_trees.rst` and
`runs/t29_t30_top_ports.rst`).
The slice on the RTL of 1d2514f has been through a whole recorded sign-off
run: run s13 reads SIGNOFF PASS for `wqf_slice`, with no pending row (its
figures are in `runs/signoff.csv`). The top on the new outline has not been
routed yet, and `wqf_top` is not signed off.
Figures come from the runs named, whose RTL commits are given in
`runs/index.rst`; figures that rest on the SRAMs' typical-only views are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| WQEs out per 1,000 cycles on cache hits | at least 1,000 | 1,000 | bench `workload`, signoff run of s5 |
| poll completion to host request, far slice | at most 13 cycles | 12 (10 before the slice's reset was registered at its pin) | bench `latency`, `make sim` at 3b929e1 |
| slice setup WNS at SS, routed | 0 | +9.5 ps after the Vt swap of 50 cells (routed -3.5 ps); TT +246.5 ps, FF +321.1 ps (s11: +9.8 ps only with clock buffers swapped) | s13 sign-off |
| slice hold WNS, routed | 0 | +14.7 ps at SS, +11.1 ps at TT, +5.0 ps at FF, the same in `shift` (s11: -4.9 ps at SS, -7.1 ps at FF in `shift`) | s13 sign-off |
| slice setup in `shift` | 0 | +6.49 ns at SS | s13 sign-off |
| slice DRC, LVS, antennas | clean | LVS and DRC pass, no router violation; antennas not judged, since the kit has no antenna rules | s13 sign-off |
| slice static IR drop | within 0.6% (the slice's share) | VDD 0.52% (3.6 mV), VSS 0.47% (3.3 mV), both at (128, 81) um by a cache SRAM; maps below | s13 sign-off |
| slice slew and clock slew | within limits | no pin over 320 ps (worst 294.3 ps at SS); clock slew 45.5 ps at TT (limit 60); port registers within 25.3 ps of the mean at SS (limit 50) | s13 sign-off |
| slice utilization | 54% | 55.1% routed (s11: 56.1%); 4,552 hold cells routed (s11: 6,651) | s13 |
| top setup WNS in `func` | 0 | SS -106.8 ps (540 endpoints, TNS -38.9 ns), worst `wqe_ready` into the WQE output register (t21: -212.3 ps) | t23 sign-off |
| top hold WNS in `func` | 0 | SS -41.0 ps (11 endpoints), TT -37.7 ps, FF -35.0 ps (603 endpoints, TNS -4.06 ns), worst the completion router's input register into the request arbiter's scan input; the routed hold repair is not applied | t23 sign-off |
| top global route | no overflow | 0 overflow on the corner-quarter outline after 24 extra rounds with the WQE ports in slice 1's pin order (t29, ports in bit order: about 57 rounds; t25: 55 gcells left at round 35); 0 on the old outline | t30; t29, t21, t23 |
| top DRC, LVS | clean | 122 router violations (121 by slice 2's WQE buffer); LVS 22 shorts there (the recorded run also read the VDD port without its pin, lost to the rail join and fixed at f08ba98); DRC 15 markers in 3 judged rules, all there | t23 sign-off |
| top static IR drop | within 1.8% | VDD 2.20% at a tag RAM, VDDS 2.99% at slice 1, VSS 2.86% at slice 3 (t21: 3.20% and 2.90%, VDDS not judged) | t23 sign-off |
| top static IR drop, new grid | within 1.8% | estimate with analyze_power_grid on t23's floorplan and cells: VDD 1.41%, VDDS 1.16%, VSS 1.41%; not routed, not judged by sign-off | analysis p1 (Specification, Power grid and IR drop) |
| resident queue pairs a slice | 24 to 32 | 24 | |
| cells per slice | about 25,000 | 44,735 at synthesis (RTL 1d2514f); 60,572 routed in s5 | s13 sign-off, s5 |
| cells at the top | about 13,000 | 32,919 at synthesis (RTL 3b929e1); 52,920 routed in t23 | synthesis of 3b929e1, t23 |
| cells in all | about 113,000 | 209,283 at synthesis (s5, t8); 194,210 logic cells by sign-off's count | t21 sign-off |
| SRAM macros | 22 | 22 | s5, t13 |
| outline | L in a box of about 1.5:1 with a corner quarter notched out, box at most 250,000 um2 | 406.2 x 595.9 um (242,076 um2), 1.47:1, notch 46.0% x 52.5% of the sides and 24.1% of the box (t23: 17.1%) | floorplan of t25 |
| channels between slices | at most 12 um | 11.9, 11.9 and 11.5 um | floorplan of t25 |
| SLVT share | at most 35% of cells | 17.0% of the routed slice's cells after its Vt swap, taps and fillers aside; 10.0% at the top | s5v; o1 |
| line and branch coverage | 90% each | top 99.2% and 99.1%, slice 98.8% and 98.7% | signoff coverage at c8aaeb8 |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 17 of 20; slice 27 of 30 and 17 of 20 | signoff mutants in CI at 4c94386; slice again in the s13 sign-off |
| four-state reset and power-down simulations, scan shift | no unknown control output, traffic after power-up, every chain shifts | reset and scan shift pass on the final netlists (slice s5v with top t21 and t23); the power-down simulation, which now sets every state cell of a slice unknown at a rail drop, fails on t24 and s5v on 24 slice `scan_out` bits and passes on the RTL netlists of 3b929e1 | own checks on t21 and t23; h1 |
| hold across the slice boundary, flat | met | -24.2 ps at SS from slice 1's WQE outputs into the clamps (views: +21.3 ps); setup -271.5 ps into slice 3's `in_ret_qp` (views: -46.9 ps) | own checks on t23 |

<img src="runs/s13_wqf_slice_VDD_ir.png" width="300" alt="static drop on the slice's VDD in sign-off run s13, worst 3.62 mV">
<img src="runs/s13_wqf_slice_VSS_ir.png" width="300" alt="static drop on the slice's VSS in sign-off run s13, worst 3.27 mV">

Static drop of the slice in sign-off run s13 (VDD left, VSS right), drawn by
`scripts/ir_map.py` (the script behind `make ir-maps`) from that run's own
voltage files at the workload's power. The top's maps of the corner-quarter outline wait for its
first sign-off run there.

RTL freeze is declared at d423ade. After it, 3b929e1 changed the RTL for
four setup misses of runs s7 and t24, each named in its commit and in the
review table: the slice registers `rst_n` at its pin and copies it per unit
(-50.9 ps), its cache write buffer gates take their enable from the input
registers (-43.0 ps), the WQE output has a two-entry buffer behind
`wqe_ready` (-106.8 ps), and the retire return has a register stage beside
each slice (-271.5 ps in the flat run). 7309c05 gives the top's units away
from the hub a register of their own for the core reset (-271.1 ps on t27's
placement), and 1d2514f keeps the issue stage's stepped entry one-hot
(-34.9 ps after s12's tree). Latencies that moved are in the interface
chapter.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, on both
levels, `signoff run --only lock,design,bench,coverage,mutants`, the slice flow through
placement with its gate on unconstrained endpoints, unmatched constraints,
movable macros and open supplies, the floorplan and scan check,
`signoff run --early` on the placed slice and on the synthesized top, the
top's flow to its floorplan with the outline check (which is seen to fail on
run t23's 17% notch), and the hand-off and IR map checks on their bad inputs.
It ends with a line `N passed, N failed`.

Other targets: `make sim` (the twelve bench runs), `make model-check` (the
Python reference model on the bench's trace), `make model` (the Murphi
models, outside CI), `make own-sims` (four-state reset, power-down and scan
shift simulations). Each level's flow runs by stage, and a stage runs again
only when the content of its inputs changed: `make slice-place`,
`slice-cts`, `slice-grt`, `slice-route`, `slice-final` (to GDS) and
`slice-signoff`; `make top-slice-views` (the slice's LEF and one Liberty per
corner, each in a session of its own), `top-place`, `top-cts`, `top-grt`,
`top-route`, `top-final`, `top-eco` and `top-signoff`. `make signoff`
rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each
and then the project's own checks (`make own-checks` runs only those); the
slice's sign-off run goes beside the top's flow, and the own checks beside the
top's sign-off run. It ran end to end once, on a clean clone of b7c8749 in
4 hours 52 minutes on 10 threads (run m1), and its top ECO stage then wrote no
GDS (see above). The slice's stages have run to GDS, through
`slice-eco` and through `slice-signoff` (runs s5 and s5v); the top's stages
have run to GDS with the slice's GDS merged, through `top-eco` and through
`signoff run` (run t23). `make handoff` writes the hand-off views of a
run's databases into one folder with a manifest and reads each back in a
fresh session (`runs/h1_handoff_and_power_x.rst`, on t24 and s5v), and
`make ir-maps` draws each rail's drop from a sign-off run's voltage files.
`make slice-eco` runs `flow/common/vt_swap.tcl` on the routed slice: cells on
paths that miss setup go to their SLVT twins, which have the same outline and
pins, so no wire changes. The slice's sign-off and the top's views read the
slice after that stage. `make top-eco` runs `flow/common/hold_eco.tcl` on the
routed top: it adds the switched rail's joins and pins where the database
predates them (`flow/wqf_top/eco_grid.tcl`), and can repair hold with delay
cells and route the touched nets again (`TOP_HOLD_ECO_REPAIR=1`). That repair
is off. The router's pass over its result had begun at 696,024 violations on
run t23; probes on the slice traced this to the extraction in the stage's own
session, which drops the router's patches (`runs/e1_routed_eco.rst`), and
the stage now reads the base variant's SPEF instead. Its trial on t23 then
stopped at the router's start on a pin without an access point (DRT-1231),
which the stage now handles by clearing the wires around the pin that the
router names and routing again; that has not run yet. The top's sign-off
reads the top after that stage.

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, ImageMagick (`magick`, for the IR maps), Rumur (Debian
package `rumur`, for `make model` only) and the
machine's `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` at every level counts as signed off. `build/` holds every run's
output; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench; `tb/models/` simulation models of the SRAM macros |
| `model/` | Python reference model; `model/murphi/` the ordering models |
| `doc/` | specification, interface, review table, model checking, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hooks and floorplan generators |
| `upf/` | power intent |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |

## Open items

Every check that cannot pass yet stands in `signoff/pending` with its figure
and reason. The main ones:

* The slice passes sign-off (run s13), with 27 of its 30 drawn mutants
  caught, one more than the bar. In the slice the clock gates hang on the
  tree builder's gate tree and the free registers on its register tree,
  which part at the clock root, so the 5% derates act on both whole branches
  of every path between them. Its hold cells in functional paths rose from
  1,362 (s12) to 2,336 after the tree, not traced.
* The top on s13's views has run to global routing (runs t29 and t30,
  `runs/t29_t30_top_ports.rst`), not yet to a routed database. In t29 the
  WQE ports stood in bit order while slice 1's pins do not, so every output
  bit jogged along the left band: the router needed about 57 rounds, its
  repair of slew took 97 minutes, and setup stood at -978 ps on the
  `wqe_data` outputs when it was stopped. Since 9e2e9f5 the ports follow slice
  1's pin order; t30 routed globally with no overflow after 24 rounds in
  4.5 minutes, with setup -29.2 ps (one endpoint, slice 1's `scan_in[5]`,
  fed straight from a top `scan_in` port at slice 1's far end) after the
  repair there; since 6cd7b3f those ports stand in the channel's mouth by
  slice 1's scan pins, and on run t31's 5-round probe that path reads
  +175.1 ps (t30's probe: -57.6 ps). Its hold
  misses on the global route (-158 ps, TNS -123 ns, in the left band; -84.4
  ps and TNS -1.14 ns after the stage's 2-hour hold repair) come
  from one clock net: the trunk to the left band crosses slice 1, where the
  global router finds no vertical capacity, so it detours it by 127 um, and
  every register behind the left band's two regional roots is clocked about
  84 ps later at FF than the tree was balanced for on placement estimates.
  Since the channel feeders of the clock tree (a buffer at each channel's
  mouth for the left-band roots nearest that channel), the same full-route
  probe reads hold TNS -0.17 ns against -115.9 ns (run t33 against t31),
  with the tree's latency kept, and setup TNS -4.36 ns against -1.52 ns
  before any repair (worst -93.3 ps, slice 3's `scan_out[31]`).
  The top's last sign-off figures are still t24's: setup -106.8 ps on
  `wqe_ready` (fixed in the RTL since), hold -35 to -41 ps with most misses in
  the WQE merge, 122 router violations, 22 LVS shorts and 15 DRC markers in
  the left band, drop over 1.8% on all three rails, port registers up to
  92 ps from the mean arrival and clock slew up to 147 ps at TT.
* The top's register tree grows from twelve regional roots and two channel
  feeders (t28: groups within 112 ps of each other at SS after the trim; t30:
  625 to 748 ps, target 665 ps; t33 with feeders: 618 to 755 ps, target
  663 ps), balanced on placement estimates only.
* The routed hold ECO stage handles a pin without an access point, but has
  not run since; the top's hold repair is still off there.
* The final netlists of run t24 and slice s5v fail the power-down
  simulation on 24 slice `scan_out` bits, whose chains ended on unreset
  registers; the slice's chains end on reset registers from run s11 on.
  The top keeps the nets from the slices into their clamps out of repair from
  run t25 on (t24 had 578 buffers there). Neither fix has been through the
  simulation yet.
* The slice and the top are much larger than the estimates, the slice
  through its 256 unretired counters, cache flags and resident entries and
  the top through the WQE merge's credit buffers and the 2,604 clamps. The
  context pipeline has only 6% margin at the peak load.
