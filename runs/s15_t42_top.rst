Runs s15 and t42: both levels again after the register port repair
===================================================================

Session of 2026-12-28 to 29. The RTL changed after the freeze for the
register port at a core reset (4aa355a): the front end takes ``core_ready``
through a synchronizer of its own and acknowledges a response three
``reg_clk`` edges after taking its data. The power intent names each clamp
group's enable (6be034c), which changes no cell. Both levels were built
again from 23d4468 in a checkout whose build folder started empty, through
the same stages as ``make signoff`` but started one by one, 12 threads each.

Slice s15
---------

The slice's RTL and flow are those of s14. ``make slice-eco``
(``SLICE_THREADS=12``): synthesis 76 s, floorplan 83 s, placement 467 s,
tree 1,001 s, global route 825 s, detailed route 3,158 s (s14: 4,321 s on
6 threads), final 256 s. The Vt swap changed the same 82 cells and left
+11.4 ps. The whole recorded ``signoff run`` (2 jobs, beside the top's
flow, 4,361 s) reads::

    SIGNOFF PASS wqf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals s14's (setup +11.4 ps at SS, hold +14.3, +11.8 and
+5.7 ps at SS, TT and FF, clock slew 46.5 ps, port skew 21.3 ps, IR 0.46%,
utilization 54.9%) but the bench's power window, which the longer register
accesses move from 71.7 to 97.8 us (power 37.87 mW, s14: 37.90 mW).

Top t42
-------

``make top-slice-views top-final`` (``TOP_THREADS=12``) on s15's views:
synthesis 47 s, floorplan 140 s, placement 638 s, tree 481 s, global route
1,207 s (0 overflow, setup +0.38 ps and hold +6.25 ps on its estimates, 25
hold buffers at the 10 ps margin; t40: +1.3 and +9.3 ps), detailed route
4,460 s, final 499 s. The router ended at 5 violations, all at one spot on
M6 beside ``u_slice1``'s pin: a short between ``raw_req_addr[72]`` and
``net8354`` and four end-of-line keep-outs of the same pair. The flow's
final report reads setup -51.1 ps before the ECO stage (t38: -50.0 ps).

The ECO stage (``make top-eco``) removes the wires of the nets in the
router's last violations and routes them again. Here the router's first
pass took 16 minutes over the whole top and went from 61 to 491
violations, and its second stood at 488 after 40% in 6 minutes; it was
stopped. The stage was then run without that reroute (the router's report
moved aside, so the stage adds the grid's joins and goes on to the Vt
swap): run t42b, whose routing keeps the short.

ECO stage and sign-off of t42b
------------------------------

The Vt swap (setup margin 30 ps) moved 139 and then 4 cells to SLVT, 10
drivers of pins over the slew limit (17 pins before, 5 after in its view)
and slowed 32 cells for hold, 185 cells in all. Its view read setup
+33.7 ps and hold -10.7 ps before and -7.9 ps after the hold pass; after
that pass its incremental timing again read -1,041.6 ps of setup, as on
t40v, not traced.

The whole recorded ``signoff run`` of t42b (10 jobs, s15's views and GDS,
``build/signoff/wqf_top``), against the pending rows of t40v that it
started with:

.. list-table:: t42b against t40v
   :header-rows: 1

   * - item
     - t40v
     - t42b
   * - setup
     - met, +13.8 ps at SS
     - met at every corner and mode
   * - hold (worst, endpoints)
     - -14.9 ps at SS, -12.9 ps at TT, -13.7 ps at FF, 3 to 4
     - met at SS, -0.9 ps at TT, -11.5 ps at FF, 1 to 2
   * - port skew (limit 50 ps)
     - 71.9 ps, ``u_req_arb/req_credit[0]``
     - 57.0 ps, the same register; 54.1 ps in ``func_off``, a WQE buffer count of slice 3
   * - pins over the 320 ps slew limit at SS
     - 3, worst 332.6 ps
     - 5, worst 392.7 ps
   * - LVS, routing
     - pass
     - fail on the router's one short (5 violations at one spot)
   * - static drop, VDD, VDDS, VSS
     - 1.51%, 0.86%, 1.73% (t40's routing)
     - 1.44%, 0.86%, 1.81% (limit 1.8%)

The worst hold path now runs from the scan input port ``scan_in[34]`` into
the scan input of ``u_regs/u_request_sync/stage1``; the request arbiter's
``priority_mask[2]`` scan input misses by 0.5 ps at TT in ``func_off``. The
two worst slew pins are the D pins of two registered copies of the core
reset (``rst_wqe_merge_n``, ``rst_clamp_n[0]``), which t40v did not have over
the limit; the cause was not traced in this session. Each open item stands
in ``signoff/pending`` with these figures.

The VSS drop peaks at (377.4, 280.3) um, a clock leaf buffer of the
completion router in the hub's corner under the notch, the spot of t40's
worst. The bench's power window moved with the longer register accesses
(from 71.7 to 97.8 us); whether that or the new placement raised the drop
was not traced.

Own checks on t42b with s15 (``make own-checks``, ``OWN_WORK=build/own42``,
2 threads, beside the sign-off run): ``check_routed.py``, the reset
simulation (26 control outputs known) and the power-down simulation (9,226
top flops, 678 top output bits and 2,604 slice output bits known in 13
cases over 26,903 cycles) pass. The flat timing and scan shift steps had
not ended when this record was written, nor had sign-off's DRC, levels and
goals checks (the run's verdict is therefore not recorded here); every other
check of the run is given above or passed.
