# The slice is a black box here, and slang gives its instances every parameter
# and localparam of the slice's RTL, which the Liberty view lacks. The top never
# overrides one, so all are taken off.
set source [open $::env(PROJECT_ROOT)/rtl/wqf_slice.sv]
set text [read $source]
close $source
foreach {match name} [regexp -all -inline {(?:parameter|localparam)\s+(?:int\s+|logic\s+|bit\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=} $text] {
  setparam -unset $name t:wqf_slice
}
