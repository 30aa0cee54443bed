Run t43: the top's last router short mended by a route patch
=============================================================

Session of 2026-12-29. Run t42 (``runs/s15_t42_top.rst``) routed the top on
s15's views to five router violations at one spot; the ECO stage's reroute
of those nets did not converge, so t42b went on without it and failed LVS
and routing on the short. t43 is t42's routed database with that short
mended by a route patch in the ECO stage, followed by the same Vt swap.

The short
---------

The router's report (``5_route_drc.rpt`` of t42; 5 violations from its 8th
pass to its last, the 16th) holds two shorts and three end-of-line keep-outs on M6 at
(196.62 to 196.84, 361.28 to 361.31) um. The routed DEF shows the cause:
``net8354``, the net of the wire buffer ``wire8354`` (above slice 1, at
(196.7, 421.7) um) to ``u_slice1/cpl_data[367]`` and on to ``wire8355``,
climbs slice 1's right edge on M7 at x = 196.688 um, the track nearest the
edge (the slice ends at x = 196.692 um), and comes down through a V6 via at
y = 361.296 um. That via's M6 landing lies on the M6 pin of
``u_slice1/req_addr[8]`` (net ``raw_req_addr[72]``) and inside the slice's
M6 obstruction, which covers the whole slice. The slice's pins on that edge
stand every 128 nm, and no V6 landing beside the edge keeps the 72 nm that
M6 needs from a wide shape; the next M7 tracks to the right are taken from
y = 323 um up (the router had no other free column), so the router could
not leave that spot in its repair passes.

The ECO stage's reroute of the two nets (t42) ran its first pass over the
whole top: 16 minutes and 61 to 491 violations, since every worker area is
visited and the routed wires read back from the database no longer carry
the router's patches.

The route patch
---------------

``flow/wqf_top/route_patch_t42.txt`` takes ``net8354``'s M7 run one track to
the right (x = 196.752 um, free from y = 326.352 um up past the slice's top
edge at 419.172 um), lands it on M6 at y = 419.280 um above the slice (92 nm
clear of the obstruction), and comes down by M5 at x = 196.764 um and M4 at
y = 419.388 um onto the router's M3 run at x = 196.821 um, which now starts
there instead of at 361.452 um. The rest of the net is the router's route.
Its length moves from M3 to M7: 34.9 um of M7 and 60.3 um of M3 before,
92.9 um of M7 and 2.4 um of M3 after. The free tracks were read from t42's
routed DEF (every shape of M3 to M8 within reach).

``flow/common/route_patch.tcl`` writes the wire with odb's wire encoder.
``hold_eco.tcl`` applies a patch only when the router's report holds
exactly the markers that the patch lists (here all 5), then runs the
router's checker (``drt::check_drc``) over the patched extent plus 2 um and
stops on any marker on a patched net. In t43's ECO stage: the 5 markers
matched, no marker on ``net8354``.

A first patch, landing at (196.752, 361.360) um between the slice's pins,
gave one marker on ``net8354`` (metal spacing, 44 nm to the slice's M6
obstruction); it is kept as the check's bad case,
``tests/cases/route_patch_t42_spacing.txt``. ``make route-patch-case`` (on
t42's routed top, not in CI) fails on it with 1 marker and passes the
stage's patch with 0. The router's checker over the window also gives 22
markers at x = 199.5 and 203 to 204.5 um on M2 and M3 of other nets, the
same before and after the patch; the sign-off routing check, which leaves
out the bare checker's markers at its tiles' edges, passes (below).

ECO stage
---------

``make top-eco TOP_THREADS=12`` at 7755ecb on t42's base variant (routed
database, 6_final.spef, router report): patch 1.5 minutes, Vt swap 1.7
minutes, final report and GDS 7.4 minutes. The Vt swap changed the same
185 cells as in t42b (139 and then 4 to SLVT for setup, 10 slew drivers,
32 slowed for hold); its view read setup +33.7 ps and hold -7.9 ps after
its passes, and again the spurious -1,041.6 ps of setup after the hold pass
(as on t40v and t42b, not traced). The netlist is t42b's; only the wire of
``net8354`` differs.

