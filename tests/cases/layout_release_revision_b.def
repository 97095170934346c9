# Bad case for the revision B check: a 4.32 um wide release partition at 50%, whose 0.36 um strip leaves it at 60%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_release ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
- u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
- u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 1350 1620 ) FS ;
- u_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 1620 1620 ) FS ;
- u_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 1890 1620 ) FS ;
END COMPONENTS
END DESIGN
