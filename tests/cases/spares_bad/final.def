# since placement, spare_g01_nor2_1_0 is gone, spare_g01_nand2_1_0 has moved and spare_g01_inv_1_0 is resized
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 120000 ) ;
COMPONENTS 27 ;
    - clkbuf_leaf_0 sg13g2_buf_2 + PLACED ( 120000 90720 ) N ;
    - clkbuf_leaf_1 sg13g2_buf_2 + PLACED ( 320160 90720 ) N ;
    - spare_g00_buf_2_0 sg13g2_buf_2 + FIXED ( 101760 79380 ) FS ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + FIXED ( 100320 79380 ) FS ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 117120 75600 ) N ;
    - spare_g00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 119040 75600 ) N ;
    - spare_g00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 100320 75600 ) N ;
    - spare_g00_tielo_0 sg13g2_tielo + FIXED ( 104160 79380 ) FS ;
    - spare_g00_tielo_1 sg13g2_tielo + FIXED ( 106080 79380 ) FS ;
    - spare_g01_buf_2_0 sg13g2_buf_2 + FIXED ( 303360 79380 ) FS ;
    - spare_g01_inv_1_0 sg13g2_inv_2 + FIXED ( 301920 79380 ) FS ;
    - spare_g01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 326400 75600 ) N ;
    - spare_g01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 318720 75600 ) N ;
    - spare_g01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 300000 75600 ) N ;
    - spare_g01_tielo_0 sg13g2_tielo + FIXED ( 305760 79380 ) FS ;
    - spare_g01_tielo_1 sg13g2_tielo + FIXED ( 307680 79380 ) FS ;
    - u_control.count_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 110400 94500 ) FS ;
    - u_control.count_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 127680 94500 ) FS ;
    - u_control.count_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 144960 94500 ) FS ;
    - u_output.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 280320 98280 ) N ;
    - u_output.data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 297600 98280 ) N ;
    - u_output.data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 314880 98280 ) N ;
    - u_output.data_reg\[3\] sg13g2_sdfrbpq_1 + PLACED ( 332160 98280 ) N ;
    - u_output.data_reg\[4\] sg13g2_sdfrbpq_1 + PLACED ( 280320 102060 ) FS ;
    - u_output.data_reg\[5\] sg13g2_sdfrbpq_1 + PLACED ( 297600 102060 ) FS ;
    - u_output.data_reg\[6\] sg13g2_sdfrbpq_1 + PLACED ( 314880 102060 ) FS ;
    - u_output.data_reg\[7\] sg13g2_sdfrbpq_1 + PLACED ( 332160 102060 ) FS ;
END COMPONENTS
END DESIGN
