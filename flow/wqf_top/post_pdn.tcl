# after pdngen: VSS joined between the grids, then the switched rail's pins
set wqf_post_pdn_dir [file dirname [file normalize [info script]]]
source $wqf_post_pdn_dir/join_vss.tcl
source $wqf_post_pdn_dir/vdds_pins.tcl
