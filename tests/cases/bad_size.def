VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torun_pbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 14480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_registers._100_ INVx2_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_registers._101_ NAND2x1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - u_registers.scratch_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - u_sweep._200_ INVx2_ASAP7_75t_SL + PLACED ( 9000 2160 ) FS ;
    - u_sweep._201_ NAND2x1_ASAP7_75t_SL + PLACED ( 10000 2160 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 11000 2160 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 12000 2160 ) FS ;
END COMPONENTS
END DESIGN
