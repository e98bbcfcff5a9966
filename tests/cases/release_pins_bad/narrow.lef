VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bcr_engine
  FOREIGN bcr_engine 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 230.85 BY 161.46 ;
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  230.766 12 230.85 12.024 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  223.48 1.071 225.08 160.389 ;
        RECT  201.88 1.071 203.48 160.389 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  220.28 1.071 221.88 160.389 ;
        RECT  198.68 1.071 200.28 160.389 ;
    END
  END VSS
  OBS
    LAYER M9 ;
      RECT  0 0 230.85 161.46 ;
  END
END bcr_engine

END LIBRARY
