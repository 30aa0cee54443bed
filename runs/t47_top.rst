Runs s16, t47 and t47v: both levels from an empty build folder, the ECO stage with the straps ahead of the repair
=================================================================================================================

Session of 2026-12-30 to 31. The machine was replaced, so both levels were
built again from b6794ed (RTL 23d4468, the flow of a6dd8aa) in a build
folder that started empty, through the stages of ``make signoff`` started
one by one, 12 threads each, as s15 and t42 were.

Slice s16
---------

``make slice-eco SLICE_THREADS=12``: synthesis 77 s, floorplan 77 s,
placement 400 s, tree 1,020 s, global route 735 s, detailed route 2,808 s,
final 240 s. The Vt swap changed the same 82 cells as s15 and left +11.4 ps.
The whole recorded ``signoff run`` (2 jobs, beside the top's flow) reads::

    SIGNOFF PASS wqf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure of ``runs/signoff.csv`` unchanged from s15.

Top t47, base variant
---------------------

``make top-slice-views top-final TOP_THREADS=12`` on s16's views:
synthesis 47 s, floorplan 103 s, placement 521 s, tree 399 s, global route
1,103 s (25 hold buffers, as t42), detailed route 4,363 s, final 474 s. The
router ended on the 5 markers of t42 (``net8354`` against
``raw_req_addr[72]`` on M6 beside slice 1's pin), and the final report read
setup -51.12 ps before the ECO stage, as t42. The route patch of t42
therefore applies.

ECO stage, t47 and t47v
-----------------------

Both variants ran side by side from the base variant's routed database:
t47 with the routed repair on (``make top-eco TOP_ECO_VARIANT=t47
TOP_HOLD_ECO_REPAIR=1 TOP_THREADS=8``, 02:10 to 03:16) and t47v with it off
(``TOP_ECO_VARIANT=t47v TOP_HOLD_ECO_REPAIR=0 TOP_THREADS=6``, 9 minutes).
In both, the route patch matched the router's 5 markers and left no marker
on ``net8354``, the 5 clock trims and 48 retire trims took their flavours,
and the two VSS straps, now ahead of the repair, found no marker of the
router's checker.

t47v then swapped the same 178 cells as t45 and t46v (136 to SLVT for
setup, 10 slew drivers, 32 slowed for hold); its view read setup +33.7 ps,
hold -7.9 ps and the same five slew pins as t45.

In t47 the repair added 45 hold delay cells at the 6 ps margin, 8 HB1xp67 in
front of the retire inputs of slices 0 and 1 whose view slack stayed under
25 ps after the retire trims, and 12 BUFx6f repeaters on the nets over the
slew limit; no cell was taken out for want of room. The held route routed
the 136 nets of two or more pins that the repair left without wires in two rounds (6 violations
beside held wires in the first), and the router's checker, each time in a
session of its own, then read 51 markers off its tiles' edges on 30 nets,
11 on 8 nets after their new route, and none after the third:
156 nets routed with every other wire held and no marker on them or on the
patched net. The VSS straps stood in the held design as special wiring, and
the checks over the held nets' extents found no marker against them. The Vt swap then moved 136 cells to SLVT for setup (margin 30 ps) and
one slew driver, and slowed none for hold (137 in all); its view read setup
+29.8 ps, hold +5.9 ps and one pin over the slew limit, ``wire15177/A`` at
320.5 ps.

The repeaters' placement decides the slew that is left. ``eco_repeater_0``
splits the 180 um run from ``wire14852`` to the core reset's registered
copies at the die's left edge, whose D pins read 392.7 ps on t45 and are now
within the limit. ``eco_repeater_3`` was aimed at the midpoint of the 210 um
run from ``wire10336`` to ``wire15177`` at the die's bottom edge, (289.5,
22.7) um, which lies over slice 3; the legalizer put it at (205.5, 22.7) um
beside its driver at the slice's left edge, so about 190 um of wire still
lies in front of ``wire15177``, whose input fell from 354.8 to 320.5 ps.

Sign-off of t47v
----------------

The recorded ``signoff run`` of t47v (6 jobs, ``build/signoff/t47v``, from
02:21, with the pending rows of b6794ed) was the fallback while t47's ECO
stage ran. It read, as t46v: VSS 1.59% (11.1 mV at (377.4, 280.3) um), VDD
1.44%, VDDS 0.86%, for which ``ir`` failed only on its pending row (``nothing
fails under the pending row wqf_top:ir: remove the row``); hold -0.9 ps at
TT and -10.3 ps at FF (``scan_in[34]`` into the request synchronizer's scan
input); the same five slew pins as t45; and lock, size, placement, design,
structure, equiv, crossings, grid, parasitics, coverage, corners, macros,
bench, lvs, power, exceptions, clocks (32 of 32), constrained, sdc, rtl,
gatesim, routing and mutants passing. It was stopped during DRC once t47's
sign-off had begun, so it has no verdict.

Sign-off of t47
---------------

Before the run the pending rows ``wqf_top:ir`` and ``wqf_top:slack`` were
removed, since t47v had read VSS 1.59% on the same straps and t47's view read
hold +5.9 ps, and ``wqf_top:electrical`` was rewritten for the one pin of the
ECO stage's view. The whole recorded ``signoff run`` of t47 (8 jobs, s16's
views and GDS, ``build/signoff/wqf_top``, from 03:17) reads:

