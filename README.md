# wqf: work-queue fetcher

The work-queue fetcher is the doorbell-less WQE fetch block of an RDMA NIC. It
polls the producer index of each of 1,024 fast-path queue pairs in host memory,
prefetches new WQEs into on-chip caches and issues them to the transmit
pipeline in per-queue-pair order, holding fenced WQEs until the queue pair's
earlier reads and atomics have retired. One block serves one PCIe Gen5 x16
host link at 64 bytes a cycle. It is built in ASAP7 at 1.0 GHz as `wqf_top`,
always on, with four hardened `wqf_slice` partitions of 256 queue pairs each on
a switched rail.

<img src="runs/wqf_top_place.png" width="220" alt="placed top level of run t23: the L-shaped die with four slices">

The placed top level (run t23): three slices in the left column, the fourth
at the bottom right, the host-side hub under the notch, the WQE merge in the
left band and slice 3's WQE buffer spread over the left end of the bottom band.

## Targets and results

Not signed off. The slice is routed, streamed to GDS, repaired by a Vt swap
on the routed database and has been through a whole `signoff run`, which
reads SIGNOFF OPEN with 23 checks passed and routing, slack, clocks and
electrical open (run s5v; its figures are in `runs/signoff.csv`, written by
`signoff run --record`). The top is routed without overflow at global
routing; its detailed route ends with 122 violations, all but one by slice
2's WQE buffer in the left band, and its GDS, with the switched rail joined
in metal by the ECO stage, has been through a whole `signoff run`, which
reads SIGNOFF OPEN with its misses in `signoff/pending` (run t23, see
`runs/t22_t23_top.rst`). `make signoff` has since rebuilt both levels from a
clean clone of b7c8749 (run m1, `runs/m1_make_signoff.rst`): the slice came
out equal to s5v figure for figure and the top (t24) with the same timing,
drop and router count as t23; its ECO stage wrote no GDS, since the rail
joins, already made at the floorplan, left an empty special wire that the GDS
merge could not read (fixed since). Figures come from the runs named,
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
| top setup WNS in `func` | 0 | SS -106.8 ps (540 endpoints, TNS -38.9 ns), worst `wqe_ready` into the WQE output register (t21: -212.3 ps) | t23 sign-off |
| top hold WNS in `func` | 0 | SS -41.0 ps (11 endpoints), TT -37.7 ps, FF -35.0 ps (603 endpoints, TNS -4.06 ns), worst the completion router's input register into the request arbiter's scan input; the routed hold repair is not applied | t23 sign-off |
| top global route | no overflow | 0 overflow (t13 to t20: thousands of congested cells) | t21, t23 |
| top DRC, LVS | clean | 122 router violations (121 by slice 2's WQE buffer); LVS 22 shorts there (the recorded run also read the VDD port without its pin, lost to the rail join and fixed at f08ba98); DRC 15 markers in 3 judged rules, all there | t23 sign-off |
| top static IR drop | within 1.8% | VDD 2.20% at a tag RAM, VDDS 2.99% at slice 1, VSS 2.86% at slice 3 (t21: 3.20% and 2.90%, VDDS not judged) | t23 sign-off |
| resident queue pairs a slice | 24 to 32 | 24 | |
| cells per slice | about 25,000 | 44,558 at synthesis, 60,572 routed | s5 |
| cells at the top | about 13,000 | 32,101 at synthesis, 52,920 routed | t23 |
| cells in all | about 113,000 | 209,283 at synthesis (s5, t8); 194,210 logic cells by sign-off's count | t21 sign-off |
| SRAM macros | 22 | 22 | s5, t13 |
| outline | L in a box of about 1.5:1 | 404.3 x 596.2 um, 1.47:1, notch 17.1% of the box (199,810 um2 without it) | t13, t21, t23 |
| channels between slices | at most 12 um | 11.9, 11.9 and 10.6 um | floorplan of t13 |
| SLVT share | at most 35% of cells | 17.0% of the routed slice's cells after its Vt swap, taps and fillers aside; 10.0% at the top | s5v; o1 |
| line and branch coverage | 90% each | top 99.2% and 99.1%, slice 98.8% and 98.7% | signoff coverage at c8aaeb8 |
| mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20; slice 26 of 30 and 18 of 20 | signoff mutants at c8aaeb8; slice again in the s5 sign-off |
| four-state reset and power-down simulations, scan shift | no unknown control output, traffic after power-up, every chain shifts | pass on the final netlists (slice s5v with top t21, and with top t23) | own checks on t21 and t23 |
| hold across the slice boundary, flat | met | -24.2 ps at SS from slice 1's WQE outputs into the clamps (views: +21.3 ps); setup -271.5 ps into slice 3's `in_ret_qp` (views: -46.9 ps) | own checks on t23 |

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
and then the project's own checks (`make own-checks` runs only those); the
slice's sign-off run goes beside the top's flow, and the own checks beside the
top's sign-off run. It ran end to end once, on a clean clone of b7c8749 in
4 hours 52 minutes on 10 threads (run m1), and its top ECO stage then wrote no
GDS (see above). The slice's stages have run to GDS, through
`slice-eco` and through `slice-signoff` (runs s5 and s5v); the top's stages
have run to GDS with the slice's GDS merged, through `top-eco` and through
`signoff run` (run t23); the hand-off copies are untested.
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
which the stage does not handle yet. The top's sign-off reads the top after
that stage.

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

* The top's detailed route leaves 122 violations, all but one in the left
  band by slice 2's WQE pins, clamps and buffer (run t23); LVS reads 22
  shorts there. Slice 3's buffer, spread to about 36% of its area, routes
  clean now; the left band beside slices 1 and 2 is the densest place left
  (`runs/wqf_top_congestion.png`).
* Static drop is over the 1.8% limit: VDD 2.20% at a tag RAM and VSS 2.86%
  at slice 3 (run t23, after tag RAM straps and bumps moved into the band by
  the notch; t21: 3.20% and 2.90%). The switched rail was four islands, each
  fed by its own bumps; it is now joined in metal across the column's
  channels and from slice 2 to slice 3 (`join_vdds.tcl`).
* Top setup misses by 107 ps at SS on `wqe_ready`, which has 550 ps of its
  cycle outside, into the WQE output register: that register comes early at
  SS and late at FF against the mean arrival, so its paths can meet setup or
  hold but not both. The fix is in the tree or a register on `wqe_ready`,
  for which the RTL freeze would need this reason. Hold misses by up to
  41 ps, and the routed hold repair is not applied (see above).
* The top's port registers stand up to 92 ps from the mean clock arrival at
  SS (limit 50), since the trim leaves late groups alone; 102 pins miss the
  slew limit at SS (worst 486 ps), down from 525 once `scan_mode` and
  `scan_slice_off` were buffered and the repair after global routing came
  back with room to legalize its buffers beside the slices (run t23).
* The slice misses setup at SS by 51 ps after its Vt swap, on the reset from
  `rst_n` into the issue entries and on one cache clock gate enable (run s5v).
  Its run also left 108 slew misses, unbuffered `scan_out` ports, clock slew
  over 60 ps at typical on 9 pins and 2 router violations. The flow changes
  of 6ef7d81 that addressed the slew and the ports were taken back, since
  their run (s6) stopped at global routing on one overflowed gcell at the
  slice's edge; the slice flow in the repository is the one that built s5.
* The slice's routed stage changes Vt only, and the top's changes no cell.
  A repair that resizes or buffers needs an incremental detailed route. The
  router's ECO pass had begun at 843,000 violations on the slice and 696,024
  on the top, which the extraction in the stage's session caused (probes
  e1: 897,199 with it, 231 without it for the same 96 cells, after a third
  of the slice); on the top the pass now stops at its start on a pin without
  an access point (DRT-1231), so no such repair is applied yet.
