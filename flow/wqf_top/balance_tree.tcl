# Trim the clk tree so that the top's registers, and each slice's registers
# (its pin arrival plus the slice's own tree), are clocked at one time.
# The tree builder balances the slices, through their views' insertion delay,
# against the top's registers, and leaves most leaves within 75 ps of the
# slices at the slow corner, with a few long branches later still (run t14's
# probe of run t13's placement: slices at 745 to 752 ps, 96% of the top's
# registers at 675 to 825 ps). Late clock gates move up past the builder's delay
# buffers, and early leaves, clock gates and slice pins get a short chain of
# buffers ahead of their input, each to within half a stage of a target a little
# after the slices' registers, which hold three quarters of the block's registers.
# Run t13 trimmed up to its latest leaf instead (971 ps): 2,655 stages, whose
# chains, level at SS, left branches 113 ps apart at FF.
set tolerance 20.0
# how far after the slices' registers the target lies, in ps
# Sign-off's port window is 50 ps either side of the mean arrival at all
# registers, the slices' three quarters of them included, so the top's groups
# sit near the slices' registers. Run t34's routed tree drifted from the
# placement estimates by -30 to +40 ps a group (the request arbiter's buffers
# later, the WQE merge's earlier), which a target 30 ps after the slices left
# outside the window (port skew 82.6 ps at SS).
set target_offset 10.0
# how far before the target the registers behind ::clock_early_gates may come
# Sign-off's port window is 50 ps either side of the mean arrival at the top's
# registers (midway between early and late). With the other groups trimmed
# near the mean, 55 ps put the 512 completion input registers 53 ps before it
# on the placement of run t37, so they come 25 ps early.
set early_by 25.0
set stage_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set ::clock_trim_master [[ord::get_db] findMaster $stage_cell]

set views [open $::env(SLICE_VIEWS)/wqf_slice_slow.lib]
set text [read $views]
close $views
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> slice_tree]} {
  error "balance_tree.tcl: no max_clock_tree_path on the slow view's clock pin"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "balance_tree.tcl: [$inst getName] has no clock input"
}

# The tree below a net: for each clock cell on it, its own tree, and the
# registers and slice pins on the net, as one group with its mean arrival.
proc clock_tree {net} {
  set registers {}
  set children {}
  set slices {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "wqf_slice"} {
      lappend slices $iterm
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[$inst getName] in $::clock_early_gates} {
      continue
    } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend children [list $inst [clock_tree $below]]
      }
    }
  }
  return [list $registers $slices $children]
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# the earliest (min) or latest (max) group below a node, in ps
proc group_below {pick tree slice_tree} {
  lassign $tree registers slices children
  set found {}
  if {[llength $registers]} {
    set times [lmap iterm $registers {iterm_arrival $iterm}]
    lappend found [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach iterm $slices {
    lappend found [expr {[iterm_arrival $iterm] + $slice_tree}]
  }
  foreach child $children {
    set time [group_below $pick [lindex $child 1] $slice_tree]
    if {$time ne ""} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::$pick {*}$found] : ""}]
}

