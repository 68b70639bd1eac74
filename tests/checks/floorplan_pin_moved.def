VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gather_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 100170 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_compactor.g_bank\[0\].u_low.u_macro fakeram7_64x256 + FIXED ( 40000 40000 ) S ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 74000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100008 100158 ) N ;
    - rd_rvalid + NET rd_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50112 12 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_compactor.g_bank\[0\].u_low.u_macro clk ) + USE SIGNAL ;
    - rd_rvalid ( PIN rd_rvalid ) ( u_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
