# The ECO stage's route check (route_patch_check in flow/common/route_patch.tcl)
# on tests/cases/route_check_corner.def: a real corner spacing marker between
# nets a and b that lies 21 nm from an edge of the router checker's tiles must
# be reported on both nets. Run with the platform's technology LEF in
# WQF_CASE_TECH_LEF and a scratch folder in WQF_CASE_WORK; prints
# 'route_check_case: PASS ...' or stops with an error.
set here [file dirname [file normalize [info script]]]
read_lef $::env(WQF_CASE_TECH_LEF)
read_def [file join $here route_check_corner.def]
source [file join $here ../../flow/common/route_patch.tcl]

set block [ord::get_db_block]
# each net's window: the die (the case's wires lie well inside it)
set die [$block getDieArea]
set ::route_patch_boxes [dict create]
foreach name {a b} {
  if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getWire] eq "NULL"} {
    error "route_check_case: net $name has no wire"
  }
  dict set ::route_patch_boxes $name [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
file mkdir $::env(WQF_CASE_WORK)
set report [file join $::env(WQF_CASE_WORK) route_check_case.rpt]
set ::env(NUM_CORES) 1
set hits [route_patch_check {a b} $report]

# the marker that the case is about: corner spacing on a and b, within the
# reach of an edge of the tiles on the database's own grid
set stream [open $report]
set entries [route_patch_report_entries [read $stream]]
close $stream
set grid [$block getGCellGrid]
set lines [$grid getGridX]
set tile [ord::dbu_to_microns [expr {7 * ([lindex $lines 1] - [lindex $lines 0])}]]
set tiles [dict create x [list [ord::dbu_to_microns [lindex $lines 0]] $tile] y [list [ord::dbu_to_microns [lindex [$grid getGridY] 0]] $tile]]
set found 0
foreach entry $entries {
  lassign $entry type sources x0 y0 x1 y1 layer
  if {$type eq "Corner Spacing" && $layer eq "M2" && [string match "*net:a*" $sources] && [string match "*net:b*" $sources]} {
    if {![route_patch_tile_edge $tiles $x0 $y0 $x1 $y1]} {
      error "route_check_case: the corner spacing marker at ($x0, $y0) - ($x1, $y1) is not on a tile's edge: the case does not test the edge"
    }
    set found 1
  }
}
if {!$found || $hits < 1} {
  error "route_check_case: FAIL: the route check reported $hits markers on a and b, no corner spacing marker among them ($report)"
}
puts "route_check_case: PASS: $hits markers on a and b reported, corner spacing among them, on an edge of the database grid's tiles"
