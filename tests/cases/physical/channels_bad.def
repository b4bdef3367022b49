VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
COMPONENTS 4 ;
- u_part0 adige_part + FIXED ( 0 60000 ) N ;
- u_part1 adige_part + FIXED ( 160000 60000 ) N ;
- u_part2 adige_part + FIXED ( 0 0 ) N ;
- u_part3 adige_part + FIXED ( 100000 0 ) N ;
END COMPONENTS
END DESIGN
