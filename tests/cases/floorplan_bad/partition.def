# Partition layout excerpt with faults that the floorplan check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1626 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 FS DO 1626 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_accumulator0.u_sram fakeregfile_128x64 + FIXED ( 70000 30000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 45000 100000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 90000 50000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 90000 50500 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 20000 1080 ) ( 20000 98820 ) ;
END SPECIALNETS
NETS 3 ;
    - op_valid ( PIN op_valid ) ( valid_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( valid_q SI ) ;
    - scan_out[0] ( valid_q QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
