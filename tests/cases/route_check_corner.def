# The route check's case (tests/cases/route_check_case.tcl): two M2 wires
# whose corners lie 9 nm apart in x and y (corner spacing M2.S.6 asks 20 nm),
# 21 nm from an edge of the router checker's tiles (7 cells of 540 nm on this
# grid, an edge at x = 3.780 um), inside the reach within which a marker
# counts as on a tile's edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_check_corner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 20160 ) ;
GCELLGRID X 0 DO 37 STEP 540 ;
GCELLGRID Y 0 DO 37 STEP 540 ;
NETS 2 ;
- a
  + ROUTED M2 ( 1000 5004 ) ( 3741 * ) ;
- b
  + ROUTED M2 ( 3768 5031 ) ( 6000 * ) ;
END NETS
END DESIGN
