Runs t29 to t33: the top's global route on s13's views, the WQE ports in the slice's pin order, channel feeders
================================================================================================================

Run t29: global route of the top on s13's views
-----------------------------------------------

Run t29 is the top on slice run s13's views (RTL 1d2514f for the slice,
976fdb9 for the top, whose flow equals that of 796e077), from a clean clone
with ``build/`` linked. Its tree stage ran in the previous session on 6
threads (register groups 669.0 to 776.3 ps at SS after the trim, target
683.9; setup -0.4 ps and hold -19.7 ps on placement estimates). The global
route was started again from its ``4_cts.odb`` on 8 threads:

::

    make top-grt TOP_WORK=build/wqf_top29 TOP_THREADS=8

The router reached no overflow after about 57 of its 100 rounds (39 min 35 s;
congested gcells 1,198 at round 10, 574 at 15, 275 at 45, 17 at 55). Its
congestion reports at rounds 50 and 55 are byte for byte those of the first
attempt on 6 threads, so the rounds repeat. From round 10 on, the congested
gcells lay in the left band at x 0 to 40 µm and y 270 to 300 µm, beside
slice 1's WQE pins.

The repair on the global route then stopped inside ``repair_design``'s own
legalization (DPL-0036 on the wire buffers ``wire14700`` to ``wire14703``),
which the fallback in ``flow/wqf_top/pre_global_route.tcl`` caught: it
legalized them at the wider reach (at most 64.0 µm) and ran the repair again.
This is the fallback's first use in a flow run. The repair of slew and load
took 97 min (5,837 s) and put 1,727 buffers on 387 nets (416 slew and 70
load misses). The timing repair then began at a setup slack of -978.3 ps on
1,042 endpoints (TNS -119.2 ns), all but a few the WQE output ports
``wqe_data``; after 900 of its moves it stood at -784.2 ps, and the run was
stopped as not converging.

A probe on the same ``4_cts.odb`` (global route of 5 rounds with congestion
allowed, then the same timing) read -238.5 ps on 574 endpoints (481
``wqe_data``, 55 inside the WQE merge, 17 ``scan_out``, 7 ``wqe_qpn``); on
placement estimates the same paths read -2.2 ps. The worst output path,
``u_wqe_merge/g_group[0].select`` to ``wqe_data[59]``, shows the cause:

.. list-table::
   :header-rows: 1

   * - cell
     - placed at (µm)
   * - skid register ``g_skid[0].data[59]``
     - (10.5, 308.9)
   * - select buffers ``_6700_``, ``_6701_``, ``_6716_``
     - (3.9, 247.1), (2.4, 248.9), (2.3, 267.8)
   * - mux ``_6720_`` (NAND2), ``_6721_`` (OA21)
     - (2.2, 279.2), (3.4, 249.5)
   * - port buffer ``output1428``
     - (3.0, 264.6)
   * - port ``wqe_data[59]``
     - (0, 266.9)

The slice's flow places its WQE pins by its own placement, not in bit order
(in s13, ``wqe_data[511]`` stands at 30.5 µm, ``wqe_data[0]`` at 40.1 µm and
``wqe_data[256]`` at 51.8 µm from the slice's bottom), while the top put its
ports in bit order over the same span. Every bit of the output bus therefore
ran along the band, up to the whole span of 71 µm, between slice 1's pin and
its port, across slice 1's own bus and the buses coming down from slice 0 and
up from slices 2 and 3; this is where the router held its last congested
gcells and where its detours went. The launching clock also moved: on
placement estimates the select copy is clocked 32 ps after the port budget's
reference register, on the 5-round global route 79 ps after it (795.1 against
716.2 ps), since its region's branch crosses the band from the hub.

Run t30: the ports in slice 1's pin order
-----------------------------------------

Since 9e2e9f5 ``flow/wqf_top/floorplan.py`` puts the top's WQE and retire
ports along the left edge in the order of slice 1's pins of the same bits
(slice 1 stands upright beside them), still spread evenly over the span; a
port with no pin of its own in the slice (the slice number in the QP numbers,
the retire credit) goes beside the valid bit of its bus. On t30's floorplan
each port lies within a few µm of its bit's pin on slice 1 (``wqe_data[0]``
at 291.7 against 295.6 µm, ``wqe_data[511]`` at 288.6 against 286.0 µm).