.. list-table:: t47 against t45
   :header-rows: 1

   * - item
     - t45
     - t47
   * - static drop
     - VDD 1.44%, VDDS 0.86%, VSS 1.81% (over the 1.8% limit)
     - VDD 1.44% (10.11 mV at (198.4, 270.8) um), VDDS 0.86% (6.02 mV at
       slice 3), VSS 1.59% (11.14 mV at (377.4, 280.3) um): ``ir`` passes
   * - setup
     - +33.1 ps at SS (func), +26.1 ps (func_off)
     - +29.8 ps, +25.4 ps: met at every corner and mode
   * - hold
     - met at SS, -0.9 ps at TT, -11.5 ps at FF
     - +10.6, +5.5 and +5.2 ps at SS, TT and FF in func (func_off +16.8,
       +8.7, +6.0 ps): ``slack`` passes, 84 of 84
   * - slew
     - 5 pins at SS and 3 at TT and FF, worst 392.7 ps
     - 1 pin at SS, ``wire15177/A`` at 320.5 ps; none at TT and FF
   * - clocks
     - 32 of 32 (after the pending row's removal)
     - 32 of 32
   * - routing
     - passes
     - fails on 2 corner spacing markers (below)
   * - DRC
     - passes (3 of 3)
     - fails on the same 2 spots (M2.S.6 and M3.S.6, 3 of 5 items, on 492 of
       2,460 windows)

Lock, size, structure, placement, design, crossings, equiv, grid, bench,
coverage, parasitics, corners, power, macros, gatesim, rtl, lvs,
exceptions, constrained, sdc and mutants pass.

The routing check fails on two corner spacing markers between held-route
wires and held ones: ``hcpl_data[261]`` against ``net10993`` on M2 at
(344.365, 279.279) um, and ``u_clamp0_req/eco_repeater_net_416153`` (the
repeater on the clamp's request group) against ``net10348`` on M3 at
(199.467, 480.000) um. The ECO stage's own route checks read both, in held
checks 1 and 2, and left them out as artefacts of the router's checker on
its tiles' edges: they lie 21 and 33 nm from such an edge, inside the 36 nm
reach that ``route_patch_report_entries`` gives that filter. On t46 the
filter had been narrowed from 60 nm after it hid a real marker 58 nm from an
edge; a reach in nanometres cannot tell the two apart. The stage needs a
check that does, for example the checker run again over a window whose tiles
are shifted by half a tile, where an artefact moves and a real marker stays;
that is not written, and the held route's wires by tile edges are not
trusted until it is. A ``wqf_top:routing`` row with both markers was added
to ``signoff/pending`` after the run, and a ``wqf_top:drc`` row for the
same two spots.

The verdict line reads ``SIGNOFF FAIL wqf_top (not signed off): 26
passed; failed: routing, drc; open: electrical``.

Hand-off and maps
-----------------

``make handoff TOP_ECO_VARIANT=t47 HANDOFF_OUT=build/handoff_t47
HANDOFF_TOP_RUN=t47 HANDOFF_SLICE_RUN=s16`` (views, then the read-back
check, beside the sign-off run): every check passed, 39 files against the
manifest (commit b6794ed, runs s16 and t47), both GDS and both abstracts,
Liberty at three corners for each level, the UPF (2,604 switched outputs,
44 isolation strategies), and the views' worst setup and hold within
0.04 ps of sign-off's in the top's 12 sessions and the slice's 6. ``make
ir-maps IR_SIGNOFF=build/signoff IR_RUN=t47`` drew
``runs/t47_wqf_top_*_ir.png``; ``runs/wqf_top_route.png`` is t47's routed
top (``make top-route-image`` on the t47 variant's 6_final.odb).

Own checks
----------

``make own-checks OWN_WORK=build/own47 OWN_THREADS=2 TOP_ECO_VARIANT=t47``
beside the sign-off run: check_routed, the reset simulation (26 control
outputs known), the power-down simulation (13 cases over 26,903 cycles),
scan shift (37 chains) and flat timing with its clock slew pass. Flat
timing reads setup +9.2 ps at SS and hold +5.0 ps at FF, at slice 0's retire
input ``in_ret_qp[6]`` behind the retire trims and the repair's delay cells
(the view reads +25.9 ps there); t45 read -16.2 ps. The goals step ran
before the sign-off report existed and failed on the missing file;
``scripts/goals.py`` on the report afterwards met all 3 goals.

What was not run: ``make signoff`` in one command, CI on this commit, and
any fix of the two routing markers.
