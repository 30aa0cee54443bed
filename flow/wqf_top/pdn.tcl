# supplies
# The slices sit on the switched rail VDDS; VSS is shared with the top.
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "wqf_slice" ? [$inst getName] : [continue]}}]
if {[llength $slices] != 4} {
  error "pdn.tcl: expected four wqf_slice instances, found [llength $slices]"
}
foreach net {VDD VDDS VSS} {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  }
}
# the first rule that matches a pin wins; the pattern holds the name's words so that escaped brackets match too
foreach slice $slices {
  add_global_connection -net VDDS -inst_pattern "^[join [regexp -all -inline {\w+} $slice] .*]\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach slice $slices {
  set supply [[[$block findInst $slice] findITerm VDD] getNet]
  if {$supply eq "NULL" || [$supply getName] ne "VDDS"} {
    error "pdn.tcl: $slice VDD is not on VDDS"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# standard cell grid and the top mesh
# M8 and M9 straps of every grid share one pitch (floorplan.mk). The M9 straps
# share one lattice too, so that the top's M9 VSS straps continue the slices'
# across each channel, and the top's M8 lattice puts a VDD strap in the middle
# of the channel beside slice 3.
set pitch $::env(WQF_POWER_PITCH)
set slice_offset $::env(WQF_SLICE_STRAP_OFFSET)
set top_offset $::env(WQF_TOP_M9_OFFSET)
set mesh_width 1.6
set mesh_spacing [expr {$pitch / 2 - $mesh_width}]
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
# M7 is the top's highest signal layer: its straps take 2 x 0.544 um in every 21.6 um (5%)
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $::env(WQF_TOP_M8_OFFSET) -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $top_offset -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default via arrays break the deck's cut spacing above M5
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: the top lands on each slice's M6 grid through M7 and M8
define_pdn_grid -name slice -macro -cells wqf_slice -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0 -nets {VDDS VSS}
add_pdn_stripe -grid slice -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $slice_offset -nets {VDDS VSS}
add_pdn_stripe -grid slice -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $slice_offset -nets {VDDS VSS}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# tag RAMs: 44 supply pins of each net across the RAM on M4
# The RAM is 8.4 um wide, so the top's M5 straps at 5.4 um cross it once or
# twice, and its current ran along one 0.12 um strap: 22 mV of static drop at
# the RAM in run t21, against 14 mV elsewhere. Its own M5 straps every 1.08 um
# join each pin seven times, and the top's M6 straps over it.
define_pdn_grid -name tag_ram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid tag_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid tag_ram -layers {M4 M5}
add_pdn_connect -grid tag_ram -layers {M5 M6}
