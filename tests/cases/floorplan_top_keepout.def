VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 2 ;
- u_inside BUFx2_ASAP7_75t_R + PLACED ( 100008 60210 ) N ;
- u_outside BUFx2_ASAP7_75t_R + PLACED ( 150012 150120 ) N ;
END COMPONENTS
PINS 3 ;
- eng0_valid + NET eng0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 12 ) N ;
- egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 299988 100000 ) N ;
- scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 12 ) N ;
END PINS
NETS 4 ;
- eng0_valid ( PIN eng0_valid ) ( u_inside A ) ;
- crossing ( u_inside Y ) ( u_outside A )
  + ROUTED M2 ( 80000 60000 ) ( 120000 * ) ;
- egr_valid ( PIN egr_valid ) ( u_outside Y ) ;
- scan_out[20] ( PIN scan_out[20] ) ;
END NETS
END DESIGN
