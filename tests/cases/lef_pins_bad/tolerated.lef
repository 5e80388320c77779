# Written by make_cases.py in this folder; change that script and run it again.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_case
  FOREIGN lef_pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.988 0.07 2.012 ;
    END
  END a0
  PIN a1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.934 0.07 1.966 ;
    END
  END a1
  PIN a2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.988 0.07 4.012 ;
    END
  END a2
  PIN a3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.984 0.07 4.016 ;
    END
  END a3
  PIN a4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.07 6.012 ;
    END
  END a4
  PIN a5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 5.984 0.07 6.016 ;
    END
  END a5
  PIN e0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.93 1.988 20 2.012 ;
    END
  END e0
  PIN e1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 2.984 20 3.016 ;
    END
  END e1
  PIN e2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.93 3.988 20 4.012 ;
    END
  END e2
  PIN e3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 4.984 20 5.016 ;
    END
  END e3
  PIN e4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.93 5.988 20 6.012 ;
    END
  END e4
  PIN n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  3.984 9.93 4.016 10 ;
    END
  END n0
  PIN n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  7.984 9.93 8.016 10 ;
    END
  END n1
  PIN n2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.984 9.93 12.016 10 ;
    END
  END n2
  PIN s0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  3.984 0 4.016 0.07 ;
    END
  END s0
  PIN s1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  7.984 0 8.016 0.07 ;
    END
  END s1
  PIN s2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.984 0 12.016 0.07 ;
    END
  END s2
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5 0.5 6 9.5 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 0 20 10 ;
  END
END lef_pins_case
END LIBRARY
