VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO txs_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 118.8 BY 93.96 ;
END txs_bank

MACRO txs_filter
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.314 BY 190.08 ;
END txs_filter

END LIBRARY