Run t30 (clone of 9e2e9f5, ``build/wqf_top30`` started from t29's synthesis
and slice views, so the same s13 views) ran floorplan, placement (7 min) and
the tree stage (4 min 17 s) on 8 threads:

::

    make top-cts TOP_WORK=build/wqf_top30 TOP_THREADS=8
    make top-grt TOP_WORK=build/wqf_top30 TOP_THREADS=8

Tree stage: register groups from 625.0 to 747.9 ps at SS after the trim
(target 664.7 ps, 309 trim stages), setup -0.73 ps and hold -24.8 ps after its
repairs, on placement estimates; the hold miss is again at the WQE merge's
select copies from ``wqe_ready``, whose nets are closed to the tree stage's
hold repair (``flow/wqf_top/post_cts.tcl``).

.. list-table:: global route, t29 against t30
   :header-rows: 1

   * - figure
     - t29 (ports in bit order)
     - t30 (ports in slice 1's pin order)
   * - rounds to no overflow
     - about 57 (39 min 35 s)
     - 24 (4 min 26 s)
   * - overflow after a 5-round probe
     - 1,940 (3 horizontal, 9 vertical at most)
     - 1,435 (1 horizontal, 2 vertical at most)
   * - wire length of the global route
     - 1,725,247 µm
     - 1,448,566 µm
   * - repair of slew and load
     - 97 min, 1,727 buffers on 387 nets
     - 66 s, 99 buffers on 68 nets
   * - setup before the timing repair
     - -978.3 ps, 1,042 endpoints (``wqe_data``)
     - -100.9 ps, 442 endpoints
   * - setup after the timing repair
     - stopped at -784.2 ps
     - -29.2 ps, 1 endpoint (``u_slice1/scan_in[5]``)
   * - 5-round probe, setup
     - -238.5 ps, 574 endpoints (481 ``wqe_data``)
     - -99.1 ps, 79 endpoints (64 in the WQE merge's control, none at ``wqe_data``)
   * - 5-round probe, ``select`` to ``wqe_data[59]``
     - -111.7 ps
     - +108.1 ps

The ports in slice 1's pin order took the output paths off the list of
misses and let the global route converge in a tenth of the time. The
remaining misses on the global route are hold misses. The repair there began
at a hold slack of -158.0 ps on 2,653 endpoints (TNS -123.3 ns), nearly all
in the left band: the WQE merge's select copies from ``wqe_ready`` and slice
1's WQE buffer registers from slice 1's outputs. After the tree stage, on
placement estimates, the same database read -24.8 ps.

The clock trunk to the left band is the cause. A probe on t30's
``4_cts.odb`` that routes as the stage does (100 rounds, no overflow left)
and reads the timing at FF gives hold -112.0 ps and TNS -123.8 ns, against
-31.9 ps and -3.7 ns after a 5-round route and -24.4 ps and -0.03 ns on
placement estimates. The difference lies in one net: the trunk leaves the
tree's root buffer ``clkbuf_1_1_1_clk`` at (199.0, 416.9) µm, runs along the
channel between slices 0 and 1 to ``max_length10292`` at (101.0, 420.4),
crosses slice 1 on M7 to ``wire10291`` at (101.0, 254.1) in the channel
between slices 1 and 2, and from there feeds slice 2's clock pin and the two
regional roots of the left band (``clkbuf_region_2`` at (22.8, 253.8) and,
through ``delaybuf_10_clk``, ``clkbuf_region_3``). At FF the stage from
``wire10291`` to ``delaybuf_10_clk`` takes 66.0 ps after 5 rounds and
149.7 ps after the full route: the router's rounds that cleared the
overflow over the slices detoured it, and every register behind those two
regions came about 84 ps later than the tree was balanced for. The congested
gcells of t30's early rounds lie in rows over slices 2 and 0 (y about 100 to
190 µm and 500 µm), where only M7 is free.

The stage ended after 2 h 12 min (the hold repair alone 7,329 s): setup
-29.2 ps (TNS -0.13 ns), hold -84.4 ps (TNS -1.14 ns), by the stage's own
figures, with 8 hold buffers reported inserted at its end. t30 has no
detailed route.

Which clock nets the full route lengthens was read from the guides of two
probes on t30's ``4_cts.odb``, one after 5 rounds with congestion allowed and
one after the full 100 rounds: of the 1,512 clock nets only ``net10291``, the
trunk's run over slice 1 from ``max_length10292`` to ``wire10291``, grew by
more than 6 µm (189.2 to 316.3 µm). The router's congestion reports of t30's
rounds 5 and 20 list it on all 287 gcells over slice 1 with a vertical
capacity of 0, so the router finds no vertical track over the slice in that
column; an M7 strap pair of the top's grid stands at x 99 to 100.5 µm, beside
it. A third probe moved both buffers to x 107.0 µm, between the strap pairs,
before routing: the net then grew to 327.7 µm, the hold TNS at FF read
-152.6 ns and setup -283.3 ps, so the column is not the cause, and why the
router sees no vertical capacity over the slice, where the slice's abstract
leaves M7 free, is not yet known. The five nets that the early rounds list
over the slices are this trunk, two reset copies from the core reset
synchroniser to the left band (``net9846`` into ``rst_clamp_n[6]``, and
``net9842``), ``net780`` and one net of slice 2's WQE clamps: each was
buffered on both sides of a slice and crosses it straight on the placement
estimate, which then says nothing of the detour the router takes.

A fourth probe took the top grid's M7 straps over the slice column out of
t30's database before routing: ``net10291`` took the same way round (316.3
µm, on M4 along the channels and M5 up the left band), so the straps are not
the cause either. A fifth probe took the slice's M6 obstruction out of its
abstract in the session before routing: the trunk went round as before, and
neither then nor in the full route of t30 does any net run on M6 or M7 over
slice 1 (no guide over 20 µm long on either layer there), while M7 carries
long runs in the left band and the right strip. The global router so treats
the slice's area as closed on every layer, not only on the abstract's M1 to
M6; the band widths of the specification counted M7 over the column's left
edge as free. Why is not known yet.

