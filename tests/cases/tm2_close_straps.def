VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 50000 ) ( 140000 50000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 100000 ) ( 140000 100000 )
  + USE POWER ;
- VSS
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 59000 ) ( 140000 59000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
