VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qujing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1060 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1060 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
- ram0 fakeram7_128x64 + FIXED ( 1080 1080 ) N ;
- ram1 fakeram7_128x64 + FIXED ( 30000 17280 ) FN ;
- g0 ICGx1_ASAP7_75t_R + PLACED ( 20034 5130 ) N ;
- cb0 BUFx4_ASAP7_75t_R + PLACED ( 22032 5130 ) N ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 5400 ) FS ;
- f1 SDFHx1_ASAP7_75t_SL + PLACED ( 21708 5400 ) FS ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 23382 5400 ) FS ;
- r0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 30240 ) N ;
- r1 SDFHx1_ASAP7_75t_R + PLACED ( 21708 30240 ) N ;
- p0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5022 24030 ) N ;
- p1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 24030 35100 ) N ;
- s0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 25002 35370 ) FS ;
- s1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 26676 35370 ) FS ;
- si0 INVx1_ASAP7_75t_R + PLACED ( 28026 35370 ) FS ;
- si1 INVx1_ASAP7_75t_R + PLACED ( 28350 35370 ) FS ;
- t0 TIEHIx1_ASAP7_75t_R + PLACED ( 28674 35370 ) FS ;
- a0 AND2x2_ASAP7_75t_R + PLACED ( 25002 5400 ) FS ;
- a1 AND2x2_ASAP7_75t_R + PLACED ( 23004 35100 ) N ;
- ob0 BUFx2_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
- ob1 BUFx2_ASAP7_75t_R + PLACED ( 21006 1080 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 19980 5130 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 19980 30240 ) N ;
- dc0 DECAPx1_ASAP7_75t_R + PLACED ( 26028 5400 ) FS ;
- fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 26460 5400 ) FS ;
END COMPONENTS
PINS 18 ;
- gram_data[0] + NET gram_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 10008 ) N ;
- gram_ready + NET gram_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 24048 ) N ;
- rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 20016 100 ) N ;
- rpt_done + NET rpt_done + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 21024 100 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 40032 39900 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 41040 39900 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 30024 39900 ) N ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 31032 39900 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 32040 39900 ) N ;
- rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 33048 39900 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 34056 39900 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 35064 39900 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SCAN
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 36072 39900 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SCAN
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 37080 39900 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SCAN
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 38088 39900 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SCAN
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 39096 39900 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 20000 20000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M8 ( -800 -800 ) ( 800 800 ) + FIXED ( 25000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 31 ;
- clk_core ( PIN clk_core ) ( g0 CLK ) ( cb0 A ) ( p0 CLK ) ( s0 CLK ) ( s1 CLK ) + USE CLOCK ;
- gclk0 ( g0 GCLK ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
- clk_core_buf ( cb0 Y ) ( f2 CLK ) + USE CLOCK ;
- clk_reg ( PIN clk_reg ) ( r0 CLK ) ( r1 CLK ) ( p1 CLK ) + USE CLOCK ;
- gram_data[0] ( PIN gram_data[0] ) ( f0 D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( r1 SI ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( r0 SE ) ( r1 SE ) ( g0 SE ) ( a0 B ) ( a1 B ) ;
- f0_qn ( f0 QN ) ( f1 D ) ( f1 SI ) ( g0 ENA ) ;
- f1_qn ( f1 QN ) ( f2 D ) ( f2 SI ) ( p0 D ) ( ob0 A ) ;
- f2_qn ( f2 QN ) ( r0 D ) ( a0 A ) ( ob1 A ) ;
- rpt_valid ( ob0 Y ) ( PIN rpt_valid ) ;
- rpt_done ( ob1 Y ) ( PIN rpt_done ) ;
- r0_qn ( r0 QN ) ( r1 D ) ( a1 A ) ;
- r1_qn ( r1 QN ) ( r0 SI ) ( p1 D ) ;
- scan_out[0] ( a0 Y ) ( PIN scan_out[0] ) ;
- scan_out[1] ( a1 Y ) ( PIN scan_out[1] ) ;
- one ( t0 H ) ( s0 D ) ( s0 SETN ) ( s1 SETN ) ( p0 SETN ) ( p1 SETN ) ;
- rst_core_n ( PIN rst_core_n ) ( s0 RESETN ) ( s1 RESETN ) ;
- s0_qn ( s0 QN ) ( si0 A ) ;
- s0_q ( si0 Y ) ( s1 D ) ;
- s1_qn ( s1 QN ) ( si1 A ) ;
- rst_core_sync_n ( si1 Y ) ( p0 RESETN ) ;
- rst_reg_n ( PIN rst_reg_n ) ( p1 RESETN ) ;
- gram_ready ( p0 QN ) ( PIN gram_ready ) ;
- reg_ack ( p1 QN ) ( PIN reg_ack ) ;
- test_mode ( PIN test_mode ) ;
- reg_req ( PIN reg_req ) ;
- ram_clk ( ram0 clk ) ( ram1 clk ) ;
- ram_ce ( ram0 ce_in ) ( ram1 ce_in ) ;
- ram_we ( ram0 we_in ) ( ram1 we_in ) ;
END NETS
END DESIGN
