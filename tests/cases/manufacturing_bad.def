# ----------------------------------------------------------------------
# manufacturing_bad.def
# Small routed layout that breaks the manufacturing rules
# ----------------------------------------------------------------------
# Faults: a data wire on the reserved M6 track at y 0.336, a supply strap
# on the reserved M7 track at x 0.656, a clock trunk between two buffers
# routed on M3 and M4, a NAND2 abutting a flop, and a flop whose padding
# sites hold nothing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN manufacturing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 810 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1080 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1350 N DO 80 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M6 ;
TRACKS X 16 DO 101 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
- clock_root BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- clock_leaf BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- fill_left FILLERxp5_ASAP7_75t_R + PLACED ( 2106 540 ) FS ;
- flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
- nand_right NAND2x1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
- flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + PLACED ( 96 1040 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 336 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 6384 1440 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -16 -96 ) ( 16 96 ) + PLACED ( 656 96 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 656 0 ) ( 656 2700 ) ;
END SPECIALNETS
NETS 7 ;
- clk ( PIN clk ) ( clock_root A ) + USE CLOCK
  + ROUTED M6 ( 96 1040 ) ( 1200 * ) ;
- trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
  + ROUTED M3 ( 1300 400 ) ( * 1184 )
    NEW M4 ( 1300 1184 ) ( 4400 * ) ;
- leaf ( clock_leaf Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
  + ROUTED M2 ( 2300 1190 ) ( 4400 * ) ;
- d ( PIN d ) ( flop_a D ) + USE SIGNAL
  + ROUTED M6 ( 96 336 ) ( 3000 * ) ;
- middle ( flop_a QN ) ( nand_right A ) ( flop_b D ) + USE SIGNAL
  + ROUTED M2 ( 2500 700 ) ( 3400 * ) ;
- nand_b ( nand_right B ) + USE SIGNAL ;
- q ( PIN q ) ( flop_b QN ) + USE SIGNAL
  + ROUTED M4 ( 3600 1440 ) ( 6384 * ) ;
END NETS
END DESIGN
