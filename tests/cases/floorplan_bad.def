VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN foraker_ela ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 0 ) ( 400000 95000 ) ( 200000 95000 ) ( 200000 190000 ) ( 0 190000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 100170 FS DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ram_a fakeram_256x128 + FIXED ( 60000 0 ) N ;
    - u_ram_b fakeram_256x128 + FIXED ( 88720 0 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - flop_b SDFLx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - gate_a AOI22x1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - gate_b INVx1_ASAP7_75t_R + PLACED ( 40540 0 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 300000 150120 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_la + NET clk_la + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 202012 94900 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 203020 94900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 206044 94900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 207004 94900 ) N ;
    - scan_out[0] + NET n3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 207964 94900 ) N ;
    - obs0_valid + NET obs0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5004 100 ) N ;
END PINS
NETS 8 ;
    - clk_la ( PIN clk_la ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - n1 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - n2 ( flop_b QN ) ( flop_c SI ) + USE SIGNAL ;
    - n3 ( flop_c QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M8 ( 31000 400 ) ( 207964 400 ) ;
    - obs0_valid ( PIN obs0_valid ) ( gate_a A1 ) + USE SIGNAL ;
END NETS
END DESIGN
