# Bad case for the utilization and SLVT checks: a bank core of 2.33 um2 filled to 56%, half of its cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- u_flop1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
- u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
- u_flop3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
- u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
- u_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 1350 1620 ) FS ;
END COMPONENTS
END DESIGN
