# Regional roots for the top's register tree, set before the tree is built.
# The tree builder lays one H-tree over the bounding box of all the top's
# registers, which on the corner-quarter outline spans the left band, the
# channels, the hub and the bottom band around four slices and the notch. In
# run t28 the branch to the upper left band ran from its root beside the hub
# (197, 284) down to (185, 57) and back up to (66, 427) past three wire buffers
# that the clock net repair added: its leaves came 322 ps after the balance
# target (1,231 ps against 910 at SS), too late for the trim, which only delays.
#
# Here the clock sinks of the top (register and clock gate clock pins; the
# slices' pins stay on the root net) are split into compact groups by k-means
# on their locations, seeded along the outline, and each group gets a buffer
# at its middle whose net the builder then treats as a tree of its own, as it
# does a clock gate's. The root's tree then only joins the slices and the
# groups' buffers.
proc clock_regions { clock count master } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if { $buffer_master == "NULL" } {
    error "clock_regions: no master $master"
  }
  set net [[$block findBTerm $clock] getNet]
  if { $net == "NULL" } {
    error "clock_regions: no net on port $clock"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_master [$inst getMaster]
    if { [$iterm isOutputSignal] || [$inst_master isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if { [llength $sinks] < $count * 4 } {
    error "clock_regions: [llength $sinks] sinks on $clock, too few for $count regions"
  }

  # seeds: sinks picked at even steps of the order along x + y, so that
  # every arm of the outline gets some
  set order [lsort -integer -index 0 [lmap sink $sinks {
    list [expr { [lindex $sink 1] + [lindex $sink 2] }] [lindex $sink 1] [lindex $sink 2]
  }]]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set pick [lindex $order [expr { int(($k + 0.5) * [llength $order] / $count) }]]
    lappend centres [lrange $pick 1 2]
  }
  # Lloyd's iterations on Manhattan distance
  for { set round 0 } { $round < 30 } { incr round } {
    set sums [lrepeat $count {0 0 0}]
    set assign {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_d -1
      for { set k 0 } { $k < $count } { incr k } {
        lassign [lindex $centres $k] cx cy
        set d [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $best_d < 0 || $d < $best_d } {
          set best $k
          set best_d $d
        }
      }
      lappend assign $best
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr { $sx + $x }] [expr { $sy + $y }] [expr { $n + 1 }]]
    }
    set moved 0
    for { set k 0 } { $k < $count } { incr k } {
      lassign [lindex $sums $k] sx sy n
      if { $n == 0 } {
        continue
      }
      set next [list [expr { $sx / $n }] [expr { $sy / $n }]]
      if { $next ne [lindex $centres $k] } {
        incr moved
        lset centres $k $next
      }
    }
    if { $moved == 0 } {
      break
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  for { set k 0 } { $k < $count } { incr k } {
    set members {}
    foreach sink $sinks group $assign {
      if { $group == $k } {
        lappend members $sink
      }
    }
    if { [llength $members] == 0 } {
      continue
    }
    set region_net [odb::dbNet_create $block "clk_region_$k"]
    $region_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_region_$k"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $region_net
    set x0 ""
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $region_net
      if { $x0 eq "" } {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      } else {
        lassign [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]] x0 y0 x1 y1
      }
    }
    lassign [lindex $centres $k] cx cy
    $buffer setLocation [expr { round($cx) }] [expr { round($cy) }]
    $buffer setPlacementStatus PLACED
    puts [format "clock_regions: clk_region_%d, %d sinks around (%.0f, %.0f), box (%.0f, %.0f) to (%.0f, %.0f) um" \
            $k [llength $members] [expr { $cx / $dbu }] [expr { $cy / $dbu }] \
            [expr { $x0 / $dbu }] [expr { $y0 / $dbu }] [expr { $x1 / $dbu }] [expr { $y1 / $dbu }]]
  }
  global_connect
}

# Channel feeders
# The global router takes no net over a slice, on any layer (runs t29 to
# t31), but the tree builder draws its branches straight across them: in run
# t30 the branch from the channel above slice 1 to the channel below it
# crossed slice 1, was detoured by 127 um round it on the global route, and
# clocked the registers of the left band's two lower regions about 84 ps
# later at FF than the tree had been balanced for. Each channel of the column
# gets a buffer at its mouth on the hub's side, on the root's net, which
# takes over the left band's regional roots nearest to that channel, so that
# the builder's branch to them runs along the channel. The slices' clock pins
# stay on the root's net: behind the feeders as well (run t32) they came
# about 180 ps later, and the trim, which aims after the slices' registers,
# delayed the whole tree by as much.
proc clock_channel_feeders { clock slices master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set net [[$block findBTerm $clock] getNet]
  set boxes {}
  foreach name $slices {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "clock_channel_feeders: no slice $name"
    }
    lappend boxes [list $name [$inst getBBox]]
  }
  # the column's slices, bottom to top
  set boxes [lsort -integer -index 1 [lmap entry $boxes { list [lindex $entry 0] [[lindex $entry 1] yMin] [lindex $entry 1] }]]
  set column_x [[lindex $boxes 0 2] xMin]
  set right_x [[lindex $boxes 0 2] xMax]
  # left band regional roots on the root net
  set regions {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![string match clkbuf_region_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x < $column_x } {
      lappend regions [list $iterm $y]
    }
  }
  set channels {}
  for { set k 0 } { $k < [llength $boxes] - 1 } { incr k } {
    set low [lindex $boxes $k 2]
    set high [lindex $boxes [expr { $k + 1 }] 2]
    lappend channels [list [$low yMax] [$high yMin] [lindex $boxes $k 0] [lindex $boxes [expr { $k + 1 }] 0]]
  }
  set feeders 0
  foreach channel $channels {
    lassign $channel y0 y1 below above
    set mid [expr { ($y0 + $y1) / 2 }]
    set members {}
    # regional roots of the left band whose nearest channel this is
    foreach region $regions {
      lassign $region iterm y
      set nearest ""
      set best -1
      foreach other $channels {
        set other_mid [expr { ([lindex $other 0] + [lindex $other 1]) / 2 }]
        set d [expr { abs($y - $other_mid) }]
        if { $best < 0 || $d < $best } {
          set best $d
          set nearest $other_mid
        }
      }
      if { $nearest == $mid } {
        lappend members $iterm
      }
    }
    if { [llength $members] == 0 } {
      continue
    }
    set feeder_net [odb::dbNet_create $block "clk_channel_$feeders"]
    $feeder_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_channel_$feeders"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feeder_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $feeder_net
    }
    $buffer setLocation [expr { $right_x + 1 * $dbu }] [expr { $mid - [$buffer_master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    puts [format "clock_channel_feeders: clk_channel_%d at (%.1f, %.1f) um drives %s" $feeders \
            [expr { ($right_x + $dbu) / double($dbu) }] [expr { $mid / double($dbu) }] \
            [join [lmap iterm $members { expr { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }] {, }]]
    incr feeders
  }
  global_connect
}
