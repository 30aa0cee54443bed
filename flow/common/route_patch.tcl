# Replaces the wires of named nets on a routed database with routes written
# out in a patch file (DEF route syntax, one path or via per line), when the
# router's report holds exactly the markers that the patch lists. Used by the
# ECO stage (hold_eco.tcl) where the router's own reroute of the nets in a
# last marker does not converge on a whole top.
#
# route_patch_markers FILE         the markers that a patch answers, as
#                                  {type layer x0 y0 x1 y1} in DEF units
# route_patch_report_markers FILE  the same, read from a router's report
# route_patch_check NETS REPORT    runs the router's checker, in a session of
#                                  its own (route_check.tcl), over each patched
#                                  net's extent (2 um around it) into REPORT,
#                                  and returns the number of markers on NETS
#                                  off the edges of the checker's tiles
# route_patch_apply FILE           rewrites each net's wire; returns the nets,
#                                  and keeps the extent of each net's new
#                                  points in ::route_patch_boxes (DEF units)

set ::route_patch_dir [file dirname [file normalize [info script]]]

proc route_patch_markers {path} {
  set markers {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^marker\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> type layer x0 y0 x1 y1]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  return [lsort $markers]
}

proc route_patch_report_markers {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set type ""
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
      continue
    }
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        close $stream
        error "route_patch.tcl: a marker without a violation type in $path"
      }
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $dbu)}]
      }
      lappend markers [list $type $layer {*}$box]
      set type ""
    }
  }
  close $stream
  return [lsort $markers]
}

proc route_patch_apply {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set nets {}
  if {![info exists ::route_patch_boxes]} {
    set ::route_patch_boxes [dict create]
  }
  set net NULL
  set encoder ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "marker *" $line]} {
      continue
    }
    if {[regexp {^net\s+(\S+)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_patch.tcl: $path line $number: net $name is not in the block"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      lappend nets $name
      continue
    }
    if {$line eq "end"} {
      if {$encoder eq ""} {
        error "route_patch.tcl: $path line $number: end without net"
      }
      $encoder end
      set encoder ""
      continue
    }
    if {$encoder eq ""} {
      error "route_patch.tcl: $path line $number: a route outside a net: $line"
    }
    # LAYER ( x y [ext] ) ( x|* y|* [ext] ) ... [VIA | RECT ( dx0 dy0 dx1 dy1 )]
    if {![regexp {^(\S+)\s+(.*)$} $line -> layer_name rest]} {
      error "route_patch.tcl: $path line $number: not read: $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "route_patch.tcl: $path line $number: no layer $layer_name"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    while {[regexp {^\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)\s*(.*)$} $rest -> px py ext rest]} {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {![dict exists $::route_patch_boxes $name]} {
        dict set ::route_patch_boxes $name [list $x $y $x $y]
      }
      lassign [dict get $::route_patch_boxes $name] bx0 by0 bx1 by1
      dict set ::route_patch_boxes $name [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    set rest [string trim $rest]
    if {[regexp {^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$} $rest -> dx0 dy0 dx1 dy1]} {
      $encoder addRect $dx0 $dy0 $dx1 $dy1
    } elseif {$rest ne ""} {
      set via [$tech findVia $rest]
      if {$via eq "NULL"} {
        error "route_patch.tcl: $path line $number: no technology via $rest"
      }
      $encoder addTechVia $via
    }
  }
  if {$encoder ne ""} {
    error "route_patch.tcl: $path ends inside a net"
  }
  return $nets
}

# True when the router's report holds exactly the patch's markers.
proc route_patch_matches {patch report} {
  set wanted [route_patch_markers $patch]
  if {![llength $wanted]} {
    error "route_patch.tcl: $patch lists no marker"
  }
  set found [route_patch_report_markers $report]
  if {$wanted eq $found} {
    puts "route_patch.tcl: the router's [llength $found] markers are the ones that $patch answers"
    return 1
  }
  puts "route_patch.tcl: the router's report ([llength $found] markers) is not the one that $patch answers ([llength $wanted]); the patch is not applied"
  return 0
}

# True when a marker's box (um) touches the edge of one of the checker's
# tiles. drt::check_drc works in tiles of 7 by 7 global-routing cells (3.99 um
# on the top) and reports false markers along their edges, which sign-off's
# routing check leaves out as well. On run t46's first check of its held
# route, 228 distinct markers lay within 30 nm of such edges, on patched and
# untouched nets alike, and the other 17 were corner spacing on patched nets.
# A reach of 60 nm hid a corner spacing marker 58 nm from an edge there.
proc route_patch_tile_edge {x0 y0 x1 y1} {
  set grid [[ord::get_db_block] getGCellGrid]
  set reach 0.036
  foreach {low high} [list $x0 $x1 $y0 $y1] axis {x y} {
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [ord::dbu_to_microns [lindex $lines 0]]
    set tile [expr {7 * [ord::dbu_to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]}]
    foreach value [list $low $high] {
      set offset [expr {fmod($value - $origin, $tile)}]
      if {$offset < $reach || $tile - $offset < $reach} {
        return 1
      }
    }
  }
  return 0
}

# Markers of a checker's report, each {type sources x0 y0 x1 y1 layer} in um,
# without those on the edges of its tiles.
proc route_patch_report_entries {text} {
  set entries {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type:\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    if {![route_patch_tile_edge $x0 $y0 $x1 $y1]} {
      lappend entries [list $type $sources $x0 $y0 $x1 $y1 $layer]
    }
  }
  return $entries
}

# The router's checker over each patched net's extent (2 um around it), one
# window a net: one window over nets spread across the top would hold the
# whole die (13.4 GB for a 187 x 167 um window).
proc route_patch_check {nets report} {
  set margin [ord::microns_to_dbu 2.0]
  set windows $report.windows
  set stream [open $windows w]
  foreach name $nets {
    if {![info exists ::route_patch_boxes] || ![dict exists $::route_patch_boxes $name]} {
      close $stream
      error "route_patch.tcl: no patched extent of $name to check"
    }
    lassign [dict get $::route_patch_boxes $name] x0 y0 x1 y1
    puts $stream "[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]"
  }
  close $stream
  set database $report.odb
  file delete $report
  odb::write_db [ord::get_db] $database
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env ROUTE_CHECK_DB=$database ROUTE_CHECK_WINDOWS=$windows ROUTE_CHECK_REPORT=$report \
    openroad -no_splash -threads $threads -exit [file join $::route_patch_dir route_check.tcl] \
    > $report.log 2>@ stderr
  file delete $database
  if {![file exists $report]} {
    error "route_patch.tcl: the checker's session wrote no $report (see $report.log)"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set keys {}
  foreach name $nets {
    lappend keys "net:[string map {[ {\[} ] {\]}} $name]"
  }
  set hits 0
  set total [regexp -all {violation type:} $text]
  set entries [route_patch_report_entries $text]
  foreach entry $entries {
    set line "[string trim [lindex $entry 1]] "
    foreach key $keys {
      if {[string first "$key " $line] >= 0} {
        incr hits
        break
      }
    }
  }
  puts "route_patch.tcl: [expr {$total - [llength $entries]}] of the checker's $total markers lie on its tiles' edges and are left out; $hits of the rest are on patched nets"
  return $hits
}
