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
#                                  net's extent (2 um around it), twice, with
#                                  the tiles' edges in two places, into REPORT,
#                                  and returns the number of markers on NETS
#                                  that the two checks keep (route_patch_judge)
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

# Markers of a checker's report, each {type sources x0 y0 x1 y1 layer} in um.
proc route_patch_report_entries {text} {
  set entries {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type:\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    lappend entries [list [string trim $type] [string trim $sources] $x0 $y0 $x1 $y1 $layer]
  }
  if {[llength $entries] != [regexp -all {violation type:} $text]} {
    error "route_patch.tcl: [regexp -all {violation type:} $text] markers in a checker's report, [llength $entries] read"
  }
  return $entries
}

proc route_patch_report_text {entries} {
  set text ""
  foreach entry $entries {
    lassign $entry type sources x0 y0 x1 y1 layer
    append text "violation type: $type\n\tsrcs: $sources\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer\n"
  }
  return $text
}

# The tiles of one checker's session, from route_check.tcl's .tiles file:
# {x origin size y origin size} in um.
proc route_patch_read_tiles {path} {
  if {![file exists $path]} {
    error "route_patch.tcl: no tiles file $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {^x (\S+) (\S+)\ny (\S+) (\S+)\n?$} $text -> ox sx oy sy]} {
    error "route_patch.tcl: $path not read: $text"
  }
  return [dict create x [list $ox $sx] y [list $oy $sy]]
}

# True when a side of a marker's box (um) lies within the reach of an edge of
# the tiles. drt::check_drc reports false markers along its tiles' edges: on
# run t46's first check of its held route, 228 distinct markers lay within
# 30 nm of such edges, on patched and untouched nets alike.
proc route_patch_tile_edge {tiles x0 y0 x1 y1} {
  set reach 0.036
  foreach {low high} [list $x0 $x1 $y0 $y1] axis {x y} {
    lassign [dict get $tiles $axis] origin size
    foreach value [list $low $high] {
      set offset [expr {fmod($value - $origin, $size)}]
      if {$offset < 0} {
        set offset [expr {$offset + $size}]
      }
      if {$offset < $reach || $size - $offset < $reach} {
        return 1
      }
    }
  }
  return 0
}

# Markers of two checks of the same windows, one on the database's grid and
# one on the grid moved by some cells, each with its tiles: a marker is left
# out only where it lies on an edge of its own check's tiles, lies off the
# other check's tiles' edges, and the other check has no marker of its type on
# its layer that meets its box. Every other marker is kept, once. Returns
# {kept dropped}.
proc route_patch_judge {entries_a tiles_a entries_b tiles_b} {
  set kept {}
  set dropped 0
  foreach own [list $entries_a $entries_b] tiles [list $tiles_a $tiles_b] \
      other [list $entries_b $entries_a] other_tiles [list $tiles_b $tiles_a] {
    foreach entry $own {
      lassign $entry type - x0 y0 x1 y1 layer
      set keep 1
      if {[route_patch_tile_edge $tiles $x0 $y0 $x1 $y1] && ![route_patch_tile_edge $other_tiles $x0 $y0 $x1 $y1]} {
        set keep 0
        foreach match $other {
          lassign $match mtype - mx0 my0 mx1 my1 mlayer
          if {$mtype eq $type && $mlayer eq $layer && $mx0 <= $x1 && $x0 <= $mx1 && $my0 <= $y1 && $y0 <= $my1} {
            set keep 1
            break
          }
        }
      }
      if {!$keep} {
        incr dropped
      } elseif {$entry ni $kept} {
        lappend kept $entry
      }
    }
  }
  return [list $kept $dropped]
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
  # the grid as it is, then moved by 3 cells: every place lies 3 or 4 cells
  # (over 1.5 um on the top) from the tiles' edges in one of the two
  set checks {}
  foreach shift {0 3} {
    set part $report.shift$shift
    file delete $part $part.tiles
    exec env ROUTE_CHECK_DB=$database ROUTE_CHECK_WINDOWS=$windows ROUTE_CHECK_REPORT=$part ROUTE_CHECK_SHIFT=$shift \
      openroad -no_splash -threads $threads -exit [file join $::route_patch_dir route_check.tcl] \
      > $part.log 2>@ stderr
    if {![file exists $part]} {
      file delete $database
      error "route_patch.tcl: the checker's session wrote no $part (see $part.log)"
    }
    set stream [open $part]
    set text [read $stream]
    close $stream
    lappend checks [route_patch_report_entries $text] [route_patch_read_tiles $part.tiles]
  }
  file delete $database
  lassign [route_patch_judge {*}$checks] entries dropped
  set stream [open $report w]
  puts -nonewline $stream [route_patch_report_text $entries]
  close $stream
  set keys {}
  foreach name $nets {
    lappend keys "net:[string map {\\ {}} $name]"
  }
  set hits 0
  foreach entry $entries {
    foreach source [regexp -all -inline {net:\S+} [lindex $entry 1]] {
      if {[string map {\\ {}} $source] in $keys} {
        incr hits
        break
      }
    }
  }
  puts "route_patch.tcl: the checker found [llength [lindex $checks 0]] markers on the database's grid and [llength [lindex $checks 2]] on the grid moved by 3 cells; $dropped lie on their own tiles' edges, off the other check's, where the other check has none, and are left out; of the [llength $entries] kept, $hits are on patched nets ($report)"
  return $hits
}
