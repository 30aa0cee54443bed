# after pdngen: the strap pieces too short to draw taken out, VSS joined
# between the grids, the switched rail joined between the slices, then the
# switched rail's pins, then the ports moved off the straps
set wqf_post_pdn_dir [file dirname [file normalize [info script]]]
source $wqf_post_pdn_dir/grid_slivers.tcl
source $wqf_post_pdn_dir/join_vss.tcl
source $wqf_post_pdn_dir/join_vdds.tcl
source $wqf_post_pdn_dir/vdds_pins.tcl
source $wqf_post_pdn_dir/pin_clearance.tcl
