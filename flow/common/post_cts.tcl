# macro clocks back on the register tree
source $::env(FLOW_COMMON_DIR)/macro_clocks.tcl
attach_macro_clocks

# Port budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# far clock sinks behind a buffer of their own, where the level asks for it
if { [info exists ::clock_far_sink_limit] } {
  source $::env(FLOW_COMMON_DIR)/clock_far_sinks.tcl
  clock_far_sinks $::clock_far_sink_limit $::clock_far_sink_buffer
}

# scan chains along the tree's leaves, where the level asks for it
# Chains stitched by location change leaf at almost every hop, and each change
# between leaves that arrive apart is a hold miss on the scan input.
if { [info exists ::scan_reorder_chains] } {
  source $::env(FLOW_COMMON_DIR)/scan_reorder.tcl
  scan_reorder {*}$::scan_reorder_chains $::env(REPORTS_DIR)/scan_reorder.txt
}

# clock gates level with the free registers, where the level asks for it
if { [info exists ::balance_gate_buffer] } {
  source $::env(FLOW_COMMON_DIR)/balance_gates.tcl
  balance_clock_gates $::balance_gate_buffer
}

# The tree as built and balanced stays out of the repairs below: their Vt swaps
# reached the clock buffers, and on run s9 moved gated branches up to 90 ps
# ahead of the free registers that the gates had been balanced to.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$inst isDoNotTouch] } {
      lappend clock_cells $inst
      $inst setDoNotTouch 1
    }
  }
}
puts "post_cts.tcl: [llength $clock_cells] clock cells kept out of repair"

# slew and load, where the level asks for it
if { [info exists ::repair_design_args] } {
  set kept {}
  if { [info exists ::repair_design_keep_port_nets] } {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend kept [$net getName]
      }
    }
    set_dont_touch [get_nets $kept]
  }
  repair_design {*}$::repair_design_args
  if { [llength $kept] > 0 } {
    unset_dont_touch [get_nets $kept]
  }
}

# setup, then hold with the level's own delay cells and buffer share
set setup_args {}
if { [info exists ::setup_repair_args] } {
  set setup_args $::setup_repair_args
}
repair_timing_helper -setup {*}$setup_args
set hold_args {}
if { [info exists ::hold_repair_args] } {
  set hold_args $::hold_repair_args
}
if { [info exists ::hold_delay_cells] } {
  unset_dont_use $::hold_delay_cells
}
repair_timing_helper -hold {*}$hold_args
if { [info exists ::hold_delay_cells] } {
  set_dont_use $::hold_delay_cells
}

# The tree's buffers and inverters stay dont-touch for the rest of the flow.
# Released, they were swapped to SLVT by the timing repair at global routing:
# in run s11 the root clkbuf_0_clk, three of the tree builder's delay buffers
# and the leaf of the issue entries, which brought those registers' clock 87 ps
# ahead of the port registers on clk_regs (routed setup -34.5 ps from in_ret_qp
# without the Vt swap of the tree, and port registers up to 78 ps from the
# mean). The clock gates are released: their enable and test inputs are data
# pins, and with the gates dont-touch the slew repair at global routing stopped
# on a buffer it could not put ahead of a gate's SE pin (RSZ-3006, run s13).
foreach inst $clock_cells {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
