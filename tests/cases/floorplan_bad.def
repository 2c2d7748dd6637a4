VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 297840 FS DO 5500 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_sample0.u_macro fakeram7_2048x39 + FIXED ( 1080 120000 ) N ;
- u_sample1.u_macro fakeram7_2048x39 + FIXED ( 60000 120000 ) N ;
- u_sample2.u_macro fakeram7_2048x39 + FIXED ( 120000 120000 ) W ;
- u_count0.u_macro fakeram7_2048x39 + FIXED ( 277590 120000 ) FN ;
- u_mask.u_macro fakeram7_2048x39 + FIXED ( 277590 1080 ) N ;
- u_count1.u_macro fakeram7_2048x39 + FIXED ( 200000 1080 ) N ;
- inside_keepout BUFx2_ASAP7_75t_R + PLACED ( 22000 130000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 150000 299800 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 20000 ) N ;
- pready + NET pready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 299900 150000 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ( inside_keepout Y ) ;
- pready ( PIN pready ) ;
END NETS
END DESIGN
