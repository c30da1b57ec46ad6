VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbaff_context ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2020000 1515000 ) ;
ROW ROW_0 CoreSite 25440 26460 N DO 4040 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 25440 755640 FS DO 4040 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_line_store/u_mv2/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 25440 26460 ) N ;
- u_buffer sg13g2_buf_2 + PLACED ( 1346400 755640 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -250 0 ) ( 250 500 ) + PLACED ( 1010000 0 ) N ;
- pair_valid + NET pair_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -250 0 ) ( 250 500 ) + PLACED ( 2020000 900000 ) W ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- pair_valid ( PIN pair_valid ) ( u_buffer A ) ;
END NETS
END DESIGN
