VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3953760 1326780 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 8205 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 7680 1315440 N DO 8205 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_bank\[0\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 107520 1126440 ) FS ;
    - u_bank\[1\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 107520 7560 ) FS ;
    - u_bank\[2\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092000 1126440 ) N ;
    - u_bank\[3\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092000 7560 ) FS ;
    - u_bank\[4\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2076480 1126440 ) N ;
    - u_bank\[5\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2076480 7560 ) FS ;
    - u_bank\[6\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3061440 1126440 ) N ;
    - u_bank\[7\].u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3061440 7560 ) FS ;
    - u_cq.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 2176320 461160 ) FS ;
    - u_dir_ptr\[0\].u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1172160 740880 ) N ;
    - u_dir_ptr\[1\].u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1996800 740880 ) N ;
    - u_dir_tag.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1539840 461160 ) FS ;
END COMPONENTS
PINS 3 ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 940800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1977120 1326420 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -10000 ) ( 5000 10000 )
        + FIXED ( 388380 663390 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - link_data[0] ( PIN link_data[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
