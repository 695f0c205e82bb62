VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102816 77760 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 250 )
        + PLACED ( 51408 0 ) N ;
    - ss_valid + NET ss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 250 )
        + PLACED ( 30009 0 ) N ;
    - rs_valid + NET rs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 250 12 )
        + PLACED ( 0 38880 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
