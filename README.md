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

The placed top level (run t1): three slices in the left column, the fourth at
the bottom right, the host-side hub under the notch.

## Targets and results

Not signed off. Both levels are placed, neither is routed, and no whole
`signoff run` has been made yet. Figures come from the runs named, on the
commits given in `runs/index.rst`; figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| WQEs out per 1,000 cycles on cache hits | at least 1,000 | 1,000 | bench `workload`, RTL |
| poll completion to host request, far slice | at most 13 cycles | 9 | bench `latency`, RTL |
| slice setup WNS at SS, placed | 0 at sign-off | -255 ps | s1 |
| top setup WNS at SS, placed | 0 at sign-off | -670 ps | t1 |
| slice utilization | 54% | 54.3% | s1 |
| cells per slice | about 25,000 | 46,832 at synthesis, 51,199 placed | s1 |
| cells at the top | about 13,000 | 32,627 at synthesis | t1 |
| cells in all | about 113,000 | about 220,000 | s1, t1 |
| SRAM macros | 22 | 22 | s1, t1 |
| outline | L in a box of about 1.5:1 | 380.7 x 574.8 um, 1.51:1 | t1 |
| channels between slices | at most 12 um | 11.9 and 10.8 um | t1 |
| SLVT share | at most 35% of cells | 19.8% slice, 19.6% top | s1, t1 |
| static IR drop | 3% at 1.25 x peak | not run | |
| DRC, LVS, hold at FF, power-down simulation | clean, passing | not run | |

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
placement), `make own-sims` (the four-state and scan simulations).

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
| `sim/`, `scripts/` | the project's own simulations and checks |
| `runs/` | run table, run records and layout pictures |

## Open items

Every check that cannot pass yet stands in `signoff/pending` with its reason.
The main ones: both levels miss setup at placement (RTL pipelining in
progress, see the run records); the slice and the top are larger than the
estimates; clock trees, routing, GDS, IR drop, DRC and LVS have not been run;
coverage and RTL freeze are still to come.
