VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO flu_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 103.464 BY 206.82 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END hdr_valid
  PIN hdr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END hdr_data[0]
  PIN hdr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END hdr_data[1]
  PIN hdr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END hdr_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END flu_pipe

END LIBRARY
