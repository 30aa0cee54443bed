# Timing view of the slice at one corner, and its abstract, from the slice's
# database. One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output. The slice's constraints are read without
# set_driving_cell, which write_timing_model would count into every arc.
set corner $::env(WQF_VIEW_CORNER)
set platform $::env(WQF_SLICE_PLATFORM)
set flavour [dict get {slow SS fast FF typ TT} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The first Liberty read sets the session's units, which write_timing_model
# uses: the cells' (ps and fF) come first, as in the flow, not the SRAMs' (ns and pF).
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(WQF_SLICE_DB)

set constraints [open $::env(WQF_SLICE_SDC)]
set lines [split [read $constraints] \n]
close $constraints
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] == [llength $lines]} {
  puts "slice_views.tcl: no set_driving_cell in $::env(WQF_SLICE_SDC)"
}
set plain [file join $::env(WQF_SLICE_VIEWS) views_$corner.sdc]
set out [open $plain w]
puts $out [join $kept \n]
close $out
read_sdc $plain

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wqf_slice_$corner $::env(WQF_SLICE_VIEWS)/wqf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(WQF_SLICE_VIEWS)/wqf_slice.lef
}
