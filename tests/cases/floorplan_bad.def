VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_ranker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 110000 ) ( 120000 110000 ) ( 120000 200000 ) ( 0 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3680 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 150120 N DO 3680 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_pred_l0.u_macro fakeram_256x128 + FIXED ( 3000 110000 ) N ;
- u_coef_a.u_sram.u_macro fakeram_256x128 + FIXED ( 3000 10000 ) N ;
- u_lane0.u_state_file._1_ INVx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
- u_lane0.u_acs0._2_ INVx1_ASAP7_75t_SL + PLACED ( 150000 60000 ) N ;
- u_lane1.u_rate_file._3_ INVx1_ASAP7_75t_SL + PLACED ( 100000 30000 ) N ;
- u_row_dct._4_ INVx1_ASAP7_75t_L + PLACED ( 150000 150120 ) N ;
- u_regs.u_port.req_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
- spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 150000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- in_last + NET in_last + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 180000 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 170000 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 60000 0 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 50000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M3 36 + SHAPE STRIPE ( 50000 1080 ) ( 50000 100000 )
    NEW M9 960 + SHAPE STRIPE ( 150000 1080 ) ( 150000 199000 ) ;
END SPECIALNETS
NETS 4 ;
- in_last ( PIN in_last ) ;
- in_valid ( PIN in_valid ) ( u_lane0.u_state_file._1_ A ) ;
- in_data[0] ( PIN in_data[0] ) ;
- clk_core ( PIN clk_core ) ;
END NETS
END DESIGN