# the mean arrival of every register below a node, in ps
proc register_mean {tree} {
  set times {}
  set stack [list $tree]
  while {[llength $stack]} {
    lassign [lindex $stack end] registers slices children
    set stack [lrange $stack 0 end-1]
    foreach iterm $registers {
      lappend times [iterm_arrival $iterm]
    }
    foreach child $children {
      lappend stack [lindex $child 1]
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

# the earliest slice registers below a node (pin arrival and the slice's own
# tree), in ps, or "" with no slice below
proc slice_below {tree slice_tree} {
  lassign $tree registers slices children
  set found {}
  foreach iterm $slices {
    lappend found [expr {[iterm_arrival $iterm] + $slice_tree}]
  }
  foreach child $children {
    set time [slice_below [lindex $child 1] $slice_tree]
    if {$time ne ""} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

proc add_stages {sinks count location} {
  set block [ord::get_db_block]
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set feed [[lindex $sinks 0] getNet]
    set buffer [odb::dbInst_create $block $::clock_trim_master "clock_trim_[incr ::clock_trim_count]"]
    set net [odb::dbNet_create $block "clock_trim_net_$::clock_trim_count"]
    $net setSigType CLOCK
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend chain [$buffer getName]
  }
  lappend ::clock_trim_chains [list $chain [expr {$count * $::clock_trim_stage}]]
}

# the last stage of a chain leaves, and its loads move to the stage's input
proc remove_stage {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc chain_delay {chain} {
  set input [get_pins [lindex $chain 0]/A]
  set output [get_pins [lindex $chain end]/Y]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

# top-down: a leaf, gate or slice takes the delay that every group below it
# lacks (the target less its latest group), less what the gates above it took;
# registers on a net that also feeds other cells share one chain when they are
# few enough for the stage to drive
proc trim {tree target slice_tree taken} {
  set stage $::clock_trim_stage
  lassign $tree registers slices children
  set added 0
  if {[llength $registers] && [llength $registers] <= 4 && ([llength $children] || [llength $slices])} {
    set times [lmap iterm $registers {iterm_arrival $iterm}]
    set count [expr {int(($target - [tcl::mathop::+ {*}$times] / [llength $times] - $taken) / $stage + 0.5)}]
    if {$count >= 1} {
      add_stages $registers $count [[[lindex $registers 0] getInst] getLocation]
      incr added $count
    }
  }
  foreach iterm $slices {
    set count [expr {int(($target - [iterm_arrival $iterm] - $slice_tree - $taken) / $stage + 0.5)}]
    if {$count >= 1} {
      set box [$iterm getBBox]
      add_stages [list $iterm] $count [list [$box xMin] [$box yMin]]
      incr added $count
    }
  }
  foreach child $children {
    lassign $child inst below
    set late [group_below max $below $slice_tree]
    if {$late eq ""} continue
    set count [expr {int(($target - $late - $taken) / $stage + 0.5)}]
    set here $taken
    set leaf [expr {[llength [lindex $below 2]] == 0}]
    if {$count >= 1 && ($leaf || [string match ICG* [[$inst getMaster] getName]])} {
      add_stages [list [clock_input $inst]] $count [$inst getLocation]
      incr added $count
      set here [expr {$taken + $count * $stage}]
    }
    incr added [trim $below $target $slice_tree $here]
  }
  return $added
}

# chains whose delay came out above their share lose stages again
proc shorten_chains {tolerance} {
  set removed 0
  foreach entry $::clock_trim_chains {
    lassign $entry chain planned
    set delay [chain_delay $chain]
    set excess [expr {$delay - $planned - $tolerance / 2}]
    if {$excess <= 0} continue
    set count [expr {min([llength $chain], int(ceil($excess * [llength $chain] / $delay)))}]
    for {set i 0} {$i < $count} {incr i} {
      remove_stage [lindex $chain end-$i]
    }
    incr removed $count
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  return $removed
}

# Branches that came out later than the target give back stages of the chains
# above them, from the stage nearest the branch upwards.
proc trim_chain_below {inst} {
  set chain {}
  while {[string match clock_trim_* [$inst getName]]} {
    lappend chain [$inst getName]
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  return $chain
}

proc give_back {tree target tolerance slice_tree} {
  lassign $tree registers slices children
  set removed 0
  foreach child $children {
    lassign $child inst below
    set chain [trim_chain_below $inst]
    if {[llength $chain]} {
      set late [group_below max $below $slice_tree]
      # the stages ahead of an early gate lead to no group that the trim sees
      if {$late eq ""} continue
      set excess [expr {$late - $target - $tolerance / 2}]
      if {$excess > 0} {
        set count [expr {min([llength $chain], int(ceil($excess / $::clock_trim_stage)))}]
        for {set i 0} {$i < $count} {incr i} {
          remove_stage [lindex $chain end-$i]
        }
        incr removed $count
        continue
      }
    }
    incr removed [give_back $below $target $tolerance $slice_tree]
  }
  return $removed
}

# Clock gates that the tree builder left with no clock net go on the net that
# feeds the nearest other gate. On run t21's placement it left one of the
# request arbiter's entry gates off the tree (seen in a probe session of the
# tree alone); the trim below then levels its registers with the rest.
set gate_locations {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gate_locations [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $gate_locations {
    lassign $entry gx gy net
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "balance_tree.tcl: [$inst getName] has no clock net and no other gate has one"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  puts "balance_tree.tcl: [$inst getName] had no clock net, now on [[lindex $best 1] getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set ::clock_trim_count 0
set ::clock_trim_stage 30.0
set tree [clock_tree $root]
set slice_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wqf_slice"} {
    lappend slice_times [expr {[iterm_arrival [$inst findITerm clk]] + $slice_tree}]
  }
}
if {[llength $slice_times] != 4} {
  error "balance_tree.tcl: expected four slice clock pins, found [llength $slice_times]"
}
set target [expr {[tcl::mathop::+ {*}$slice_times] / 4.0 + $target_offset}]

# A clock gate moves up past the tree builder's delay buffers right above it
# while its registers stay at or after floor; a buffer that then drives nothing
# leaves.
proc raise_gate {gate floor slice_tree} {
  set out [output_net $gate]
  if {$out eq "NULL"} {
    return [list 0 ""]
  }
  set below [clock_tree $out]
  set moved 0
  while {1} {
    set late [group_below max $below $slice_tree]
    if {$late eq ""} break
    set clock_pin [clock_input $gate]
    set feed [$clock_pin getNet]
    if {$feed eq "NULL"} { puts "balance_tree.tcl: [$gate getName] has no clock net"; break }
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} break
    set step [expr {[iterm_arrival [$driver findITerm Y]] - [iterm_arrival [$driver findITerm A]]}]
    if {$late - $step < $floor} break
    # Slices below stay at or after the floor too: in run t40's first tree
    # stage the branch above slice 3 moved past five delay buffers on its
    # latest group, which took slice 3 to 503.2 ps, 76 ps before the others'
    # mean, and the target, which follows the slices, with it.
    set earliest_slice [slice_below $below $slice_tree]
    if {$earliest_slice ne "" && $earliest_slice - $step < $floor} break
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    if {[llength [$feed getITerms]] == 1} {
      remove_stage [$driver getName]
    }
    estimate_parasitics -placement
    incr moved
  }
  return [list $moved [group_below max $below $slice_tree]]
}

# Gates named in ::clock_early_gates (post_cts.tcl) clock registers that capture
# input ports. Their registers are brought a little before the target, and the
# trim leaves them alone: an input's hold counts from the mean arrival with the
# derates on both clock paths, so a capture register late in the tree needs hold
# cells on every bit of the bus.
foreach name $::clock_early_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "balance_tree.tcl: no clock gate $name"
  }
  lassign [raise_gate $gate [expr {$target - $early_by}] $slice_tree] moved late
  puts [format "balance_tree.tcl: %s moved up past %d delay buffers, its registers at %.1f ps" $name $moved $late]
}

# The tree builder balances the gates' subtrees against the free registers with
# chains of delay buffers above the gates, and left some gated groups 50 ps after
# the target: in run t17 slice 3's WQE buffer launched at 841 ps into the output
# register at 760 ps, 82 ps short of setup. Every other gate whose registers lie
# after the target moves up, down to the target.
set raised 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::clock_early_gates} {
    lappend gates [$inst getName]
  }
}
# by name, since a raise can remove a delay buffer that a list of instances holds
foreach name $gates {
  set inst [$block findInst $name]
  lassign [raise_gate $inst [expr {$target - $tolerance / 2}] $slice_tree] moved late
  if {$moved} {
    incr raised
    puts [format "balance_tree.tcl: %s moved up past %d delay buffers, its registers at %.1f ps" [$inst getName] $moved $late]
  }
}
puts "balance_tree.tcl: $raised late clock gates moved up"

# Late branches without a gate move up in the same way: a clock buffer fed by
# the tree builder's delay buffers moves up past them, earliest buffer first,
# while its latest group stays at or after the floor. The trim only delays early
# groups, and in run t34 the builder's nineteen delay buffers above the request
# arbiter's registers (clkbuf_region_7) left them 46 ps after the mean at
# placement and 84 ps after it routed, where hreq_ready missed hold by 41 ps.
# The first pass may move slice pins too (slice 1 stood 87 ps after the other
# slices in run t34); the target then follows the slices, and a second pass
# moves only branches without a slice, so that the target stays where it is.
proc tree_has_slices {tree} {
  lassign $tree registers slices children
  if {[llength $slices]} {
    return 1
  }
  foreach child $children {
    if {[tree_has_slices [lindex $child 1]]} {
      return 1
    }
  }
  return 0
}

proc raise_branches {floor slice_tree with_slices} {
  set block [ord::get_db_block]
  set nodes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *delaybuf_* $name] || [string match clock_trim_* $name]} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} continue
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} {
        lappend nodes [list [iterm_arrival $input] $name]
      }
    }
  }
  set raised 0
  foreach entry [lsort -real -index 0 $nodes] {
    set inst [$block findInst [lindex $entry 1]]
    if {$inst eq "NULL"} continue
    if {!$with_slices && [output_net $inst] ne "NULL" && [tree_has_slices [clock_tree [output_net $inst]]]} continue
    lassign [raise_gate $inst $floor $slice_tree] moved late
    if {$moved} {
      incr raised
      puts [format "balance_tree.tcl: %s moved up past %d delay buffers, its registers at %.1f ps" [$inst getName] $moved $late]
    }
  }
  return $raised
}

