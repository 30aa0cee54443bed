# The router's checker over windows of a database, in a session of its own.
# Within the session that changes the wires, drt::check_drc keeps the design
# that it read on its first call: run t46's checks found the same 17 corner
# spacing markers after three new routes of the nets in them.
read_db $::env(ROUTE_CHECK_DB)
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
puts "route_check.tcl: $window windows, [regexp -all {violation type:} $text] markers ($report)"
