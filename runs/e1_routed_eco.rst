Probes e1: why the router's pass over a repaired routed database failed
=======================================================================

The routed hold repair (``flow/common/hold_eco.tcl``) had been switched off
after the router's pass over its result began at 696,024 violations on run
t23's top (after a tenth of the die) and at about 843,000 on an earlier
slice. These probes, on run s5's routed slice (``6_1_fill.odb`` of the base
variant, RTL 6f678ec), looked for the cause. Each ran in a scratch folder
outside the repository, on 4 threads, with scripts derived from
``hold_eco.tcl`` that stop or print at the points named; none is a stage of
the flow, and none was kept.

.. list-table::
   :header-rows: 1

   * - probe
     - what ran before the router
     - the router's first pass (``-droute_end_iter 1``)
   * - 1
     - database read, fillers removed; no extraction, no repair
     - 0 violations after 10% of the die; stopped there
   * - 2
     - as 1, with ``global_route -start_incremental`` and
       ``-end_incremental`` around no change
     - 0 after 10%; stopped there
   * - 3
     - the stage as committed: extraction in the session, hold repair with
       a 30 ps margin (6,652 delay cells ``HB4xp67_ASAP7_75t_R``; the
       resizer's closing line says 11), detailed placement, 13,301 nets to
       route
     - 0 after 20%, 816,374 after 30% (22.8 GB); stopped
   * - 5
     - as 3 with a 12 ps margin: 96 delay cells, 193 nets to route
     - 0 after 20%, 897,199 after 30%; stopped
   * - 6
     - as 1, run further
     - 0 after 20%, 139 after 30%; stopped
   * - 7
     - as 5 up to the incremental global route, then the new nets' guides
       read: every net to route had guides, of normal size
     - not run
   * - 9
     - as 5, with the parasitics read from the slice's ``6_final.spef``
       (the flow's final report) in place of extraction in the session: the
       same 96 delay cells and 193 nets to route
     - 0 after 20%, 231 after 30%; then stopped by the watchdog that kept
       memory free for the run of :doc:`m1_make_signoff`

The router reports nothing until about a third of the die is done, so the
jump at 30% is where its count starts, not where the fault lies. With 96 or
with 6,652 new cells the count was nearly the same, without extraction and
without any change it was 139, and with the same 96 cells but the SPEF read
in place of extraction it was 231: the count follows the extraction, not
the repair. Whether the pass ends clean after its later iterations was not
run out. The slice's Vt swap stage had met the same fault before
(:doc:`s5v_slice_vt_swap`): extraction rewrites the session's wires in
its own order and drops the router's patches, which lost 16,761 V1
enclosures in a GDS written from such a session.

The stage therefore reads the routed parasitics from the SPEF that the
flow's final report extracted in its own session (``6_eco_in.spef``, a copy
of the base variant's ``6_final.spef``), and no longer extracts after the
router either: the flow's final report on the ECO variant does that in its
own session.

Trial on the top (t23c)
-----------------------

``make top-eco TOP_HOLD_ECO_REPAIR=1 TOP_HOLD_ECO_MARGIN=10 TOP_THREADS=5``
ran with the changed stage on a copy of run t23's work folder
(``build/wqf_top23c``) beside the run of :doc:`m1_make_signoff`. Read with
the SPEF of t23's final report, the flow's view matched t23's (hold -40.97 ps,
setup -150.83 ps in the flow's mode); the repair found 1,511 endpoints under
its 10 ps margin and met it with 850 delay cells (1,545 instances added or
changed, 3,198 nets to route). A first attempt was stopped by a watchdog
that kept the clean run's memory free. In the second, the router stopped at
the start of its first pass with DRT-1231: the scan input
``u_wqe_merge/g_slice[2].u_buffer/g_entry[0].data[407]$_DFF_P_/SI`` had no
access point (whether the repair had changed its net was not read). The
stage does not yet take up the routed wires around such a pin and route
again; it was not tried again in this session, so whether the router's pass
stays clean on the top is not known, and the repair stays off
(``TOP_HOLD_ECO_REPAIR = 0``).
