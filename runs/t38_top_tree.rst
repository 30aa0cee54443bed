Runs t36 to t38: the top's tree built to the slices, and the slice views' slew limit
====================================================================================

Runs t36 to t38 take the top on s13's views from t35's placement (flow of
6cc5f7b, the ports moved off the grid's straps) through a reworked tree stage.
Each is a clean clone with ``build/`` linked, on 10 threads:

::

    make top-grt TOP_WORK=build/wqf_top38 TOP_THREADS=10
    make top-final TOP_WORK=build/wqf_top38 TOP_THREADS=10

Why the request arbiter's registers came late
---------------------------------------------

Sign-off of t34 read hold -41.1 ps at SS from ``hreq_ready`` into
``u_req_arb/grant[0]``, and port registers up to 82.6 ps from the mean clock
arrival. The clock arrival at every register of t34 was read three ways, at
SS, in a session of its own each: on the tree stage's database with placement
estimates, on the global route's with its estimates, and on the routed
database with sign-off's SPEF.

.. list-table:: clock arrival at SS, t34 (late edge, ps)
   :header-rows: 1

   * - estimate
     - mean of the top's registers
     - ``u_req_arb/grant[0]``
     - after the mean
   * - placement
     - 669.2
     - 715.3
     - +46.1
   * - global route
     - 697.4
     - 738.6
     - +41.2
   * - extracted (sign-off)
     - 635.1
     - 718.9
     - +83.8

The trim had left the request arbiter 46 ps late already. Its tree stage ended
with groups from 618.3 to 755.4 ps against a target of 663.1 ps, since the
trim only delays early groups. The late ones sat behind the tree builder's
delay buffers: ``clkbuf_region_7`` had 14 of them above it and 5 below it, a
chain whose delay is nearly all cell delay. Extraction then made the wire-bound
branches faster than either estimate (the global route's estimate gave the
trunk net ``wire10301`` 24.4 fF, extraction 15.2 fF), while the buffer chains
kept their delay, so the request arbiter drifted a further 40 ps late.

Slice 1's clock pin also stood 87 ps after the other three slices' (placement
estimates, late edge: 274.9, 379.9, 314.7 and 293.0 ps), and the trim's target
took the mean of the four.

The tree stage now moves late branches up past the builder's delay buffers,
as it already did for late clock gates (balance_tree.tcl). A first pass may move
slice pins, the target then follows the slices' new mean, and a second pass
moves only branches without a slice. The target lies 10 ps after the slices'
registers rather than 30, and the completion input registers, which the trim
leaves alone, are delayed to 25 ps before it (they were 55 ps before it).

Sign-off counts the port window from the mean arrival at the top's own
registers, midway between the early and late edges. In t36's first tree stage
the raise of slice 1's branch lowered the slices' mean by 25 ps after the
target had been fixed, which left the top's groups 40 to 50 ps after the mean;
t36 was stopped at global route. In t37's the completion input registers came
53 ps before the mean, and t37 was stopped at global route too.

.. list-table:: tree stage, t34 against t38 (placement estimates, SS)
   :header-rows: 1

   * - figure
     - t34
     - t38
   * - trim target, late edge
     - 663.1 ps
     - 607.4 ps
   * - register groups after the trim
     - 618.3 to 755.4 ps
     - 528.0 to 656.8 ps
   * - trim stages
     - 321
     - 243
   * - slice clock pins, late edge
     - 274.9, 379.9, 314.7, 293.0 ps
     - 275.1, 271.7, 313.4, 262.8 ps
   * - request arbiter's slice 0 and 1 buffers, from the mean (midway edge)
     - +35, +39 ps
     - +7, +2 ps
   * - register file, from the mean
     - +49 ps
     - +3 ps
   * - top registers from the mean
     - -30.7 to +83.8 ps, 192 more than 50 ps away
     - -74.4 to +39.5 ps, 34 more than 50 ps away (retire stages of slices 0 and 2, clamp state)
   * - setup, hold after the tree stage's repair
     - +0.05 ps, -22.0 ps
     - +2.81 ps, +2.64 ps

Slew at the slice inputs
------------------------

The own flat run of t34 with s13's netlists read setup -113.4 ps into slice 0's
``in_chunk_cap[0]`` register, where the views read +35.5 ps at the pin. The
two paths are the same up to the top's net from ``wire9776`` (a BUFx16f, 70.2
fF of load) to slice 0's ``cfg_chunk_cap[0]``:

