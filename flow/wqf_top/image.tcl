read_db $::env(WQF_IMAGE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(WQF_IMAGE_BOXES) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# die outline
set points [[$block getDieAreaPolygon] getPoints]
set coords {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend coords [um [$point x]] [um [$point y]]
}
puts $out "die $coords"

# instances, by the top unit that holds them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match {*/*} [$inst getName]]} {
    set kind cell
  } else {
    set kind buffer
  }
  set unit [lindex [split [$inst getName] /] 0]
  puts $out "$kind $unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin - [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
close $out
