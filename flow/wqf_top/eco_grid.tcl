# The switched rail's joins and pins on a routed database that predates them
# (both scripts add nothing where they are in place already). M8 and M9 carry
# no signal wires at the top, so the routing stays as it is.
set wqf_eco_grid_dir [file dirname [file normalize [info script]]]
source $wqf_eco_grid_dir/join_vdds.tcl
source $wqf_eco_grid_dir/vdds_pins.tcl
# and the strap pieces too short to draw taken out of a routed database that
# has them (the script takes out nothing where there are none)
source $wqf_eco_grid_dir/grid_slivers.tcl
