VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sylhet_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 8640 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 2160 3240 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 2160 3510 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 2160 3780 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 2160 4050 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 2160 4320 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 2160 4590 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 2160 4860 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 2160 5130 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 2160 5400 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 2160 5670 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 2160 5940 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 2160 6210 FS DO 320 BY 1 STEP 54 0 ;
PINS 6 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6732 8520 ) N ;
    - req_pc[1] + NET req_pc[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 7452 8520 ) N ;
    - req_pc[0] + NET req_pc[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 8220 8520 ) N ;
    - rsp_taken + NET rsp_taken + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 8940 8520 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2652 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 8052 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 13452 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 18852 2137 ) ( * 6503 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 2460 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 7860 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 13260 2137 ) ( * 6503 )
      NEW M5 120 + SHAPE STRIPE ( 18660 2137 ) ( * 6503 ) ;
END SPECIALNETS
END DESIGN
