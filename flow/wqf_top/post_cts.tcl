# The completion inputs' registers sit behind one clock gate; they are brought a
# little before the rest (balance_tree.tcl), which run t14's tree had put 33 ps
# after the mean at FF, so that 512 inputs missed hold by up to 95 ps.
set ::clock_early_gates {u_cpl_router/u_input_gate/u_icg}

# Registers far from their leaf buffer get a buffer of their own before the
# trim, which then levels them with the rest. In run t34 the slice reset
# registers slice_rst_n[0] and [1] hung 91 and 111 um from their leaves' BUFx8
# in the left band, and the wire gave 144 ps of clock slew at TT (limit 60).
# The limit is the slice's (45 um, leaves clustered within 30 um). The buffer
# stands halfway to its registers (run t38: rst_wqe_merge_n read 68.4 ps on
# the wire to a far buffer placed at its register).
source $::env(FLOW_COMMON_DIR)/clock_far_sinks.tcl
clock_far_sinks 45 BUFx8_ASAP7_75t_L middle
source [file join [file dirname [info script]] balance_tree.tcl]

# tag RAM clocks on the register tree
# Each RAM's write clock gets a buffer of its own beside the nearest leaf, and its
# read clock, which sits on the same edge, shares that buffer.
source $::env(FLOW_COMMON_DIR)/macro_clocks.tcl
attach_macro_clocks
set block [ord::get_db_block]
foreach name $::wqf_read_clocks {
  set inst [$block findInst $name]
  set feed [[$inst findITerm wclk] getNet]
  if {$feed eq "NULL"} {
    error "post_cts.tcl: $name/wclk is not on the tree"
  }
  [$inst findITerm rclk] connect $feed
  puts "post_cts.tcl: $name/rclk on [$feed getName]"
}

# The clamps were fixed beside their pins for global placement. Repair may
# resize them, so detailed placement must be free to move them a little.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Hold repair with the platform's delay cells alone. With buffers allowed too,
# the repair took BUFx2, about 12 ps a cell at FF, and put some fifteen on each
# completion input beside their pins, where global routing then overflowed
# (runs t13 to t15).
rename repair_timing_helper wqf_repair_timing_helper
proc repair_timing_helper {args} {
  if {"-hold" ni $args} {
    return [wqf_repair_timing_helper {*}$args]
  }
  set buffers [get_lib_cells {*/BUFx*_ASAP7_75t_*}]
  set_dont_use $buffers
  set closed [hold_closed_nets]
  foreach net $closed {
    $net setDoNotTouch 1
  }
  puts "post_cts.tcl: [llength $closed] nets closed to hold repair"
  wqf_repair_timing_helper {*}$args
  foreach net $closed {
    $net setDoNotTouch 0
  }
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold cells after the fan-out of wide nets
# wqe_ready has 550 ps of its cycle outside and drives the enable of all 520
# output register bits, while its shortest paths, to wqe_valid and the credit
# and grant registers, missed hold at FF. The repair put its cells on the port's
# own net, ahead of the fan-out, and so on every path: setup then missed by 116
# to 129 ps on all 508 data bits (runs t14, t15). Closed to the port's net and
# its buffer's, it put a 107 ps cell after the first gate, still ahead of the
# data bits (-85 ps, run t16). Likewise two delay cells on the core reset
# synchronizer's output, ahead of all its loads, left the WQE credit registers
# at -91 ps. The nets within three cells of these drivers are closed to hold
# repair, which then puts its cells on the branches that miss hold. They stay
# open to setup repair, which stops on a closed net (ODB-0372).
proc close_cone {net levels} {
  set closed {}
  set front [list $net]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      if {[$current getSigType] ne "SIGNAL" || [$current getName] in $closed} continue
      lappend closed [$current getName]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $closed
}
# the nets closed to hold repair, found afresh before each pass
proc hold_closed_nets {} {
  set block [ord::get_db_block]
  set reset_sync [$block findInst {u_core_reset_sync/rst_out_n$_DFF_PN0_}]
  if {$reset_sync eq "NULL"} {
    error "post_cts.tcl: no core reset synchronizer output register"
  }
  set names [close_cone [[$block findBTerm wqe_ready] getNet] 3]
  lappend names {*}[close_cone [[$reset_sync findITerm QN] getNet] 3]
  return [lmap name $names {$block findNet $name}]
}

source $::env(FLOW_COMMON_DIR)/post_cts.tcl

# a second hold pass
# One pass left -78 ps at FF on scan paths between the trimmed branches and the
# register tree (run t12); a second pass on the first one's result met hold in
# a trial on run t11's tree.
unset_dont_use $::hold_delay_cells
repair_timing_helper -hold {*}$::hold_repair_args
set_dont_use $::hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

