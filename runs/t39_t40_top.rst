Runs t39 and t40, slice s14: scan ports by the slices' ends, the tree's slice pins, the final slice
=================================================================================================

These runs follow the sign-off of t38b (``runs/t38_top_tree.rst``). Each top
run is a clean clone with ``build/`` linked, on 8 threads; the slice's runs
use 6.

Slice s14 routed and signed off
-------------------------------

s14 is the slice flow of 477f40f, whose scan stitch ends no chain on a
register behind a clock gate or with a synchronous reset that waits for its
enable (the cause of the 8 ``scan_out`` bits that went unknown in the
power-down simulation of s13). Its detailed route, stopped and killed in the
last session, ran alone this time (clone of f32ebd3, ``make slice-eco
SLICE_WORK=build/wqf_slice14 SLICE_THREADS=6``): 4,321 s, 18,947 violations
after the first pass and none at the end. The ECO stage swapped 82 cells to
SLVT (setup +3.1 ps before and +11.4 ps after on the flow's estimate).

The whole sign-off run (``signoff run signoff/wqf_slice.toml --record -j 6``,
``build/signoff/s14``) reads SIGNOFF PASS: 27 passed; not applicable: lock
(clone outside the working folder), frozen, antenna, rebuilt, levels, faults,
record (figures written to ``runs/signoff.csv``).

.. list-table:: s14 at sign-off, against s13
   :header-rows: 1

   * - figure
     - s13
     - s14
   * - setup at SS, TT, FF (ps)
     - +9.5, +246.5, +321.1
     - +11.4, +240.1, +293.7
   * - hold at SS, TT, FF (ps)
     - +14.7, +11.1, +5.0
     - +14.3, +11.8, +5.7
   * - port registers from the mean at SS (limit 50 ps)
     - 25.3 ps
     - 21.3 ps
   * - clock slew at TT (limit 60 ps)
     - 45.5 ps
     - 46.5 ps
   * - worst slew at SS (limit 320 ps)
     - 294.3 ps
     - 300.2 ps
   * - static drop, VDD and VSS (limit 0.6%)
     - 0.52%, 0.47%
     - 0.41%, 0.46%
   * - utilization (sign-off's count)
     -
     - 54.9%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The power-down simulation on s14's final netlist with t38b's final top
netlist passes (``make power-x NETSIM_FROM=final``, ``build/sims_s14``):
9,221 top flops, 678 top output bits and 2,604 slice output bits at their
clamps stay known in 13 cases over 22,253 cycles, and WQEs leave every slice
after each power-up. The 8 ``scan_out`` bits of s13 are gone, not excluded.
t38b is not the top of a release pair, so the simulation on the release's
netlists is still to run.

Slew along the strips by slices 0 and 3
---------------------------------------

Slices 0 and 3 stand on the core's top and bottom edges, and between each and
the die's edge lies a strip of about 1.1 um with no row. t38's six pins over
the slew limit were the scan outputs of slice 0's right half and slice 3's
right half: each ran from its clamp beside the slice along the strip to the
ports at the other end (168 um, 416 ps at SS).

t39 (clone of fd626cc, s13's views written again with the views' slew limit
of 31f79f8) put each chain's ports on the die's edge past the end of the slice
nearer its pins, beside its clamp (floorplan.py). Its global route (0
overflow, setup +3.9 ps, hold met at the 10 ps margin with 561 hold cells
against t38's 718) still read 5 pins over the limit, worst 328.8 ps: the
``scan_mode`` net, which gates every ``scan_out`` bit, now joins the port
groups at both ends of each strip, and the repair's Steiner tree, which does
not see the slices, ran that branch along the strip. The slice views' new
slew limit left no slice input pin over it.

Three ways to take the strips' nets off were tried and dropped:

* Rows in the strips (8 rows, t39b): the grid script stopped on the strips'
  M7 (PDN-0179), since a strip reaches the mesh only through an M8 VDD and
  VSS strap of its own. Strips sized to hold one (about 7.5 um each) took the
  box to 417.3 x 609.4 um (254,306 um2), over the 250,000 um2 goal (85d26a4).
* A global-route capacity adjustment of 1.0 on M2 and M4 over each strip
  (M6 has a quarter of M2's resistance): on t39's tree database the guides of
  the strips' nets stayed on M2 and M4, so the setting had no effect.
* Routing obstructions on M2 and M4 over the strips: the global route of the
  same database ended with 837 overflows.

The ports stay split by the slices' ends, and the strips' slew stays open
(``signoff/pending``).

The tree's slice pins and its target
------------------------------------

t39's tree stage left slice 2 at 628.0 ps against the others' 542.5 to 582.6
ps: its pin hung on the builder's delay buffers, but the new raise of slice
pins (fd626cc) took its floor from the first target, which slice 2 itself had
raised. The floor is now the latest of the other slices less half the
tolerance (8c4c116); on t39's tree database that moves the pin past one delay
buffer, to 599.7 ps.

t40 is the top on s14's views (written by ``make top-slice-views`` from s14's
routed database after its swap, one session a corner), on the flow of
885593e and later. Its tree stage ran three times before global routing:

.. list-table:: t40's tree stages (placement estimates, late edge at SS, ps)
   :header-rows: 1

   * - flow
     - slices' registers
     - target
     - groups after the trim
     - found
   * - 885593e
     - 585.6, 582.7, 606.3, 503.2
     - 579.4
     - 525.1 to 649.0
     - the first pass moved the branch above slice 3 past five delay buffers
       on its latest group, which took slice 3 to 503.2 ps and the target
       with it; the WQE merge's skid registers, behind their entry gates with
       no delay buffer above, stayed at 647 to 649 ps
   * - bdc3a72 (target lifted to the latest group)
     - as above
     - 639.0
     - 522.1 to 649.9, 777 trim stages
     - the 512 completion input registers lay at about 550 ps: their gate was
       set by its latest group, one register behind a far-sink buffer at
       606 ps; taken back
   * - 815e6db
     - 610.5, 607.5, 590.2, 630.3
     - 619.6
     - 557.9 to 640.0
     - a raise keeps every slice below it at or after the floor, and the
       completion gate goes by its registers' mean (611.6 ps, which no stage
       can bring earlier)

On the last tree database only three groups lie outside 590 to 645 ps: six
registers of slice 2's WQE buffer at 557.9 ps, nine clamp registers at 569.4
ps and the one completion register behind its far-sink buffer at 657.7 ps.

t40's global route (flow of 815e6db, 8 threads): 0 overflow, setup +1.3 ps,
hold +9.3 ps against the 10 ps margin with 11 hold cells (the tree stage's
repair had placed the rest), 306 buffers on 173 nets from the slew repair, and
the same 5 pins over the slew limit as t39 along the strips (worst 328.8 ps).
Detailed routing (10 threads, ``make top-final``) took 4,448 s and ended with
no violation (t38: one short after 12 passes), from 25,475 after the first
pass. The flow's final report read setup -77.6 ps (TNS -199.3 ns) and hold
-26.1 ps; the ECO stage (``make top-eco``, the router's report empty, so no
net was routed again) swapped 106 cells to SLVT, 103 for setup and 4 drivers
of pins over the slew limit (8 pins before, 3 after on the flow's estimate),
which took setup to +13.3 ps. Its hold stays -26.1 ps: ``hreq_ready`` into
``u_req_arb/grant[3]``, whose clock runs through the channel branch and four
of the builder's delay buffers above ``clkbuf_regs_1_clk``.

t40 at sign-off
---------------

The whole sign-off run of t40 (``signoff run signoff/wqf_top.toml --record -j
10`` from a clone of 48c9005, ``build/signoff/t40``; s14's views and GDS;
2,481 s for DRC, the longest check) reads:

::

    SIGNOFF FAIL wqf_top (not signed off): 23 passed; failed: routing, ir; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

A second whole run on the same databases, from a clone of df23623 whose
pending rows hold t40's figures (``build/signoff/t40b``, 10 jobs, with
``--record``), reads:

::

    SIGNOFF OPEN wqf_top (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

In the first, routing and IR failed only on their pending rows, which that
run still held from t38b: every routing item passes (no open, short or rule violation) and
the drop passes on every rail, so the rows were taken out after it (df23623).
DRC passes (298,873 markers, all in rules that stock blocks break too), as do
LVS, levels (s14's run says PASS on the same GDS and RTL), goals, the bench,
mutants and the gate-level simulation. A first start of this run, at 04:42,
stopped on a full disk (``close for final.def failed``); old build folders
were removed and the run started again from the beginning.

.. list-table:: t38b against t40 at sign-off
   :header-rows: 1

   * - figure
     - t38b (s13's views)
     - t40 (s14's views)
   * - setup at SS
     - met, +10.5 ps
     - -0.2 ps in ``func`` (1 endpoint), -6.2 ps in ``func_off`` (3), from
       ``wqe_ready`` into the WQE merge's group select
   * - hold at SS, TT, FF
     - -6.1, -5.2, -12.4 ps (up to 46 endpoints)
     - -14.9, -12.9, -13.7 ps (5 to 7 endpoints), worst
       ``u_cpl_router/tag_clear_tag[3]`` into ``u_req_arb/priority_mask[3]``'s
       scan input
   * - port registers from the mean at SS (limit 50 ps)
     - 60.2 ps, 1 register
     - 71.9 ps, 1 register, the same ``u_req_arb/req_credit[0]``
   * - clock slew at TT (limit 60 ps)
     - 68.4 ps on ``rst_wqe_merge_n``
     - within the limit (50.1 ps)
   * - pins over the slew limit at SS
     - 6, worst 416 ps along the strip above slice 0
     - 3, worst 332.6 ps in the WQE merge
   * - router violations
     - 1 short
     - 0
   * - static drop VDD, VDDS, VSS (limit 1.8%)
     - 1.34%, 0.86%, 1.8049%
     - 1.51%, 0.86%, 1.73%
   * - power, wire length
     - 207.7 mW, 1,362,170 um
     - 207.4 mW, 1,353,659 um

The clock slew at ``rst_wqe_merge_n`` went with the far-sink buffer placed
halfway (aec5e8a), and the VSS drop at the hub's corner fell to 1.73% (12.1
mV at ``wire9190``), 0.07 points inside the limit, without a change to the
grid or the bumps. The request arbiter's port register and hold misses stay
where t38b had them: its clock runs through the channel branch and four of
the builder's delay buffers, which no raise removed, and the routed hold
repair is still off.

Own checks on t40 with s14 (``make own-checks`` with ``OWN_WORK=build/own40``,
2 threads, beside the sign-off run):

* ``check_routed.py`` passes: slice utilization 54.9%, channels 11.48 to
  11.93 um, notch 46.0% by 52.5% and 24.1% of the box, every port on its
  edge, SLVT 12.9% at the top and 18.6% in the block.
* Flat timing fails. Setup -24.9 ps in ``func`` and -29.4 ps in ``func_off``
  at SS on ``wqe_ready`` into the WQE merge's group select (views -0.2 and
  -4.2 ps on the same path); hold -15.3 ps at SS and -14.0 ps at FF on
  ``u_cpl_router/tag_clear_tag[3]`` into ``u_req_arb/priority_mask[3]``'s
  scan input (views -14.9 and -13.7 ps). Across the slice boundaries the
  worst flat hold is +13.5 ps at slice 0's inputs (views +44.1 ps). The
  worst paths are the top's own, so flat and views differ there only by the
  reference of the port budgets.
* The clock slew check fails on two pins: the clock pins of the tag RAM
  ``u_tag_table/u_ram_low`` read 82.0 and 81.8 ps at TT (limit 60). Its
  clock buffer took the master of the nearest leaf, which was a trim stage
  (BUFx4, ``clock_trim_203``); sign-off's own clock slew check, which reads
  50.1 ps, does not count the RAM's pins. The leaf choice is changed for
  the next run (4db6303), which has not run yet.
* The reset simulation passes (26 control outputs of the top known in every
  cycle after reset), and so does the power-down simulation on the final
  netlists of t40 and s14: 9,221 top flops, 678 top output bits and 2,604
  slice output bits at their clamps stay known in 13 cases over 22,253
  cycles, and WQEs leave every slice after each power-up. The scan shift
  simulation passes too (37 chains, 37,975 flops, 1,390 s; the slice chains
  read 0 with the clamps closed). Own checks in all: 5 passed, 2 failed
  (flat timing, clock slew).
