# scan shift mode, times in ps and loads in fF

# shift clock on the core clock pin, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held high, so every scan flop takes its scan input and every
# clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# port electrical environment
# The top's timing views are written with ::slice_timing_view set, and the inputs
# then get no driving cell, since write_timing_model would add it to every arc.
if {![info exists ::slice_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains: the top routes scan_in and scan_out from its own test ports, up to
# about 700 um across the die: 50 + 280 = 330, kept at 3000 (30% of the period)
set_input_delay {*}$outside -max 3000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# functional ports still reach the SRAMs and the clock gates' enables while
# shifting, so they keep the functional budgets, which fit this period too.
# Their hold budget is the functional one: the top's registers, wires and
# repeaters that give the 20 ps are the same in both modes. With 0 here, run
# s11's routed Vt swap left cfg_wdata[7] at -4.9 ps (SS) and -7.1 ps (FF) in
# shift, while the flow's repair saw only the functional 20 ps.
set input_hold 20
set_input_delay {*}$outside -max 500 [get_ports {rst_n cpl_* req_credit wqe_credit ret_* cfg_*}]
set_input_delay {*}$outside -min $input_hold [get_ports {rst_n cpl_* req_credit wqe_credit ret_* cfg_*}]
set_output_delay {*}$outside -max 500 [get_ports {req_valid req_tag* req_qp* req_addr* req_len* wqe_valid wqe_qp* wqe_data* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_tag* req_qp* req_addr* req_len* wqe_valid wqe_qp* wqe_data* stat_*}]
