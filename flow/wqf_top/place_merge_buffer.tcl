# slice 3's merge buffer in the bottom band
# The placer is wirelength driven, and slice 3's WQE bus is as short up the
# channel beside slice 3 and across a channel between slices as along the
# bottom band. It laid the buffer there and in the hub's edge, in the way of
# slices 1 and 2's host wires (runs t9 and t10). Its cells are therefore put in
# the bottom band's rows before global placement, and fixed like the clamps.
# They start at the band's left end, by the left band: from slice 3's end of
# the band (runs t11 to t19), the buffer's 520-bit output was as short up the
# channel beside slice 3 and through the channel between slices 1 and 2 as
# along the bands, and global routing overflowed in that channel (run t19).
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_wqe_merge/g_slice\\?\[3\\?\]\.u_buffer/} [$inst getName]] && ![$inst isFixed]} {
    lappend cells $inst
  }
}
set column_left {}
set band_top {}
set band_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wqf_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] dx] / 4} {
    if {$band_top eq {} || [$box yMin] < $band_top} {
      set band_top [$box yMin]
      set column_left [$box xMin]
      set band_right [$box xMax]
    }
  }
}
if {![llength $cells] || $band_top eq {}} {
  error "place_merge_buffer.tcl: no merge buffer of slice 3 or no slice in the column"
}

# rows of the band, from the bottom
set band_rows {}
foreach row $rows {
  lassign $row row_y x0 x1
  if {$row_y + 270 <= $band_top - $halo && $x1 > $column_left + $halo && $x0 < $band_right - $halo} {
    lappend band_rows $row
  }
}
# The buffer takes the lower 60% of the band's rows and about 32 um of their
# length from the left end, at about 36% of that area. Packed into 40% of the
# rows with two sites between cells (86% of its area), it left the router 134
# violations in that square (run t21).
set width_sum 0
foreach inst $cells {
  set width_sum [expr {$width_sum + [[$inst getMaster] getWidth]}]
}
set per_row [expr {int(ceil(double([llength $cells]) / ([llength $band_rows] * 0.6)))}]
set site_width [lindex [lindex $band_rows 0] 4]
set target_width [expr {32 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set gap_sites [expr {max(2, int(($target_width - double($width_sum) / [llength $cells] * $per_row) / $per_row / $site_width))}]
puts "place_merge_buffer.tcl: $per_row cells a row, $gap_sites sites between cells"
set index 0
set placed 0
foreach row $band_rows {
  lassign $row row_y x0 x1 orient site
  set x [expr {$x0 + (max($x0, $column_left + $halo) - $x0 + $site - 1) / $site * $site}]
  set right [expr {min($x1, $band_right - $halo)}]
  set count 0
  while {$index < [llength $cells] && $count < $per_row} {
    set inst [lindex $cells $index]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} break
    if {![clear_of $fixed $row_y $x $width]} {
      set x [expr {$x + $site}]
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend fixed $row_y [list $x [expr {$x + $width}]]
    # spaced for the router, the legalizer and the repair buffers
    set x [expr {$x + $width + $gap_sites * $site}]
    incr index
    incr count
    incr placed
  }
}
if {$placed != [llength $cells]} {
  error "place_merge_buffer.tcl: $placed of [llength $cells] cells of slice 3's merge buffer found room in the bottom band"
}
puts "place_merge_buffer.tcl: $placed cells of slice 3's merge buffer in the bottom band"

# channels between the column's slices closed to cells
# The placer filled the channel between slices 1 and 2 with merge logic and its
# repair buffers, whose wires then had no horizontal track over the slices
# (run t12). The channels carry the straps and the rail, and need no cells.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wqf_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] == $column_left} {
    lappend column [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set column [lsort -integer -index 0 $column]
for {set i 0} {$i < [llength $column] - 1} {incr i} {
  lassign [lindex $column $i] y0 y1 x0 x1
  set above [lindex [lindex $column [expr {$i + 1}]] 0]
  odb::dbBlockage_create $block $x0 $y1 $x1 $above
}
puts "place_merge_buffer.tcl: [expr {[llength $column] - 1}] channels between the column's slices closed to cells"
