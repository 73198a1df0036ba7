VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 21000 20000 ) ( 21000 13000 ) ( 30000 13000 ) ( 30000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 12420 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 13500 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_kept BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
END COMPONENTS
PINS 3 ;
    - ch_data[0] + NET ch_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 20678 14016 ) N ;
    - ch_data[1] + NET ch_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 20750 14144 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 500 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 15120 ) ( 20316 15120 )
      NEW M6 288 + SHAPE STRIPE ( 0 17280 ) ( 24000 17280 ) ;
END SPECIALNETS
NETS 2 ;
    - ch_data[0] ( PIN ch_data[0] ) ( u_kept A ) + USE SIGNAL
      + ROUTED M6 ( 18000 14016 ) ( 20678 * ) ;
    - stray ( u_kept Y ) ( u_stray A ) + USE SIGNAL
      + ROUTED M4 ( 10000 10008 ) ( 25000 * )
      NEW M4 ( 25000 10008 ) VIA45_1_2_58_58
      NEW M5 ( 25000 10008 ) ( * 15000 ) ;
END NETS
END DESIGN
