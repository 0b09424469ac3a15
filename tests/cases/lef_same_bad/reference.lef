VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO corinna_zc
  FOREIGN corinna_zc 0 0 ;
  CLASS BLOCK ;
  SIZE 143.532 BY 96.66 ;
  PIN axi_araddr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 0 114.936 0.084 ;
    END
  END axi_araddr[0]
  PIN rast_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.128 0.084 40.152 ;
    END
  END rast_valid
  PIN blend_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.448 40.128 143.532 40.152 ;
    END
  END blend_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 10 10.8 19.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  21.2 20.4 22.8 39.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 143.532 96.66 ;
  END
END corinna_zc
END LIBRARY
