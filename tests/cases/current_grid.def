VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via5_6_10000_2500_2_11_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 620 590 420  + ROWCOL 2 11  ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2500 + SHAPE STRIPE ( 10000 50000 ) ( 190000 50000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 50000 ) via5_6_10000_2500_2_11_840_840 ;
END SPECIALNETS
END DESIGN
