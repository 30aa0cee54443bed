Runs t14 to t21: the top's tree, hold repair and global route
==============================================================

Runs t14 to t21 took the top at d423ade (RTL freeze) from the placement of
run t13 through the clock tree and global routing. t14 to t17 use the views of
run s5's routed slice; t18 to t21 the views of run s5v (the same slice after
its Vt swap), written by ``make top-slice-views``, one corner a session.
Each run changed the tree or the repair after it. Floorplan and placement ran
again for t16, since the configuration changed; t17 to t19 start from t16's
placement.

Probes
------

The causes were read from probe sessions on run t13's placement, one corner
loaded at a time: the stock tree built with the flow's settings, then each
register group's arrival, the hold and setup misses by start and end, and the
paths. Figures at SS are late arrivals, at FF early ones, with the SDC's 5%
derates.

* The tree builder puts the 21 clock gates and the 4 slices on one tree,
  balanced through the slices' insertion delay (355 ps at SS) against the
  1,462 ungated registers, with chains of delay buffers above the gates. At
  SS the slices' registers came at 745 to 752 ps, and 96% of the top's
  registers between 675 and 825 ps; 37 registers on long wires reached 954 ps.
* Run t13's trim had raised every group to its latest leaf, 971 ps, with
  2,655 stages, whose chains are level at SS but not at FF.
* On the stock tree at FF, 4,100 endpoints missed hold: 2,450 were scan hops
  between registers behind different gates or leaves (the WQE merge's 1,352
  at down to -138 ps, the completion router's 803 at -190 ps, the request
  arbiter's 292 at -73 ps), 512 completion inputs at -95 ps, 49 paths from
  ``wqe_ready`` at -80 ps, and hops between gated groups.
* An input's hold counts from the mean arrival (OpenSTA's reference pin) on
  the early side against the capture register on the late side, so the 5%
  derates on both clock paths, about 22 ps each at FF on a 440 ps tree, come
  on top of any skew. The completion inputs' registers sat 33 ps after the
  mean at FF.

Changes, run by run
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree
     - global route
   * - t14
     - trim to the slices' mean plus 30 ps (789 ps) instead of the latest leaf
     - 151 stages; 20,142 hold cells (margin 20 ps); setup -118.9 ps
     - 16,216 congested cells at iteration 15, stopped
   * - t15
     - scan chains of the clk domain stitched again in clock-net order
       (``scan_reorder.tcl``); the completion input gate moved up past one delay
       buffer (786.6 to 755.8 ps)
     - 9,687 endpoints under the margin, 14,578 hold cells, 7,487 of them
       in the 80 x 40 um corner by the ``hcpl_*`` pins; setup -116.0 ps
     - not run
   * - t16
     - hold repair with the delay cells HB1 to HB4 only, margin 10 ps;
       ``wqe_ready``'s port net and input buffer closed to hold repair
     - 4,653 endpoints, 4,422 hold cells; setup -102.4 ps, on
       ``wqe_ready`` to the 520 output register bits, through a 107 ps delay
       cell the repair put after the first gate
     - 16,788 congested cells at iteration 5, 15,338 at 10, 11,119 at 15,
       6,630 at 20, over 20,000 at 25; stopped
   * - t17
     - nets within three cells of ``wqe_ready`` and of the core reset
       synchronizer closed to hold repair (open to setup repair, which stops
       on a closed net with ODB-0372); M4 to M7 give up 10 to 15% of their
       tracks to global routing instead of 25%
     - 4,428 hold cells; setup -89.6 ps, from slice 3's WQE buffer (841 ps)
       to the output register (760 ps) through 330 ps of wire
     - 16,070 at iteration 5, 14,719 at 10, 9,548 at 15, 5,751 at 20, almost
       all in the left band beside the channel between slices 1 and 2;
       stopped at iteration 24
   * - t18
     - late clock gates moved up past the builder's delay buffers down to the
       target, trim stages rounded to the nearest; views of s5v; 60 global
       route iterations
     - 500 stages, 4,906 hold cells; setup -81.6 ps, on ``wqe_ready`` to the
       output register bits (412 endpoints) through a delay cell on the
       enable's fan-out, and to ``wqe_credit[3]`` (-106 ps, three wire
       buffers to its register by slice 3's buffer)
     - 16,168 at iteration 5, 14,703 at 10, 9,215 at 15, 5,720 at 20, over
       20,000 at 25, 9,916 at 30
   * - t19
     - as t18, with 5% of M4 to M7, 15% of M3 and 20% of M2 held back from
       global routing (the repository's setting from t21 on)
     - as t18
     - 15,504 at iteration 5, 7,961 at 15, 4,828 at 20, 6,897 at 25, 3,514
       at 30, 1,211 at 35
   * - t20
     - as t19, with the CUGR global router (``-use_cugr``)
     - as t18
     - finished in 27 s with 12,500 nets over capacity, then stopped in the
       resizer's repair (RSZ-0074); not pursued
   * - t21
     - slice 3's WQE buffer at the bottom band's left end, by the left band,
       instead of at slice 3's end; placed again
     - one entry gate of the request arbiter left with no clock net by the
       builder, put on the nearest gate's feed; 11 late gates raised, 389
       stages; 5,094 hold cells; setup -119.2 ps in the flow's report, again
       on ``wqe_ready`` into the output register and ``wqe_credit[3]``
     - 287 congested cells at iteration 5 and none after 9 (0 overflow on
       every layer, 15.7% of the resources used, 332 s); the repair after
       global routing then put 53 slew buffers on nets over the slices, 6
       of which the legalizer could not place (DPL-0036), so that repair is
       skipped. At global route: setup -162.2 ps on ``wqe_ready`` to
       ``wqe_credit[3]``, 397 endpoints, TNS -23.8 ns; 27 hold misses

The hold cells by the completion pins fell from 8,246 (t13) to a few hundred,
and the hub's corner left the congestion report. At t19's twentieth iteration
3,377 of the 4,582 congested cells between x 40 and 80 um and y 200 and 280 um
were horizontal, in the channel between slices 1 and 2 (from its mouth at
x 46 um eastward), and the WQE merge's nets made 35,390 of the 36,049 net
entries in their reports.
Slice 3's buffer sat at slice 3's end of the bottom band, and its 520-bit
output reached the chain in the left band as short up beside the column and
west through that channel as along the bands. Run t21 puts the buffer at the
band's other end.

The trim of t18 moves a group by whole 30 ps stages, and its give-back step
takes a stage off any group over 10 ps past the target, so about 160 stages
went back and forth between rounds; the last round ends with a trim.
