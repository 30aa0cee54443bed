Run t45: t43 with the port registers' clock trims
=================================================

Session of 2026-12-29. The routed repair of run t44 (``runs/t44_top.rst``)
did not come back clean, so t45 takes from it only what needs no wire: the
clock trims of ``flow/wqf_top/clock_trim.txt``. It is t42's routed database
through ``make top-eco TOP_THREADS=12`` at the tree of this record's commit,
with the route patch of t43, the five trims and the Vt swap, and the repair
off.

The trims
---------

Two port registers stood beyond 50 ps of the mean clock arrival at SS on
t43. ``u_req_arb/req_credit[0]`` and the eight other registers under
``clkbuf_regs_3_clk`` (``cfg_valid[0]``, the completion router's
``far_valid`` and ``near_valid[0]``, three clamp enables and two registered
resets) arrive 55 to 57 ps after the mean, behind six BUFx8 delay buffers
above region 11. The WQE buffer register ``count[0]`` of slice 3 arrives
54.1 ps before it in ``func_off``, alone on the leaf ``clock_far_6``. A
probe on t43's database with sign-off's slow corner read the first branch
10.2 ps earlier with three of the delay buffers in SLVT and 20.3 ps with
all six (four are swapped), and ``count[0]`` 10.1 ps later with
``clock_far_6`` in RVT. The flavours share outline and pins, so no
wire changes.

ECO stage
---------

The route patch matched t42's five markers as in t43, and the router's
checker found no marker on ``net8354``. The Vt swap changed 178 cells (136
to SLVT for setup, 10 slew drivers, 32 slowed for hold) against t43's 185;
its view read setup +33.7 ps and hold -7.9 ps after its passes, and again
the spurious -1,041.6 ps of setup after the hold pass.

Sign-off of t45
---------------

The whole recorded ``signoff run`` (10 jobs, s15's views and GDS,
``build/signoff/wqf_top``, 19:45 to 20:42) with the pending rows of t43:

.. list-table:: t45 against t43
   :header-rows: 1

   * - item
     - t43
     - t45
   * - port registers at SS, func
     - ``req_credit[0]`` 57.0 ps from the mean (limit 50)
     - 44.2 ps (``req_credit[0]`` at 0.5812 ns, mean 0.537 ns)
   * - port registers at SS, func_off
     - ``count[0]`` 54.1 ps
     - 44.6 ps (``count[0]`` at 0.5014 ns, mean 0.546 ns)
   * - clock slew at TT
     - 50.4 ps (limit 60)
     - 50.4 ps
   * - setup at SS
     - +33.1 ps (func), +26.1 ps (func_off)
     - the same
   * - hold
     - met at SS, -0.9 ps at TT, -11.5 ps at FF
     - the same
   * - slew, IR
     - 5 pins at SS, worst 392.7 ps; VSS 1.81%
     - the same
   * - DRC, LVS, routing
     - pass
     - pass (DRC on 492 of 2,460 windows)

The verdict line reads ``SIGNOFF FAIL wqf_top (not signed off): 26 passed;
failed: clocks; open: ir, slack, electrical``. Clocks failed only on the
pending row of t43, which had nothing left under it (``nothing fails under
the pending row wqf_top:clocks: remove the row``); the row was removed, and
``signoff run --only clocks`` into ``build/signoff/t45_clocks`` was started
on the same database: ``PASS clocks 32 of 32 items passed``.

The hold miss at FF, the five slew pins and the VSS drop stay as traced in
``runs/t43_top.rst``. The first two need a routed repair, which does not
yet close (``runs/t44_top.rst``), and the drop needs a feed nearer the
hub's top right corner.

Own checks
----------

``make own-checks OWN_WORK=build/own45`` beside the sign-off run: the
routed database check, reset, power-down and scan shift simulations
(37 chains) pass as on t43;
flat timing reads the same hold miss at FF (-16.2 ps, TNS -148.2 ps) at the
retire inputs of slices 0 and 1, with the clock slew line passing inside the
script and failed by the runner on the shared exit code; goals ran before
the sign-off report existed, and run again on it they pass (3 goals). The
layout pictures and IR maps of t43 stand for t45, whose cells stay in place
and whose wires are t43's.
