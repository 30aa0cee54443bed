# The placed design stops the flow on an unconnected supply, an illegal macro,
# a constraint that matches nothing or an unconstrained endpoint.
global_connect
set failures {}
set block [ord::get_db_block]

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "power grid $net: $message"
  }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "COVER" } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name at $x $y is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every name in the constraints must match: they are read once more with the
# queries made to fail on an empty result.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::flow_checks_$query
  proc ::$query { args } [format {
    set found [::flow_checks_%1$s {*}$args]
    if { [llength $found] == 0 } {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
set read_failed [catch { read_sdc $::env(FLOW_SDC_FILE) } message]
foreach query $queries {
  rename ::$query {}
  rename ::flow_checks_$query ::$query
}
if { $read_failed } {
  lappend failures "constraints: $message"
}

# endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if { [string trim $unconstrained] != "" } {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "flow_checks: $failure"
  }
  error "flow_checks: [llength $failures] failures in the placed design"
}
puts "flow_checks: supplies, macros, constraints and endpoints are clean"
