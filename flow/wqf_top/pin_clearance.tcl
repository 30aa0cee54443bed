# Ports off the grid's straps. The footprint puts the ports on every other
# track of their layer pair before the grid exists, so some land in the column
# of a strap on their own layer that runs up to the die's edge, where the
# router cannot leave the pin without a short or a spacing error (run t34:
# 58 of its 60 routing violations at the notch's host pins). Each such port
# moves to the nearest free lane of its layer along the same edge.
proc pin_clearance_blocked {layer box clearance} {
  upvar pin_straps pin_straps
  if {![info exists pin_straps($layer)]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach strap $pin_straps($layer) {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 < $x1 + $clearance && $sx1 > $x0 - $clearance && $sy0 < $y1 + $clearance && $sy1 > $y0 - $clearance} {
      return 1
    }
  }
  return 0
}

proc pin_clearance_corridor {vertical centre half x0 y0 x1 y1 reach} {
  if {$vertical} {
    return [list [expr {$centre - $half}] [expr {$y0 - $reach}] [expr {$centre + $half}] [expr {$y1 + $reach}]]
  }
  return [list [expr {$x0 - $reach}] [expr {$centre - $half}] [expr {$x1 + $reach}] [expr {$centre + $half}]]
}

proc pin_clearance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]

  # straps on the pin layers
  array unset pin_straps
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M4 M5 M6 M7}} {
          lappend pin_straps($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # pins by layer, with the corridor that the router needs beside and inside each
  set pins {}
  array unset pin_taken
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5 M6 M7}} {
          continue
        }
        set vertical [expr {[$box getDX] < [$box getDY]}]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend pins [list [$bterm getName] $layer $vertical $centre [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend pin_taken($layer,$vertical) $centre
      }
    }
  }


  set moved 0
  set farthest 0.0
  set stuck {}
  foreach pin $pins {
    lassign $pin name layer vertical centre x0 y0 x1 y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [$tech_layer getPitch]
    set half [expr {($vertical ? $x1 - $x0 : $y1 - $y0) / 2}]
    set clearance [expr {2 * $pitch}]
    if {![pin_clearance_blocked $layer [pin_clearance_corridor $vertical $centre $half $x0 $y0 $x1 $y1 $reach] $clearance]} {
      continue
    }

    # nearest lane, two tracks a step, that is clear of straps and other pins
    set found {}
    for {set step 1} {$step <= 40 && $found eq {}} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$centre + $sign * $step * 2 * $pitch}]
        if {[lsearch -exact $pin_taken($layer,$vertical) $candidate] >= 0} {
          continue
        }
        set near 0
        foreach other $pin_taken($layer,$vertical) {
          if {abs($other - $candidate) < 2 * $pitch} {
            set near 1
            break
          }
        }
        if {$near} {
          continue
        }
        if {![pin_clearance_blocked $layer [pin_clearance_corridor $vertical $candidate $half $x0 $y0 $x1 $y1 $reach] $clearance]} {
          set found $candidate
          break
        }
      }
    }
    if {$found eq {}} {
      lappend stuck $name
      continue
    }

    set index [lsearch -exact $pin_taken($layer,$vertical) $centre]
    set pin_taken($layer,$vertical) [lreplace $pin_taken($layer,$vertical) $index $index $found]
    set width [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    if {$vertical} {
      set location [list [expr {$found / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    } else {
      set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$found / double($dbu)}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    set shift [expr {abs($found - $centre) / double($dbu)}]
    if {$shift > $farthest} {
      set farthest $shift
    }
    incr moved
  }

  if {[llength $stuck]} {
    error "pin_clearance.tcl: no free lane for [llength $stuck] ports: [lrange $stuck 0 9]"
  }
  puts "pin_clearance.tcl: $moved ports moved off the grid's straps, the farthest by [format %.3f $farthest] um"
}

pin_clearance
