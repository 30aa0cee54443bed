# Setup, slew and hold repair on the routed database by threshold-voltage swap only.
# A cell of one Vt has the same outline and pins in every other Vt of the kit,
# so a swap needs no new placement or routing, only a new final report and GDS.
# Cells on paths that miss setup (plus a margin) go to the SLVT flavour; a swap
# whose cell lies on a path that then misses hold (plus a margin) is undone.
# Cells on paths that miss hold go to a slower flavour where setup leaves room.
# Runs in the flow's environment on a variant whose results folder holds
# 6_eco_in.odb and .sdc, and writes 6_1_fill.odb and .sdc there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}

set setup_margin [expr {[info exists ::env(VT_SWAP_SETUP_MARGIN)] ? $::env(VT_SWAP_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(VT_SWAP_HOLD_MARGIN)] ? $::env(VT_SWAP_HOLD_MARGIN) : 3}]
set db [ord::get_db]
set block [ord::get_db_block]

proc report_state {label} {
  puts "vt_swap.tcl: $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
report_state "before"

# the twin of a master in another flavour (R, L or SL), if it has the same
# outline and pin boxes
proc flavour_twin {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem own]} {
    return ""
  }
  if {$own eq $flavour} {
    return ""
  }
  set twin [$::db findMaster "${stem}$flavour"]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set a [$mterm getBBox]
    set b [$other getBBox]
    if {[$a xMin] != [$b xMin] || [$a yMin] != [$b yMin] || [$a xMax] != [$b xMax] || [$a yMax] != [$b yMax]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */[$twin getName]] eq ""} {
    return ""
  }
  return [$twin getName]
}

# the SLVT twin of an RVT or LVT master
proc faster_twin {master} {
  if {[regexp {_SL$} [$master getName]]} {
    return ""
  }
  return [flavour_twin $master SL]
}

# the next slower twin: SLVT to LVT, LVT to RVT
proc slower_twin {master} {
  set name [$master getName]
  if {[regexp {_SL$} $name]} {
    return [flavour_twin $master L]
  }
  if {[regexp {_L$} $name]} {
    return [flavour_twin $master R]
  }
  return ""
}

# instances on paths whose slack is below the limit
proc path_instances {delay limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne ""} {
        dict set found [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $found]
}

# The clock tree keeps its cells: a faster clock buffer on a setup path's
# launch branch moves every register behind it, which no hold check of the
# swapped paths sees.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# instances on those paths and every other instance on the paths' nets
proc path_neighbours {delay limit} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach other [get_pins -quiet -of_objects $net] {
        set inst [$other instance]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set found [get_full_name $inst] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# named cells to their SLVT twins, where they have one and may change
proc swap_to_slvt {names swapped_name held_name} {
  upvar 1 $swapped_name swapped $held_name held
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    if {[dict exists $swapped $name] || [dict exists $held $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
    set twin [faster_twin [$inst getMaster]]
    if {$twin eq ""} continue
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell $name $twin
    incr count
  }
  return $count
}

# Swaps on paths that now come too close to a hold miss, and beside them, are
# undone: a swapped cell changes the load on the nets that it reads, and in run
# s11 hold went from +1.1 to -4.9 ps on a path with no swapped cell on it.
# Changed cells on or beside paths of the given kind (min or max) within the
# margin take their master back and are kept out of later changes.
proc undo_near {delay margin changed_name kept_name} {
  upvar 1 $changed_name changed $kept_name kept
  set undone 0
  foreach name [path_neighbours $delay $margin] {
    if {![dict exists $changed $name]} continue
    replace_cell $name [dict get $changed $name]
    dict unset changed $name
    dict set kept $name 1
    incr undone
  }
  return $undone
}
proc undo_near_hold {margin swapped_name held_name} {
  upvar 1 $swapped_name swapped $held_name held
  return [undo_near min $margin swapped held]
}

# swapped instance -> its master before; cells undone for hold stay undone
set swapped [dict create]
set held [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set count [swap_to_slvt [path_instances max $setup_margin] swapped held]
  set undone [undo_near_hold $hold_margin swapped held]
  puts "vt_swap.tcl: pass $pass, $count cells to SLVT, $undone undone for hold"
  report_worst_slack -max
  if {$count == 0} break
}
# Slew: the driver of each pin over its slew limit goes to SLVT too, which
# moves no pin either. On run t34's routed top, 28 pins stood over the limit
# at SS (worst 387 ps against 320); a probe on its sign-off parasitics brought
# 23 of them under it by their drivers' swap alone (register file broadcast
# inverters, clamp gates, arbiter and merge registers). Swaps near a hold miss
# are undone as above.
proc slew_violator_pins {} {
  set file [file join $::env(RESULTS_DIR) 6_vt_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_pins [slew_violator_pins]
puts "vt_swap.tcl: [llength $slew_pins] pins over their slew limit"
set drivers {}
foreach pin_name $slew_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "vt_swap.tcl: slew report names $pin_name, which is no instance pin"
  }
  if {[$iterm isOutputSignal]} {
    lappend drivers [[$iterm getInst] getName]
  } elseif {[$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getName]
      }
    }
  }
}
set count [swap_to_slvt [lsort -unique $drivers] swapped held]
set undone [undo_near_hold $hold_margin swapped held]
puts "vt_swap.tcl: slew, $count drivers to SLVT, $undone undone for hold, [llength [slew_violator_pins]] pins over their slew limit after"

