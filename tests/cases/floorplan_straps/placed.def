VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sylhet_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 6480 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 2160 3240 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 2160 3510 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6_2 asap7sc7p5t 8640 3780 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_6_3 asap7sc7p5t 14040 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 2160 4050 FS DO 320 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 19440 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2970 ) ( 19440 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3510 ) ( 19440 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4050 ) ( 19440 4050 )
      NEW M5 120 + SHAPE STRIPE ( 2652 2407 ) ( * 4073 )
      NEW M5 0 + SHAPE STRIPE ( 2652 2430 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 8052 2407 ) ( * 4073 )
      NEW M5 0 + SHAPE STRIPE ( 8052 2430 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 13452 2407 ) ( * 4073 )
      NEW M5 0 + SHAPE STRIPE ( 13452 2430 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 18852 2407 ) ( * 4073 )
      NEW M5 0 + SHAPE STRIPE ( 18852 2430 ) VIA45_1_1 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 19440 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 19440 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3240 ) ( 19440 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3780 ) ( 19440 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4320 ) ( 19440 4320 )
      NEW M5 120 + SHAPE STRIPE ( 2460 2137 ) ( * 4343 )
      NEW M5 0 + SHAPE STRIPE ( 2460 2160 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 7860 2137 ) ( * 4343 )
      NEW M5 0 + SHAPE STRIPE ( 7860 2160 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 13260 2137 ) ( * 4343 )
      NEW M5 0 + SHAPE STRIPE ( 13260 2160 ) VIA45_1_1
      NEW M5 120 + SHAPE STRIPE ( 18660 2137 ) ( * 4343 )
      NEW M5 0 + SHAPE STRIPE ( 18660 2160 ) VIA45_1_1 ;
END SPECIALNETS
END DESIGN