The fifth probe's edit did not take effect: it destroyed the obstruction
boxes through the database's master, which left all 12 of them in place, and
the masters come from the database, not from the LEF file. The cause was
found later and is given in :doc:`t34_top_route`.

Run t31: slice 1's scan ports by its scan pins
----------------------------------------------

The slice's scan pins lie on its bottom edge (``scan_in[5]`` at 110.2 µm
from its left edge), which for slice 1 is the channel between slices 1 and
2. In t30 its scan ports stood at its far end on the left edge (y 394 to
404 µm), and ``scan_in[5]`` ran down the band and back along the channel:
-100.9 ps on t30's global route, -57.6 ps on its 5-round probe. Since 6cd7b3f
a column slice's scan ports stand beside the slice's edge that holds its scan
pins, and where the WQE ports hold that stretch (slice 1), in the channel's
mouth just outside the slice (y 245.05 to 254.55 µm). Run t31 (clone of
6cd7b3f, t30's synthesis and views, 6 threads) ran floorplan, placement and
its tree stage:

::

    make top-cts TOP_WORK=build/wqf_top31 TOP_THREADS=6

Tree stage: groups from 625.9 to 722.5 ps at SS after the trim (target
660.6 ps, 139 trim stages against t30's 309), setup -0.96 ps and hold
-10.96 ps on placement estimates. On a 5-round global route probe
``u_slice1/scan_in[5]`` reads +175.1 ps (t30: -57.6 ps); the worst setup is
-100.6 ps into ``u_req_arb/req_credit[0]`` on 57 endpoints (TNS -0.93 ns;
t30's probe -99.1 ps, 79 endpoints, -3.63 ns), 40 of them in the WQE merge's
control, and slice 0's ``scan_in[5]`` reads -40.1 ps: slice 0 stands mirrored
under the die's top edge, 1.2 µm away, so its scan pins face the edge and
their nets must go round. t31's global route stage was not run, since the
clock trunk's detour is still in its tree.

Run t32: a feeder for each channel of the column
-------------------------------------------------

Since the global router takes no net over a slice, the tree should not draw
one across. ``flow/wqf_top/clock_regions.tcl`` now gives each channel of
the column a buffer at its mouth on the hub's side, on the root's net, which
takes over the slice clock pins on that channel and the left band's regional
roots nearest to it (``clock_channel_feeders``, called from
``flow/wqf_top/pre_cts.tcl``). Run t32 (a clone of 60a4801 with this change,
t31's synthesis, 8 threads) ran to its tree stage:

::

    make top-cts TOP_WORK=build/wqf_top32 TOP_THREADS=8

The feeders: ``clk_channel_0`` at (197.7, 249.6) µm drives slice 2's clock
pin and the roots of regions 1, 2 and 3; ``clk_channel_1`` at (197.7, 425.1)
µm drives the clock pins of slices 1 and 0 and region 11's root. The same
full-route probe (100 rounds, no overflow left, timing on the route's
parasitics, no repair) on t31 and t32:

.. list-table::
   :header-rows: 1

   * - figure
     - t31 (no feeders)
     - t32 (channel feeders)
   * - register groups after the trim, SS, placement estimates
     - 625.9 to 722.5 ps (target 660.6)
     - 801.5 to 943.7 ps (target 839.7)
   * - tree stage, setup / hold
     - -0.96 / -10.96 ps
     - +0.23 / -45.85 ps (``rst_slices_n`` from the reset synchroniser, a net closed to that repair)
   * - full route, hold at FF (TNS)
     - -110.8 ps (-115.9 ns)
     - -58.3 ps (-2.76 ns)
   * - full route, setup at SS (TNS)
     - -112.5 ps (-1.52 ns)
     - -134.3 ps (-3.21 ns)
   * - worst setup endpoints on the full route
     - ``u_req_arb/req_credit[0]``, the core reset copies ``rst_clamp_n[0]`` and ``rst_wqe_merge_n``
     - the same reset copies (-134.3 ps), slice 3's ``scan_out[28]`` to ``[31]`` (-71 to -87 ps), ``req_credit[0]`` (-71.5 ps)

The feeders take the hold misses of the full route from -115.9 ns to
-2.76 ns; what is left is the WQE merge's select copies from ``wqe_ready``
(-58.3 ps) and ``rst_slices_n``. The cost is latency: the slices' clock pins
now hang behind a feeder and the branch the builder lays along the channel,
their registers come about 180 ps later, and the trim, which aims a little
after the slices' registers, delays the whole tree by as much; the groups
also spread wider (142 ps against 97 ps). The reset copies to the left band
cross the column the same way as the trunk did, and now bound setup. No
global route stage with its repairs, and no detailed route, has run on this
tree.

Run t33 (a clone of ca2b915 with the slices' clock pins left on the root's
net, so that the feeders take only the left band's regional roots: regions
1, 2 and 3 on ``clk_channel_0``, region 11 on ``clk_channel_1``; committed
after it) ran the same way. Its tree stage reads groups from 618.3 to
755.4 ps at SS (target 663.1 ps, 321 trim stages), setup +0.05 ps and hold
-22.0 ps. On the full-route probe it reads hold -32.4 ps at FF with TNS
-0.17 ns (``rst_slices_n`` and the WQE merge's select copies) and setup
-93.3 ps with TNS -4.36 ns (slice 3's ``scan_out[31]``, then the WQE merge's
control at -85 ps), against t31's -115.9 ns of hold TNS and t32's 180 ps of
extra latency. This is the flow's tree since then; no global route stage
with its repairs has run on it.

Next for the top: the global route stage with its repairs on t33's tree;
the reset copies that cross the slices routed along the channels; the WQE
merge's control and slice 3's scan outputs (-85 to -93 ps before repair); then the
global route's hold repair, the detailed route, the routed ECO stage and
sign-off on s13's views. Slice 0's scan ports need the same
reading as slice 1's, against the die's top edge.
