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

# Boxes where the real database's checker found a marker on an earlier
# round's wire, one "layer x0 y0 x1 y1" (DEF units) a line. The router here
# does not hold new wires to the corner and end-of-line rules against held
# special wiring (run t44), so those places are kept free of new wires.
set blockages 0
if {[info exists ::env(HELD_BLOCKAGES)] && $::env(HELD_BLOCKAGES) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $::env(HELD_BLOCKAGES)]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> name x0 y0 x1 y1]} {
      error "route_held.tcl: $::env(HELD_BLOCKAGES): not read: $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "route_held.tcl: $::env(HELD_BLOCKAGES): no layer $name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr blockages
  }
  close $stream
}
puts "route_held.tcl: $blockages blockages where earlier wires met a held wire"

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
