# wqf: work-queue fetcher

The work-queue fetcher is the doorbell-less WQE fetch block of an RDMA NIC. It
polls the producer index of each of 1,024 fast-path queue pairs in host memory,
prefetches new WQEs into on-chip caches and issues them to the transmit
pipeline in per-queue-pair order, holding fenced WQEs until the queue pair's
earlier reads and atomics have retired. One block serves one PCIe Gen5 x16
host link at 64 bytes a cycle. It is built in ASAP7 at 1.0 GHz as `wqf_top`,
always on, with four hardened `wqf_slice` partitions of 256 queue pairs each on
a switched rail.

<img src="runs/wqf_top_place.png" width="220" alt="placed top level: the L-shaped die with four slices">

The placed top level (run t3): three slices in the left column, the fourth at
the bottom right, the host-side hub under the notch.

## Targets and results

Not signed off. Both levels are placed, neither is routed, and no whole
`signoff run` has been made yet. Figures come from the runs named, on the
commits given in `runs/index.rst`; figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| WQEs out per 1,000 cycles on cache hits | at least 1,000 | 1,000 | bench `workload`, RTL of 5eaa8c3 |
| poll completion to host request, far slice | at most 13 cycles | 10 | bench `latency`, RTL of 5eaa8c3 |
| slice setup WNS at SS, placed | about -50 ps at placement, 0 at sign-off | -117 ps | s2 |
| top setup WNS at SS, placed | about -50 ps at placement, 0 at sign-off | -311 ps | t3 |
| slice utilization | 54% | 54% | s2 |
| resident queue pairs a slice | 24 to 32 | 24 | |
| cells per slice | about 25,000 | 43,492 at synthesis, 45,537 placed | s2 |
| cells at the top | about 13,000 | 30,871 at synthesis | t3 |
| cells in all | about 113,000 | about 205,000 | s2, t3 |
| SRAM macros | 22 | 22 | s2, t3 |
| outline | L in a box of about 1.5:1 | 380.7 x 574.8 um, 1.51:1 | t3 |
| channels between slices | at most 12 um | 11.9 and 10.8 um | t3 |
| SLVT share | at most 35% of cells | 21.1% at the top | t3 |
| mutants caught (top bench) | 26 of 30, 14 of 20 | 23 of 30, 12 of 20 | one run at the top |
| static IR drop | 3% at 1.25 x peak | not run | |
| hold at FF, DRC, LVS, power-down simulation | met, clean, passing | not run | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, on both
levels, `signoff run --only lock,design,bench,mutants`, the slice flow through
placement with its gate on unconstrained endpoints, unmatched constraints,
movable macros and open supplies, the floorplan and scan check,
and `signoff run --early` on the placed slice and on the synthesized top. It
ends with a line `N passed, N failed`.

Other targets: `make sim` (the twelve bench runs), `make model-check` (the
Python reference model on the bench's trace), `make model` (the Murphi
models, outside CI), `make slice-place` and `make top-place` (each level to
placement).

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

Every check that cannot pass yet stands in `signoff/pending` with its reason.
The main ones: both levels miss setup at placement (see the run records for
the remaining paths); the slice and the top are much larger than the
estimates, the slice through its 256 unretired counters, cache flags and
resident entries and the top through the WQE merge's credit buffers and the
2,608 clamps; the context pipeline has only 6% margin at the peak load; the
bench misses the mutant bars; clock trees, routing, GDS, IR drop, DRC, LVS,
coverage and RTL freeze are still to come. The scripts of the four-state and
scan simulations are not part of the repository yet.
