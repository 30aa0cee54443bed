# Global routing resources of the top, set before global routing
# The platform takes a quarter of every layer's tracks off. The top's buses
# (the WQE merge's 520-bit paths along the left band, the completion and request
# buses in the hub) run on M4 to M7, whose wide pitches the detailed router
# fills readily, while M2 and M3 carry the cells' pin access. After 20
# iterations global routing held 5,720 congested cells with M4 to M7 giving up
# 10 to 15% of their tracks (run t18) and 4,828 with 5% (run t19), nearly all
# in the channel between slices 1 and 2.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05

# Slew margin of the repair at global routing
# The placement stage's repair aims 20% inside the slew limit (config.mk). On
# run t34 the 28 pins over the limit at sign-off read 183 to 334 ps on the
# global route's estimates and 322 to 387 ps extracted, mostly 1.3 to 1.45
# times the estimate (coupling on the busy nets of the register file's
# broadcast and the arbiter's buffers), so the repair here aims 30% inside.
set ::env(SLEW_MARGIN) 30

# Legalization after the repair at global routing
# The repair puts buffers along a net's route, and a net that crosses a slice
# over M7 gets some over the slice, at most 82 um from the nearest row: the
# flow's detailed placement, which moves a cell at most 500 sites and 100 rows,
# could not place 6 of 53 (DPL-0036, run t21). Within this stage it may move
# a cell up to 86 um each way (the limits are in microns). Run t23 ran with
# limits of 1,600 and 320 um, read as sites and rows by mistake; its cells
# moved at most 66.5 um, so the bound of 86 um gives the same placement.
if {[info commands wqf_detailed_placement] eq ""} {
  rename detailed_placement wqf_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {86 86}
    }
    return [wqf_detailed_placement {*}$args]
  }
}

# The repair at global routing also legalizes inside repair_design, at the
# placer's default reach of 500 sites and 100 rows, out of this wrapper's
# sight: run t26 stopped there (DPL-0036) on four wire buffers and one clamp
# buffer that the repair had put over slices. When that legalization fails, the
# buffers are legalized by the wrapper above and the repair runs once more; a
# second failure stops the stage.
if {[info commands wqf_repair_design_helper] eq ""} {
  rename repair_design_helper wqf_repair_design_helper
  proc repair_design_helper {} {
    if {[catch {wqf_repair_design_helper} message]} {
      if {![string match "*DPL-0036*" $message]} {
        error $message
      }
      puts "pre_global_route.tcl: repair_design stopped on its own legalization ($message); legalizing within 86 um and repairing again"
      detailed_placement
      wqf_repair_design_helper
    }
  }
}
