Run s5v: the routed slice after its Vt swap
===========================================

Run s5v is run s5's routed slice (RTL 6f678ec, slice flow of 6f678ec) taken
through ``make slice-eco`` (``flow/common/vt_swap.tcl``) and then through a
whole ``signoff run`` with ``--record``. The slice flow in the repository is
the one that built s5: the changes of 6ef7d81 (port buffers on ``scan_out``,
slew repair after the tree, a 40 ps setup margin) were taken back, since
their run s6 stopped at global routing and a clean build has to rebuild the
slice that was signed off.

The stage
---------

Each cell on a path that misses setup at SS by less than 10 ps of margin goes
to its SLVT twin, if the twin has the same outline and pin boxes, which every
ASAP7 cell in the slice has. A swap on a path that then comes within 3 ps of a
hold miss is undone. The stage reads extracted parasitics for both corners
in the session and applies the swaps to a fresh copy of the routed database,
so the routing is not touched.

A first trial wrote the database of the session that had run extraction. The
extractor puts each net's wire into its own order and drops the router's
patches: its GDS lost 16,761 V1 enclosures and 14 wires (sign-off DRC and LVS
failed). The stage now swaps on a fresh copy, and the second run's DRC and LVS
pass as s5's did.

.. list-table::
   :header-rows: 1

   * - 
     - s5
     - s5v
   * - setup WNS at SS, ``func``
     - -84.2 ps
     - -50.9 ps
   * - endpoints missing setup
     - 649 of 15,581
     - 57
   * - setup TNS
     - -15.4 ns
     - -0.84 ns
   * - setup WNS at TT and FF
     - +52.4, +117.4 ps
     - +67.2, +126.8 ps
   * - hold WNS at SS and FF
     - +9.4, +4.8 ps
     - +9.4, +4.9 ps
   * - pins over the 320 ps slew limit at SS
     - 119
     - 108
   * - SLVT cells (taps and fillers aside)
     - 9,259 of 60,572 (15.3%)
     - 10,274 (17.0%)
   * - power on the workload at TT
     - 40.0 mW
     - 40.0 mW, leakage 0.82 mW

1,015 cells were swapped in eight passes; the last passes swapped and undid
the same 11 cells, and the worst path did not move after the first pass.
Nine of the swapped cells are clock buffers on the launch side of failing
paths, since a path's pins include its launch clock: those leaves clock their
registers a few picoseconds earlier, and sign-off's clock checks were run on
the result (port skew 35 ps at SS, within 50).

What is left
------------

Sign-off reads SIGNOFF OPEN with 23 checks passed and slack, electrical,
clocks and routing open. The 57 setup misses are the slice reset, from the
``rst_n`` port (400 ps of the cycle outside) through its buffer tree of 72
loads into the issue entries' ``head_valid`` registers, and the cache bank
buffer gate's enable from ``u_issue/credit_ok``; neither has a cell left to
swap. The slew misses, the clock pin slew at typical (81.3 ps on 9 pins) and
the two M4 spacing violations at two cache SRAM pins are s5's, since the stage
changes no wire.

Sign-off: ``build/signoff/wqf_slice`` (not committed; run with ``--out
build/signoff/wqf_slice_eco`` and moved there for the top's ``levels`` check); figures in
``runs/signoff.csv``.
