# Slice without rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 2 ;
    - u_ram RAM + FIXED ( 0 0 ) N ;
    - u_logic_0 LOGIC + PLACED ( 5508 0 ) N ;
END COMPONENTS
END DESIGN
