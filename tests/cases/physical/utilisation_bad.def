VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilisation_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 40 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- flop0 sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
- flop1 sg13g2_dfrbp_1 + PLACED ( 0 3780 ) FS ;
- fill0 sg13g2_fill_2 + PLACED ( 14400 0 ) N ;
- fill1 sg13g2_fill_2 + PLACED ( 14400 3780 ) FS ;
END COMPONENTS
END DESIGN
