# The tree builder gives macros a tree of their own, balanced apart from the
# registers that feed them. Their clock pins are therefore taken off the clock
# net before the tree is built, and each is then driven by a buffer of its own
# beside the pin, fed from the input of the nearest leaf buffer of the register
# tree.

proc macro_clock_is_register { iterm } {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]
}

proc macro_clock_is_buffer { inst } {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc macro_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc macro_clock_distance { inst x y } {
  set box [$inst getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 - $x }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 - $y }]
  return [expr { abs($dx) + abs($dy) }]
}

proc detach_macro_clocks { masters pin } {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "macro_clocks: [$inst getName] has no connected pin $pin"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
  if { [llength $::macro_clock_pins] == 0 } {
    error "macro_clocks: no instance of $masters"
  }
  puts "macro_clocks: [llength $::macro_clock_pins] macro clock pins taken off the clock"
}

# leaf buffers below a net: buffers that drive register clock pins
proc macro_clock_leaves { net } {
  set leaves {}
  set trims {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set driver [macro_clock_driver $current]
    set drives_registers 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [macro_clock_is_register $iterm] } {
        set drives_registers 1
      } elseif { [macro_clock_is_buffer $inst] } {
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    # A trim stage of the top's tree (balance_tree.tcl, a BUFx4) is a leaf
    # only where no other is: the macro's buffer takes its leaf's master, and
    # in run t40 one beside clock_trim_203 was a BUFx4 whose tag RAM clock
    # pins read 82.0 ps of slew at TT (limit 60).
    if { $drives_registers && $driver != "NULL" && [macro_clock_is_buffer [$driver getInst]] } {
      if { [string match clock_trim_* [[$driver getInst] getName]] } {
        lappend trims [$driver getInst]
      } else {
        lappend leaves [$driver getInst]
      }
    }
  }
  return [expr { [llength $leaves] ? $leaves : $trims }]
}

proc attach_macro_clocks { } {
  if { ![info exists ::macro_clock_pins] } {
    return
  }
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 2.5]
  foreach entry $::macro_clock_pins {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    set leaves [macro_clock_leaves $net]
    if { [llength $leaves] == 0 } {
      error "macro_clocks: no register leaf below $net_name for $name"
    }

    # nearest leaf buffer
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set leaf [lindex $leaves 0]
    foreach candidate $leaves {
      if { [macro_clock_distance $candidate $x $y] < [macro_clock_distance $leaf $x $y] } {
        set leaf $candidate
      }
    }

    # feed from the leaf's input, or from levels above it
    # An SRAM asks 50 ps of hold at every corner on each input. Clocked a level
    # or two ahead of the registers that launch into it, it needs fewer delay
    # cells on its inputs, and its read paths gain what its input paths lose.
    set source [[$leaf findITerm A] getNet]
    set levels [expr {[info exists ::macro_clock_levels_up] ? $::macro_clock_levels_up : 0}]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [macro_clock_driver $source]
      if { $driver == "NULL" || ![macro_clock_is_buffer [$driver getInst]] } {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }

    # own buffer just outside the macro, level with the pin
    set master [$leaf getMaster]
    set buffer [odb::dbInst_create $block $master "macro_clkbuf_[regsub -all {\W+} $name _]"]
    set feed [odb::dbNet_create $block "macro_clk_[regsub -all {\W+} $name _]"]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $feed
    $iterm connect $feed
    set box [$inst getBBox]
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set place_x [expr { [$box xMin] - $halo - [$master getWidth] }]
    } else {
      set place_x [expr { [$box xMax] + $halo }]
    }
    $buffer setLocation $place_x [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    puts "macro_clocks: $name/$pin on [$buffer getName] beside leaf [$leaf getName], fed from [$source getName]"
  }
  global_connect
  detailed_placement
  unset ::macro_clock_pins
}
