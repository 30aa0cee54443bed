# four chains on clk (scan_in[35:32]) and one on reg_clk (scan_in[36]); none ends
# on a synchronizer's first stage
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
scan_stitch scan_en {{clk 32 4} {reg_clk 36 1}} {*sync*stage1*} $::env(REPORTS_DIR)/scan_chains.txt
