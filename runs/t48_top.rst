Run t48: the top grid's strap pieces above slice 0, and the metal shape check
=============================================================================

Session of 2026-12-31. The machine was replaced again, so the build folder
started empty. Stage times on it came out about twice those of the last
machine (slice synthesis 163 s against 77 s, placement 823 s against 400 s,
tree 2,015 s against 1,020 s, global route 1,555 s against 735 s), with the
same 12 threads.

Slice s17
---------

``make slice-eco SLICE_THREADS=12`` from the committed flow (the slice's flow
is unchanged since s16): synthesis 163 s, floorplan 167 s, placement 823 s,
tree 2,015 s, global route 1,555 s, detailed route 6,621 s (0 violations),
final 389 s. The Vt swap changed 82 cells, as in s15 and s16, and its view
read setup +11.40 ps and hold +5.72 ps, as s16's.

The fault
---------

t47's GDS breaks two of M7's rules above slice 0: M7.AUX.3 (M7 may not bend)
at (47.118, 594.792), (90.318, 594.792) and (134.018, 594.792) um, and M7.W.5
(44 nm along the layer) at (47.107, 594.792), (90.307, 594.792) and
(133.507, 594.792) um. Sign-off's drc check reads a sample of the top's
windows (492 of 2,460 in t47's run), and its draw did not reach them.

A probe of the top's floorplan (``make top-floorplan`` in a scratch build
folder on views of the placed slice, which has the routed slice's outline and
pins) read the shapes there from the database. Slice 0's top edge lies at
594.720 um and the core's at 594.810 um. pdngen cuts the top grid's straps
at the slice, and of each ``VSS`` strap on M7 it keeps the piece between the
two edges: seven pieces of 544 x 27 nm (594.792 to 594.819 um), at x = 47.096,
68.696, 90.296, 111.896, 133.496, 155.096 and 176.696 um, each with an M7-M8
via ``via7_8_544_27_1_7_78_78`` whose M7 landing is 522 nm wide and 32 nm
high. Piece and landing together make a cross, whose concave corners are the
bends and whose height is under 44 nm. A piece joins nothing but the M8
``VSS`` strap above it. No other special wire on M3 to M9 of the floorplan
is shorter along its layer than across it or narrower than its layer's
minimum width, the cell rails and pdngen's via fill aside.

The fix
-------

``flow/wqf_top/grid_slivers.tcl``, sourced first by ``post_pdn.tcl``, takes
out every such piece with the vias of its net that stand on it, and stops if
one of those vias also touches another wire of its net on the piece's layer.
On the new floorplan it took out the seven pieces and seven vias. The ECO
stage runs it too (``eco_grid.tcl``), on a routed database that has them; on
one without, it takes out nothing.

The measurement
---------------

``scripts/metal_shapes.py`` merges each of M4 to M9 over the whole die and
measures bends on M4 to M7, shapes under 44 nm along their layer (M4 to M7)
or under 40 nm wide (M8, M9), and gaps at short edges in any direction: two
line ends closer than 40 nm on M4 to M7, and on M8 and M9 an edge under 80 nm
closer than 43 nm to another edge, or 46 nm to another short one. It reads a
GDS, or a database before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - layout
     - result
   * - floorplan of 8c0cda0's flow (probe)
     - FAIL: 35 faults, all on M7 at y = 594.79 to 594.82 um: 14 bends, 21
       shapes 27 or 28 nm along M7; no gap
   * - floorplan with the grid step's fix (probe)
     - PASS: 56,404 merged shapes, no fault
   * - t48's floorplan, streamed to GDS with s17's GDS merged (the flow's
       own ``do-gds`` on the floorplan's DEF), whole die with the slices
     - PASS: 355,990 merged shapes (293,138 on M4), no fault, 27 s
   * - the probe's floorplan of 8c0cda0's flow, streamed the same way
     - FAIL: the same 35 faults on M7, nothing else
   * - ``tests/cases/metal_shapes_case.py good``
     - PASS
   * - ``tests/cases/metal_shapes_case.py bad`` (t47's piece and its via,
       line ends 34 nm apart on adjacent tracks, a ring, M8 gaps of 42 and
       44 nm at short edges)
     - FAIL: 14 faults (8 bends, 3 short shapes, 3 gaps), as ``make
       metal-cases`` expects
   * - the flow's own routed ``gcd`` on this machine (a stock block)
     - PASS: 252 merged shapes
   * - slice s17's final GDS (routed, after the Vt swap)
     - PASS: 75,794 merged shapes on M4 to M6 (60,477 on M4), no fault, 9 s

CI runs the check on the top's floorplan and its two cases. The own checks
(``make own-checks``) run it on the top's final GDS.

Top t48
-------

``make top-slice-views top-final TOP_THREADS=13`` on s17's views, from the
committed flow with the grid step's fix: synthesis 106 s, floorplan 191 s
(the grid step took out the seven pieces and their vias, as on the probe),
placement 848 s, tree 751 s, global route 1,754 s. Global route read 0
overflow, 25 hold buffers and setup +0.38 ps on its estimates, the figures
of t42 and t47. Detailed route was running when the session's landing was
made, and no later stage had run.

The floorplan's GDS (above) also went to ``signoff run --only drc --seed
15`` (6 jobs, beside the top's flow, 5,045 s): the deck ran on 492 of the
die's 2,460 windows and judged no marker (229,426 lay in the 18 rules that
stock blocks break), and no M7 or V7 rule came up but the stock V6.M7.AUX.2
and V7.M8.AUX.2. Its one failed item is ``gds/cells``, since the floorplan
holds the top's cells unplaced (pending row ``wqf_top:drc``): the run reads
``SIGNOFF PARTIAL``, open on drc. Whether one of its windows covers (47.1,
594.8) um was not established here: the same run on the floorplan of
8c0cda0's flow read 126 windows, none with an M7.AUX.3 or M7.W.5 marker,
and was stopped to free cores.

Slice s17's whole sign-off run (2 jobs, not recorded) reads ``SIGNOFF PASS
wqf_slice: 29 passed``.

Not run
-------

* No routed top has been built with the fix: t48 was in detailed route at
  the landing (above), and its ECO stage and sign-off are still to run.
* ``signoff run --only drc`` on a routed GDS with the fix.
* The metal shape check on a routed top's GDS, where the signal wires of M4
  to M7 and the slices' own metal come in.
