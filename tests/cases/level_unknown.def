VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - clock_level_leaf_1 sg13g2_buf_2 + PLACED ( 10000 10000 ) N ;
    - clock_level_other_2 sg13g2_buf_1 + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_level_leaf_1 A ) ;
    - level ( clock_level_leaf_1 X ) ( clock_level_other_2 A ) ;
END NETS
END DESIGN
