Run t49: the ECO stage's route check on moved tiles, and line ends on M1 to M3
==============================================================================

Session of 2027-01-01. The machine was replaced again, so the build folder
started empty; stage times came out as on the faster machines before it
(slice synthesis 83 s, floorplan 80 s, placement 455 s, tree 1,016 s).

Slice s18
---------

``make slice-eco SLICE_THREADS=13`` from the committed flow (the slice's flow
is unchanged since s16): synthesis 83 s, floorplan 80 s, placement 455 s,
tree 1,016 s, global route 810 s, detailed route 2,681 s (0 violations),
final 218 s. The Vt swap changed 82 cells, as in s15 to s17, and its view
read setup +11.40 ps and hold +5.72 ps, as theirs.

The metal shape check on s18's final GDS (98 s) reads 4,645 gaps on M1 and
none on M2 to M9: 4,630 of 22 nm, 14 of 19 nm and one of 26 nm, all against
the 31 nm of M1.S.4 and S.5. The ones read are VIA12 landings, 18 x 22 nm,
centred on the right edge of the cell pin that they land on, so that they
stand 9 nm beside it and 22 nm from the cell's next M1 shape, which the
cell's own layout keeps 31 nm away: at (71.712, 79.144) to (71.730, 79.166)
um on ``SDFHx1_ASAP7_75t_L``'s pin at x = 71.703 to 71.721 um, 22 nm from
its shape at x = 71.752 um. The router's pin access places them, by the
technology LEF's rules, which ask no more than 18 nm there; the deck gives
no marker for them either. The stock ``gcd`` has the same (below).

The route check of the ECO stage
--------------------------------

``drt::check_drc`` checks a window in tiles of 7 by 7 cells of the
database's global-route grid and reports false markers along the tiles'
edges. The ECO stage's route check (``route_patch_check`` in
``flow/common/route_patch.tcl``) left out every marker within 36 nm of such
an edge, and on t47 that let two real corner spacing markers through, 21
and 33 nm from an edge, on which sign-off's routing and drc checks failed.

The check now runs the checker twice over the same windows, each time in a
session of its own (``flow/common/route_check.tcl``): on the database's grid,
and on the same grid started 3 cells earlier in x and in y
(``ROUTE_CHECK_SHIFT``), so that the tiles' edges lie 3 or 4 cells (over
1.5 um on the top) from where they lay. A marker within 36 nm of an edge of
its own check's tiles is left out only where it lies off the other check's
edges and the other check has no marker of its type on its layer that meets
its box (``route_patch_judge``); every other marker is kept, once.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - layout
     - result
   * - the flow's own routed ``gcd`` (a stock block), whole die but a 2 um
       border, on this machine
     - 5 markers on the database's grid (4.0 um tiles), all within 30 nm of
       its tiles' edges (a corner spacing on M2 at y = 3.978 to 3.996 um,
       four on M3 at x = 3.960 to 3.978 um), and 4 on the moved grid (all
       on M2 at y = 6.282 to 6.300 um, by its edge at 6.27 um); neither
       check has the other's: all 9 left out, none kept
   * - ``tests/cases/route_check_corner.def``: two M2 wires whose corners
       lie 9 nm apart in x and y, 21 nm from a tile's edge at x = 3.780 um
     - the corner spacing, metal spacing and end-of-line markers at
       (3.750, 5.013) to (3.759, 5.022) um on both checks, kept: 3 markers
       on the two nets (``make route-check-case`` passes); with the check
       of dd6f25b's parent, 0 markers (the case fails)

Line ends on M1 to M3
---------------------