::

    view:  wire9776/Y -> u_slice0/cfg_chunk_cap[0]   382.3 ps, slew at the pin 1,149.7 ps
    flat:  wire9776/Y -> u_slice0/hold15172/Y         565.6 ps (the slice's first cell, 1.8 um from the pin)

``write_timing_model`` gives the view's pins no slew limit, and its setup and
hold values are scalars, taken at the sharp edge that the slice's constraints
leave without a driving cell. Neither the top's repair nor sign-off saw the
1.15 ns edge, and the view charged nothing for it. Since 31f79f8 each input pin
of the views carries the kit's limit of 320 ps (slice_views.tcl). On t34's
routed top the new slow view puts 155 slice input pins over it, worst
``u_slice0/cfg_chunk_cap[0]`` at 1,149.7 ps, then ``cfg_sweep_gap[4]`` (1,033.6
ps) and ``cfg_wdata[4]`` (979.4 ps) of the same slice: the register file's
broadcast nets into the slices. The top runs in this record still use the
views without the limit, so their sign-off does not see these pins either.

Scan chain ends and the power-down simulation
---------------------------------------------

Chains 2 and 3 of s13 ended on issue-entry registers whose synchronous reset
waits for the entry's enable (``$_SDFFCE_``), behind a clock gate. Since 477f40f
the stitch leaves out such registers, and every register behind a clock gate,
as chain ends (4,015 of the slice's 7,190 scan flops are gated, 6,502 are left
out in all). Run s14 (clone of 477f40f, s13's flow otherwise, 4 threads to
global route) ends its chains on ``u_issue/pick_qp[2]``, ``credit_ok``,
``entry_free_select[18]`` and ``[10]``, ``error_select[11]``,
``ret_store_count[3]`` and ``u_prefetch/grant_qp[7]`` and ``[0]``. Its detailed
route was stopped in its fourth pass to leave memory to t38's (the two take
about 20 and 27 GB), killed by the kernel for want of memory beside t38's
whole sign-off run at 6 jobs, and started a third time after that run; it had
reached 2,867 violations after its second pass when this record was written,
and is not routed.

The power-down simulation on t34's final top netlist and s14's netlist after
global route (written from ``5_1_grt.odb``; not a final netlist) passes:

::

    PASS power_x: 9221 top flops, 678 top output bits and 2604 slice output bits at their clamps
    stayed known in 13 cases (...) over 22253 clk cycles, and WQEs left every slice after each power-up

On s13's final netlist the same simulation failed on 8 slice ``scan_out`` bits.

Global and detailed route of t38
--------------------------------

.. list-table:: global route stage, t34 against t38
   :header-rows: 1

   * - figure
     - t34
     - t38
   * - rounds to no overflow
     - 23
     - 25
   * - repair of slew and load (margin)
     - 107 buffers on 68 nets (20%)
     - 311 buffers on 182 nets (30%)
   * - setup before and after the timing repair
     - -102.5 ps (74 endpoints), +0.65 ps
     - -51.3 ps (61 endpoints), +0.93 ps
   * - hold before and after the hold repair
     - -32.4 ps (323 endpoints), +10.0 ps with 266 cells
     - -14.7 ps (780 endpoints), +10.0 ps with 718 cells
   * - time of the stage
     - 13 min 49 s (12 threads)
     - 25 min 25 s (10 threads, beside other runs)

Most of t38's hold misses before the repair were scan inputs of the
completion input registers, which now come 25 ps before the target rather
than 55 ps.

The detailed route took 70 min 47 s on 10 threads (peak 26.5 GB) and ended
after 12 passes on one violation (25,954, 6,687, 5,582, 310, 29, then 1 for
seven passes): a short on M6 between ``cpl_data[1551]`` and slice 3's
obstruction by its pin, at (371.64, 151.62) um. The flow's final report on the
routed database reads setup -50.0 ps (13 endpoints), hold -14.9 ps at FF (66
endpoints, ``u_req_arb/outstanding[99]`` into ``grant[0]``) and 13 pins over
the slew limit, against t34's -75.5 ps, -63.4 ps (212 endpoints) and 28 pins.

