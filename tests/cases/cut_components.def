VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torun_pbe ;
COMPONENTS 3 ;
- a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
