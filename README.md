# wqf: work-queue fetcher

The work-queue fetcher is the doorbell-less WQE fetch block of an RDMA NIC. It
polls the producer index of each of 1,024 fast-path queue pairs in host memory,
prefetches new WQEs into on-chip caches and issues them to the transmit
pipeline in per-queue-pair order, holding fenced WQEs until the queue pair's
earlier reads and atomics have retired. One block serves one PCIe Gen5 x16
host link at 64 bytes a cycle. It is built in ASAP7 at 1.0 GHz as `wqf_top`,
always on, with four hardened `wqf_slice` partitions of 256 queue pairs each on
a switched rail.

<img src="runs/wqf_top_route.png" width="220" alt="routed top level of run t38: the L-shaped die with a corner-quarter notch and four slices">

The routed top level of run t38 on the corner-quarter outline: three slices
in the left column, the fourth at the bottom right, the host-side hub under
the notch, the WQE merge buffers beside each slice's WQE pins in the left
band and slice 3's buffer at the left end of the bottom band.

## Targets and results

The block is not signed off. `wqf_slice` reads SIGNOFF PASS (run s13, RTL
1d2514f). `wqf_top` has been routed on the corner-quarter outline with s13's
views (run t38, flow of e60e8c5 with the ECO stage of 0ae7dfb, read without
its reroute as t38b) and taken through a whole `signoff run`
(`runs/t38_top_tree.rst`), which read SIGNOFF FAIL on the VSS drop alone,
with routing, slack, clocks and electrical open and DRC (on the 492 of 2,460
windows that the deck samples), LVS, static IR on VDD and VDDS, levels and
goals passing. Its tree is now built to the slices' registers:
setup is met in every mode, hold misses by 6.1 ps at SS and 12.4 ps at FF
(t34: 41.1 and 30.1 ps), one port register stands 60.2 ps from the mean
(t34: 14, up to 82.6 ps), one clock pin has 68.4 ps of slew at TT and six
pins are over the slew limit (t34: 10 and 28). One router short into slice
3's obstruction and a VSS drop 0.005 points over 1.8% are new misses. Each
stands in `signoff/pending`, the VSS drop since that run, which was not
repeated.
The last
whole `make signoff` is still run m1 on b7c8749 (`runs/m1_make_signoff.rst`).
Since then the RTL has six changes after the freeze, each for a setup path
and each in the review table (T1 to T4 at 3b929e1, T5 at 7309c05, T6 at
1d2514f), the slice's tree and repairs have been reworked (runs s8 to s13),
and the top has a new outline, a new power grid, WQE ports in slice 1's pin
order and a register tree grown from regional roots with channel feeders
(runs t25 to t34).
Figures come from the runs named, whose RTL commits are given in
`runs/index.rst`; figures that rest on the SRAMs' typical-only views are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| WQEs out per 1,000 cycles on cache hits | at least 1,000 | 1,000 | bench `workload`, signoff run of s5 |
| poll completion to host request, far slice | at most 13 cycles | 12 (10 before the slice's reset was registered at its pin) | bench `latency`, `make sim` at 3b929e1 |
| slice setup WNS at SS, routed | 0 | +11.4 ps after the Vt swap of 82 cells (routed +3.1 ps on the flow's estimate); TT +240.1 ps, FF +293.7 ps (s13: +9.5 ps) | s14 sign-off |
| slice hold WNS, routed | 0 | +14.3 ps at SS, +11.8 ps at TT, +5.7 ps at FF, the same in `shift` (s13: +14.7, +11.1, +5.0 ps) | s14 sign-off |
| slice setup in `shift` | 0 | +6.46 ns at SS | s14 sign-off |
| slice DRC, LVS, antennas | clean | LVS and DRC pass, no router violation; antennas not judged, since the kit has no antenna rules | s14 sign-off |
| slice static IR drop | within 0.6% (the slice's share) | VDD 0.41% (2.8 mV), VSS 0.46% (3.2 mV), both at (17.9, 24.6) um by a cache SRAM (s13: 0.52% and 0.47%); maps below | s14 sign-off |
| slice slew and clock slew | within limits | no pin over 320 ps (worst 300.2 ps at SS); clock slew 46.5 ps at TT (limit 60); port registers within 21.3 ps of the mean at SS (limit 50) | s14 sign-off |
| slice utilization | 54% | 54.9% routed by sign-off's count (s13: 55.1% by the own check, 4,552 hold cells routed) | s14 sign-off |
| top setup WNS in `func` | 0 | met in every mode at every corner, +10.5 ps at SS, after 64 cells swapped to SLVT on the routed database (t34: -2.1 ps in `func_off`) | t38 sign-off |
| top hold WNS in `func` | 0 | SS -6.1 ps (2 endpoints, `hreq_ready` into the request arbiter's grant register), TT -5.2 ps, FF -12.4 ps (46 endpoints, -0.10 ns in all, scan inputs inside the arbiter); t34: -41.1, -36.5, -30.1 ps; the routed hold repair is not applied | t38 sign-off |
| top global route | no overflow | 0 overflow after 25 extra rounds (t34: 23) | t38 |
| top DRC, LVS | clean | 1 router violation after 12 passes, a short on M6 between `cpl_data[1551]` and slice 3's obstruction by its pin (t34: 0); LVS passes | t38 sign-off |
| top static IR drop | within 1.8% | VDD 1.34% (9.4 mV), VDDS 0.86% (6.0 mV), VSS 1.8049% (12.6 mV at (377, 280) um, the hub's corner under the notch), 0.005 points over; maps below (t34: 1.32%, 0.86%, 1.70%) | t38 sign-off |
| top slew and clock slew | within limits | 6 pins over 320 ps at SS (3 at TT and FF), worst 416 ps on slice 0's scan output path along the die's top edge; clock slew at TT 68.4 ps on 1 pin (limit 60), `rst_wqe_merge_n`; port registers within 60.2 ps of the mean arrival at SS (1 of 1,713 over 50 ps); t34: 28 pins, 144.4 ps on 10 pins, 82.6 ps (14 over). Slice input pins are not judged, since the views that t38 used carry no slew limit there | t38 sign-off |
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
| four-state reset and power-down simulations, scan shift | no unknown control output, traffic after power-up, every chain shifts | on the final netlists of t38b and s13: reset (26 top and 5 slice control outputs known) and scan shift (37 chains, 37,975 flops) pass; the power-down simulation keeps every top flop and output known and WQEs leave every slice after each power-up, but fails on 8 slice `scan_out` bits from s13's chain ends; with s14's netlist after global route (chains ending on reset registers) and t34's final top netlist it passes | t38b with s13; t34 with s14 (global route) |
| timing across the slice boundary, flat | met, views within a few ps | setup -2.6 ps flat in `func_off` at SS (views +10.5 ps); into slice 0's inputs +48.6 ps flat against +99.2 ps in the views (t34: -113.4 against +35.5, traced to the views' missing slew limit); hold -27.4 ps flat at SS into slice 2's retire inputs (views +4.6 ps) | own flat check on t38b with s13 |

<img src="runs/s14_wqf_slice_VDD_ir.png" width="300" alt="static drop on the slice's VDD in sign-off run s14, worst 2.84 mV">
<img src="runs/s14_wqf_slice_VSS_ir.png" width="300" alt="static drop on the slice's VSS in sign-off run s14, worst 3.21 mV">

Static drop of the slice in sign-off run s14 (VDD left, VSS right), drawn by
`scripts/ir_map.py` (the script behind `make ir-maps`) from that run's own
voltage files at the workload's power.

<img src="runs/t38_wqf_top_VDD_ir.png" width="260" alt="static drop on the top's VDD in sign-off run t38, worst 9.38 mV">
<img src="runs/t38_wqf_top_VDDS_ir.png" width="260" alt="static drop on the switched rail VDDS in sign-off run t38, worst 6.02 mV">
<img src="runs/t38_wqf_top_VSS_ir.png" width="260" alt="ground bounce on the top's VSS in sign-off run t38, worst 12.6 mV">

Static drop of the top in sign-off run t38 (VDD, VDDS, VSS), drawn by the
same script from that run's voltage files, with the slices, the bumps and
the worst point marked. The maps of run t34 stay in `runs/` beside its record.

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
`signoff run` (runs t23 and t34). `make handoff` writes the hand-off views of a
run's databases into one folder with a manifest and reads each back in a
fresh session (`runs/h1_handoff_and_power_x.rst`, on t24 and s5v; on t34
and s13 every check passed, `runs/t38_top_tree.rst`), and
`make ir-maps` draws each rail's drop from a sign-off run's voltage files.
`make slice-eco` runs `flow/common/vt_swap.tcl` on the routed slice: cells on
paths that miss setup go to their SLVT twins, which have the same outline and
pins, so no wire changes. The slice's sign-off and the top's views read the
slice after that stage. `make top-eco` runs `flow/common/hold_eco.tcl` on the
routed top, which adds the switched rail's joins and pins where the database
predates them (`flow/wqf_top/eco_grid.tcl`) and can repair hold with delay
cells and route the touched nets again (`TOP_HOLD_ECO_REPAIR=1`); with the
repair off it routes again the nets of the router's last violations. It then
runs the same Vt swap as the slice's (`make top-eco-setup`). The hold repair is
off: on run t34 its router passes ended at 997 violations. The top's
sign-off reads the top after that stage.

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
* The top on s13's views is routed (run t38, `runs/t38_top_tree.rst`): the
  global route had no overflow after 25 rounds and the detailed route ended
  on one short (`cpl_data[1551]` into slice 3's M6 obstruction by its pin),
  which the ECO stage's reroute could not clear (it stopped on a pin without
  an access point, and its retry began at 1,358 violations). Sign-off reads
  hold -6.1 ps at SS and -12.4 ps at FF in the request arbiter, port skew
  60.2 ps on one register, clock slew 68.4 ps on one pin, six slew pins on
  the nets along the strips above slice 0 and below slice 3, where no row
  lies for a buffer, and VSS 1.8049% at the hub's corner under the notch.
  The global router blocks M7 over every slice, since the slice's abstract
  obstructs M6 whole; a probe that cut that obstruction to strips at the pin
  edges opened M7 there (7.26 free tracks a gcell), not yet used in a run.
* The top's register tree grows from twelve regional roots and two channel
  feeders. Late branches now move up past the tree builder's delay buffers,
  and the target follows the slices (t38: groups from 528.0 to 656.8 ps at
  SS, target 607.4 ps, on placement estimates). Slice 2's registers remain
  49 ps after the target, and flat timing reads hold -27.4 ps into slice
  2's retire inputs where the views read +4.6 ps.
* The flat run of t34 with s13's netlists reads setup into the slices'
  inputs about 150 ps worse than the slice views do (-113.4 ps against
  +35.5 ps at slice 0 at SS). The cause is the views: `write_timing_model`
  gives their pins no slew limit and scalar setup and hold values, so
  neither the top's repair nor sign-off saw the register file's broadcast
  nets reach the slices with up to 1.15 ns of slew. Since 31f79f8 every input
  pin of the views carries the kit's 320 ps limit; on t34 the new view puts
  155 slice input pins over it. Runs t34 and t38 were built and signed off on
  views without the limit (`runs/t38_top_tree.rst`).
* The routed hold repair put 217 delay cells into t34, got past a pin
  without an access point by its retry, and its eight router passes ended at
  997 violations; it stays off. The ECO stage ends with the slice's Vt
  swap, which now also swaps the drivers of pins over the slew limit (t38:
  64 cells, setup -50.0 to -19.3 ps by the flow's reference, 13 slew pins
  to 6).
* The final netlists of t34 and s13 pass the reset and scan shift
  simulations and fail the power-down simulation on 8 slice `scan_out`
  bits: chains 2 and 3 of each slice ended on an issue-entry register whose
  synchronous reset waits for its enable behind a clock gate. Since 477f40f
  no chain ends on such a register or on any register behind a clock gate;
  with s14's netlist after global route and t34's final top netlist the
  power-down simulation passes (22,253 cycles, no top flop, top output or
  open slice output unknown). s14 is not yet routed, so no final netlist
  has passed.
* The slice and the top are much larger than the estimates, the slice
  through its 256 unretired counters, cache flags and resident entries and
  the top through the WQE merge's credit buffers and the 2,604 clamps. The
  context pipeline has only 6% margin at the peak load.
