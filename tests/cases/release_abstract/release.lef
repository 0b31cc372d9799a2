VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO abstract_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 21.6 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.304 0 2.322 0.288 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.608 0 4.626 0.288 ;
    END
  END y
END abstract_bad
END LIBRARY
