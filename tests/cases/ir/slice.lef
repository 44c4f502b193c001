VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acl_slice
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.9 0.032 10.1 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  19.968 4.856 20 5.144 ;
        RECT  0 4.856 0.032 5.144 ;
        RECT  0 4.856 20 5.144 ;
      LAYER M2 ;
        RECT  0 0.261 0.018 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  19.968 14.856 20 15.144 ;
        RECT  0 14.856 0.032 15.144 ;
        RECT  0 14.856 20 15.144 ;
    END
  END VSS
END acl_slice

END LIBRARY
