VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 39.9 0.72 40.1 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 51.9 79.28 52.1 80 ;
    END
  END b
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 29.9 0.72 30.1 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 20 5 22.2 75 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 0 0 100 80 ;
    LAYER Metal2 ;
     RECT 0 0 100 80 ;
    LAYER Metal3 ;
     RECT 0 0 100 80 ;
    LAYER Metal4 ;
     RECT 0 0 100 80 ;
    LAYER TopMetal1 ;
     RECT 0 0 100 80 ;
    LAYER TopMetal2 ;
     RECT 0 0 100 80 ;
  END
END small

END LIBRARY
