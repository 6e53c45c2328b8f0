# Slice floorplan on the outline with a starting utilization outside its window
# Die, core, rows, memories and keep-outs are those of the outline, 123.930 x 111.780 um with a 121.770 x 109.620 um
# core. u_start_logic, not yet placed, stands for the slice's cells, and the LEF read with this DEF sizes it:
# bad_slice_start_high.lef brings cells and memories to 0.580 of the core, inside the placement density but over
# the window, and bad_slice_start_low.lef to 0.480, under it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123930 111780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2255 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 FS DO 2255 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bank0.u_ram_d0_w0.u_macro fakeram7_128x64 + FIXED ( 1080 17280 ) FN ;
    - u_bank0.u_ram_d1_w0.u_macro fakeram7_128x64 + FIXED ( 1080 41040 ) FN ;
    - u_bank0.u_ram_d0_w1.u_macro fakeram7_128x64 + FIXED ( 1080 64800 ) FN ;
    - u_bank0.u_ram_d1_w1.u_macro fakeram7_128x64 + FIXED ( 1080 88560 ) FN ;
    - u_bank1.u_ram_d0_w0.u_macro fakeram7_128x64 + FIXED ( 106130 17280 ) N ;
    - u_bank1.u_ram_d1_w0.u_macro fakeram7_128x64 + FIXED ( 106130 41040 ) N ;
    - u_bank1.u_ram_d0_w1.u_macro fakeram7_128x64 + FIXED ( 106130 64800 ) N ;
    - u_bank1.u_ram_d1_w1.u_macro fakeram7_128x64 + FIXED ( 106130 88560 ) N ;
    - u_start_logic kru_start_logic ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40500 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42500 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43500 42 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 1080 15280 ) ( 19800 40880 ) ;
    - PLACEMENT RECT ( 1080 39040 ) ( 19800 64640 ) ;
    - PLACEMENT RECT ( 1080 62800 ) ( 19800 88400 ) ;
    - PLACEMENT RECT ( 1080 86560 ) ( 19800 112160 ) ;
    - PLACEMENT RECT ( 104130 15280 ) ( 122850 40880 ) ;
    - PLACEMENT RECT ( 104130 39040 ) ( 122850 64640 ) ;
    - PLACEMENT RECT ( 104130 62800 ) ( 122850 88400 ) ;
    - PLACEMENT RECT ( 104130 86560 ) ( 122850 112160 ) ;
END BLOCKAGES
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
