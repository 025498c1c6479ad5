# Small abstract for make lef-pins-bad: release 2.0's outline (SIZE, and the L drawn on
# OVERLAP as views_lef.tcl writes it) with eight of its signal pins and two rectangles
# of each supply, at their release 2.0 places. Written by hand, not by the flow.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdo_ranker
  FOREIGN rdo_ranker 0 0 ;
  CLASS BLOCK ;
  SIZE 224.64 BY 224.64 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.24 79.464 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.24 81.144 ;
    END
  END clk_reg
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  134.76 219.888 135 219.912 ;
    END
  END in_data[0]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  134.76 222.096 135 222.12 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.176 0 106.2 0.24 ;
    END
  END out_data[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.824 0 103.848 0.24 ;
    END
  END out_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.984 0 88.008 0.24 ;
    END
  END reg_ack
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.24 84.552 ;
    END
  END scan_out[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  217.95 1.04 218.91 122.62 ;
        RECT  1.95 1.04 2.91 223.569 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  220.65 1.071 221.61 122.62 ;
        RECT  4.65 1.071 5.61 223.569 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 224.64 123.12 ;
     RECT  0 123.12 135 224.64 ;
    LAYER M4 ;
     RECT  0.48 0 224.64 123.12 ;
     RECT  0.48 123.12 134.52 224.64 ;
    LAYER OVERLAP ;
     RECT  0 0 224.64 123.12 ;
     RECT  0 123.12 135 224.64 ;
  END
END rdo_ranker

END LIBRARY