* The project's own checks (`make own-checks`) ran on run t21's routed top
  and run s5v's slice: reset, power-down and scan shift simulations pass;
  flat timing (setup -236 ps, hold -57 ps at SS), clock slew (43 pins over
  60 ps) and the slice's routed utilization (58.0% against 54 +- 2) fail.
  On run t23's routed top they read the same: the three simulations pass;
  flat timing fails (setup -271.5 ps at SS on slice 3's `in_ret_qp` input,
  where the slice's view reads -46.9 ps; hold -41.0 ps), clock slew fails
  (40 pins, worst 147 ps) and the slice's utilization fails.
* `make signoff` ran end to end from a clean clone once (run m1, b7c8749),
  but its top ECO stage wrote no GDS (an empty special wire left by the rail
  joins, which the floorplan had already made), so the top's DRC and LVS
  could not run in it and gatesim, size and equiv found no synthesized
  netlist (SIGNOFF FAIL). The fix (`join_vdds.tcl`, 2df2479) was run on a
  copy of that top, whose ECO stage then wrote its GDS, and the checks that
  the missing files had stopped were run on it alone
  (`runs/m1_make_signoff.rst`); `make signoff` itself has not run again
  since the fix.
* The slice and the top are much larger than the estimates, the slice
  through its 256 unretired counters, cache flags and resident entries and
  the top through the WQE merge's credit buffers and the 2,608 clamps. The
  context pipeline has only 6% margin at the peak load.
