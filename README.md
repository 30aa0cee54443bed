# wqf: work-queue fetcher

The work-queue fetcher is the doorbell-less WQE fetch block of an RDMA NIC. It
polls the producer index of each of 1,024 fast-path queue pairs in host memory,
prefetches new WQEs into on-chip caches and issues them to the transmit
pipeline in per-queue-pair order, holding fenced WQEs until the queue pair's
earlier reads and atomics have retired. One block serves one PCIe Gen5 x16
host link at 64 bytes a cycle. It is built in ASAP7 at 1.0 GHz as `wqf_top`,
always on, with four hardened `wqf_slice` partitions of 256 queue pairs each on
a switched rail.

<img src="runs/wqf_top_place.png" width="220" alt="placed top level of run t21: the L-shaped die with four slices">

The placed top level (run t21): three slices in the left column, the fourth
at the bottom right, the host-side hub under the notch, the WQE merge in the
left band and slice 3's WQE buffer at the left end of the bottom band.

## Targets and results

Not signed off. The slice is routed, streamed to GDS, repaired by a Vt swap
on the routed database and has been through a whole `signoff run`, which
reads SIGNOFF OPEN with 23 checks passed and routing, slack, clocks and
electrical open (run s5v; its figures are in `runs/signoff.csv`, written by
`signoff run --record`). The top's global route has no overflow since slice
3's WQE buffer moved to the left end of the bottom band; its detailed route
ends with 142 violations, 134 of them by that buffer, and its GDS has been
through a whole `signoff run` with many misses (run t21, see
`runs/t21_top_route.rst`). Figures come from the runs named,
whose RTL commits are given in `runs/index.rst`; figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| WQEs out per 1,000 cycles on cache hits | at least 1,000 | 1,000 | bench `workload`, signoff run of s5 |
| poll completion to host request, far slice | at most 13 cycles | 10 | bench `latency`, signoff run of s5 |
| slice setup WNS at SS, routed | 0 | -50.9 ps, 57 endpoints, TNS -0.84 ns; TT +67.2 ps, FF +126.8 ps (s5 before its Vt swap: -84.2 ps, 649 endpoints) | s5v sign-off |
| slice hold WNS, routed | 0 | +9.4 ps at SS, +4.9 ps at FF | s5v sign-off |
| slice setup and hold in `shift` | 0 | +6.45 ns, hold as in `func` | s5v sign-off |
| slice DRC, LVS, antennas | clean | LVS passes; 0 in the judged DRC rules; 2 router spacing violations at SRAM pins; antennas not judged, since the kit has no antenna rules | s5v sign-off |
| slice static IR drop | within 3% | 0.46% (3.2 mV) | s5v sign-off |
| slice slew and clock slew | within limits | 108 pins over 320 ps at SS; clock slew 81 ps on 9 pins at TT (limit 60) | s5v sign-off |
| slice utilization | 54% | 53.3% placed, 58.0% routed | s5 |
| top setup WNS in `func` | 0 | SS -212.3 ps (536 endpoints, TNS -44.2 ns), TT -10.6 ps, FF met; worst from slice 3's WQE buffer and `wqe_ready` into `wqe_credit[3]` | t21 sign-off |
| top hold WNS in `func` | 0 | SS -15.7 ps, TT -26.0 ps, FF -32.4 ps (466 endpoints, TNS -5.07 ns), from slice 1's WQE outputs into its buffer; 5,094 hold cells (t13: 27,824) | t21 sign-off |
| top global route | no overflow | 0 overflow after 9 iterations (t13 to t20: thousands of congested cells) | t21 |
| top DRC, LVS | clean | 142 router violations (134 by slice 3's WQE buffer); LVS 17 shorts and VDDS open; DRC 30 markers in 7 judged rules, all at that buffer | t21 sign-off |
| top static IR drop | within 1.8% | VDD 3.20%, VSS 2.90%; VDDS in pieces, not judged | t21 sign-off |
| resident queue pairs a slice | 24 to 32 | 24 | |
| cells per slice | about 25,000 | 44,558 at synthesis, 60,572 routed | s5 |
| cells at the top | about 13,000 | 32,101 at synthesis, 48,353 routed | t21 |
| cells in all | about 113,000 | 209,283 at synthesis (s5, t8); 194,210 logic cells by sign-off's count | t21 sign-off |
| SRAM macros | 22 | 22 | s5, t13 |
| outline | L in a box of about 1.5:1 | 404.3 x 596.2 um, 1.47:1, notch 17.1% of the box (199,810 um2 without it) | t13, t21 |
| channels between slices | at most 12 um | 11.9, 11.9 and 10.6 um | floorplan of t13 |
| SLVT share | at most 35% of cells | 17.0% of the routed slice's cells after its Vt swap, taps and fillers aside; 10.0% at the top | s5v; o1 |
| line and branch coverage | 90% each | top 99.2% and 99.1%, slice 98.8% and 98.7% | signoff coverage at c8aaeb8 |
| mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20; slice 26 of 30 and 18 of 20 | signoff mutants at c8aaeb8; slice again in the s5 sign-off |
| four-state reset and power-down simulations, scan shift | no unknown control output, traffic after power-up, every chain shifts | pass on the clock-tree netlists of o1, not yet on final ones | o1 |
| hold across the slice boundary, flat | met | -78 ps at SS on a slice with no hold repair | o1 |

RTL freeze is declared at d423ade. The last changes were made for the
runs above: the issue entries' clock gates follow residency (after run s4's
tree), the WQE select is a chain along the left band (run t7's global
route), and the WQE output register holds through its data input (run t8's
tree). Any later RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it names that reason.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, on both
levels, `signoff run --only lock,design,bench,coverage,mutants`, the slice flow through
placement with its gate on unconstrained endpoints, unmatched constraints,
movable macros and open supplies, the floorplan and scan check,
and `signoff run --early` on the placed slice and on the synthesized top. It
ends with a line `N passed, N failed`.

