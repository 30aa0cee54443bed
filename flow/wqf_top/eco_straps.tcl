# Extra VSS straps on M7 over the hub's top right corner, on the routed top.
# The completion port's wire buffers and the completion router's clock leaves
# draw about 2 mW within 12 um of (377, 275) um, under the notch, where the
# nearest VSS bumps stand 58 and 67 um away. Sign-off read the VSS drop there
# at 1.81% on run t45, and halving the resistance of M1 to M7 alone took it to
# 1.25%, so most of it lies below M8. Each strap stands midway between two of
# the grid's VSS pairs, so that the M6 straps carry the current 5.4 um to M7
# instead of 10.8, and joins the M6 and M8 straps as the grid's own straps do.
# Two of them read 1.59% on t45's database. Signal wires on M7 there are the
# completion port's pin stubs above y = 280 um, clear of the straps.
# Sourced by the ECO stage ahead of its repair, so that the held route sees
# the straps (run t46 rerouted an M7 wire onto one), or run alone on
# WQF_STRAPS_ODB.
set alone [info exists ::env(WQF_STRAPS_ODB)]
if {$alone} {
  read_db $::env(WQF_STRAPS_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set vss [$block findNet VSS]

# x centre of each new strap, and its extent in y (um)
set straps {360.568 382.168}
# other places, for the check's bad case (make eco-straps-case)
if {[info exists ::env(WQF_STRAPS_X)]} {
  set straps $::env(WQF_STRAPS_X)
}
set bottom 241.08
set top 279.5

# the grid's VSS strap on M7 nearest each new one gives the vias
proc template {net layer x y0 y1} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] != [ord::microns_to_dbu 0.544]} continue
      if {[$box yMin] > $y0 || [$box yMax] < $y1} continue
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $swire [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {$best eq {}} {
    error "eco_straps.tcl: no [$net getName] strap on [$layer getName] spans [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] um"
  }
  lassign $best - swire centre
  set vias {}
  foreach box [$swire getWires] {
    if {![$box isVia] || ([$box xMin] + [$box xMax]) / 2 != $centre} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set via [$box getBlockVia]
    if {$via eq "NULL" || $y - [ord::microns_to_dbu 0.3] < $y0 || $y + [ord::microns_to_dbu 0.3] > $y1} continue
    lappend vias [list $y $via [$box getWireShapeType]]
  }
  return [list $swire $vias]
}

set y0 [ord::microns_to_dbu $bottom]
set y1 [ord::microns_to_dbu $top]
set half [ord::microns_to_dbu 0.272]
set boxes {}
foreach centre $straps {
  set x [ord::microns_to_dbu $centre]
  lassign [template $vss $m7 $x $y0 $y1] swire vias
  if {[llength $vias] == 0} {
    error "eco_straps.tcl: the grid's strap nearest x = $centre um has no via between $bottom and $top um"
  }
  odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
  foreach entry $vias {
    lassign $entry y via type
    odb::dbSBox_create $swire $via $x $y $type
  }
  lappend boxes [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
  puts "eco_straps.tcl: VSS strap on M7 at x = $centre um from $bottom to $top um, [llength $vias] vias"
}

# The router's checker over each strap (1 um around it) must find no marker
# within 0.3 um of it. Markers at the window's edges are the checker's own.
set reach [ord::microns_to_dbu 0.3]
set markers 0
set report $::env(WQF_STRAPS_REPORT)
set text ""
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set margin [ord::microns_to_dbu 1.0]
  file delete $report.part
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report.part
  if {![file exists $report.part]} {
    error "eco_straps.tcl: the router's checker wrote no $report.part"
  }
  set stream [open $report.part]
  set part [read $stream]
  close $stream
  file delete $report.part
  append text $part
  foreach {- mx0 my0 mx1 my1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $part] {
    if {[ord::microns_to_dbu $mx1] >= $x0 - $reach && [ord::microns_to_dbu $mx0] <= $x1 + $reach &&
        [ord::microns_to_dbu $my1] >= $y0 - $reach && [ord::microns_to_dbu $my0] <= $y1 + $reach} {
      incr markers
    }
  }
}
set stream [open $report w]
puts -nonewline $stream $text
close $stream
if {$markers} {
  error "eco_straps.tcl: $markers markers of the router's checker at the new straps ($report)"
}
puts "eco_straps.tcl: no marker of the router's checker at the [llength $boxes] new straps"
if {$alone} {
  write_db $::env(WQF_STRAPS_ODB)
}
