VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO adige_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
END adige_part

END LIBRARY