Other targets: `make sim` (the twelve bench runs), `make model-check` (the
Python reference model on the bench's trace), `make model` (the Murphi
models, outside CI), `make own-sims` (four-state reset, power-down and scan
shift simulations). Each level's flow runs by stage, and a stage runs again
only when the content of its inputs changed: `make slice-place`,
`slice-cts`, `slice-grt`, `slice-route`, `slice-final` (to GDS) and
`slice-signoff`; `make top-slice-views` (the slice's LEF and one Liberty per
corner, each in a session of its own), `top-place`, `top-cts`, `top-grt`,
`top-route`, `top-final`, `top-handoff` and `top-signoff`. `make signoff`
rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each
and then the project's own checks (`make own-checks` runs only those). It has
not run end to end yet. The slice's stages have run to GDS, through
`slice-eco` and through `slice-signoff` (runs s5 and s5v); the top's stages
have run to GDS with the slice's GDS merged, and through `signoff run` (run
t21); `top-eco` and the hand-off copies are untested.
`make slice-eco` and `make top-eco` run `flow/common/vt_swap.tcl` on the
routed database: cells on paths that miss setup go to their SLVT twins, which
have the same outline and pins, so no wire changes; `top-eco` has not run. The
slice's sign-off and the top's views read the slice after that stage.

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, Rumur (Debian package `rumur`, for `make model` only) and the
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

* The top's detailed route leaves its violations in the square at the left
  end of the bottom band where slice 3's WQE buffer stands, its cells fixed
  two sites apart (134 of the 142 left after 17 iterations). The buffer needs more
  room, or fewer rows' worth of cells per row, before the top can route
  clean (runs/t21_top_route.rst).
* The top's switched rail VDDS is in pieces: the VDD pins of slices 0, 1 and
  3 do not reach its grid (sign-off's grid, macros, LVS and IR checks, run
  t21). The cause in the top's grid script has not been traced. Static drop
  of VDD and VSS is 3.2% and 2.9% against 1.8%, worst at a tag RAM.
* The top's port registers stand up to 121 ps from the mean clock arrival at
  SS (limit 50), since the trim leaves late groups alone; 525 pins miss the
  slew limit, most on the clamp groups' enables, since the repair after
  global routing is skipped; hold misses by up to 32 ps at FF on slice 1's
  WQE outputs into its buffer, with routed parasitics and no repair after the
  tree.
* The top's tree and hold repair were reworked in runs t14 to t21: a trim to
  a target after the slices' registers in place of the latest leaf, late clock
  gates moved up past the tree builder's delay buffers, scan chains in
  clock-net order, hold repair with delay cells only and kept off the nets
  nearest `wqe_ready` and the core reset. Hold cells fell from 27,824 to 4,906. The
  WQE output register still comes early at SS and late at FF against the
  mean arrival, so `wqe_ready`, with 550 ps of its cycle outside, misses setup
  by 162 ps at global route once its paths meet hold (run t21).
* The slice misses setup at SS by 51 ps after its Vt swap, on the reset from
  `rst_n` into the issue entries and on one cache clock gate enable (run s5v).
  Its run also left 108 slew misses, unbuffered `scan_out` ports, clock slew
  over 60 ps at typical on 9 pins and 2 router violations. The flow changes
  of 6ef7d81 that addressed the slew and the ports were taken back, since
  their run (s6) stopped at global routing on one overflowed gcell at the
  slice's edge; the slice flow in the repository is the one that built s5.
* The routed stage changes Vt only. A repair that resizes or buffers needs an
  incremental detailed route, and the router's ECO run rerouted the whole
  block (843,000 violations in its first pass), so none is applied.
* The project's own checks (`make own-checks`) have not run on the routed
  databases of both levels: the top was routed at the end of this work.
* The slice and the top are much larger than the estimates, the slice
  through its 256 unretired counters, cache flags and resident entries and
  the top through the WQE merge's credit buffers and the 2,608 clamps. The
  context pipeline has only 6% margin at the peak load.
