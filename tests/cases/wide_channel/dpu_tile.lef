VERSION 5.8 ;
MACRO dpu_tile
  CLASS BLOCK ;
  SIZE 89.424 BY 173.88 ;
END dpu_tile
END LIBRARY
