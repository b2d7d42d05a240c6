# ==============================================================================
# measure_wide_channel.def : partitions in a row, 14 um between ch1 and ch2
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yarrow_dqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 230000 ) ;
COMPONENTS 4 ;
    - u_channel0 dqe_channel + FIXED ( 2160 2160 ) N ;
    - u_channel1 dqe_channel + FIXED ( 126160 2160 ) N ;
    - u_channel2 dqe_channel + FIXED ( 260160 2160 ) N ;
    - u_channel3 dqe_channel + FIXED ( 384160 2160 ) N ;
END COMPONENTS
END DESIGN
