Run t44: a routed repair of the top with every other wire held
==============================================================

Session of 2026-12-29. Run t43 (``runs/t43_top.rst``) left four open items
on the top: hold at FF (-11.5 ps on ``scan_in[34]`` into
``u_regs/u_request_sync/stage1``), two port registers beyond 50 ps of the
mean arrival, five pins over the slew limit on long unrepeated wires, and
the VSS drop at 1.81%. The own flat check also read hold at -16.2 ps at FF
on the retire inputs of slices 0 and 1, where the slice's views read +1.4
to +7.0 ps. Run t44 is t42's routed database (as t43) through an ECO stage
that repairs the first three and the flat miss on the routed database.

The repairs
-----------

All run in ``hold_eco.tcl`` with t42's extracted parasitics, after the
route patch of t43:

.. list-table::
   :header-rows: 1

   * - repair
     - cells
     - reason
   * - clock trims (``flow/wqf_top/clock_trim.txt``)
     - 4 delay buffers above region 11 to SLVT, ``clock_far_6`` to RVT
     - ``u_req_arb/req_credit[0]`` and its eight neighbours sat 55 to 57 ps
       after the mean at SS; ``count[0]`` of slice 3's WQE buffer, alone on
       ``clock_far_6``, 54.1 ps before it. A probe on t43 read -13 ps and
       +10 ps at SS for the two changes. Flavours share outline and pins,
       so no wire moves.
   * - hold repair at a 6 ps margin
     - 47 delay cells
     - the stage read -10.7 ps at worst before (sign-off -11.5 ps)
   * - retire inputs to 25 ps
     - 15 HB1xp67 in front of ``u_slice0/ret_*`` and ``u_slice1/ret_*``
     - flat timing reads these pins up to 21 ps below the views; one HB1xp67
       adds about 23 ps at FF
   * - repeaters
     - 12 BUFx6f, halfway between driver and loads
     - the stage's report of pins over the slew limit with the routed
       parasitics: the five of sign-off and seven more at the slices' pins
       above slice 1 and by slice 3

The held route
--------------

Routing the touched nets with the router's pass over the whole routed top
does not converge (t40h, t42). The stage now writes the database as DEF,
turns every other routed net into special wiring with its exact shapes
(``scripts/route_held.py hold``), so that the router takes them as fixed,
routes the new nets alone in a session of its own
(``flow/common/route_held.tcl``, 12 threads, at most 12 passes), and takes
their wires back as a route patch (``route_held.py patch`` and
``route_patch_apply``). Where the router ends on a held wire beside a new
pin, the held nets that it names are routed again in the next round. The
router's checker then runs over each patched net's extent on the real
database and must find no marker on them.

The stage's last attempt (12 threads) changed 74 instances and left 155
nets without wires, 154 of them with more than one pin. The stage's timing
after the repairs read hold +6.0 ps at worst (before -10.7 ps) and setup
-40.5 ps (before -51.1 ps, which the Vt swap that follows has mended on
every earlier run).

.. list-table:: held route of t44
   :header-rows: 1

   * - round
     - nets routed
     - router passes (violations)
     - time, peak memory
   * - 1
     - 155
     - 530, 105, 48, down to 6 after the last
     - 9.7 minutes, 15.0 GB
   * - 2, with the 6 held nets beside those violations
     - 161
     - 600, 107, 44, down to 0
     - 7.2 minutes, 9.7 GB

Three earlier attempts stopped in the stage and were mended before the
last. At a 10 ps hold margin (161 delay cells) the route ended on 32
violations in the completion router's corner. A held clock net's name in
the router's report keeps the database's escape (``\/``) and was not
found. The trimmed clock buffers' nets lost their wires as changed
instances, so that a net with a non-default rule, which a route patch
cannot carry, was routed again.

What the checker found
----------------------

The wires of the 154 nets came back into the database without a warning,
and the router's checker, one window a net, then found 105 markers on them
(30 distinct, in ``6_eco_patch_drc.rpt``): corner spacing on M2 and M3, end
of line keep-outs and metal spacing, in the completion router's corner,
beside slice 1's edge (x = 197 to 208 um) and at the die's left edge. The
scratch route had read none of them, so the router in the scratch session
does not hold a new wire to those rules against special wiring as it does
against a routed net. The stage stopped on the markers, as written, and
wrote no database. t44 was not signed off.

The repair and the held route stay in the tree with the repair off
(``TOP_HOLD_ECO_REPAIR = 0``). The held route needs those rules against the
held shapes before it can close the top's routed repairs, for example by a
last round of the real router over small windows around the patched nets,
or with the held nets kept regular in the scratch session and their wires
fixed. Neither was tried. The clock trims need no wire, and run t45 takes
them alone (``runs/t45_top.rst``).
