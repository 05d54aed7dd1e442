VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qujing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1060 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1060 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
- leaf0 BUFx4_ASAP7_75t_R + PLACED ( 15012 10260 ) N ;
- leaf1 BUFx4_ASAP7_75t_R + PLACED ( 45036 10260 ) N ;
- rleaf BUFx4_ASAP7_75t_R + PLACED ( 30024 30240 ) N ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 14040 10530 ) FS ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 16038 10530 ) FS ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 44010 10530 ) FS ;
- f3 SDFHx1_ASAP7_75t_R + PLACED ( 46008 10530 ) FS ;
- r0 SDFHx1_ASAP7_75t_R + PLACED ( 29052 30510 ) FS ;
- r1 SDFHx1_ASAP7_75t_R + PLACED ( 31050 30510 ) FS ;
- d0 BUFx2_ASAP7_75t_R + PLACED ( 20034 20250 ) N ;
- d1 BUFx2_ASAP7_75t_R + PLACED ( 21006 20250 ) N ;
- d2 BUFx2_ASAP7_75t_R + PLACED ( 22032 20250 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 30024 39900 ) N ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 31032 39900 ) N ;
END PINS
NETS 9 ;
- clk_core ( PIN clk_core ) ( root A ) + USE CLOCK ;
- clk_root ( root Y ) ( leaf0 A ) ( leaf1 A ) + USE CLOCK ;
- clk_leaf0 ( leaf0 Y ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
- clk_leaf1 ( leaf1 Y ) ( d0 A ) + USE CLOCK ;
- clk_delay0 ( d0 Y ) ( d1 A ) + USE CLOCK ;
- clk_delay1 ( d1 Y ) ( d2 A ) + USE CLOCK ;
- clk_delay2 ( d2 Y ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK ;
- clk_reg ( PIN clk_reg ) ( rleaf A ) + USE CLOCK ;
- clk_reg_leaf ( rleaf Y ) ( r0 CLK ) ( r1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
