# The router's checker over windows of a database, in a session of its own.
# Within the session that changes the wires, drt::check_drc keeps the design
# that it read on its first call: run t46's checks found the same 17 corner
# spacing markers after three new routes of the nets in them.
#
# drt::check_drc works in tiles of 7 by 7 cells of the database's global-route
# grid. With ROUTE_CHECK_SHIFT = N (cells) the grid starts N cells earlier in
# x and in y, in this session only, so that the tiles' edges lie N cells away
# from where they lie on the database's own grid. The report keeps every
# marker; ROUTE_CHECK_REPORT.tiles gets the tiles of this session as
# "x ORIGIN SIZE" and "y ORIGIN SIZE" lines (um), for route_patch.tcl.
read_db $::env(ROUTE_CHECK_DB)
set shift [expr {[info exists ::env(ROUTE_CHECK_SHIFT)] ? $::env(ROUTE_CHECK_SHIFT) : 0}]
if {![string is integer -strict $shift] || $shift < 0} {
  error "route_check.tcl: ROUTE_CHECK_SHIFT is not a count of grid cells: $shift"
}
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  error "route_check.tcl: the database has no global-route grid of one pattern in x and in y"
}
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
set step_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]
if {$shift} {
  $grid resetGrid
  $grid addGridPatternX [expr {[lindex $lines_x 0] - $shift * $step_x}] [expr {[llength $lines_x] + $shift}] $step_x
  $grid addGridPatternY [expr {[lindex $lines_y 0] - $shift * $step_y}] [expr {[llength $lines_y] + $shift}] $step_y
}
set origin_x [lindex [$grid getGridX] 0]
set origin_y [lindex [$grid getGridY] 0]

set stream [open $::env(ROUTE_CHECK_WINDOWS)]
set windows [split [string trim [read $stream]] \n]
close $stream
set report $::env(ROUTE_CHECK_REPORT)
set text ""
set window 0
foreach line $windows {
  if {![regexp {^\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> x0 y0 x1 y1]} {
    error "route_check.tcl: $::env(ROUTE_CHECK_WINDOWS): not read: $line"
  }
  set part $report.$window
  file delete $part
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $part
  if {![file exists $part]} {
    error "route_check.tcl: the router's checker wrote no $part"
  }
  set part_stream [open $part]
  append text [read $part_stream]
  close $part_stream
  file delete $part
  incr window
}
set stream [open $report w]
puts -nonewline $stream $text
close $stream
set stream [open $report.tiles w]
puts $stream "x [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns [expr {7 * $step_x}]]"
puts $stream "y [ord::dbu_to_microns $origin_y] [ord::dbu_to_microns [expr {7 * $step_y}]]"
close $stream
puts "route_check.tcl: grid moved by $shift cells, $window windows, [regexp -all {violation type:} $text] markers ($report)"
