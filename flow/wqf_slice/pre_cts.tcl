source $::env(FLOW_COMMON_DIR)/macro_clocks.tcl
detach_macro_clocks {fakeram_256x128 fakeram7_64x256} clk

# read by post_cts.tcl
set ::balance_gate_buffer BUFx8_ASAP7_75t_L
# Every input port and SRAM input needs hold delay (the ports' -min budget is 0
# at the mean clock arrival, and the SRAMs ask 50 ps), well over the default
# share of new buffers. The platform's delay cells give it in fewer cells.
set ::hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set ::hold_repair_args {-max_buffer_percent 40}

# Setup repair after the tree stops after 200 moves on the worst fifth of the
# failing endpoints. Unbounded, it took over half an hour for the last few ps.
set ::env(TNS_END_PERCENT) 20
set ::setup_repair_args {-max_iterations 200}
