# Scratch route of the nets left as regular nets in a DEF from
# scripts/route_held.py hold, where every other net's wiring is special and so
# a fixed obstacle. Read from DEF on purpose: a scratch session read from a
# database crashed in this use.
set_thread_count $::env(HELD_THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# A wire that the reader cannot take in (a zero-length segment, a via it does
# not know) is dropped with a warning only, and the router would then see a
# gap in a held net.
utl::teeStringBegin
read_def $::env(HELD_DEF)
set reader [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) ODB-\d+\].*$} $reader]
if {[llength $warnings]} {
  puts [join $warnings \n]
  error "route_held.tcl: [llength $warnings] warnings reading $::env(HELD_DEF)"
}

# layers as the top's route
source $::env(FASTROUTE_TCL)
global_route -verbose

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(HELD_DRC_REPORT)
write_def $::env(HELD_ROUTED_DEF)

# violations left
if {![file exists $::env(HELD_DRC_REPORT)]} {
  error "route_held.tcl: the router wrote no $::env(HELD_DRC_REPORT)"
}
set stream [open $::env(HELD_DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "route_held.tcl: $violations violations left ($::env(HELD_DRC_REPORT))"
if {$violations} {
  exit 1
}
