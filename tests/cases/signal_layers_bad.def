VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
    - allowed ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )
      NEW Metal2 ( 5000 1000 ) Via2_YX
      NEW Metal3 ( 5000 1000 ) ( * 9000 ) ;
    - over_the_top ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal5 ( 1000 20000 ) ( 5000 * )
      NEW Metal5 ( 5000 20000 ) TopVia1EWNS
      NEW TopMetal1 ( 5000 20000 ) ( * 60000 ) ;
    - supply ( e VDD ) + USE POWER
      + ROUTED TopMetal2 ( 0 90000 ) ( 100000 * ) ;
END NETS
END DESIGN
