# The switched rail joined in metal between the slices
# Each slice grid carries VDDS on M7 to M9 over its own slice. Without joins
# the rail is four islands, joined only through the package, and sign-off's
# grid check, the slices' supply check and LVS read it as cut (run t21; with a
# pin on every island, run t23). The joins:
# - across each channel between the column's slices on M9, where the top's
#   M9 VDD stubs stand in line with the slices' VDDS straps: every other stub
#   gives way (its M8 to M9 vias too) to a VDDS strap from slice to slice;
# - from slice 2 to slice 3 on M8, where their M8 VDDS straps overlap in
#   height across the 10 um gap between them.
# Nothing is added where another net's shape lies within the clearance. The
# script may run again on a database that has the joins: it then adds none.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vdd [$block findNet VDD]
set vdds [$block findNet VDDS]
set clearance 500
set reach 5000

proc wqf_boxes {net layer} {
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
proc wqf_via_top {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    return [[$via getTopLayer] getName]
  }
  return [[[$box getTechVia] getTopLayer] getName]
}
# shapes of other nets on a layer that come within the clearance of a box
proc wqf_clear {layer net x0 y0 x1 y1 clearance} {
  set block [ord::get_db_block]
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} continue
    foreach box [wqf_boxes $other $layer] {
      if {[$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance &&
          [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
        return 0
      }
    }
  }
  return 1
}

set column {}
set slice2 {}
set slice3 {}
set left_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wqf_slice"} continue
  set box [$inst getBBox]
  if {$left_x eq {} || [$box xMin] < $left_x} {
    set left_x [$box xMin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wqf_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == $left_x} {
    lappend column [list [$box yMin] $inst]
  } else {
    set slice3 $inst
  }
}
set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
if {[llength $column] != 3 || $slice3 eq {}} {
  error "join_vdds.tcl: expected three slices in the column and one beside it"
}
set slice2 [lindex $column 0]
set swire [odb::dbSWire_create $vdds ROUTED]

# M9 across the column's channels
set joined_m9 0
set stubs_removed 0
for {set i 0} {$i < 2} {incr i} {
  set lower [[lindex $column $i] getBBox]
  set upper [[lindex $column [expr {$i + 1}]] getBBox]
  set vdds_m9 [wqf_boxes $vdds $m9]
  set ends {}
  foreach strap $vdds_m9 {
    if {[$strap xMin] >= [$lower xMin] && [$strap xMax] <= [$lower xMax] &&
        [$strap yMax] <= [$lower yMax] && [$strap yMax] > [$lower yMax] - $reach} {
      lappend ends [list [$strap xMin] $strap]
    }
  }
  set ends [lsort -integer -index 0 $ends]
  set index 0
  foreach entry $ends {
    set strap [lindex $entry 1]
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    # the next slice's strap in line
    set above {}
    foreach other $vdds_m9 {
      if {[$other xMin] == $x0 && [$other xMax] == $x1 && [$other yMin] >= [$upper yMin] &&
          [$other yMin] < [$upper yMin] + $reach} {
        set above $other
      }
    }
    if {$above eq {}} continue
    set y0 [$strap yMax]
    set y1 [$above yMin]
    # already joined
    set present 0
    foreach other $vdds_m9 {
      if {[$other xMin] <= $x0 && [$other xMax] >= $x1 && [$other yMin] <= $y0 && [$other yMax] >= $y1} {
        set present 1
      }
    }
    if {$present} {
      incr index
      continue
    }
    if {[incr index] % 2 == 0} continue
    # the VDD stub in line, and its vias to M8
    set stub {}
    foreach box [wqf_boxes $vdd $m9] {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $y0 - 100 && [$box yMax] <= $y1 + 100} {
        lappend stub $box
      }
    }
    set vias {}
    foreach vswire [$vdd getSWires] {
      foreach box [$vswire getWires] {
        if {[$box isVia] && [wqf_via_top $box] eq "M9" && [$box xMin] < $x1 && [$box xMax] > $x0 &&
            [$box yMin] >= $y0 - 100 && [$box yMax] <= $y1 + 100} {
          lappend vias $box
        }
      }
    }
    foreach box [concat $vias $stub] {
      odb::dbSBox_destroy $box
    }
    # and the VDD pin shapes that pdngen put on the stub: pdngen gives the
    # port one pin with all its shapes, so the pin is made again without
    # the stub's (destroying the pin took every VDD shape with it, run t23)
    set vdd_pin [$block findBTerm VDD]
    if {$vdd_pin ne "NULL"} {
      foreach bpin [$vdd_pin getBPins] {
        set kept {}
        set hit 0
        foreach box [$bpin getBoxes] {
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set hit 1
          } else {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {!$hit} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {[llength $kept]} {
          set again [odb::dbBPin_create $vdd_pin]
          foreach shape $kept {
            lassign $shape layer bx0 by0 bx1 by1
            odb::dbBox_create $again $layer $bx0 $by0 $bx1 $by1
          }
          $again setPlacementStatus $status
        }
      }
    }
    incr stubs_removed [llength $stub]
    if {![wqf_clear $m9 $vdds $x0 $y0 $x1 $y1 $clearance]} {
      error "join_vdds.tcl: another net's M9 shape stays by the join at x [expr {$x0 / 1000.0}] um"
    }
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
    incr joined_m9
  }
}

# M8 from slice 2 to slice 3
set joined_m8 0
set left [$slice2 getBBox]
set right [$slice3 getBBox]
set vdds_m8 [wqf_boxes $vdds $m8]
foreach a $vdds_m8 {
  if {[$a xMax] > [$left xMax] || [$a xMax] < [$left xMax] - $reach || [$a yMin] < [$left yMin]} continue
  foreach b $vdds_m8 {
    if {[$b xMin] < [$right xMin] || [$b xMin] > [$right xMin] + $reach} continue
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 - $y0 < 1000} continue
    set x0 [$a xMax]
    set x1 [$b xMin]
    set present 0
    foreach other $vdds_m8 {
      if {[$other xMin] <= $x0 && [$other xMax] >= $x1 && [$other yMin] <= $y0 && [$other yMax] >= $y1} {
        set present 1
      }
    }
    if {$present || ![wqf_clear $m8 $vdds $x0 $y0 $x1 $y1 $clearance]} continue
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr joined_m8
  }
}
# A run on a database that has the joins adds none, and an empty special
# wire would be written to the DEF as a bare ROUTED, which the GDS merge
# cannot read (run m1's ECO stage).
if {![llength [$swire getWires]]} {
  odb::dbSWire_destroy $swire
}
set vdd_pin [$block findBTerm VDD]
set vdd_shapes 0
if {$vdd_pin ne "NULL"} {
  foreach bpin [$vdd_pin getBPins] {
    incr vdd_shapes [llength [$bpin getBoxes]]
  }
}
if {$vdd_pin ne "NULL" && $vdd_shapes == 0} {
  error "join_vdds.tcl: the VDD port has no pin shape left"
}
puts "join_vdds.tcl: $vdd_shapes VDD pin shapes; $joined_m9 M9 joins across the column's channels ($stubs_removed VDD stubs given way), $joined_m8 M8 joins from [$slice2 getName] to [$slice3 getName]"
