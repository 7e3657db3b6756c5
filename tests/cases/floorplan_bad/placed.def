VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sylhet_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 92160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 89730 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 30000 20000 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_queue.gen_checkpoint\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 1160 30000 ) S ;
    - gen_table\[0\].u_table.u_ram.u_macro fakeregfile_128x64 + FIXED ( 40000 20000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 24000 2160 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 39500 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - spare_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 30000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 15000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 0 ) ( 12 240 ) + PLACED ( 25000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_1 ( flop_a QN ) ( flop_b SI ) ;
    - chain_2 ( flop_b QN ) ( flop_c SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c QN ) ;
END NETS
END DESIGN
