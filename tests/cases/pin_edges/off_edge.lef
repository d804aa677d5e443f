VERSION 5.8 ;
MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN in_a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.0 9.916 2.024 10 ;
    END
  END in_a[0]
  PIN in_a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.0 9.916 3.024 10 ;
    END
  END in_a[1]
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.0 4.0 10.084 4.024 ;
    END
  END out_b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1 20 1.5 ;
      VIA 10 1.2 VIA56 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 20 10 ;
  END
END small
END LIBRARY
