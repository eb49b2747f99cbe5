VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torun_pbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 56000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1401 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 1401 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_edge_table.g_bank\[15\].u_ram.u_macro fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - u_registers.status_q_reg_0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 65988 12960 ) FS ;
    - u_registers.status_q_reg_1_ DFFHQNx1_ASAP7_75t_L + PLACED ( 68148 13500 ) FS ;
    - u_registers.rdata_hold_q_reg_3_ DFFHQNx1_ASAP7_75t_L + PLACED ( 67068 14040 ) FS ;
    - u_registers._0294_ NAND2x1_ASAP7_75t_L + PLACED ( 66744 13230 ) N ;
    - u_registers._0278_ NAND2x1_ASAP7_75t_L + PLACED ( 68580 13770 ) N ;
    - u_registers._0519_ AO21x1_ASAP7_75t_L + PLACED ( 67500 14310 ) N ;
    - u_registers._0878_ INVx1_ASAP7_75t_L + PLACED ( 66420 13770 ) N ;
    - u_registers._0205_ INVx1_ASAP7_75t_L + PLACED ( 68364 13230 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 70000 28000 ) N ;
    - vertex_valid + NET vertex_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 42 28000 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 50000 26000 ) ( 80000 56000 ) ;
END BLOCKAGES
END DESIGN
