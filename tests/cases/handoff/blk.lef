VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
END blk
END LIBRARY
