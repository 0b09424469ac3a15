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
  PIN blend_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.448 79.008 143.532 79.032 ;
    END
  END blend_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 96.576 69.048 96.66 ;
    END
  END core_clk
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END fabric_clk
  PIN rast_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.012 0 30.036 0.084 ;
    END
  END rast_data[5]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.008 96.576 67.032 96.66 ;
    END
  END scan_in[0]
  OBS
    LAYER M1 ;
     RECT  0 0 143.532 96.66 ;
  END
END corinna_zc
END LIBRARY
