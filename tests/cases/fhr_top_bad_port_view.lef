VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fhr_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 90.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.000 100.000 10.288 ;
    END
  END VDD
END fhr_port

END LIBRARY
