# ==============================================================================
# measure_partition.lef : partition outline of the channel cases
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dqe_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120.000 BY 76.000 ;
END dqe_channel

END LIBRARY