# A slice's clock pin that hangs directly on the builder's delay buffers moves
# up past them in the same way, while its registers stay at or after floor.
# In run t38 slice 2's pin sat below five of them (delaybuf_36 to 40) with no
# clock buffer between, so raise_branches, which moves buffers, left its
# registers 49 ps after the target (656.7 against 607.4 ps), and the flat hold
# into slice 2's retire inputs missed by 27.4 ps. The floor is the latest of
# the other slices' registers less half the tolerance, since the target then
# follows the slices: in run t39's tree stage a floor from the first target,
# which the late slice had raised, kept slice 2 at 628.0 ps against the
# others' 542.5 to 582.6 ps, one delay buffer of 40.4 ps from 587.6 ps.
proc raise_slice_pins {tolerance slice_tree} {
  set raised 0
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "wqf_slice"} {
      lappend slices $inst
    }
  }
  foreach inst $slices {
    set others {}
    foreach other $slices {
      if {$other ne $inst} {
        lappend others [expr {[iterm_arrival [$other findITerm clk]] + $slice_tree}]
      }
    }
    set floor [expr {[tcl::mathfunc::max {*}$others] - $tolerance / 2}]
    set pin [$inst findITerm clk]
    set moved 0
    while {1} {
      set late [expr {[iterm_arrival $pin] + $slice_tree}]
      set feed [$pin getNet]
      if {$feed eq "NULL"} {
        error "balance_tree.tcl: [$inst getName]/clk has no clock net"
      }
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} break
      set step [expr {[iterm_arrival [$driver findITerm Y]] - [iterm_arrival [$driver findITerm A]]}]
      if {$late - $step < $floor} break
      $pin disconnect
      $pin connect [[$driver findITerm A] getNet]
      if {[llength [$feed getITerms]] == 1} {
        remove_stage [$driver getName]
      }
      estimate_parasitics -placement
      incr moved
    }
    if {$moved} {
      incr raised
      puts [format "balance_tree.tcl: %s/clk moved up past %d delay buffers, its registers at %.1f ps" [$inst getName] \
        $moved [expr {[iterm_arrival $pin] + $slice_tree}]]
    }
  }
  return $raised
}

