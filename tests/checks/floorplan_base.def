VERSION 5.8 ;
DESIGN gather_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 100170 ) ;
COMPONENTS 1 ;
    - u_compactor.g_bank\[0\].u_low.u_macro fakeram7_64x256 + FIXED ( 40000 40000 ) N ;
END COMPONENTS
END DESIGN
