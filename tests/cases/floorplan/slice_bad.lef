# Slice abstract with a pin shape cut short
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acl_slice
  FOREIGN acl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 10.716 10.104 10.8 ;
    END
  END clk
  PIN cmp_src_prefix[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 10.716 4.824 10.8 ;
    END
  END cmp_src_prefix[0]
  PIN rule_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 10.716 15.384 ;
    END
  END rule_hit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 8.1 20.16 8.388 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 7.716 20.16 8.004 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M6 ;
     RECT  0 0 20.16 10.8 ;
  END
END acl_slice

END LIBRARY