``scripts/metal_shapes.py`` now reads M1 to M9. On M1 to M3 it measures two
line ends (edges of 36 nm or shorter) of two shapes that face each other on
one track: under 27 nm when both are 24 to 36 nm long (S.3), under 31 nm
when one or both are shorter (S.4, S.5). It merges every cell of the GDS,
and leaves out a gap whose two facing edges are edges of the kit's standard
cells alone. It does not measure a line end against a longer edge (tip to
side, S.2, 25 nm), line ends on adjacent tracks (corner to corner, S.6, in
the deck) or gaps inside one merged shape.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - layout
     - result
   * - ``tests/cases/metal_shapes_case.py good`` (M2 ends 31 nm apart,
       36 nm ends 27 nm apart, ends on adjacent tracks, a kit cell with M1
       ends 10 nm apart inside it)
     - PASS
   * - ``tests/cases/metal_shapes_case.py bad`` (adds M2 ends 20 nm apart,
       M3 25 nm, M1 30 nm, M2 36 nm ends 26 nm apart, a top M1 end 20 nm
       from the kit cell's line end)
     - FAIL: 19 faults (8 bends, 3 short shapes, 8 gaps), as ``make
       metal-cases`` expects
   * - the flow's own routed ``gcd``
     - FAIL: 19 gaps on M1, 19 to 28 nm; the ones read are VIA12 landings
       18 x 22 nm set 9 nm beside the cell pin that they land on, 22 nm
       from the next pin shape of the cell (M1.S.4), e.g. at (6.714, 4.275)
       um against ``DFFHQx4``'s pin shape at x = 6.736 um
   * - slice s18's floorplan (supply wiring and pins)
     - PASS: M1 958, M2 958, M3 11,984 merged shapes
   * - the top's floorplan of a probe on views of s18's placed slice
       (supply wiring and pins; the grid step took out the 7 M7 pieces and
       their vias)
     - PASS: 116,050 merged shapes (M1 4,912, M2 4,912, M3 49,822), 36 s

A first version of the check that also measured tip to side (under 25 nm)
read 207 gaps on the stock ``gcd`` (197 on M1, 10 on M3): VIA12 landings
beside cell pins, and the M3 pads of the supply vias beside signal wires
(21 nm, e.g. at (6.195, 4.320) um). Neither the deck nor the router's rules
hold a line end against a longer edge to 25 nm, and no check of the project
measures it now.

Top t49, base variant
---------------------

``make top-slice-views top-final TOP_THREADS=13`` on s18's views, beside the
slice's sign-off run (2 jobs): synthesis 53 s, floorplan 120 s (the grid
step took out the seven M7 pieces and their vias), placement 469 s, tree
357 s, global route 1,075 s (25 hold buffers, as t42 and t47), detailed
route 4,282 s, final 550 s. The router ended on the 5 markers of t42, and
the final report read setup -51.12 ps, as t42 and t47, so the route patch
of t42 applies again.

The metal shape check on the base variant's GDS (the top with the four
slices, 22 minutes on one thread) reads 24,452 faults: 24,451 line-end gaps
on M1 (the slices' 4 x 4,645 and the top's own, the same VIA12 landings) and
one on M5, none on M2 to M4 or M6 to M9. The M5 gap is two line ends on
adjacent tracks with no run alongside each other, 24 nm apart across and
5 nm along (M5.S.3 asks 40 nm): ``hcpl_data[59]`` ends at (296.544 to
296.568, 282.896) um and ``hcpl_data[52]``'s VIA45 landing starts at
(296.496 to 296.520, 282.901) um, in the hub under the notch. The router
placed both by the technology LEF's rules.

ECO stage
---------

``make top-eco TOP_THREADS=14`` (05:40 to 06:40): the route patch matched the
router's 5 markers and left no marker on ``net8354``; the 5 clock trims and
48 retire trims took their flavours; the grid step found no strap piece to
take out; the two VSS straps went in with 13 vias each and no marker of the
router's checker within 0.3 um of them. The repair added 45 hold delay
cells, 8 delay cells in front of the retire inputs and 12 repeaters, as in
t47, and the held route routed the 136 nets that it left without wires in
two rounds (6 violations beside held wires in the first).

The route check on moved tiles then read, on the held nets' windows:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - check
     - markers, database's grid
     - markers, moved grid
     - left out (tile edges)
     - kept, on patched nets
   * - held check 1
     - 481
     - 380
     - 610
     - 58, 19 on 34 nets
   * - held check 2
     - 427
     - 302
     - 626
     - 44, 5 on 7 nets
   * - held check 3
     - 66
     - 47
     - 94
     - 17, none
   * - patched net (``net8354``)
     - 25
     - 26
     - 49
     - 2, none

The first check's 19 markers include t47's two: ``hcpl_data[261]`` against
``net10993`` and ``u_clamp0_req/eco_repeater_net_416153`` against
``net10348``, so both pairs were routed again with the others (34 nets), then
7 nets after the second check, and the third found no marker on the 157 nets
of the held route. The markers kept on other nets (17 after the third check,
2 at the patched net) are single-net end-of-line keep-out markers of
unpatched nets, most with boxes of no height; the stage counts only markers
on the nets that it routed, and sign-off's routing check judges the rest.
The Vt swap then changed 137 cells (136 to SLVT for setup, one slew driver),
and its view read setup +29.83 ps, hold +5.92 ps and one pin over the slew
limit, as t47's.

