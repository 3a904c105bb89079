# Partition abstract excerpt for the floorplan check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mxu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 65 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 59.9 30 60 30.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 59.9 31 60 31.024 ;
    END
  END scan_out[0]
END mxu_partition

END LIBRARY
