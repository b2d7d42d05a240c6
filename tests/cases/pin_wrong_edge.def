# Deliberate test fault: req_valid stands on the bottom edge, the plan puts it on the top edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dqe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 119988 92880 ) ;
PINS 1 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
END PINS
END DESIGN
