source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
scan_stitch scan_en {{clk 0 8}} {} $::env(REPORTS_DIR)/scan_chains.txt
