# The tree builder balances each clock gate's own subtree but not the gated
# registers against the free ones, which it left up to 58 ps early at the slow
# corner. That skew fails port registers against the mean arrival and adds
# hold repair between neighbouring scan flops, so each gate's clock input is
# delayed by a chain of buffers until its registers' mean arrival meets that of
# the free registers, and a gate whose registers come late is first clocked
# from a level nearer the root.

proc balance_gate_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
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
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# mean late arrival of the registers behind each gate, and of the free ones
proc balance_gate_arrivals { } {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set gate [balance_gate_of [$inst findITerm CLK]]
    set key [expr { $gate == "" ? "" : [$gate getName] }]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if { [dict exists $sums $key] } {
      lassign [dict get $sums $key] total count
      dict set sums $key [list [expr { $total + $arrival }] [expr { $count + 1 }]]
    } else {
      dict set sums $key [list $arrival 1]
    }
  }
  set means [dict create]
  dict for {key entry} $sums {
    lassign $entry total count
    dict set means $key [expr { $total / $count }]
  }
  return $means
}

# A gate whose registers come late takes its clock from the net above its
# driving buffer, a tree level nearer the root, while it stays late by over
# $late_limit ps. Run s11's completion gate drove its registers 46 ps after
# the free ones on placement estimates, and its port registers stood 78 ps from
# the mean arrival at sign-off, at SS.
proc balance_raise_late_gates { late_limit } {
  set block [ord::get_db_block]
  set raised 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set means [balance_gate_arrivals]
    set target [dict get $means ""]
    set moved 0
    dict for {name mean} $means {
      if { $name == "" || $mean - $target <= $late_limit } {
        continue
      }
      set gate [$block findInst $name]
      set clock [$gate findITerm CLK]
      set driver "NULL"
      foreach candidate [[$clock getNet] getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "NULL" } {
        continue
      }
      set buffer [$driver getInst]
      if { ![string match BUF* [[$buffer getMaster] getName]] } {
        puts "balance_gates: $name is late by [format %.1f [expr {$mean - $target}]] and driven by [[$buffer getMaster] getName], left"
        continue
      }
      set above [[$buffer findITerm A] getNet]
      if { $above == "NULL" || [$above getSigType] ne "CLOCK" } {
        continue
      }
      $clock disconnect
      $clock connect $above
      # a buffer left without loads goes
      set below [[$buffer findITerm Y] getNet]
      if { [llength [$below getITerms]] == 1 && [llength [$below getBTerms]] == 0 } {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
      }
      puts "balance_gates: $name late by [format %.1f [expr {$mean - $target}]], clocked from [$above getName] above [$buffer getName]"
      incr moved
      incr raised
    }
    if { $moved == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $raised
}

proc balance_clock_gates { master } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if { $buffer_master == "NULL" } {
    error "balance_gates: no master $master"
  }
  set inserted 0
  set raised [balance_raise_late_gates 20.0]
  puts "balance_gates: $raised gate inputs raised a level"

  # The first pass delays the earliest gate alone, which gives one buffer's
  # delay. Each later pass adds a buffer wherever a gate is still early by over
  # half of that.
  set step 0
  for { set pass 0 } { $pass < 6 } { incr pass } {
    set means [balance_gate_arrivals]
    if { ![dict exists $means ""] } {
      error "balance_gates: no register outside a clock gate"
    }
    set target [dict get $means ""]
    if { !($target > 0.0 && $target < 1e6) } {
      error "balance_gates: free registers have no clock arrival ($target)"
    }
    set early {}
    dict for {name mean} $means {
      if { $name != "" } {
        lappend early [list $name [expr { $target - $mean }]]
      }
    }
    set early [lsort -real -decreasing -index 1 $early]
    if { $step == 0 } {
      set early [lrange $early 0 0]
    }
    set added 0
    foreach entry $early {
      lassign $entry name late_by
      if { $late_by < max($step / 2.0, 5.0) } {
        continue
      }
      set gate [$block findInst $name]
      set clock [$gate findITerm CLK]
      set feed [$clock getNet]
      set net [odb::dbNet_create $block "gate_delay_net_$inserted"]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master "gate_delay_$inserted"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock disconnect
      $clock connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr added
    }
    puts "balance_gates: pass $pass, free registers at [format %.1f $target], $added buffers added"
    if { $added == 0 } {
      break
    }
    global_connect
    estimate_parasitics -placement
    if { $step == 0 } {
      set step [expr { [get_property [get_pins gate_delay_0/Y] arrival_max_rise]
                       - [get_property [get_pins gate_delay_0/A] arrival_max_rise] }]
      puts "balance_gates: one buffer delays the gates by [format %.1f $step]"
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [balance_gate_arrivals]
  set target [dict get $means ""]
  dict for {name mean} $means {
    if { $name != "" && abs($mean - $target) > 10.0 } {
      puts "balance_gates: $name registers at [format %.1f $mean], free ones at [format %.1f $target]"
    }
  }
  puts "balance_gates: $inserted buffers ahead of clock gates"
}
