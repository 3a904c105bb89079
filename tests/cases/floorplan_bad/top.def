# Top layout excerpt with faults that the floorplan check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_partition_nw mxu_partition + FIXED ( 1000 77000 ) N ;
    - u_partition_sw mxu_partition + FIXED ( 1000 1000 ) N ;
    - u_partition_ne mxu_partition + FIXED ( 139000 77000 ) N ;
    - u_partition_se mxu_partition + FIXED ( 139000 1000 ) FN ;
    - u_bank_a0.u_sram fakeram7_64x256 + FIXED ( 64000 95000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
    - u_control.u_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 96000 20000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 95000 45000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 100000 0 ) N ;
    - uop_valid + NET uop_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 20000 150000 ) S ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 110000 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 98000 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 100 )
        + PLACED ( 99000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 89500 39500 ) ( 110500 60500 ) ;
    - LAYER M1 RECT ( 89500 39500 ) ( 110500 60500 ) ;
    - LAYER M2 RECT ( 89500 39500 ) ( 110500 60500 ) ;
    - LAYER M3 RECT ( 89500 39500 ) ( 110500 60500 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 62000 50220 ) ( 138000 50220 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( chain_flop CLK ) ;
    - pclk ( PIN pclk ) ( u_control.u_sync.stage1$_DFF_P_ CLK ) ;
    - scan_in[32] ( PIN scan_in[32] ) ( chain_flop SI ) ;
    - chain_link ( chain_flop QN ) ( u_control.u_sync.stage1$_DFF_P_ SI ) ;
    - scan_out[32] ( u_control.u_sync.stage1$_DFF_P_ QN ) ( PIN scan_out[32] ) ;
END NETS
END DESIGN
