# Top floorplan with the stream handshakes away from the middle channel and logic in the row gap
# u_slice7 is missing, ld_data[64] and st_data[511] stand under the wrong columns and the other stream bits are
# missing. The band's two short rows hold 0.831 um2 of cells and spares on 1.137 um2 of free sites beside the tap,
# a utilization of 0.731.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 531360 263520 ) ;
ROW ROW_0_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 529200 2160 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_slice0 kru_slice + FIXED ( 2160 25920 ) N ;
    - u_slice1 kru_slice + FIXED ( 136512 25920 ) N ;
    - u_slice2 kru_slice + FIXED ( 270864 25920 ) N ;
    - u_slice3 kru_slice + FIXED ( 405216 25920 ) N ;
    - u_slice4 kru_slice + FIXED ( 2160 149040 ) N ;
    - u_slice5 kru_slice + FIXED ( 136512 149040 ) N ;
    - u_slice6 kru_slice + FIXED ( 270864 149040 ) N ;
    - u_axil_regs.flag_held DFFHQNx1_ASAP7_75t_L + PLACED ( 266328 140400 ) N ;
    - channel_repeater BUFx4_ASAP7_75t_L + PLACED ( 266328 141480 ) N ;
    - band_tap_west TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_load_band.sum_west XOR2x1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - u_load_band.mux_west AO22x1_ASAP7_75t_L + PLACED ( 2916 2160 ) N ;
    - u_store_band.sum_east XOR2x1_ASAP7_75t_L + PLACED ( 529200 2160 ) N ;
    - u_store_band.mux_east AO22x1_ASAP7_75t_L + PLACED ( 529848 2160 ) N ;
    - spare_g00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 530334 2160 ) N ;
    - spare_g00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 3402 2160 ) N ;
END COMPONENTS
PINS 9 ;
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
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - ld_data[64] + NET ld_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 42 ) N ;
    - ld_data[128] + NET ld_data[128] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 268000 42 ) N ;
    - st_data[300] + NET st_data[300] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - st_data[511] + NET st_data[511] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 330000 42 ) N ;
END PINS
NETS 9 ;
    - ld_valid ( PIN ld_valid ) + USE SIGNAL ;
    - ld_ready ( PIN ld_ready ) + USE SIGNAL ;
    - st_valid ( PIN st_valid ) + USE SIGNAL ;
    - st_ready ( PIN st_ready ) + USE SIGNAL ;
    - ld_data[0] ( PIN ld_data[0] ) + USE SIGNAL ;
    - ld_data[64] ( PIN ld_data[64] ) + USE SIGNAL ;
    - ld_data[128] ( PIN ld_data[128] ) + USE SIGNAL ;
    - st_data[300] ( PIN st_data[300] ) + USE SIGNAL ;
    - st_data[511] ( PIN st_data[511] ) + USE SIGNAL ;
END NETS
END DESIGN