# Hold: cells on paths that miss hold go to their next slower flavour, which
# moves no pin either. The routed top's last misses are short scan and port
# paths (run t40: 5 to 7 endpoints, -14.9 ps at worst at sign-off, a register's
# QN straight into the next one's SI), where the routed delay-cell repair
# (hold_eco.tcl) took 25 minutes a router pass over the whole top and began at
# 569 violations (probe t40h). A cell is slowed only while every path through
# it keeps the setup margin; slowed cells on paths that then come within the
# setup margin are restored and kept as they were.
proc setup_room {name} {
  set worst ""
  foreach pin [get_pins -quiet [get_full_name [get_cells $name]]/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_fix_margin [expr {[info exists ::env(VT_SWAP_HOLD_FIX_MARGIN)] ? $::env(VT_SWAP_HOLD_FIX_MARGIN) : $hold_margin}]
set slowed [dict create]
set kept [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set count 0
  foreach name [path_instances min $hold_fix_margin] {
    if {[dict exists $kept $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
    set twin [slower_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set room [setup_room $name]
    if {$room eq "" || $room < $setup_margin + 20.0} continue
    if {![dict exists $slowed $name]} {
      dict set slowed $name [[$inst getMaster] getName]
    }
    replace_cell $name $twin
    incr count
  }
  set restored [undo_near max $setup_margin slowed kept]
  puts "vt_swap.tcl: hold pass $pass, $count cells slowed, $restored restored for setup"
  report_worst_slack -min
  report_worst_slack -max
  if {$count == 0} break
}
puts "vt_swap.tcl: [dict size $slowed] cells slowed for hold in all"
# every changed cell, with its first master, goes onto the fresh copy below
dict for {name master} $slowed {
  if {![dict exists $swapped $name]} {
    dict set swapped $name $master
  }
}

puts "vt_swap.tcl: [dict size $swapped] cells changed flavour in all"
set report [open $::env(REPORTS_DIR)/6_vt_swap.txt w]
dict for {name master} $swapped {
  puts $report "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $report
report_state "after"

# The swaps go onto a fresh copy of the routed database: extraction put this
# session's wires into its own order and dropped the router's patches, which
# lost 16,761 V1 enclosures in the slice's GDS (first trial of this stage).
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/6_eco_in.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swapped {
  set inst [$fresh_block findInst $name]
  set twin [$fresh findMaster [[[$block findInst $name] getMaster] getName]]
  if {$inst eq "NULL" || $twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "vt_swap.tcl: $name could not take [[[$block findInst $name] getMaster] getName]"
  }
}
odb::write_db $fresh $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
