# Bad case for the keep-out check on a routed top: no cell inside, but a signal wire on M4 and a VDD stripe on M7 cross it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292464 194940 ) ;
COMPONENTS 2 ;
- u_west BUFx2_ASAP7_75t_R + PLACED ( 60000 60210 ) N ;
- u_east BUFx2_ASAP7_75t_R + PLACED ( 130000 60210 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 288 + SHAPE STRIPE ( 97488 20000 ) ( 97488 100000 ) ;
END SPECIALNETS
NETS 1 ;
- crossing ( u_west Y ) ( u_east A )
  + ROUTED M4 ( 60100 60300 ) ( 130100 * ) ;
END NETS
END DESIGN