The ECO stage now routes again the nets that the router's last report names
(0ae7dfb). On t38 its detailed route stopped ten minutes in on a pin without
an access point (DRT-1231, ``u_cpl_router/lookup_data[405]/SE``), the retry
took the wires of 235 nets around that pin, and its first pass ended at 1,358
violations. The stage was stopped there: the routed hold repair's trial on t34
had likewise ended at 997. Sign-off reads t38b, the same routed database
through the ECO stage without that step (its Vt swap: 64 cells, 13 pins over
the slew limit before and 6 after by the stage's own extraction; the flow's
final report then reads setup -19.3 ps on 2 endpoints and hold -14.9 ps).

Sign-off of t38b
----------------

Timing, clocks and electrical were first read alone (``--only
slack,clocks,electrical``, 3 jobs, ``build/signoff/t38q``), and routing and LVS
alone (``build/signoff/t38r``), on t38b with s13's views and GDS, from a clone
of 0ae7dfb.

.. list-table:: sign-off, t34 against t38b
   :header-rows: 1

   * - figure
     - t34
     - t38b
   * - setup at SS (``func``)
     - +7.5 ps; -2.1 ps in ``func_off``
     - +10.5 ps in every mode
   * - hold at SS, TT, FF (``func``)
     - -41.1, -36.5, -30.1 ps
     - -6.1, -5.2, -12.4 ps
   * - hold endpoints missing at FF
     - 18
     - 46 (-0.10 ns in all)
   * - mean clock arrival at SS
     - 601.1 ps
     - 536.4 ps
   * - port registers from the mean at SS
     - 82.6 ps (14 of 1,713 over 50 ps)
     - 60.2 ps (1 of 1,713), ``u_req_arb/req_credit[0]``
   * - clock pin slew at TT
     - 144.4 ps on 10 pins
     - 68.4 ps on 1 pin, ``rst_wqe_merge_n``
   * - pins over the slew limit at SS
     - 28, worst 387 ps
     - 6, worst 416 ps (``wire6000/A``)
   * - LVS
     - pass
     - pass

The worst hold paths are ``hreq_ready`` into ``u_req_arb/grant[3]`` at SS and
``u_req_arb/outstanding[99]`` into ``grant[0]``'s scan input at FF. The
request arbiter's registers still sit behind five of the builder's delay
buffers below ``clkbuf_region_7`` and two trim stages. The hold check of
``hreq_ready`` sets the early arrival of the ports' reference register
(500.4 ps at SS) against the late arrival at ``grant[3]`` (607.2 ps), where
the repair on global-route estimates had left +10 ps. The two worst slew pins are the wire buffers
at the ends of the strips above slice 0 and below slice 3, where no row lies
for a buffer between them.

Hand-off of t34 with s13
------------------------

``make handoff`` ran on t34 and s13 (``HANDOFF_SIGNOFF`` a folder linking the
sign-off runs t34 and s13r). Its first run failed on two checks:

::

    FAIL handoff_upf: ... 11 switched outputs load other cells than AND2x2_ASAP7_75t_R:
         AND2x4_ASAP7_75t_SL on 8 (for example u_slice0/scan_out[4]), AND2x2_ASAP7_75t_SL on 3
    FAIL handoff_timing: hold -16.8 ps in func at fast, sign-off -30.1 ps; ...

The flow sizes the clamps and swaps their threshold voltage, which keeps their
function, so the power intent now names every ``AND2`` of the R, L and SL
libraries as an isolation cell (3b8ba95). The hand-off SDC was written once a
mode at the slow corner, whose reference register for the port budgets is not
the one that sign-off picks at typ and fast; it is now written per mode and
corner, each in a session of its own corner (f754c62). The third run passed
every check, with the views' worst setup and hold within 0.05 ps of
sign-off's in every mode at every corner of both levels (tolerance 1 ps, was
10 ps at typ and fast):

::

    PASS handoff_manifest: 39 files match their size and sha256 (...)
    PASS handoff_upf: 25 commands: 2 domains, 3 supply nets, 4 port states, 4 isolation strategies; ...
    PASS handoff_timing: wqf_top from the hand-off views in 12 sessions (...): every SDC read without a
         warning, worst setup and hold within 0.05 ps of sign-off's (tolerance 1.0 ps)
    PASS handoff_timing: wqf_slice from the hand-off views in 6 sessions (...): ... within 0.04 ps

