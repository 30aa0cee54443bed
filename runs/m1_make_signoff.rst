Run m1: ``make signoff`` from a clean checkout (slice s7, top t24)
==================================================================

``make signoff`` ran end to end on a fresh clone of b7c8749 (RTL of the
freeze, d423ade; the slice's RTL of 6f678ec) in a folder outside the
working copy, whose ``build/`` started empty:

::

    make signoff SLICE_THREADS=10 TOP_THREADS=10 SIGNOFF_JOBS=4 OWN_THREADS=4

It built the slice to GDS with its Vt swap (run s7), the slice's views, the
top to GDS with its ECO stage (run t24), ran ``signoff run`` on each level
and then the project's own checks (``scripts/signoff.sh all``). Since
b7c8749 the slice's sign-off run goes beside the top's flow and the own
checks beside the top's sign-off run. The clone had no ``../shared``, so
the ``lock`` check read N/A there, as it does in CI; the lock is compared in
the working copy.

Time line (the machine also ran the probes of :doc:`e1_routed_eco` on 4 to 6
threads for part of it):

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - slice synthesis to detailed placement
     - 12:49
     - 13:00
   * - slice tree, global route
     - 13:00
     - 13:14
   * - slice detailed route (10 threads)
     - 13:14
     - 14:00
   * - slice final report, GDS, Vt swap and its final report
     - 14:00
     - 14:09
   * - slice views, one session a corner
     - 14:09
     - 14:12
   * - slice sign-off run (beside the top's flow)
     - 14:12
     - 14:45
   * - top synthesis to detailed placement
     - 14:12
     - 14:26
   * - top tree, global route with repair
     - 14:26
     - 15:04
   * - top detailed route (10 threads)
     - 15:04
     - 16:40
   * - top final report and GDS
     - 16:40
     - 16:52
   * - top ECO stage (switched rail joins, no repair), stopped in the GDS
       merge
     - 16:52
     - 17:02
   * - top sign-off run, own checks beside it
     - 17:02
     - 17:41

Slice, run s7
-------------

The rebuilt slice equals run s5v figure for figure: sign-off reads SIGNOFF
OPEN with 23 checks passed and routing, slack, clocks and electrical open
(each on its pending row); setup at SS in func -50.851 ps, hold +9.402 ps at
SS and +4.895 ps at FF, 60,572 cells, 57.95% utilization, 2 router
violations, 0 markers in the judged DRC rules, static drop 0.46%.

Top, run t24
------------

The top's flow to GDS (base variant) repeated run t23: the same 132 slew
buffers and 587 hold cells at global routing, detailed routing ending with
122 violations after 17 iterations (22,950 after the first, t23 28,009), and
the flow's final report at -102.2 ps setup and -40.97 ps hold (t23: -102.3
and -40.97).

Its ECO stage stopped in the GDS merge. The floorplan already has the rail's
joins (``post_pdn.tcl``), so ``join_vdds.tcl`` added none in the ECO stage,
but it had created the special wire for them first; the empty wire was
written to the DEF as a bare ``+ ROUTED``, and KLayout's DEF reader stopped
on it ("Not a floating-point value: M8"). The ECO variant thus had no GDS
and no copy of the synthesized netlist, and the top's sign-off run read:

.. list-table::
   :header-rows: 1

   * - check
     - run t24 in m1 (ECO variant without GDS)
   * - verdict
     - SIGNOFF FAIL, 17 checks passed; failed: gatesim, size, equiv (no
       ``1_2_yosys.v`` in the variant) and record (``synth_cells`` not
       measured); open: routing, ir, drc, lvs (no GDS), slack, clocks,
       electrical, levels
   * - figures
     - as run t23 to the last digit read: setup at SS in func -106.8 ps (540
       endpoints), TT +31.7 ps, FF +105.0 ps; hold -41.0 ps at SS, -37.7 ps
       at TT, -35.0 ps at FF (603 endpoints); 122 router violations; drop
       VDD 2.20%, VDDS 2.99%, VSS 2.86%; port registers up to 92 ps from
       the mean; clock pin slew 147 ps at TT; 52,920 cells, 48.8%
       utilization, 216.1 mW

The own checks on the same databases read as on t23: reset, power-down and
scan shift simulations pass; flat timing (setup -271.5 ps at SS in func),
clock slew (40 pins over 60 ps at typical) and the slice's routed
utilization (58.0%) fail; the goals check passes. ``scripts/signoff.sh``
ended with 13 passed and 7 failed; its summary (paths are in the clone):

::

    PASS slice-eco: built (4800 s)
    FAIL signoff wqf_slice: SIGNOFF OPEN wqf_slice (not signed off): 23 passed; open: routing, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults (exit 0), see build/own/logs/signoff_wqf_slice.log (1995 s)
    PASS top-slice-views: built (175 s)
    PASS top-final: built (9429 s)
    FAIL top-eco: exit 2, see build/own/logs/top-eco.log (613 s)
    PASS built build/wqf_slice/results/asap7/wqf_slice/eco/6_final.gds
    PASS built build/wqf_slice/results/asap7/wqf_slice/eco/6_final.odb
    PASS built build/wqf_top/slice/wqf_slice.lef
    PASS built build/wqf_top/slice/wqf_slice_slow.lib
    PASS built build/wqf_top/slice/wqf_slice_fast.lib
    FAIL built build/wqf_top/results/asap7/wqf_top/eco/6_final.gds: missing
    PASS built build/wqf_top/results/asap7/wqf_top/eco/6_final.odb
    FAIL signoff wqf_top: SIGNOFF FAIL wqf_top (not signed off): 17 passed; failed: gatesim, size, equiv, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults (exit 1), see build/own/logs/signoff_wqf_top.log (2417 s)
    FAIL check_routed: 1 failures (5 s)
    FAIL flat_timing: setup -271.5 ps (TNS -18582.5) in func at slow; hold -41.0 ps (TNS -771.5) in func at slow; hold -40.7 ps (TNS -12590.6) in func at fast; setup -271.5 ps (TNS -13646.7) in func_off at slow; hold -41.0 ps (TNS -207.8) in func_off at slow; hold -35.0 ps (TNS -875.6) in func_off at fast; and 4 more (1968 s)
    FAIL clock_slew: 40 clock pins over 60 ps in func at typ, worst 147.0 ps at u_regs/u_request_sync/stage1$_DFF_P_/CLK; 40 clock pins over 60 ps in func_off at typ, worst 147.0 ps at u_regs/u_request_sync/stage1$_DFF_P_/CLK; 40 clock pins over 60 ps in shift at typ, worst 147.0 ps at u_regs/u_request_sync/stage1$_DFF_P_/CLK; 40 clock pins over 60 ps in shift_off at typ, worst 147.0 ps at u_regs/u_request_sync/stage1$_DFF_P_/CLK (1968 s)
    PASS goals: 2 goals met (0 s)
    PASS reset_x: 26 control outputs of wqf_top known in every cycle after reset (183 s)
    PASS power_x: 8607 top flops and 678 top output bits stayed known through both power-downs and core resets, and traffic resumed on every slice (799 s)
    PASS scan_shift: 37 chains shift with clamps open, slice chains read 0 with clamps closed (1397 s)


``join_vdds.tcl`` now destroys the special wire when it adds nothing. The
ECO stage ran again with that fix on a copy of t24's work folder
(``build/wqf_top24``, ``make top-eco``): it added no join and no pin, and
wrote the GDS. Sign-off's checks that the missing files had stopped were run
on that variant alone, ``--only`` (not a whole run):

.. list-table::
   :header-rows: 1

   * - check
     - t24's ECO variant after the fix (``build/signoff/t24_fix``,
       ``t24_fix2``)
   * - gatesim, size, equiv
     - pass (24, 2 and 6 items)
   * - grid, macros
     - pass
   * - lvs
     - 22 shorts at slice 2's WQE buffer in the left band, as t23; the VDD
       port labelled, no open
   * - routing
     - the router's 122 violations in 19 rules, at slice 2's WQE buffer, as
       t23
   * - drc
     - started with the others and not finished when this record was
       written; not read

The verdict of a whole run on the fixed variant, and ``record``, were not
read in this session.
