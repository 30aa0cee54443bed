# Chains are stitched by location after global placement. Each entry of chains
# is {clock_port first_index count}: the scan flops clocked from clock_port form
# count chains on scan_in[first_index] to scan_out[first_index + count - 1].
# No chain ends on a flop whose name matches a pattern of avoid_last, nor, where
# avoid_last holds the word gated, on a flop clocked through a clock gate (its
# synchronous reset takes effect only while the gate is open).

proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set pin [[$input getMTerm] getName]
        if { $next == "NULL" || $pin == "CLK" } {
          set next $input
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_output_net { iterm block name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the net whose loads a port's input buffer feeds, or the port's own net
proc scan_port_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match "BUF*" [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# moves the scan output port, or the output buffer in front of it, onto net
proc scan_drive_output { block port net } {
  set sink [$block findBTerm $port]
  set old [$sink getNet]
  foreach iterm [$old getITerms] {
    if { [$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      set sink [[$iterm getInst] findITerm A]
      set old [$sink getNet]
    }
  }
  $sink connect $net
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match "TIE*" [[$inst getMaster] getName]] } {
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
}

proc scan_gated { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return 1
    }
    set next "NULL"
    foreach input [$driver_inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set next $input
      }
    }
    if { $next == "NULL" } {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

proc scan_avoided { inst avoid_last } {
  set name [$inst getName]
  foreach pattern $avoid_last {
    if { $pattern eq "gated" } {
      if { [scan_gated $inst] } {
        return 1
      }
    } elseif { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_stitch { enable chains avoid_last report } {
  set block [ord::get_db_block]

  set domains [dict create]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      lappend scan_flops $inst
      dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  set enable_net [scan_port_net $block $enable]
  foreach inst $scan_flops {
    [$inst findITerm SE] connect $enable_net
  }

  set stream [open $report w]
  puts $stream "scan flops [llength $scan_flops]"
  set chain_total 0
  foreach chain $chains {
    lassign $chain clock_port first count
    if { ![dict exists $domains $clock_port] } {
      error "scan_stitch: no scan flop is clocked from $clock_port"
    }

    # vertical strips of equal flop count, up one half and down the other
    set placed {}
    foreach inst [dict get $domains $clock_port] {
      lappend placed [list {*}[scan_center $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [llength $placed]
    for { set index 0 } { $index < $count } { incr index } {
      set strip [lrange $placed [expr { $index * $size / $count }] \
        [expr { ($index + 1) * $size / $count - 1 }]]
      set half [expr { [llength $strip] / 2 }]
      set order [concat \
        [lsort -integer -increasing -index 1 [lrange $strip 0 [expr { $half - 1 }]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
      set members [lmap entry $order { lindex $entry 2 }]

      for { set last [expr { [llength $members] - 1 }] } { $last >= 0 } { incr last -1 } {
        if { ![scan_avoided [lindex $members $last] $avoid_last] } {
          break
        }
      }
      if { $last < 0 } {
        error "scan_stitch: every flop of chain [expr { $first + $index }] is one that a chain may not end on"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set port_index [expr { $first + $index }]
      set previous [scan_port_net $block "scan_in\[$port_index\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net [$inst findITerm QN] $block "[$inst getName]__qn"]
      }
      scan_drive_output $block "scan_out\[$port_index\]" $previous

      puts $stream "chain $port_index clock $clock_port length [llength $members]\
        first [[lindex $members 0] getName] last [[lindex $members end] getName]"
      incr chain_total
    }
  }
  set unstitched 0
  foreach clock_port [dict keys $domains] {
    if { [lsearch -exact [lmap chain $chains { lindex $chain 0 }] $clock_port] < 0 } {
      puts $stream "unstitched [llength [dict get $domains $clock_port]] scan flops clocked from '$clock_port'"
      incr unstitched [llength [dict get $domains $clock_port]]
    }
  }
  puts $stream "chains $chain_total"
  close $stream
  if { $unstitched > 0 } {
    error "scan_stitch: $unstitched scan flops belong to no chain, see $report"
  }
  puts "scan_stitch: [llength $scan_flops] scan flops in $chain_total chains"
}
