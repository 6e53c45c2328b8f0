# Slice floorplan one site wider than the outline, with too much logic for it
# The die is 123.984 um wide and the core 121.824 um, one site more than the outline's. The eight memories stand as
# the floorplan stage places them against the wider core, and u_extra_logic, not yet placed, adds 6485.2 um2 of
# cells, so that cells and memories take 0.702 of the core, over the placement density.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123984 111780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2256 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 FS DO 2256 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bank0.u_ram_d0_w0.u_macro fakeram7_128x64 + FIXED ( 1080 17280 ) FN ;
    - u_bank0.u_ram_d1_w0.u_macro fakeram7_128x64 + FIXED ( 1080 41040 ) FN ;
    - u_bank0.u_ram_d0_w1.u_macro fakeram7_128x64 + FIXED ( 1080 64800 ) FN ;
    - u_bank0.u_ram_d1_w1.u_macro fakeram7_128x64 + FIXED ( 1080 88560 ) FN ;
    - u_bank1.u_ram_d0_w0.u_macro fakeram7_128x64 + FIXED ( 106164 17280 ) N ;
    - u_bank1.u_ram_d1_w0.u_macro fakeram7_128x64 + FIXED ( 106164 41040 ) N ;
    - u_bank1.u_ram_d0_w1.u_macro fakeram7_128x64 + FIXED ( 106164 64800 ) N ;
    - u_bank1.u_ram_d1_w1.u_macro fakeram7_128x64 + FIXED ( 106164 88560 ) N ;
    - u_extra_logic kru_extra_logic ;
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
    - PLACEMENT RECT ( 104164 15280 ) ( 122904 40880 ) ;
    - PLACEMENT RECT ( 104164 39040 ) ( 122904 64640 ) ;
    - PLACEMENT RECT ( 104164 62800 ) ( 122904 88400 ) ;
    - PLACEMENT RECT ( 104164 86560 ) ( 122904 112160 ) ;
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
