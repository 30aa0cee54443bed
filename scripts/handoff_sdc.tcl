# Constraints of one mode as plain SDC, in a session that loads one corner
# only, since the reference registers of the port budgets follow that corner.
set mode $::env(WQF_HANDOFF_MODE)
set corner $::env(WQF_HANDOFF_CORNER)
set flavour [dict get {slow SS typ TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_${release}.lib*]
  }
  read_liberty $::env(WQF_HANDOFF_SEQ)/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
}
foreach macro $::env(WQF_HANDOFF_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set views {}
if {[info exists ::env(WQF_HANDOFF_SLICE_LIB)]} {
  read_liberty $::env(WQF_HANDOFF_SLICE_LIB)
  lappend views [file tail $::env(WQF_HANDOFF_SLICE_LIB)]
}
read_db $::env(WQF_HANDOFF_DB)
read_spef $::env(WQF_HANDOFF_SPEF)
lappend views [file tail $::env(WQF_HANDOFF_SPEF)]

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(WQF_HANDOFF_SDC)

# The first line names the mode and corner, which the read-back check matches
# against the file name to catch a file written at another corner.
set out $::env(WQF_HANDOFF_OUT)
write_sdc -no_timestamp $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set stream [open $out w]
puts $stream "# $mode at $corner: $flavour cells, [join $views {, }]"
puts -nonewline $stream $text
close $stream
puts "handoff_sdc.tcl: $::env(WQF_HANDOFF_SDC) in $mode at $corner written as $out"