Sign-off of t43
---------------

The whole recorded ``signoff run`` (10 jobs, s15's views and GDS,
``build/signoff/wqf_top``, started at 07:54) against the pending rows of
t42b that it started with:

.. list-table:: t43 against t42b
   :header-rows: 1

   * - item
     - t42b
     - t43
   * - LVS
     - fails on the short
     - passes (7 of 7 items; the eighth is the stale pending row)
   * - routing
     - fails on the router's 5 violations
     - passes (6 of 6 items; the seventh is the stale pending row)
   * - setup, hold
     - setup met; hold met at SS, -0.9 ps at TT, -11.5 ps at FF
     - the same
   * - port skew, slew, IR
     - 57.0 ps; 5 pins at SS, worst 392.7 ps; VSS 1.81%
     - the same

Both stale rows fail the run as written (the verdict line below); they were
removed from ``signoff/pending`` afterwards, and ``signoff run --only
lvs,routing`` on the same database (``build/signoff/t43_lvs``) then read
``PASS lvs 7 of 7 items passed`` and ``PASS routing 6 of 6 items passed``.

DRC passed (``PASS drc 3 of 3 items passed, 2783 s``). The deck ran on 492
of the die's 2,460 windows, and the markers of the 19 rules that stock
blocks break too were not judged.

Traced in this session:

* The two worst slew pins, the D pins of ``rst_wqe_merge_n`` and
  ``rst_clamp_n[0]`` (392.7 ps at SS), lie at the die's left edge, about
  180 um from their only driver, the wire buffer ``wire14852`` (BUFx16f) at
  (199.6, 461.2) um, with no repeater between. ``wire15177``'s input
  (354.8 ps) is about 210 um from ``wire10336``. Each needs a repeater, a
  routed repair.
* The hold miss at FF runs from ``scan_in[34]`` through two hold buffers
  into ``u_regs/u_request_sync/stage1``'s scan input. The port's input
  delay follows the clock arrival of the chain's previous register,
  ``u_cpl_router/input_data[467]`` (0.299 ns at FF), 54 ps before the
  synchronizer's (0.353 ns). One more delay cell needs a routed repair.
* The VSS drop peaks at (377.4, 280.3) um, at the hub's top right corner
  under the notch, 51 um from the nearest VSS feed point of
  ``power.sources`` (366.1, 230.2) um; no VSS bump stands above it. The map
  is ``runs/t43_wqf_top_VSS_ir.png``.

Each stands in ``signoff/pending`` with these figures. The routed repair of
the top does not converge on the router (probe t40h, t42), so none of them
was attempted in this session.

Own checks and hand-off on t43 with s15
---------------------------------------

``make own-checks`` on t43 with s15 (``build/own43``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routed database
     - passes, no failure
   * - reset, four-state
     - passes, 26 control outputs known in every cycle after reset
   * - power-down, four-state
     - passes, 13 cases over 26,903 cycles
   * - scan shift
     - passes, 37 chains
   * - flat timing
     - fails on hold at the fast corner, -16.2 ps (TNS -148.2 ps), from the
       retire stages of slices 0 and 1 into the slices' retire inputs,
       where the views read +1.4 to +7.0 ps; setup met (+9.2 ps at SS)
   * - clock slew
     - the script's own line passes (4 modes at slow, fast and typical),
       and the runner reports it failed, since it shares the flat timing's
       exit code
   * - goals
     - failed in that run because the sign-off report was not yet written;
       run again on ``build/signoff/wqf_top/report.json`` it passes (3 goals)

``make handoff`` (``build/handoff_t43``) built every view and passed every
read-back, the timing from the hand-off views within 0.05 ps of
sign-off's.

Pictures
--------

``runs/wqf_top_route.png`` is t43's routed top (``make top-route-image``
on the ECO variant's 6_final.odb) and ``runs/wqf_top_congestion.png`` the
congestion of t42's global route (the same stage). The IR maps
``runs/t43_wqf_top_*_ir.png`` and ``runs/s15_wqf_slice_*_ir.png`` are drawn
by ``make ir-maps`` from the sign-off folders of t43 and s15.
