# Placed timing at one corner and mode, with the placement's wire estimate:
# worst slack, total negative slack, and the worst endpoints by start and end unit.
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(WQF_CORNER)] ? $::env(WQF_CORNER) : "slow"}]
set flavour [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavour}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(WQF_SLICE_VIEWS)/wqf_slice_$corner.lib
read_db $::env(WQF_TRIAGE_DB)
read_sdc $::env(WQF_TRIAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# worst endpoints, by unit pair
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[lindex [split $start /] 0] -> [lindex [split $end /] 0]"
  set slack [get_property $path slack]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack $start $end 0]
  }
  lassign [dict get $pairs $key] worst first last count
  if {$slack < $worst} {
    set worst $slack
    set first $start
    set last $end
  }
  dict set pairs $key [list $worst $first $last [expr {$count + 1}]]
}
puts "worst failing endpoints by unit pair (slack ps, count, worst start and end):"
foreach {key value} $pairs {
  lassign $value slack start end count
  puts [format "%-40s %8.1f %5d  %s -> %s" $key $slack $count $start $end]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
