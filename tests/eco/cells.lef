VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1

MACRO sg13g2_nand3_1
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
END sg13g2_nand3_1

MACRO sg13g2_nand4_1
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
END sg13g2_nand4_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
END sg13g2_buf_2

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2

MACRO RM_IHPSG13_1P_256x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 118.78 ;
END RM_IHPSG13_1P_256x64_c2_bm_bist

END LIBRARY
