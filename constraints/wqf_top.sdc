# Modes: func, func_off, shift, shift_off for sign-off, and flow for the
# implementation flow (func clocks with scan_en left free, so that shift paths
# get hold repair). Times are in ps, loads in fF.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set wqf_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(WQF_MODE)]} {
  set wqf_mode $::env(WQF_MODE)
} else {
  error "wqf_top.sdc: set WQF_MODE to flow, func, func_off, shift or shift_off"
}
if {$wqf_mode ni {flow func func_off shift shift_off}} {
  error "wqf_top.sdc: unknown mode $wqf_mode"
}
set shift_mode [expr {$wqf_mode in {shift shift_off}}]

# clocks
if {$shift_mode} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1000
  set reg_clk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_clk_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test controls
# scan_mode selects the clamp enable (scan_slice_off in test mode, SLICE_CTRL.CLAMP otherwise); it is static in every mode.
# The flow leaves scan_mode and scan_slice_off free and unconstrained: the resizer does not buffer a net held by
# case analysis, and both nets span the die (4.35 ns of slew at the clamps in run t21).
if {$shift_mode} {
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$wqf_mode ne "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
}
# scan_en is 1 in shift and 0 in capture and functional operation; the flow leaves it free
if {$shift_mode} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$wqf_mode ne "flow"} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_slice_off closes the clamps in shift_off and opens them in shift; outside test mode it is masked
if {$wqf_mode eq "shift_off"} {
  set_case_analysis 1 [get_ports scan_slice_off]
} elseif {$wqf_mode ne "flow"} {
  set_case_analysis 0 [get_ports scan_slice_off]
}

# clamps
# func_off holds every clamp closed, as SLICE_CTRL.CLAMP does for all four slices while their rail is down;
# the enable enters each clamp group at its u_pass inverter, after the group's copy of CLAMP and the test-mode select
if {$wqf_mode eq "func_off"} {
  set_case_analysis 1 [get_pins u_clamp*/g_group*.u_pass/A]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the tag table macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regport [at_mean_arrival reg_clk]

proc port_budget {clock_words budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $budget $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $budget $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}

# In shift every port gets 3 ns of the 10 ns period; the functional budgets hold in func and func_off.
proc budget {functional} {
  global shift_mode
  return [expr {$shift_mode ? 3000 : $functional}]
}

# host requests and completions
port_budget $core [budget 400] [get_ports {hreq_ready hcpl_valid hcpl_tag* hcpl_line* hcpl_last hcpl_status* hcpl_data*}] \
  [get_ports {hreq_valid hreq_addr* hreq_len* hreq_tag* hcpl_ready}]

# wqe output and retire return
port_budget $core [budget 550] [get_ports wqe_ready] [get_ports {wqe_valid wqe_qpn* wqe_data*}]
port_budget $core [budget 500] [get_ports {ret_valid ret_qpn* ret_count*}] [get_ports ret_credit]

# register port
port_budget $regport [budget 1800] [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata* reg_err}]

# scan: chains 0 to 35 shift on clk, chain 36 on reg_clk. Outside scan mode the
# slices' scan_out[31:0] are held at 0, but the top's chains 32 to 36 still reach
# their scan_out, so every scan port takes the host budget.
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
port_budget $core [budget 400] [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]] \
  [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
port_budget $regport [budget 1800] [get_ports {scan_in[36]}] [get_ports {scan_out[36]}]
if {$wqf_mode eq "flow"} {
  port_budget $core 400 [get_ports scan_en] {}
  # scan_en changes only between shift and capture, at the shift clock of ten core
  # periods, so its fanout tree is timed over ten cycles in the flow
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # the clk-to-reg_clk bound below would override the multicycle on the reg_clk chain's
  # scan enables, so that chain gets the same ten core periods by a bound of its own
  set_max_delay -ignore_clock_latency [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# resets
# rst_n and rst_reg_n are asynchronous and enter reset synchronizers; bound their wire and skip removal, which the synchronizer makes safe
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clock crossings
# clk and reg_clk are asynchronous: the register port crosses by a request and a response level, each through a
# synchronizer, with the fields held while the level is high, so each direction is bounded by one core period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
