# Strap pieces too short to draw, taken out of the grid after pdngen
# A grid's strap that pdngen cuts at a block keeps the piece between the
# block's edge and the core's edge. Above slice 0 that strip is 90 nm high
# (slice top 594.720 um, core top 594.810 um), and each VSS strap of the top
# grid on M7 leaves a piece 27 nm high there, with an M7-M8 via of the same
# height on it: M7 may not bend and must be 44 nm high, so each such piece
# breaks both rules, and it joins nothing but the M8 strap above it. A piece
# whose length along its layer's direction is less than its width across
# it, or whose smaller side is under the layer's minimum width, is taken out
# here, with every via of its net that stands on it. Cell rails and pdngen's
# via fill are left alone. The script errors if a via on a taken piece
# touches a wire of its net on the piece's layer elsewhere, since the piece
# then joins something.
set block [ord::get_db_block]
set pieces 0
set vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    set cut {}
    set keep {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] in {FOLLOWPIN DRCFILL}} continue
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      set dx [$box getDX]
      set dy [$box getDY]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set along $dx
        set across $dy
      } else {
        set along $dy
        set across $dx
      }
      if {$along < $across || min($dx, $dy) < [$layer getMinWidth]} {
        lappend cut $box
      } else {
        lappend keep $box
      }
    }
    foreach piece $cut {
      set layer [$piece getTechLayer]
      set on {}
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
        if {[$box xMax] <= [$piece xMin] || [$box xMin] >= [$piece xMax] ||
            [$box yMax] <= [$piece yMin] || [$box yMin] >= [$piece yMax]} continue
        foreach other $keep {
          if {[$other getTechLayer] eq $layer && [$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
              [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            error "grid_slivers.tcl: the via at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um\
              on the [$net getName] piece on [$layer getName] also touches a wire of its net"
          }
        }
        lappend on $box
      }
      puts "grid_slivers.tcl: [$net getName] [$layer getName] piece ([ord::dbu_to_microns [$piece xMin]],\
        [ord::dbu_to_microns [$piece yMin]]) to ([ord::dbu_to_microns [$piece xMax]], [ord::dbu_to_microns [$piece yMax]]) um\
        taken out with [llength $on] vias"
      foreach box $on {
        odb::dbSBox_destroy $box
        incr vias
      }
      odb::dbSBox_destroy $piece
      incr pieces
    }
  }
}
puts "grid_slivers.tcl: $pieces strap pieces and $vias vias taken out"
