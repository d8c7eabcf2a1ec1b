VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk )
      + ROUTED Metal2 ( 10000 10000 ) ( 10000 20000 ) Via2_VH
      NEW Metal3 ( 10000 20000 ) ( 30000 20000 ) ;
    - data
      + ROUTED Metal4 ( 20000 10000 ) ( 20000 40000 )
      NEW TopMetal1 ( 20000 40000 ) ( 60000 40000 ) ;
END NETS
END DESIGN
