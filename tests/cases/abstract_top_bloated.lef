VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rob
  FOREIGN rob 0 0 ;
  CLASS BLOCK ;
  SIZE 318.384 BY 212.22 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 126.288 0 126.312 0.084 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 106.0 0 106.544 47.928 ;
        RECT 106.0 72.072 106.544 212.22 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER LVTP ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER RVTN ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER RVTP ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER SLVTN ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER SLVTP ;
      RECT 0 -0.009 318.384 212.229 ;
    LAYER M1 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M2 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M3 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M4 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M5 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M6 ;
      RECT 0 0 318.384 212.22 ;
    LAYER M7 ;
      RECT 0 0 318.384 212.22 ;
  END
END rob

END LIBRARY
