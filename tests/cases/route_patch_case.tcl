# The route patch check on a patch file: reads the routed top named by
# WQF_CASE_ODB, applies WQF_CASE_PATCH with flow/common/route_patch.tcl and
# prints the markers that the router's checker finds on the patched nets.
# Exits 1 when there are any (make route-patch-case expects that for
# tests/cases/route_patch_t42_spacing.txt, and 0 markers for the stage's patch).
read_db $::env(WQF_CASE_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. flow common route_patch.tcl]
set nets [route_patch_apply $::env(WQF_CASE_PATCH)]
set markers [route_patch_check $nets $::env(WQF_CASE_REPORT)]
puts "route_patch_case: $markers markers on [join $nets {, }]"
if {$markers} {
  exit 1
}
