VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_held_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 1000 0 ) N ;
    - b + NET a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 1000 4000 ) S ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 2000 0 ) N ;
    - d + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 2000 4000 ) S ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED M3 ( 1000 0 ) ( * 4000 ) ;
    - c ( PIN c ) ( PIN d ) + USE SIGNAL
      + ROUTED M3 ( 2000 0 ) MASK 2 ( * 2000 )
      NEW M3 ( 2000 2000 ) ( * 4000 ) ;
END NETS
END DESIGN
