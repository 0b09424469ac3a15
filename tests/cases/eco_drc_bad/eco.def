VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_drc_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 2052 4860 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 12042 4860 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - link ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 2187 5013 ) ( 12123 * )
      NEW M1 ( 2187 5013 ) VIA12
      NEW M1 ( 12123 5013 ) VIA12 ;
END NETS
END DESIGN