On t38b's final netlist with s13's, the reset simulation passes (26 top and
5 slice control outputs known), the scan shift simulation passes (37 chains,
37,975 flops, slice chains read 0 with the clamps closed), and the power-down
simulation fails on the same 8 slice ``scan_out`` bits as with t34, from
s13's chain ends (no top flop or top output unknown).

Not done in this record: a hand-off of t38, and every check on s14 after
global route.

Own checks on t38b with s13: ``check_routed.py`` passes (slice utilization
55.1%, channels 11.48 to 11.93 um, notch 46.0% by 52.5% and 24.1% of the box,
every port on its edge, SLVT 12.9% at the top and 18.2% in the block). Flat
timing (``scripts/flat_timing.py``, both levels flat, four modes at three
corners) fails:

.. list-table:: flat timing, t34 against t38b (ps)
   :header-rows: 1

   * - figure
     - t34
     - t38b
   * - setup at SS, flat (views)
     - -113.4 (+5.3)
     - -2.6 in ``func_off``, +1.3 in ``func`` (+10.5)
   * - setup into slice 0's inputs at SS, flat (views)
     - -113.4 (+35.5)
     - +48.6 (+99.2)
   * - hold at SS, flat (views)
     - -36.8 (-43.6)
     - -27.4 (-6.0)
   * - hold at FF, flat (views)
     - -16.6 (-30.2)
     - -21.0 (-12.4)

The worst flat setup path is ``hcpl_valid`` into the completion input gate's
enable. The worst flat hold paths run from slice 2's retire stage into slice
2's ``in_ret_qp`` and ``in_ret_count`` registers (views +4.6 ps at SS). Slice
2's registers are the latest of the four (656.7 ps after the first raise
against the target of 607.4 ps), since no delay buffer of the builder lay
above its pin to move past. Setup into slice 0 now reads 50.6 ps below the
views rather than 149 ps. The repair at global route, 30% inside the limit,
put 311 buffers on 182 nets against t34's 107 on 68; which of them serve the
register file's broadcast nets was not traced. The views still carry no slew
limit at their pins in this run. The own clock slew check reads
68.4 ps at TT on ``rst_wqe_merge_n``, as sign-off does.

The whole sign-off run followed (``build/signoff/t38``, 6 jobs, with
``--record``, from a clone of 6f7cce3, whose pending rows held t38b's slack,
clocks, electrical and routing figures; 4,226 s for DRC, the longest check):

::

    SIGNOFF FAIL wqf_top (not signed off): 23 passed; failed: ir; open: routing, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

DRC passes (no marker in a judged rule on the 492 of 2,460 windows that the
deck samples; 298,104 markers in 19 rules that stock blocks break too), as do
LVS, levels (s13 whole on the same GDS and RTL), goals, the bench, mutants
and the gate-level simulation. Its figures went to ``runs/signoff.csv``
(power 207.7 mW, wire length 1,362,170 um, cell area 8,451 um2). The lock
reads N/A because the clone lies outside the working folder. The ``ir``
row was added to the pending list after the run.

Static IR of the whole run (``build/signoff/t38``): VDD 1.34% (9.38 mV),
VDDS 0.86% (6.02 mV), and VSS 1.8049% (12.6 mV at ``hold13130``, (376.6,
279.7) um), 0.005 points over the limit of 1.8% (t34: 1.32%, 0.86% and
1.70% at (376, 275) um). The worst point is the hub's corner under the
notch, at the die's right edge, 50.6 um from the nearest VSS source point;
t38's repairs put more cells there (718 hold cells at global route against
t34's 266). Maps: ``runs/t38_wqf_top_VDD_ir.png``, ``t38_wqf_top_VDDS_ir.png``
and ``t38_wqf_top_VSS_ir.png`` (``scripts/ir_map.py`` on ``build/signoff/t38``).

Pictures: ``runs/wqf_top_route.png`` and ``runs/wqf_top_congestion.png``
(``make top-route-images`` on t38's ``6_final.odb`` and ``5_1_grt.odb``),
which replace t34's. The placement picture stays t34's.
