VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bad_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3 BY 3 ;
  SYMMETRY X Y ;
END bad_sram

END LIBRARY
