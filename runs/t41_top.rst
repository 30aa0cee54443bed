Runs t40h, t41 and t40v: the routed clock spread, routed hold, the Vt swap's hold pass
=======================================================================================

Session of 2026-12-28 (morning). The slice stays at s14 (SIGNOFF PASS); the
top's open rows after t40 were slack (setup -0.2 ps in ``func``, -6.2 ps in
``func_off``; hold -14.9 ps at SS), clocks (one port register 71.9 ps from
the mean) and electrical (3 pins over the slew limit).

The routed clock tree of t40
----------------------------

A probe read every top register's clock arrival on t40's sign-off
parasitics (``build/signoff/t40b``, SS and FF, one session a corner) and
grouped the registers by their regional root and clock gate. At SS the 9,134
registers behind the tree (the 87 on the root net aside) lie from 36 ps
before to 78 ps after their mean of 575.6 ps:

.. list-table:: t40, routed, at SS (ps from the mean arrival of the top's registers)
   :header-rows: 1

   * - group
     - registers
     - mean
   * - ``u_cpl_router/u_far_gate`` (region 7)
     - 531
     - +78.4
   * - ``clkbuf_regs_6_clk`` (region 7, with ``u_req_arb/req_credit[0]``)
     - 9
     - +77.5
   * - request arbiter entries of slices 0 and 1 (region 5)
     - 4 x 87
     - +56.9 to +67.5
   * - ``clkbuf_regs_8_clk`` (region 5, ``priority_mask``)
     - 29
     - +43.4
   * - WQE merge, completion router (most groups)
     - 520 to 531 each
     - -22.6 to +17.7
   * - ``clkbuf_regs_1_clk`` (region 1, left band)
     - 25
     - -36.5

At FF the same groups stand at +50.5, +44.9 and +12 to +17 ps, while
region 3's registers, -8.6 ps at SS, stand at +24.3 ps: branches built of
delay buffers move with the corner, branches of long wire do not. The
placement estimates of t40's tree stage had put region 7's registers 14 ps
after the target and the mean of all groups at the target (619.6 ps); routed,
the mean fell to 575.6 ps while region 7 rose to about 653 ps. The port
register ``u_req_arb/req_credit[0]`` sits behind 13 of the builder's delay
buffers (8 above ``clkbuf_region_7``, 5 below it), and the hold misses go
from the lookup gate's registers (region 10, -3.8 ps) to ``priority_mask``
in region 5.

Probe t40h: the routed delay-cell repair on t40
-----------------------------------------------

``make top-eco TOP_HOLD_ECO_REPAIR=1`` on a copy of t40 (clone of d51d64f, 8
threads): the repair put in 13 delay cells and changed 68 instances; the
router's first pass over the whole top took 25 minutes (26 GB) and ended at
569 violations, and its second stood at 543 half way after 10 minutes. The
probe was stopped there, since each pass costs as much and a second route
could not run beside it. The repair stays off (0e92c70).

Run t41: the tree on the routed layer mix
-----------------------------------------

Flow of 12d2377 from t40's placement (content-based stages: synthesis,
floorplan and placement unchanged): the tree stage estimated clock wires at
25.6 ohm and 0.175 fF a micron, t40's routed mix on clock nets of 20 um and
more (M2 13%, M3 27%, M4 27%, M5 32% by length, read from t40's DEF), instead
of the platform's 51.4 ohm and 0.145 fF; the repair at global routing aimed
35% inside the slew limit instead of 30%.

* Tree stage (6 threads, 8 minutes): slices' registers at 647.6, 644.7,
  619.4 and 662.2 ps, target 653.5 ps, 187 trim stages, groups 586.8 to
  681.7 ps; the tag RAMs' clock buffers beside leaves of the register tree
  (leaf choice of 4db6303).
* Global route (6 threads, 20 minutes): 0 overflow, setup +0.4 ps, no hold
  miss at the 10 ps margin after 301 hold cells, 532 buffers on 299 nets
  from the slew repair.
* Detailed route (12 threads): 3,852 s, one short left (M6, ``cpl_data[1546]``
  against slice 3's obstruction). The flow's final report: setup -27.8 ps
  (``u_clamp0_status`` into ``u_regs/status_ack``), hold -34.0 ps
  (``hreq_ready`` into ``u_req_arb/grant[3]``; t40: -26.1 ps), worst slew
  slack -35.4 ps (t40: -38.0 ps).
* The same probe on t41's routed database (the flow's extraction, SS) reads
  the groups from 48 ps before to 85 ps after their mean of 586.4 ps:
  region 7 and the request arbiter's entries at +80 to +85 ps, region 1 at
  -47.7 ps. The spread is wider than t40's.
* The tag RAMs' clock pins, whose buffers now copy a leaf of the register
  tree rather than a trim stage (4db6303; t40's own check read 82.0 ps at
  TT), read 67.5 to 67.8 ps of slew at SS on t41's routed database (the
  flow's extraction). TT was not read there, and 4db6303 is in no signed-off
  top yet.

Comparing the tree stage's estimate with the routed extraction, net by net
on two clock paths, shows why: the error lies in single long nets and goes
both ways. The channel feeder's net below ``clkbuf_0_clk_channel_0`` was
estimated at 15.8 fF and extracted at 9.2 fF (91.4 against 61.1 ps of
stage delay), region 7's feed below ``delaybuf_58_clk`` at 15.3 and 24.4
fF. A smaller RC a micron brings the estimate's mean nearer but not the
groups' order. The ECO stage of t41 was stopped during its router pass over
the short, and both changes of 12d2377 were taken back (6a1b2b4), with the
finding written beside the tree stage's hooks. What would serve is a trim on
the global route's parasitics after the repair there, which has not been
written.

Run t40v: t40 with the ECO stage of e8f8936
-------------------------------------------

The ECO stage's Vt swap now judges setup with a 30 ps margin, since its
flow-mode view had read t40 13.3 ps kinder than sign-off in ``func`` and
19.5 ps kinder than in ``func_off`` (d51d64f), and a new hold pass moves
cells on paths that miss hold to their next slower flavour (SLVT to LVT, LVT
to RVT) where every path through them keeps the setup margin plus 20 ps
(e8f8936). On t40's routed database (``make top-eco TOP_HOLD_ECO_REPAIR=0``,
3 threads, clone of e8f8936; nothing routed again):

