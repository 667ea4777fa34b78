# Written by eco/tests/make_touched_cases.py; do not edit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN touched_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 45 ;
    - _0_ INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - _3_ NAND2xp5_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - _4_ INVx1_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - _5_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - _6_ INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - _7_ NAND2xp5_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - _8_ INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - _9_ NAND2xp5_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - _10_ INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - _11_ NAND2xp5_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
    - _12_ INVx1_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - _13_ NAND2xp5_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
    - _14_ INVx1_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - _15_ NAND2xp5_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - _16_ INVx1_ASAP7_75t_L + PLACED ( 3456 0 ) N ;
    - _17_ NAND2xp5_ASAP7_75t_L + PLACED ( 3672 0 ) N ;
    - _18_ INVx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - _19_ NAND2xp5_ASAP7_75t_L + PLACED ( 4104 0 ) N ;
    - _20_ INVx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - _21_ NAND2xp5_ASAP7_75t_L + PLACED ( 216 1080 ) N ;
    - _22_ INVx1_ASAP7_75t_L + PLACED ( 432 1080 ) N ;
    - _23_ NAND2xp5_ASAP7_75t_L + PLACED ( 648 1080 ) N ;
    - _24_ INVx1_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
    - _25_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _26_ INVx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - _27_ NAND2xp5_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - _28_ INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - _29_ NAND2xp5_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - _30_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _31_ NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - _32_ INVx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - _33_ NAND2xp5_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - _34_ INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - _35_ NAND2xp5_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - _36_ INVx1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - _37_ NAND2xp5_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
    - _38_ INVx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - _39_ NAND2xp5_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 0 4320 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 216 4320 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + PLACED ( 432 4320 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + PLACED ( 648 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 5400 ) N ;
END COMPONENTS
END DESIGN
