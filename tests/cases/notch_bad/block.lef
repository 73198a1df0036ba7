VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN ch_data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M6 ;
        RECT  20.428 14 20.928 14.032 ;
    END
  END ch_data[0]
  OBS
    LAYER M6 ;
     RECT  0 0 30 20 ;
  END
END block
END LIBRARY
