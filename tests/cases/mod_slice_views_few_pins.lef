# Slice abstract that lacks all but two signal pins, a bad input of the view check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mod_slice
  FOREIGN mod_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 176.58 BY 88.29 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  176.51 20.672 176.58 20.704 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  176.51 19.648 176.58 19.68 ;
    END
  END clk_ring
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.833 175.5 83.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.449 175.5 82.737 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 176.58 88.29 ;
  END
END mod_slice

END LIBRARY
