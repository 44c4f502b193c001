# Slice with a master that no LEF holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 coresite 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 coresite 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 coresite 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 coresite 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 coresite 0 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 coresite 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 coresite 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 coresite 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 coresite 0 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 coresite 0 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 coresite 0 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 coresite 0 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 coresite 0 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 coresite 0 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 coresite 0 5130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ram RAM + FIXED ( 0 0 ) N ;
    - u_logic_0 BIGCELL + PLACED ( 5508 0 ) N ;
END COMPONENTS
END DESIGN