Sign-off of t49
---------------

Before the run, the pending rows ``wqf_top:routing`` and ``wqf_top:drc``
were removed (the ECO stage's check had routed t47's two markers again, and
the grid step had left no strap piece), and ``wqf_top:electrical`` was
written for t49. The whole recorded ``signoff run`` (13 jobs, s18's views
and GDS, ``build/signoff/wqf_top``, 06:43 to 07:17) reads::

   SIGNOFF OPEN wqf_top (not signed off): 28 passed; open: electrical

.. list-table:: t49 against t47
   :header-rows: 1

   * - item
     - t47
     - t49
   * - routing
     - fails on 2 corner spacing markers beside the held route
     - passes, 6 of 6 (0 router violations)
   * - DRC
     - fails on the same 2 spots (492 of 2,460 windows)
     - passes, 3 of 3 (492 windows, 301,556 markers in stock rules)
   * - setup
     - +29.8 ps (func), +25.4 ps (func_off) at SS
     - +29.8 ps, +25.4 ps; TT +167.1 ps, FF +222.2 ps
   * - hold
     - +10.6, +5.5, +5.2 ps at SS, TT, FF
     - the same (func_off +16.8, +8.7, +6.0 ps): ``slack`` 84 of 84
   * - static drop
     - VDD 1.44%, VDDS 0.86%, VSS 1.59%
     - the same (VSS 11.14 mV at (377, 280) um): ``ir`` passes
   * - slew
     - 1 pin, ``wire15177/A`` 320.5 ps at SS
     - the same, in all four modes (pending row)
   * - clocks
     - 32 of 32
     - 32 of 32 (clock slew 50.5 ps, skew 152.1 ps)

Lock, size, placement, structure, design, bench, equiv, coverage, grid,
parasitics, corners, crossings, gatesim, rtl, power, macros, exceptions,
constrained, sdc, lvs, ir, mutants (two survivors, as before), levels and
goals pass. ``make ir-maps IR_SIGNOFF=build/signoff IR_RUN=t49`` drew
``runs/t49_wqf_top_*_ir.png`` (VDD 10.11 mV, VDDS 6.02 mV, VSS 11.14 mV).

The metal shape check on the ECO variant's final GDS reads 24,454 faults:
24,453 line-end gaps on M1 (the repair's cells add 2 to the base's) and the
same M5 gap in the hub; nothing on M2 to M4 or M6 to M9.

``runs/wqf_top_route.png`` is t49's routed top (``make top-route-image`` on
the ECO variant's 6_final.odb, reduced as the index says).

Hand-off, own checks and draw 15
--------------------------------

``make handoff HANDOFF_OUT=build/handoff_t49 HANDOFF_TOP_RUN=t49
HANDOFF_SLICE_RUN=s18`` (after the sign-off runs): every check passed, 39
files against the manifest (commit 692da52, runs s18 and t49), both GDS and
both abstracts, Liberty at three corners for each level, the UPF (2,604
switched outputs, 44 isolation strategies), and the views' worst setup and
hold within 0.04 ps of sign-off's in the top's 12 sessions and the slice's
6.

``signoff run --only drc --seed 15`` on t49's final GDS (10 jobs, 07:17 to
07:53) reads ``PASS drc 3 of 3`` on 492 of the die's 2,460 windows, with
302,089 markers in the 19 rules that stock blocks break, and ``SIGNOFF
PARTIAL``, as ``--only`` gives. Which of its windows covers the place of
t47's M7 pieces, (47.1, 594.8) um, was not established here (each window's
GDS holds the whole layout); the whole-die metal shape check reads no fault
on M7 there.

The reset and power-down simulations on t49's and s18's final netlists
passed, and so did the own flat timing check (2 threads, 12 sessions, 07:17
to 07:59): setup +9.2 ps at SS, hold +5.0 ps at FF at slice 0's retire
input ``in_ret_qp[6]`` (the view reads +5.9 ps at FF), clock slew passes,
as on t47. The scan shift simulation had not ended at the landing.

Not run
-------

* ``make own-checks`` as one command, and ``make signoff`` from a clean
  checkout.
* A reroute of ``hcpl_data[59]`` and ``hcpl_data[52]`` for the M5 gap, and
  any pin access setting that keeps VIA12 landings on the cell pins.
