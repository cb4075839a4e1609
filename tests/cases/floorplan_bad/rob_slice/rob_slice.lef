VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rob_slice
  CLASS BLOCK ;
  SIZE 119.232 BY 41.58 ;
END rob_slice
END LIBRARY
