# Clock wire parasitics of the tree's estimates stay the platform's (51.4 ohm
# and 0.145 fF a micron). Run t41 built the tree on t40's routed layer mix
# (25.6 ohm and 0.175 fF) instead, on t40's placement: routed, the top's
# register groups then spread from -48 to +85 ps about their mean at SS
# (t40: -36 to +78), the request arbiter's entries and region 7 still the
# latest. The estimate's error is in single long nets, both ways, not in a
# scale of the RC: against the routed extraction the channel feeder's net
# below clkbuf_channel_0 read 15.8 fF estimated and 9.2 fF routed, region 7's
# feed below delaybuf_58 15.3 and 24.4 fF (runs/t41_top.rst).

# tag RAM clocks off the tree
# The clock pins of each tag RAM are taken off before the tree is built and hung
# on the register tree afterwards (post_cts.tcl), because the tree builder would
# balance them with the slices on its macro tree.
source $::env(FLOW_COMMON_DIR)/macro_clocks.tcl
detach_macro_clocks {fakeregfile_128x64} wclk

# the read clock joins its RAM's write clock after the tree is built
set ::wqf_read_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  [$inst findITerm rclk] disconnect
  lappend ::wqf_read_clocks [$inst getName]
}

# hold repair after the tree, with the platform's delay cells freed for it
# At 40% of new cells the repair stopped at -56 ps at FF with most endpoints on
# scan paths between the trimmed branches and the wire-bound ones, whose skew
# the trim, made at SS, leaves open at FF.
set ::hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# The repair may not lengthen a path whose setup margin it needs. Allowed to
# (run t8 and on), it put a 120 ps delay cell on the WQE credit's enable, which
# missed setup by 200 ps at global routing (run t22); the routed hold repair
# (hold_eco.tcl) takes up what is left.
set ::hold_repair_args {-max_buffer_percent 80}

# scan chains in clock-gate order (scan_reorder.tcl)
source $::env(FLOW_COMMON_DIR)/scan_reorder.tcl
scan_reorder 32 4 $::env(REPORTS_DIR)/scan_reorder.txt

# regional roots of the register tree (clock_regions.tcl)
source [file join [file dirname [info script]] clock_regions.tcl]
clock_regions clk 12 BUFx12f_ASAP7_75t_L
clock_channel_feeders clk {u_slice0 u_slice1 u_slice2} BUFx12f_ASAP7_75t_L
