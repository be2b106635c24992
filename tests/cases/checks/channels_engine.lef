VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pcl_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pcl_engine 0 0 ;
  SIZE 284.58 BY 86.4 ;
END pcl_engine

END LIBRARY
