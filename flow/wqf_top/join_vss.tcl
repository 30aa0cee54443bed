# VSS joined in metal between the top grid and each slice grid
# pdngen keeps the slice grids' M7 to M9 apart from the top's. The M9 straps of
# all grids share one lattice, so each slice grid's M9 VSS strap is carried
# straight across the gap to the next VSS strap beyond the slice's edge.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set vss [$block findNet VSS]
set reach 20000
set clearance 1000

proc boxes_on {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && $net ne $vss} {
    lappend others {*}[boxes_on $net $m9]
  }
}
set straps [boxes_on $vss $m9]
set swire [odb::dbSWire_create $vss ROUTED]

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "wqf_slice"} continue
  set edge [$slice getBBox]
  set joins 0
  foreach strap $straps {
    if {[$strap xMin] < [$edge xMin] || [$strap xMax] > [$edge xMax] || [$strap yMin] < [$edge yMin] - 2000 || [$strap yMax] > [$edge yMax] + 2000} continue
    foreach direction {down up} {
      set best {}
      foreach other $straps {
        if {[$other xMin] > [$strap xMin] + 100 || [$other xMax] < [$strap xMax] - 100} continue
        if {$direction eq "down" && [$other yMax] < [$strap yMin] && [$strap yMin] - [$other yMax] < $reach} {
          set gap [list [$other yMax] [$strap yMin]]
        } elseif {$direction eq "up" && [$other yMin] > [$strap yMax] && [$other yMin] - [$strap yMax] < $reach} {
          set gap [list [$strap yMax] [$other yMin]]
        } else {
          continue
        }
        set length [expr {[lindex $gap 1] - [lindex $gap 0]}]
        if {$best eq {} || $length < [lindex $best 0]} {
          set best [list $length $gap $other]
        }
      }
      if {$best eq {}} continue
      lassign $best length gap other
      lassign $gap y0 y1
      set x0 [expr {min([$strap xMin], [$other xMin])}]
      set x1 [expr {max([$strap xMax], [$other xMax])}]
      set blocked 0
      foreach shape $others {
        if {[$shape xMin] < $x1 + $clearance && [$shape xMax] > $x0 - $clearance && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
      incr joins
    }
  }
  puts "join_vss.tcl: [$slice getName] VSS joined by $joins M9 straps"
  if {$joins == 0} {
    error "join_vss.tcl: no VSS strap continues [$slice getName]'s"
  }
}
