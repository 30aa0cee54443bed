# Clock sinks far from their driver get a buffer of their own.
# A small gated group spread by placement gets a shallow tree from the tree
# builder, which may hang a register far from the rest of its group on an upper
# net: in run s11, u_ctx/op_entry[0] sat 60 um from the BUFx12f that drove it and
# six registers beside that buffer, and the 25 fF of wire gave 133 ps of clock
# slew at TT on the far register and 83 ps on the near ones (limit 60). The
# leaves are clustered within 30 um, so a register over $limit um (Manhattan)
# from its driver is far; far registers within $limit / 3 um of each other
# share one buffer, placed at their middle. Clock buffers and gates on a long
# branch of the tree are left as built: a buffer ahead of them would delay their
# whole group (the first trial of run s12 buffered 30 sinks, most of them the
# tree's own buffers on its upper nets).
# With at = middle the buffer stands halfway between the driver and the
# group's middle instead, so that neither the driver's net nor the buffer's
# carries the whole wire: in run t38 the top's clock_far_1 stood at its
# register 93 um from the leaf buffer, and rst_wqe_merge_n, tapped from that
# wire 44 um from the driver, read 68.4 ps of clock slew at TT.
proc clock_far_sinks { limit master {at group} } {
  if { $at ni {group middle} } {
    error "clock_far_sinks: at must be group or middle, not $at"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  if { $buffer_master == "NULL" } {
    error "clock_far_sinks: no master $master"
  }
  set reach [expr { $limit * $dbu }]
  set near [expr { $limit * $dbu / 3.0 }]
  set inserted 0
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far [list $iterm $x $y]
      }
    }
    # far sinks, in groups of neighbours
    while { [llength $far] > 0 } {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if { abs($x - $fx) + abs($y - $fy) <= $near } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sx 0
      set sy 0
      foreach entry $group {
        lassign $entry iterm x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set n [llength $group]
      set new_net [odb::dbNet_create $block "clock_far_net_$inserted"]
      $new_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master "clock_far_$inserted"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      set bx [expr { round($sx / double($n)) }]
      set by [expr { round($sy / double($n)) }]
      if { $at eq "middle" } {
        set bx [expr { round(($bx + $dx) / 2.0) }]
        set by [expr { round(($by + $dy) / 2.0) }]
      }
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      puts "clock_far_sinks: [$net getName]: $n sinks from [format %.1f [expr { (abs($fx - $dx) + abs($fy - $dy)) / double($dbu) }]] um behind clock_far_$inserted"
      incr inserted
    }
  }
  if { $inserted > 0 } {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_far_sinks: $inserted buffers ahead of far clock sinks"
  return $inserted
}
