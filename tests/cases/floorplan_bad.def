# ----------------------------------------------------------------------
# floorplan_bad.def
# Small placed layout that breaks the floorplan rules
# ----------------------------------------------------------------------
# Faults: a 4:3 outline far from the utilization; four macros only, one
# turned R90, one across the vertical midline, two overlapping, a buffer
# pair whose pins face away, a cell in a halo; core 0 ports on the south
# edge, an APB port on M5, clk above rst_n, scan ports one track apart, a
# pin and a supply via on reserved M7 tracks; one reserved M6 track
# blocked; the supply pin on M8; a clock wire on M8; a chain of mixed
# clocks that ends on a synchronizer's first stage and misses its output.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsmem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3660 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3125 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2343 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4166 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3125 STEP 48 LAYER M4 ;
COMPONENTS 7 ;
    - u_core\[0\].u_rob.u_data_high.u_macro fakeregfile_64x64 + FIXED ( 20304 114480 ) N + HALO 1080 1080 1080 1080 ;
    - u_core\[0\].u_rob.u_data_low.u_macro fakeregfile_64x64 + FIXED ( 39474 114480 ) FN + HALO 1080 1080 1080 1080 ;
    - u_core\[4\].u_reqtab.u_table.u_macro fakeregfile_32x46 + FIXED ( 97000 11080 ) E ;
    - u_core\[1\].u_rob.u_data_low.u_macro fakeregfile_64x64 + FIXED ( 25000 114480 ) N + HALO 1080 1080 1080 1080 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 19980 120000 ) N ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 62000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M8 ( -800 -1000 ) ( 800 1000 ) + FIXED ( 100000 75000 ) N ;
    - c0_req_valid + NET c0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 1020 96 ) N ;
    - c0_req_ready + NET c0_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 -96 ) ( 16 96 ) + PLACED ( 336 149904 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 60012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 96 1104 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 1020 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 96 1232 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 5004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 5052 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 200000 32 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 224 + SHAPE STRIPE ( 0 1350 ) ( 200000 1350 )
      NEW M6 0 + SHAPE STRIPE ( 16016 1232 ) VIA67 ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_first CLK ) + ROUTED M8 40 ( 0 1104 ) ( 60000 * ) ;
    - pclk ( PIN pclk ) ( u_second CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) ;
    - chain_link ( u_first QN ) ( u_second SI ) ( u_second D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
