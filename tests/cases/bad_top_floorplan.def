# Top floorplan with the stream handshakes away from the middle channel and logic in the row gap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 531360 263520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 9800 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_slice0 kru_slice + FIXED ( 2160 25920 ) N ;
    - u_slice1 kru_slice + FIXED ( 136512 25920 ) N ;
    - u_slice2 kru_slice + FIXED ( 270864 25920 ) N ;
    - u_slice3 kru_slice + FIXED ( 405216 25920 ) N ;
    - u_slice4 kru_slice + FIXED ( 2160 149040 ) N ;
    - u_slice5 kru_slice + FIXED ( 136512 149040 ) N ;
    - u_slice6 kru_slice + FIXED ( 270864 149040 ) N ;
    - u_slice7 kru_slice + FIXED ( 405216 149040 ) N ;
    - u_axil_regs.flag_held DFFHQNx1_ASAP7_75t_L + PLACED ( 266328 140400 ) N ;
    - channel_repeater BUFx4_ASAP7_75t_L + PLACED ( 266328 141480 ) N ;
END COMPONENTS
PINS 4 ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 124908 42 ) N ;
    - ld_ready + NET ld_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 265000 42 ) N ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 266000 42 ) N ;
    - st_ready + NET st_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 400000 42 ) N ;
END PINS
NETS 4 ;
    - ld_valid ( PIN ld_valid ) + USE SIGNAL ;
    - ld_ready ( PIN ld_ready ) + USE SIGNAL ;
    - st_valid ( PIN st_valid ) + USE SIGNAL ;
    - st_ready ( PIN st_ready ) + USE SIGNAL ;
END NETS
END DESIGN