proc slice_target {slice_tree offset} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "wqf_slice"} {
      lappend times [expr {[iterm_arrival [$inst findITerm clk]] + $slice_tree}]
    }
  }
  puts "balance_tree.tcl: slice registers at [join [lmap time $times {format %.1f $time}] {, }] ps"
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $offset}]
}

set raised [raise_branches [expr {$target - $tolerance / 2}] $slice_tree 1]
puts "balance_tree.tcl: $raised late branches moved up, slices included"
set raised [raise_slice_pins $tolerance $slice_tree]
puts "balance_tree.tcl: $raised late slice pins moved up"
set target [slice_target $slice_tree $target_offset]
puts [format "balance_tree.tcl: target %.1f ps after the first pass" $target]
set raised [raise_branches [expr {$target - $tolerance / 2}] $slice_tree 0]
puts "balance_tree.tcl: $raised late branches without a slice moved up"

# The trim leaves the early gates' registers alone, so a raise above them can
# bring them further ahead than early_by (run t37's first tree stage: the
# completion input registers 53 ps before the mean). They are delayed to
# early_by before the target here.
set ::clock_trim_chains {}
foreach name $::clock_early_gates {
  set gate [$block findInst $name]
  set out [output_net $gate]
  if {$out eq "NULL"} continue
  # by the mean of its registers: in run t40's first tree stage one register
  # behind a far-sink buffer stood 56 ps after the other 511, and the latest
  # group put the bulk 89 ps before the target
  set late [register_mean [clock_tree $out]]
  if {$late eq ""} continue
  set count [expr {int(($target - $early_by - $late) / $::clock_trim_stage + 0.5)}]
  if {$count >= 1} {
    add_stages [list [clock_input $gate]] $count [$gate getLocation]
    estimate_parasitics -placement
  }
  puts [format "balance_tree.tcl: %s with %d stages ahead, its registers at %.1f ps on average, the latest group at %.1f ps (from %.1f ps)" $name \
    [expr {max($count, 0)}] [register_mean [clock_tree $out]] [group_below max [clock_tree $out] $slice_tree] $late]
}

for {set round 1} {$round <= 5} {incr round} {
  set tree [clock_tree $root]
  set earliest [group_below min $tree $slice_tree]
  set latest [group_below max $tree $slice_tree]
  puts [format "balance_tree.tcl: round %d, groups from %.1f to %.1f ps, target %.1f" $round $earliest $latest $target]
  if {$latest - $earliest <= $tolerance} break
  set given [give_back $tree $target $tolerance $slice_tree]
  if {$given} {
    estimate_parasitics -placement
    set tree [clock_tree $root]
  }
  set ::clock_trim_chains {}
  set added [trim $tree $target $slice_tree 0.0]
  if {$added + $given == 0} break
  detailed_placement
  estimate_parasitics -placement
  set removed [shorten_chains $tolerance]
  puts "balance_tree.tcl: $given stages given back, $added of $stage_cell added, $removed taken out again"
}
puts "balance_tree.tcl: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_trim_*]] stages in all"
global_connect
