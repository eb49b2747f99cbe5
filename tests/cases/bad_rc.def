VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torun_pbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - driver BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - placed_only ( driver Y ) ( load A ) + USE SIGNAL ;
END NETS
END DESIGN
