# ----------------------------------------------------------------------
# clock_bad.def
# Small layout with a late, skewed, SLVT-only clock tree
# ----------------------------------------------------------------------
# Faults: 32 buffers in series ahead of one register, the other register
# on the clock port itself, and every cell an SLVT cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 1080 ) ;
ROW ROW_0 asap7sc7p5t 1080 270 N DO 340 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
- chain_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
- chain_2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
- chain_3 BUFx2_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
- chain_4 BUFx2_ASAP7_75t_SL + PLACED ( 2700 270 ) N ;
- chain_5 BUFx2_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
- chain_6 BUFx2_ASAP7_75t_SL + PLACED ( 3780 270 ) N ;
- chain_7 BUFx2_ASAP7_75t_SL + PLACED ( 4320 270 ) N ;
- chain_8 BUFx2_ASAP7_75t_SL + PLACED ( 4860 270 ) N ;
- chain_9 BUFx2_ASAP7_75t_SL + PLACED ( 5400 270 ) N ;
- chain_10 BUFx2_ASAP7_75t_SL + PLACED ( 5940 270 ) N ;
- chain_11 BUFx2_ASAP7_75t_SL + PLACED ( 6480 270 ) N ;
- chain_12 BUFx2_ASAP7_75t_SL + PLACED ( 7020 270 ) N ;
- chain_13 BUFx2_ASAP7_75t_SL + PLACED ( 7560 270 ) N ;
- chain_14 BUFx2_ASAP7_75t_SL + PLACED ( 8100 270 ) N ;
- chain_15 BUFx2_ASAP7_75t_SL + PLACED ( 8640 270 ) N ;
- chain_16 BUFx2_ASAP7_75t_SL + PLACED ( 9180 270 ) N ;
- chain_17 BUFx2_ASAP7_75t_SL + PLACED ( 9720 270 ) N ;
- chain_18 BUFx2_ASAP7_75t_SL + PLACED ( 10260 270 ) N ;
- chain_19 BUFx2_ASAP7_75t_SL + PLACED ( 10800 270 ) N ;
- chain_20 BUFx2_ASAP7_75t_SL + PLACED ( 11340 270 ) N ;
- chain_21 BUFx2_ASAP7_75t_SL + PLACED ( 11880 270 ) N ;
- chain_22 BUFx2_ASAP7_75t_SL + PLACED ( 12420 270 ) N ;
- chain_23 BUFx2_ASAP7_75t_SL + PLACED ( 12960 270 ) N ;
- chain_24 BUFx2_ASAP7_75t_SL + PLACED ( 13500 270 ) N ;
- chain_25 BUFx2_ASAP7_75t_SL + PLACED ( 14040 270 ) N ;
- chain_26 BUFx2_ASAP7_75t_SL + PLACED ( 14580 270 ) N ;
- chain_27 BUFx2_ASAP7_75t_SL + PLACED ( 15120 270 ) N ;
- chain_28 BUFx2_ASAP7_75t_SL + PLACED ( 15660 270 ) N ;
- chain_29 BUFx2_ASAP7_75t_SL + PLACED ( 16200 270 ) N ;
- chain_30 BUFx2_ASAP7_75t_SL + PLACED ( 16740 270 ) N ;
- chain_31 BUFx2_ASAP7_75t_SL + PLACED ( 17280 270 ) N ;
- chain_32 BUFx2_ASAP7_75t_SL + PLACED ( 17820 270 ) N ;
- late_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 18360 270 ) N ;
- early_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 36 ;
- clk ( PIN clk ) ( chain_1 A ) ( early_flop CLK ) + USE CLOCK ;
- chain_net_1 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
- chain_net_2 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
- chain_net_3 ( chain_3 Y ) ( chain_4 A ) + USE CLOCK ;
- chain_net_4 ( chain_4 Y ) ( chain_5 A ) + USE CLOCK ;
- chain_net_5 ( chain_5 Y ) ( chain_6 A ) + USE CLOCK ;
- chain_net_6 ( chain_6 Y ) ( chain_7 A ) + USE CLOCK ;
- chain_net_7 ( chain_7 Y ) ( chain_8 A ) + USE CLOCK ;
- chain_net_8 ( chain_8 Y ) ( chain_9 A ) + USE CLOCK ;
- chain_net_9 ( chain_9 Y ) ( chain_10 A ) + USE CLOCK ;
- chain_net_10 ( chain_10 Y ) ( chain_11 A ) + USE CLOCK ;
- chain_net_11 ( chain_11 Y ) ( chain_12 A ) + USE CLOCK ;
- chain_net_12 ( chain_12 Y ) ( chain_13 A ) + USE CLOCK ;
- chain_net_13 ( chain_13 Y ) ( chain_14 A ) + USE CLOCK ;
- chain_net_14 ( chain_14 Y ) ( chain_15 A ) + USE CLOCK ;
- chain_net_15 ( chain_15 Y ) ( chain_16 A ) + USE CLOCK ;
- chain_net_16 ( chain_16 Y ) ( chain_17 A ) + USE CLOCK ;
- chain_net_17 ( chain_17 Y ) ( chain_18 A ) + USE CLOCK ;
- chain_net_18 ( chain_18 Y ) ( chain_19 A ) + USE CLOCK ;
- chain_net_19 ( chain_19 Y ) ( chain_20 A ) + USE CLOCK ;
- chain_net_20 ( chain_20 Y ) ( chain_21 A ) + USE CLOCK ;
- chain_net_21 ( chain_21 Y ) ( chain_22 A ) + USE CLOCK ;
- chain_net_22 ( chain_22 Y ) ( chain_23 A ) + USE CLOCK ;
- chain_net_23 ( chain_23 Y ) ( chain_24 A ) + USE CLOCK ;
- chain_net_24 ( chain_24 Y ) ( chain_25 A ) + USE CLOCK ;
- chain_net_25 ( chain_25 Y ) ( chain_26 A ) + USE CLOCK ;
- chain_net_26 ( chain_26 Y ) ( chain_27 A ) + USE CLOCK ;
- chain_net_27 ( chain_27 Y ) ( chain_28 A ) + USE CLOCK ;
- chain_net_28 ( chain_28 Y ) ( chain_29 A ) + USE CLOCK ;
- chain_net_29 ( chain_29 Y ) ( chain_30 A ) + USE CLOCK ;
- chain_net_30 ( chain_30 Y ) ( chain_31 A ) + USE CLOCK ;
- chain_net_31 ( chain_31 Y ) ( chain_32 A ) + USE CLOCK ;
- chain_net_32 ( chain_32 Y ) ( late_flop CLK ) + USE CLOCK ;
- d ( PIN d ) ( late_flop D ) ;
- middle ( late_flop QN ) ( early_flop D ) ;
- q ( PIN q ) ( early_flop QN ) ;
END NETS
END DESIGN
