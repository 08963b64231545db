VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ane_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 11 ;
    - u_anc_coef/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 270000 ) MX ;
    - _101_ sg13g2_nand2_1 + PLACED ( 20160 11340 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 22080 11340 ) N ;
    - _103_ sg13g2_nand4_1 + PLACED ( 24000 11340 ) N ;
    - _104_ sg13g2_buf_1 + PLACED ( 26400 11340 ) N ;
    - _105_ sg13g2_nand3_1 + PLACED ( 20160 15120 ) FS ;
    - _106_ sg13g2_buf_1 + PLACED ( 22560 15120 ) FS ;
    - u_sched/_107_ sg13g2_nand2_1 + PLACED ( 24480 15120 ) FS ;
    - u_sched/_108_ sg13g2_buf_1 + SOURCE TIMING
      + PLACED ( 26400 15120 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 28320 11340 ) N ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 28320 15120 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 600 )
        + PLACED ( 20400 0 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 600 )
        + PLACED ( 30000 0 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 0 50400 ) N ;
END PINS
END DESIGN
