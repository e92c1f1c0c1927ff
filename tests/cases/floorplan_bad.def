VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quelea_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2810000 2810000 ) ;

ROW row_0 CoreSite 380160 378000 N DO 4167 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 380160 1874340 FS DO 4167 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
- u_core.u_bank0_0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 500000 ) FS ;
- u_core.u_bank1_0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 1700000 ) N ;
- u_core.u_lane0.state_q_reg sg13g2_dfrbpq_1 + PLACED ( 1394880 503000 ) N ;
- u_pad_clk.u_pad sg13g2_IOPadIn + FIXED ( 1000000 140000 ) N ;
- u_pad_rx_data_17.u_pad sg13g2_IOPadIn + FIXED ( 2500000 1400000 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1400000 2740000 ) N ;
END PINS

NETS 1 ;
- clk ( PIN clk ) ;
END NETS

END DESIGN
