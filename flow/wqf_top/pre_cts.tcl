# Clock wire parasitics of the tree's estimates
# The platform's setRC.tcl estimates clock wires at 51.4 ohm and 0.145 fF a
# micron. Routed, run t40's clock nets of 20 um and more (12,210 of its
# 22,711 um of clock wire) ran 13 to 27% on M2 and M3 and the rest on M4 and
# M5: 25.6 ohm and 0.175 fF a micron on the platform's layer values (nets
# over 60 um: 21.5 and 0.178). The tree builder and the trim (balance_tree.tcl)
# balanced wire-bound branches against chains of delay buffers on the
# platform's figure, about twice the routed RC, so that routed the wire-bound
# branches came early and the chains late: at SS on sign-off's parasitics the
# request arbiter's port register req_credit[0], behind 13 delay buffers in
# region 7, stood 77 ps after the mean arrival and the arbiter's entries 57 to
# 68 ps after it, while other groups stood up to 37 ps before it.
# The tree is built and trimmed on the routed mix instead.
set_wire_rc -clock -resistance 0.0256 -capacitance 0.1748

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
