VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qujing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 12 ;
- ram0 fakeram7_128x64 + FIXED ( 1080 1080 ) N ;
- _1021_ AND2x2_ASAP7_75t_R + PLACED ( 20034 5130 ) N ;
- u_search_control.depth\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 5400 ) FS ;
- clockgate$_7 ICGx1_ASAP7_75t_R + PLACED ( 22032 5130 ) N ;
- clkbuf_leaf_3_clk_core BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 23004 5130 ) N ;
- hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 24030 5130 ) N ;
- rebuffer5 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25002 5130 ) N ;
- scan_en_port_buffer BUFx4f_ASAP7_75t_R + PLACED ( 26028 5130 ) N ;
- remap9 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 26676 5400 ) FS ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 19980 5130 ) N ;
- spare_and_0 AND2x2_ASAP7_75t_R + PLACED ( 27000 5400 ) FS ;
- FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 27432 5400 ) FS ;
END COMPONENTS
PINS 1 ;
- rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 20016 100 ) N ;
END PINS
END DESIGN
