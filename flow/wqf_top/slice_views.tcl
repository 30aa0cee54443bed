# Timing view of the slice at one corner, and its abstract, from the slice's
# database. One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output. The slice's constraints are read with
# ::slice_timing_view set, which leaves out set_driving_cell, because
# write_timing_model would count the driving cell into every arc.
set corner $::env(WQF_VIEW_CORNER)
set platform $::env(WQF_SLICE_PLATFORM)
set views $::env(WQF_SLICE_VIEWS)
set flavour [dict get {slow SS fast FF typ TT} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The first Liberty read sets the session's units, which write_timing_model
# uses: the cells' (ps and fF) come first, as in the flow, not the SRAMs' (ns and pF).
# The releases are the flow's, since the kit ships a second SIMPLE release at FF.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_${release}.lib*]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(WQF_SLICE_DB)

# A constraints file written by the flow has no switch, so its driving cells
# are taken out line by line instead.
set constraints [open $::env(WQF_SLICE_SDC)]
set text [read $constraints]
close $constraints
if {[string match {*slice_timing_view*} $text]} {
  set ::slice_timing_view 1
  read_sdc $::env(WQF_SLICE_SDC)
} else {
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}]
  set plain [file join $views views_$corner.sdc]
  set out [open $plain w]
  puts $out [join $lines \n]
  close $out
  puts "slice_views.tcl: $::env(WQF_SLICE_SDC) has no ::slice_timing_view switch, so its set_driving_cell lines are left out"
  read_sdc $plain
}

# parasitics: extracted where the slice is routed, estimated from placement before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/wqf_slice_$corner.spef
  read_spef $views/wqf_slice_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Once the tree is built, the view's clock-to-output and its clock tree path
# carry it; before, the clock stays ideal, as the placed slice was timed.
set built [expr {$routed || [llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
report_clock_skew
write_timing_model -library_name wqf_slice_$corner $views/wqf_slice_$corner.lib

# slew limit at the slice's pins
# write_timing_model gives the pins no transition limit, and its setup and hold
# values are scalars taken at the sharp edge that the constraints leave without
# a driving cell. The top therefore neither repaired nor judged the slew at the
# slice's inputs: on run t34, cfg_chunk_cap[0] reached slice 0 with 1,150 ps of
# slew at SS, and flat timing read 150 ps less setup slack there than the view.
# The view takes the kit's limit, which the slice's port buffers have.
set kit [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib*]
set stream [open $kit rb]
set data [read $stream]
close $stream
if {[string match *.gz $kit]} {
  set data [zlib gunzip $data]
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $data -> limit]} {
  error "slice_views.tcl: no default_max_transition in $kit"
}
set stream [open $views/wqf_slice_$corner.lib]
set view [read $stream]
close $stream
set count [regsub -all {(\n(\s*)direction : input;)} $view "\\1\n\\2max_transition : $limit;" view]
if {$count == 0} {
  error "slice_views.tcl: no input pin in the $corner view"
}
set stream [open $views/wqf_slice_$corner.lib w]
puts -nonewline $stream $view
close $stream
puts "slice_views.tcl: $corner view limits slew to $limit at $count input pins and buses"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wqf_slice.lef
}
puts "slice_views.tcl: $corner view from [expr {$routed ? {extracted} : {estimated}}] parasitics, [expr {$built ? {propagated} : {ideal}}] clock"
