Run t1: first placement of the top
==================================

The top RTL at 84ce0ea was synthesized with the slice as a hardened block
whose timing views were written from the placed slice of run s1, each corner
in its own session, then floorplanned on the L-shaped die and placed at
1.0 GHz with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -670 ps / -431 ns
   * - hold WNS at SS
     - +12 ps
   * - cells at synthesis
     - 32,627 (8,500 flops), against the estimate of 13,000
   * - SLVT share
     - 19.6%
   * - bounding box
     - 380.7 x 574.8 um (1.51:1), notch 23.4% of the box
   * - run time
     - synthesis 65 to 92 s, floorplan 109 to 206 s, placement 11 to 13 min

The die is a six-point polygon, which this OpenROAD takes in
``initialize_floorplan -die_area``, with routing obstructions over the notch
because the global router works on the bounding box. The box is larger than
the plan's 335 x 490 um because the slice came out 165 um square.

Worst paths, read from the reports:

* WQE merge, -670 ps on 542 endpoints: the per-slice unretired count feeds the
  eligibility logic, the round-robin pick and the 520-bit output select in
  one cycle.
* Clamp enable, -603 ps on about 1,100 endpoints: one ``CLAMP`` register per
  slice drives 652 clamp gates along 165 um and the logic behind them.
* Merge counts into the request arbiter's address select, -219 ps.

The fix is in the RTL: register the merge's eligibility, give each clamp
group local copies of its enable register, and register the signal between
the merge and the arbiter. Early sign-off (lock, sdc, constrained,
exceptions, taps) passed on this placed database.

An earlier attempt read -723 ns of slack: ``write_timing_model`` takes its
units from the first Liberty file read, and with the SRAM views (ns, pF)
read first every delay of the slice's view came out 1000 times too large.
The views script now reads the cell libraries first.

Picture: ``wqf_top_place.png``.
