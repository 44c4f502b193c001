VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1111 BY 1 STEP 54 0 ;
VIAS 8 ;
    - rail_array + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1666  ;
    - stack_23 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - stack_34 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - stack_45 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via56 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via67 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via89 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 6 ;
    - u_slice_0 acl_slice + FIXED ( 20000 10000 ) N ;
    - cell_west BUFx4_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell_middle BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 270 ) FS ;
    - cell_east BUFx4_ASAP7_75t_R + PLACED ( 57000 540 ) N ;
    - cell_quiet BUFx4_ASAP7_75t_R + PLACED ( 45000 810 ) FS ;
    - cell_unplaced BUFx4_ASAP7_75t_R ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 60000 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 60000 270 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 30000 270 ) rail_array
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 60000 810 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 60000 810 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 30000 810 ) rail_array
      NEW M5 120 + SHAPE STRIPE ( 12000 0 ) ( 12000 2200 )
      NEW M5 120 + SHAPE STRIPE ( 52000 0 ) ( 52000 2200 )
      NEW M2 0 + SHAPE STRIPE ( 12000 270 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 12000 270 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 12000 270 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 12000 810 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 12000 810 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 12000 810 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 52000 270 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 52000 270 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 52000 270 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 52000 810 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 52000 810 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 52000 810 ) stack_45
      NEW M6 288 + SHAPE STRIPE ( 0 1500 ) ( 60000 1500 )
      NEW M5 0 + SHAPE STRIPE ( 12000 1500 ) via56
      NEW M5 0 + SHAPE STRIPE ( 52000 1500 ) via56
      NEW M7 544 + SHAPE STRIPE ( 25000 0 ) ( 25000 40000 )
      NEW M7 544 + SHAPE STRIPE ( 35000 0 ) ( 35000 40000 )
      NEW M6 0 + SHAPE STRIPE ( 25000 1500 ) via67
      NEW M6 0 + SHAPE STRIPE ( 35000 1500 ) via67
      NEW M6 0 + SHAPE STRIPE ( 25000 15000 ) via67
      NEW M6 0 + SHAPE STRIPE ( 35000 15000 ) via67
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 60000 20000 )
      NEW M7 0 + SHAPE STRIPE ( 25000 20000 ) via78
      NEW M7 0 + SHAPE STRIPE ( 35000 20000 ) via78
      NEW M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 )
      NEW M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 40000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 20000 ) via89
      NEW M8 0 + SHAPE STRIPE ( 40000 20000 ) via89 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 60000 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 60000 0 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 30000 0 ) rail_array
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 60000 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 60000 540 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 30000 540 ) rail_array
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 60000 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 60000 1080 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 30000 1080 ) rail_array
      NEW M5 120 + SHAPE STRIPE ( 8000 0 ) ( 8000 2200 )
      NEW M5 120 + SHAPE STRIPE ( 48000 0 ) ( 48000 2200 )
      NEW M2 0 + SHAPE STRIPE ( 8000 0 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 8000 0 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 8000 0 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 8000 540 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 8000 540 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 8000 540 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 8000 1080 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 8000 1080 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 8000 1080 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 48000 0 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 48000 0 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 48000 0 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 48000 540 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 48000 540 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 48000 540 ) stack_45
      NEW M2 0 + SHAPE STRIPE ( 48000 1080 ) stack_23
      NEW M3 0 + SHAPE STRIPE ( 48000 1080 ) stack_34
      NEW M4 0 + SHAPE STRIPE ( 48000 1080 ) stack_45
      NEW M6 288 + SHAPE STRIPE ( 0 2000 ) ( 60000 2000 )
      NEW M5 0 + SHAPE STRIPE ( 8000 2000 ) via56
      NEW M5 0 + SHAPE STRIPE ( 48000 2000 ) via56
      NEW M7 544 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 )
      NEW M7 544 + SHAPE STRIPE ( 38000 0 ) ( 38000 40000 )
      NEW M6 0 + SHAPE STRIPE ( 30000 2000 ) via67
      NEW M6 0 + SHAPE STRIPE ( 38000 2000 ) via67
      NEW M6 0 + SHAPE STRIPE ( 30000 25000 ) via67
      NEW M6 0 + SHAPE STRIPE ( 38000 25000 ) via67
      NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 30000 30000 ) via78
      NEW M7 0 + SHAPE STRIPE ( 38000 30000 ) via78
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 )
      NEW M8 0 + SHAPE STRIPE ( 20000 30000 ) via89
      NEW M8 0 + SHAPE STRIPE ( 50000 30000 ) via89 ;
END SPECIALNETS
END DESIGN
