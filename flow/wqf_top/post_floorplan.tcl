# scan flops; the reset synchronizers have asynchronous resets and stay plain
source $::env(FLOW_COMMON_DIR)/scan_swap.tcl
scan_swap {} $::env(REPORTS_DIR)/scan_swap.txt
