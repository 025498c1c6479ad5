VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdo_ranker
  FOREIGN rdo_ranker 0 0 ;
  CLASS BLOCK ;
  SIZE 240 BY 238.68 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  60 84.432 60.24 84.456 ;
    END
  END clk_core
  PIN in_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.4 236.028 143.64 236.052 ;
    END
  END in_valid
  PIN in_spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.4 235.2 143.64 235.224 ;
    END
  END in_spare
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M9 ;
        RECT  1.35 1.04 2.31 237.64 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 238.68 131.76 ;
     RECT  0 131.76 143.64 238.68 ;
    LAYER OVERLAP ;
     RECT  0 0 238.68 131.76 ;
     RECT  0 131.76 143.64 238.68 ;
    LAYER M4 ;
     RECT  0 0 238.68 238.68 ;
  END
END rdo_ranker

END LIBRARY