* setup: 165 cells and then 4 to SLVT (1 undone for hold), worst +34.3 ps in
  the stage's view; 4 slew drivers to SLVT (8 pins over before, 3 after);
* hold: 13 cells slowed in two passes (the host request input's buffers and
  gates into ``u_req_arb``); 185 cells changed flavour in all; hold in the
  stage's view went from -26.1 to -14.9 ps (the flow's final report, in a
  fresh session: -18.7 ps). The worst path,
  ``u_cpl_router/tag_clear_tag[3]``'s QN straight into
  ``u_req_arb/priority_mask[3]``'s scan input, has only its launching
  register to slow, which the pass left alone.
* After the hold pass the session's incremental timing read -1,031.5 ps of
  setup; the flow's final report, in a fresh session with its own
  extraction, reads +34.3 ps and no setup miss. The figure was not traced
  further; the stage is judged by the final report and by sign-off.

A timing-only sign-off (``--only slack,clocks,electrical``, 3 jobs, clone of e8f8936,
``build/signoff/t40v_timing``) reads setup met at every corner and mode
(+13.8 ps at SS), hold -14.9 ps at SS, -12.9 ps at TT and -13.7 ps at FF on
3 to 4 endpoints (t40: 5 to 7), the port register and the 3 slew pins as t40.

The whole recorded sign-off of t40v (``signoff run signoff/wqf_top.toml
--record -j 10`` from a clone of 0eb8013 whose pending rows hold t40v's
figures, ``build/signoff/t40v/wqf_top``; s14's views and GDS; 2,258 s for
DRC, the longest check) reads:

::

    SIGNOFF OPEN wqf_top (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is met at every corner and mode (+13.8 ps at SS), the recorded
``setup_slack_ns`` going from -0.006201 to +0.013787; hold, the port
register and the 3 slew pins read as in the timing-only run. DRC passes
(298,873 markers, all in the 18 rules that stock blocks break too), as do
LVS, routing, levels, goals, the bench, mutants and the gate-level
simulation. The static drop is t40's: VDD 1.51% (10.5 mV), VDDS 0.86%
(6.0 mV), VSS 1.73% (12.1 mV); power 207.4 mW.

After the Vt swap's two undo loops were merged into one procedure
(814d1bb), the ECO stage was run again on t40's routed database (t40w, same
settings): it changed the same 185 cells.

Hand-off views on t40 and s14
-----------------------------

``make handoff`` on t40's ECO database (before t40v) and s14
(``HANDOFF_OUT=build/handoff_t40``, sign-off folders t40b and s14, working
copy at 6698c5e to 12d2377, whose hand-off scripts are those of 6698c5e)
built all 39 files and passed every read-back: manifest (size and sha256),
both GDS in KLayout (``wqf_top`` 406.242 x 595.890 um with 4 ``wqf_slice``
and 2 tag RAMs, M1 to M9; ``wqf_slice`` 163.620 um square, M1 to M6), both
LEFs (1,310 and 1,269 ports with pins; the top's obstructions inside its
6-corner outline), Liberty at three corners for each level, the UPF (2
domains, 4 isolation strategies, 2,604 switched outputs loading only AND
cells), and the top and the slice timed from the hand-off views in 12 and 6
sessions, each within 0.05 ps of sign-off's worst setup and hold (tolerance
1.0 ps). It was not run on t40v.

Own checks on t40v with s14
---------------------------

``make own-checks`` (clone of 0eb8013, ``OWN_WORK=build/own40v``, 2 threads,
beside the sign-off run): 5 passed, 2 failed.

* ``check_routed.py`` passes.
* Flat timing fails, now by less on setup: -4.9 ps in ``func`` and -9.4 ps
  in ``func_off`` at SS on ``hreq_ready`` into ``u_req_arb/req_credit[0]``
  (views +19.8 and +15.8 ps; t40 flat: -24.9 and -29.4 ps on ``wqe_ready``);
  hold -15.3 ps at SS and -14.0 ps at FF on the same path as sign-off's
  (views -14.9 and -13.7 ps). Flat setup stands about 25 ps below the views
  on these port paths; the likely cause is the port budgets' reference,
  the mean arrival, which the flat run takes over the slices' registers as
  well, but this was not traced path by path.
* Clock slew fails as on t40 (the tag RAM ``u_ram_low``'s clock pins, 82.0
  ps at TT): t40v keeps t40's tree.
* Goals, the reset simulation, the power-down simulation on t40v's and
  s14's final netlists (9,221 top flops, 678 top output bits and 2,604 slice
  output bits known in 13 cases over 22,253 cycles; WQEs leave every slice
  after each power-up) and the scan shift simulation (37 chains) pass.
