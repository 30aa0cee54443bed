# Slew and load once more, after the repair at global routing
# That repair's hold buffers sit at their driver's end of the net: in run s11,
# u_ctx/hold18032 (BUFx2) drove 40 um of wire to u_ctx/_1933_/A2, 385 ps at SS,
# and sign-off found 13 pins over the 320 ps limit, all behind hold buffers.
# The slew and load repair runs again on the global routes, with the nets on
# the slice's pins kept as the port buffers wired them (as after the tree),
# hold is repaired again for what the resizing took, and the changed nets are
# routed again.
estimate_parasitics -global_routing
set kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && ![$net isSpecial]} {
    lappend kept [$net getName]
  }
}
set_dont_touch [get_nets $kept]
repair_design -slew_margin 20 -cap_margin 10 -verbose
unset_dont_touch [get_nets $kept]
if {[info exists ::hold_delay_cells]} {
  unset_dont_use $::hold_delay_cells
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[info exists ::hold_delay_cells]} {
  set_dont_use $::hold_delay_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
puts "post_global_route.tcl: after the second slew repair"
report_worst_slack -max
report_worst_slack -min
