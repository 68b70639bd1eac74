VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - core_near DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - core_far DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 2160 ) N ;
    - control DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10000 ) N ;
    - ctrl_clk + NET ctrl_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 12000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 14000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 10000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( core_near CLK ) ( core_far CLK ) + USE CLOCK ;
    - ctrl_clk ( PIN ctrl_clk ) ( control CLK ) + USE CLOCK ;
    - d ( PIN d ) ( core_far D ) + USE SIGNAL ;
    - q ( PIN q ) ( core_far QN ) + USE SIGNAL ;
    - to_control ( core_near QN ) ( control D ) + USE SIGNAL ;
    - to_core ( control QN ) ( core_near D ) + USE SIGNAL ;
END NETS
END DESIGN
