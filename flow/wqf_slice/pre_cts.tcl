source $::env(FLOW_COMMON_DIR)/macro_clocks.tcl
detach_macro_clocks {fakeram_256x128 fakeram7_64x256} clk

# read by post_cts.tcl
set ::balance_gate_buffer BUFx8_ASAP7_75t_L
# clock sinks over 45 um from their driver get their own buffer
# (clock_far_sinks.tcl): the leaves are clustered within 30 um
set ::clock_far_sink_limit 45
set ::clock_far_sink_buffer BUFx8_ASAP7_75t_L
# Every input port and SRAM input needs hold delay (the ports' -min budget is 0
# at the mean clock arrival, and the SRAMs ask 50 ps), well over the default
# share of new buffers. The platform's delay cells give it in fewer cells.
set ::hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set ::hold_repair_args {-max_buffer_percent 40}

# Setup repair after the tree stops after 600 moves on the worst half of the
# failing endpoints. Unbounded, it took over half an hour for the last few ps;
# at 200 moves on a fifth, run s9 was left at -39 ps on placement estimates.
set ::env(TNS_END_PERCENT) 50
set ::setup_repair_args {-max_iterations 600}

# SRAM clocks a level ahead of the registers (macro_clocks.tcl)
set ::macro_clock_levels_up 1

# scan chains along the leaves, after the tree (post_cts.tcl)
set ::scan_reorder_chains {0 8}

# slew after the tree, ahead of timing repair
# Routed, run s5 had 108 pins over the 320 ps limit at SS, with no slew repair
# after placement. The nets on the slice's pins keep the port buffers'
# wiring: in run s6 a repair near a WQE pin left a global-route overflow at
# the slice's edge.
set ::repair_design_args {-slew_margin 20 -cap_margin 10}
set ::repair_design_keep_port_nets 1
