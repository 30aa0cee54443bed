Run t21: the top through detailed routing
=========================================

Run t21 is the top at d423ade (RTL freeze) built by the flow of the commits
from 4d125e5 on, with the views and GDS of run s5v's slice (s5 after its Vt
swap): placement with slice 3's WQE buffer at the bottom band's left end, the
clock tree of ``balance_tree.tcl``, hold repair with delay cells, global
routing with 5% of M4 to M7 held back, then detailed routing capped at 16
iterations (12 threads). How the tree and the global route got there is in
:doc:`t14_t21_top_tree`.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it gave
     - time
   * - placement
     - slice 3's 2,750 buffer cells fixed in the bottom band's rows from its
       left end, two sites apart
     - 463 s
   * - clock tree
     - one gate left off the tree by the builder, put on the nearest gate's
       feed; 11 late gates raised; 389 trim stages; 5,094 hold cells;
       setup -119.2 ps, hold +10.0 ps (placement estimates)
     - 417 s
   * - global route
     - 0 overflow after 9 iterations; setup -162.2 ps on ``wqe_ready`` to
       ``wqe_credit[3]``, 397 endpoints, TNS -23.8 ns; 27 hold misses
     - 332 s
   * - detailed route
     - violations after each iteration: 26,023, 6,446, 5,741, 2,267, 1,805,
       1,591, 1,439, 1,408, 1,362, 1,242 (iterations 0 to 9); still running
       when this record was written
     - 14 min for iteration 0, 6 to 14 min for each later one, on 12
       threads, of which the later iterations used little more than one

Detailed routing started with setup 162 ps short at global route, against
this project's own rule to route only with timing nearly met, because the
misses are of one kind (``wqe_ready`` into the WQE output register and the
credit registers, see below) that no stage of the flow changes, and a routed
database was the way to the checks that need one (DRC, LVS, IR, power,
flat timing, the final-netlist simulations).

The router's violations after iteration 5 sat almost all (1,518 of 1,591) in
the 40 by 40 um square at the bottom band's left end where slice 3's buffer
stands: its cells are fixed two sites apart, which leaves the router too few
M2 and M3 tracks for their pins.

What was not done
-----------------

At the time of this record the detailed route was at its tenth iteration, so
the top has no routed database, GDS, final report or sign-off run yet, and the
project's own checks have not run on routed databases of both levels.
