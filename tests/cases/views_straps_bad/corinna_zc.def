VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corinna_zc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132840 88560 ) ;
PINS 2 ;
    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 106416 42 ) N ;
    - rast_data[5] + NET rast_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60480 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 9000 ) ( 10000 87800 )
        NEW M9 2000 + SHAPE STRIPE ( 16400 9000 ) ( 16400 87800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 13200 12200 ) ( 13200 84600 ) ;
END SPECIALNETS
END DESIGN
