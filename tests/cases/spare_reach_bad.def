# u_control.state_reg[0] stands over 400 um from both spare groups
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 28 ;
    - spare_g00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 100320 75600 ) N ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 117120 75600 ) N ;
    - spare_g00_tielo_0 sg13g2_tielo + FIXED ( 100320 79380 ) FS ;
    - spare_g01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 400320 75600 ) N ;
    - spare_g01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 417120 75600 ) N ;
    - spare_g01_tielo_0 sg13g2_tielo + FIXED ( 400320 79380 ) FS ;
    - u_ahb.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 60000 120960 ) N ;
    - u_control.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 900000 300240 ) FS ;
    - u_directory.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100320 120960 ) N ;
    - u_completion.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 120480 124740 ) FS ;
    - u_output.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 140640 120960 ) N ;
    - g_link\[0\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 160800 124740 ) FS ;
    - g_link\[0\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 180960 120960 ) N ;
    - g_link\[1\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 201120 124740 ) FS ;
    - g_link\[1\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 221280 120960 ) N ;
    - g_link\[2\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 241440 124740 ) FS ;
    - g_link\[2\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 261600 120960 ) N ;
    - g_link\[3\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 281760 124740 ) FS ;
    - g_link\[3\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 301920 120960 ) N ;
    - g_link\[4\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 322080 124740 ) FS ;
    - g_link\[4\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 342240 120960 ) N ;
    - g_link\[5\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 362400 124740 ) FS ;
    - g_link\[5\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 382560 120960 ) N ;
    - g_link\[6\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 402720 124740 ) FS ;
    - g_link\[6\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 422880 120960 ) N ;
    - g_link\[7\].u_ingress.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 443040 124740 ) FS ;
    - g_link\[7\].u_bank_port.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 463200 120960 ) N ;
    - u_mbist.state_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 483360 124740 ) FS ;
END COMPONENTS
END DESIGN
