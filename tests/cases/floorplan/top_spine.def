# Top with a narrow spine
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN goldfield_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126720 79050 ) ;
TRACKS X 12 DO 2640 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1647 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 1235 STEP 64 LAYER M6 ;
COMPONENTS 9 ;
    - u_slice_0 acl_slice + FIXED ( 5040 12150 ) N ;
    - u_slice_1 acl_slice + FIXED ( 5040 62910 ) FS ;
    - u_slice_2 acl_slice + FIXED ( 37200 12150 ) N ;
    - u_slice_3 acl_slice + FIXED ( 37200 62910 ) FS ;
    - u_slice_4 acl_slice + FIXED ( 69360 12150 ) N ;
    - u_slice_5 acl_slice + FIXED ( 69360 62910 ) FS ;
    - u_slice_6 acl_slice + FIXED ( 101520 12150 ) N ;
    - u_slice_7 acl_slice + FIXED ( 101520 62910 ) FS ;
    - u_spine_buffer BUFx4_ASAP7_75t_SL + PLACED ( 63288 42120 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -39525 ) ( 800 39525 )
        + FIXED ( 21600 39525 ) N ;
    - seq_res_valid + NET seq_res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62604 42 ) N ;
    - seq_hdr_valid + NET seq_hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62988 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63372 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63756 42 ) N ;
    - seq_bubble_grant + NET seq_bubble_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64140 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 42012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 42192 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 42396 ) N ;
    - ahb_hclk + NET ahb_hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 42576 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 42780 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
