# Cells and a macro for the utilization cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
  SYMMETRY Y ;
END coresite

MACRO LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 0.27 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.07 0.144 0.2 ;
    END
  END A
  OBS
    LAYER M1 ;
      RECT 0.2 0.05 4.1 0.22 ;
  END
END LOGIC

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAP

MACRO FILL
  CLASS CORE SPACER ;
  SIZE 4.32 BY 0.27 ;
END FILL

MACRO DECAP
  CLASS CORE SPACER ;
  SIZE 2.16 BY 0.27 ;
END DECAP

MACRO RAM
  SIZE 5.4 BY 2.7 ;
  CLASS BLOCK ;
  PROPERTY width 8 ;
END RAM

END LIBRARY
