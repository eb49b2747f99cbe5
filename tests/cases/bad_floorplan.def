VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torun_pbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241920 155520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_edge_table.g_bank[3].u_ram.u_macro fakeram_256x64 + FIXED ( 220000 120000 ) S ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - u_cfg_port.u_ack_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
    - u_cfg_port.u_ack_sync.stage2_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - vertex_valid + NET vertex_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 241920 80000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 110000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 230000 2160 ) ( 230000 153360 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) ;
    - scan_in_buffer_0_out ( scan_in_buffer_0 Y ) ( u_cfg_port.u_ack_sync.stage2_q SI ) ;
    - sync_first ( u_cfg_port.u_ack_sync.stage1_q QN ) ( PIN scan_out[0] ) ;
    - sync_second ( u_cfg_port.u_ack_sync.stage2_q QN ) ( u_cfg_port.u_ack_sync.stage1_q SI ) ( u_cfg_port.u_ack_sync.stage1_q D ) ;
END NETS
END DESIGN
