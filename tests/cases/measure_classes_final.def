# ==============================================================================
# measure_classes_final.def : routed cell class case, one repeater on n2
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_classes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - u_core.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _01_ INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _02_ NAND2xp5_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - output3 BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - rebuffer6 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_core.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( _02_ A ) ( u_core.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rebuffer6 A ) + USE SIGNAL ;
    - y ( output3 Y ) ( PIN y ) + USE SIGNAL ;
    - n1 ( _02_ Y ) ( hold7 A ) + USE SIGNAL ;
    - n2 ( u_core.state\[0\]$_DFF_P_ QN ) ( _01_ A ) ( rebuffer4 A ) + USE SIGNAL
      + ROUTED M2 ( 1500 1215 ) ( 7900 * )
      NEW M2 ( 5600 1215 ) VIA12 ;
    - net4 ( rebuffer4 Y ) ( _02_ B ) + USE SIGNAL
      + ROUTED M2 ( 7900 1300 ) ( 9900 * ) ( * 1500 )
      NEW M3 ( 9900 1500 ) RECT ( -10 -10 10 10 ) ;
    - net5 ( _01_ Y ) ( output3 A ) + USE SIGNAL ;
    - net6 ( rebuffer6 Y ) ( u_core.state\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - net7 ( hold7 Y ) ( u_core.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
