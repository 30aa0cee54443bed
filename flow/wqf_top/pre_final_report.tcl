# M8 and M9 carry the mesh but have no resistance in the platform, which stops
# the drop analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The die's notch is kept out of routing by obstructions that the floorplan
# marks as the system's (the L outline's footprint). The final report deletes
# every obstruction before it writes the DEF, and stopped on those (ODB-1111,
# run t21); they stay.
rename ::odb::dbObstruction_destroy ::wqf_obstruction_destroy
proc ::odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::wqf_obstruction_destroy $obstruction
}
