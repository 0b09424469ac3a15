VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO corinna_zc
  FOREIGN corinna_zc 0 0 ;
  CLASS BLOCK ;
  SIZE 132.84 BY 88.56 ;
  PIN axi_araddr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.404 0 106.428 0.084 ;
    END
  END axi_araddr[0]
  PIN rast_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.468 0.084 60.492 ;
    END
  END rast_data[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9 9 11 87.8 ;
        RECT  15.4 9 17.4 87.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12.6 12.2 14.6 84.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M2 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M3 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M4 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M5 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M6 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M7 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M8 ;
     RECT  0 0 132.84 88.56 ;
    LAYER M9 ;
     RECT 0.000 0.000 9.000 88.560 ;
     RECT 9.000 0.000 11.000 9.000 ;
     RECT 9.000 87.800 11.000 88.560 ;
     RECT 11.000 0.000 12.600 88.560 ;
     RECT 12.600 0.000 14.600 12.200 ;
     RECT 12.600 84.600 14.600 88.560 ;
     RECT 14.600 0.000 15.400 88.560 ;
     RECT 15.400 0.000 17.400 9.000 ;
     RECT 15.400 87.800 17.400 88.560 ;
     RECT 17.400 0.000 132.840 88.560 ;
  END
END corinna_zc
