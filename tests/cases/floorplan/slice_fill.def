# Slice with fill and decaps in its gaps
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
COMPONENTS 34 ;
    - u_ram RAM + FIXED ( 0 0 ) N ;
    - u_tap_0 TAP + FIXED ( 10692 0 ) N ;
    - u_tap_1 TAP + FIXED ( 10692 2700 ) N ;
    - u_tap_2 TAP + FIXED ( 0 2700 ) N ;
    - u_tap_3 TAP + FIXED ( 0 5130 ) FS ;
    - u_logic_0 LOGIC + PLACED ( 5508 0 ) N ;
    - u_logic_1 LOGIC + PLACED ( 5508 270 ) FS ;
    - u_logic_2 LOGIC + PLACED ( 5508 540 ) N ;
    - u_logic_3 LOGIC + PLACED ( 5508 810 ) FS ;
    - u_logic_4 LOGIC + PLACED ( 5508 1080 ) N ;
    - u_logic_5 LOGIC + PLACED ( 5508 1350 ) FS ;
    - u_logic_6 LOGIC + PLACED ( 5508 1620 ) N ;
    - u_logic_7 LOGIC + PLACED ( 5508 1890 ) FS ;
    - u_logic_8 LOGIC + PLACED ( 5508 2160 ) N ;
    - u_logic_9 LOGIC + PLACED ( 5508 2430 ) FS ;
    - u_logic_10 LOGIC + PLACED ( 108 2700 ) N ;
    - u_logic_11 LOGIC + PLACED ( 108 2970 ) FS ;
    - u_logic_12 LOGIC + PLACED ( 108 3240 ) N ;
    - u_logic_13 LOGIC + PLACED ( 108 3510 ) FS ;
    - u_logic_14 LOGIC + PLACED ( 108 3780 ) N ;
    - u_logic_15 LOGIC + PLACED ( 108 4050 ) FS ;
    - u_logic_16 LOGIC + PLACED ( 108 4320 ) N ;
    - FILLER_0 FILL + SOURCE DIST + PLACED ( 4536 2700 ) N ;
    - FILLER_1 FILL + SOURCE DIST + PLACED ( 4536 2970 ) FS ;
    - FILLER_2 FILL + SOURCE DIST + PLACED ( 4536 3240 ) N ;
    - FILLER_3 FILL + SOURCE DIST + PLACED ( 4536 3510 ) FS ;
    - FILLER_4 FILL + SOURCE DIST + PLACED ( 4536 3780 ) N ;
    - FILLER_5 FILL + SOURCE DIST + PLACED ( 4536 4050 ) FS ;
    - FILLER_6 FILL + SOURCE DIST + PLACED ( 4536 4320 ) N ;
    - FILLER_7 FILL + SOURCE DIST + PLACED ( 4536 4590 ) FS ;
    - FILLER_8 DECAP + SOURCE DIST + PLACED ( 108 4590 ) FS ;
    - FILLER_9 DECAP + SOURCE DIST + PLACED ( 108 4860 ) N ;
    - FILLER_10 DECAP + SOURCE DIST + PLACED ( 2268 5130 ) FS ;
    - FILLER_11 DECAP + SOURCE DIST + PLACED ( 2268 4860 ) N ;
END COMPONENTS
END DESIGN
