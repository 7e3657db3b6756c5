VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sylhet_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _00001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - _00002_ NAND3xp33_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - _00003_ INVx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
