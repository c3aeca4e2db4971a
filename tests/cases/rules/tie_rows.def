VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 150 BY 1 STEP 480 0 ;
TRACKS X 240 DO 150 STEP 480 LAYER Metal4 ;
TRACKS Y 210 DO 72 STEP 420 LAYER Metal4 ;
TRACKS X 240 DO 150 STEP 480 LAYER Metal5 ;
TRACKS Y 210 DO 72 STEP 420 LAYER Metal5 ;
VIAS 4 ;
    - via1_case + RECT Metal1 ( -150 -100 ) ( 150 100 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -100 -150 ) ( 100 150 ) ;
    - via2_case + RECT Metal2 ( -100 -150 ) ( 100 150 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Metal3 ( -150 -100 ) ( 150 100 ) ;
    - via3_case + RECT Metal3 ( -150 -100 ) ( 150 100 ) + RECT Via3 ( -95 -95 ) ( 95 95 ) + RECT Metal4 ( -100 -150 ) ( 100 150 ) ;
    - via4_case + RECT Metal4 ( -100 -150 ) ( 100 150 ) + RECT Via4 ( -95 -95 ) ( 95 95 ) + RECT Metal5 ( -150 -100 ) ( 150 100 ) ;
END VIAS
COMPONENTS 16 ;
    - root_buf sg13g2_buf_4 + PLACED ( 4800 0 ) N ;
    - leaf_buf_0 sg13g2_buf_2 + PLACED ( 30240 0 ) N ;
    - leaf_buf_1 sg13g2_buf_2 + PLACED ( 30240 7560 ) N ;
    - reg_0 sg13g2_dfrbpq_1 + PLACED ( 36000 0 ) N ;
    - reg_1 sg13g2_dfrbpq_1 + PLACED ( 52800 0 ) N ;
    - reg_2 sg13g2_dfrbpq_1 + PLACED ( 36000 7560 ) N ;
    - reg_3 sg13g2_dfrbpq_1 + PLACED ( 52800 7560 ) N ;
    - sel_drv sg13g2_inv_1 + PLACED ( 4800 15120 ) N ;
    - left_gate sg13g2_nand2_1 + PLACED ( 17280 15120 ) N ;
    - left_fill sg13g2_fill_1 + PLACED ( 19680 15120 ) N ;
    - mux sg13g2_mux4_1 + PLACED ( 20160 15120 ) N ;
    - right_gate sg13g2_inv_1 + PLACED ( 31200 15120 ) N ;
    - upper_mux sg13g2_mux4_1 + PLACED ( 0 18900 ) FS ;
    - upper_gate sg13g2_inv_1 + PLACED ( 70560 18900 ) FS ;
    - tie_lo_0 sg13g2_tielo + PLACED ( 36000 15120 ) N ;
    - far_gate sg13g2_inv_1 + PLACED ( 60000 26460 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal5 ( -250 -100 ) ( 250 100 )
      + PLACED ( 250 2310 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 72000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 72000 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 18900 ) ( 72000 18900 )
      NEW Metal5 900 + SHAPE STRIPE ( 0 14490 ) ( 72000 14490 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 72000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 72000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 15120 ) ( 72000 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 22680 ) ( 72000 22680 )
      NEW Metal5 900 + SHAPE STRIPE ( 0 21210 ) ( 72000 21210 )
      + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( root_buf A ) + USE CLOCK
      + ROUTED Metal5 ( 250 2310 ) ( 7680 2310 ) via4_case
      NEW Metal4 ( 7680 2310 ) ( 7680 1680 ) via3_case
      NEW Metal3 ( 7680 1680 ) via2_case
      NEW Metal2 ( 7680 1680 ) via1_case ;
    - clk_root ( root_buf X ) ( leaf_buf_0 A ) ( leaf_buf_1 A ) + USE CLOCK
      + ROUTED Metal1 ( 5760 1680 ) via1_case
      NEW Metal2 ( 5760 1680 ) via2_case
      NEW Metal3 ( 5760 1680 ) via3_case
      NEW Metal4 ( 5760 1680 ) ( 5760 5670 ) via4_case
      NEW Metal5 ( 5760 5670 ) ( 32160 5670 ) via4_case
      NEW Metal4 ( 32160 5670 ) ( 32160 1680 ) via3_case
      NEW Metal3 ( 32160 1680 ) via2_case
      NEW Metal2 ( 32160 1680 ) via1_case
      NEW Metal4 ( 32160 5670 ) ( 32160 9240 ) via3_case
      NEW Metal3 ( 32160 9240 ) via2_case
      NEW Metal2 ( 32160 9240 ) via1_case ;
    - clk_leaf_0 ( leaf_buf_0 X ) ( reg_0 CLK ) ( reg_1 CLK ) + USE CLOCK
      + ROUTED Metal1 ( 31200 1680 ) via1_case
      NEW Metal2 ( 31200 1680 ) ( 31200 2730 ) via2_case
      NEW Metal3 ( 31200 2730 ) ( 59520 2730 )
      NEW Metal3 ( 42720 2730 ) via2_case
      NEW Metal2 ( 42720 2730 ) ( 42720 1680 ) via1_case
      NEW Metal3 ( 59520 2730 ) via2_case
      NEW Metal2 ( 59520 2730 ) ( 59520 1680 ) via1_case ;
    - clk_leaf_1 ( leaf_buf_1 X ) ( reg_2 CLK ) ( reg_3 CLK ) + USE CLOCK ;
    - sel ( sel_drv Y ) ( mux S0 ) ( upper_mux S0 )
      + ROUTED Metal5 ( 6000 16170 ) ( 21000 16170 ) ;
    - tie_lo_0_net ( tie_lo_0 L_LO ) ( left_gate B ) ( mux A3 ) ( right_gate A ) ( reg_0 RESET_B ) ( far_gate A )
      + ROUTED Metal1 ( 37440 16000 ) via1_case
      NEW Metal2 ( 37440 16000 ) ( * 17010 ) via2_case
      NEW Metal3 ( 60480 17010 ) ( 17760 * )
      NEW Metal3 ( 60480 17010 ) via2_case
      NEW Metal2 ( 60480 17010 ) ( * 28200 ) via1_case
      NEW Metal3 ( 40800 17010 ) via2_case
      NEW Metal2 ( 40800 17010 ) ( * 1500 ) via1_case
      NEW Metal3 ( 31680 17010 ) via2_case
      NEW Metal2 ( 31680 17010 ) ( * 16800 ) via1_case
      NEW Metal3 ( 26400 17010 ) via2_case
      NEW Metal2 ( 26400 17010 ) ( * 16860 ) via1_case
      NEW Metal3 ( 17760 17010 ) via2_case
      NEW Metal2 ( 17760 17010 ) ( * 16800 ) via1_case ;
END NETS
END DESIGN
