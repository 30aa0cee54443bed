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
