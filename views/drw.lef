VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO drw
  FOREIGN drw 0 0 ;
  CLASS BLOCK ;
  SIZE 1655.64 BY 1103.76 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  520.7 1103.04 520.9 1103.76 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  432.38 1103.04 432.58 1103.76 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  436.22 1103.04 436.42 1103.76 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  515.9 1103.04 516.1 1103.76 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  300.86 1103.04 301.06 1103.76 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  299.9 1103.04 300.1 1103.76 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  438.14 1103.04 438.34 1103.76 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.1 1103.04 439.3 1103.76 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  433.34 1103.04 433.54 1103.76 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  437.18 1103.04 437.38 1103.76 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  434.3 1103.04 434.5 1103.76 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.26 1103.04 435.46 1103.76 ;
    END
  END apb_paddr[9]
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.74 1103.04 519.94 1103.76 ;
    END
  END apb_pclk
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  176.06 1103.04 176.26 1103.76 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  187.58 1103.04 187.78 1103.76 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  298.94 1103.04 299.14 1103.76 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  378.62 1103.04 378.82 1103.76 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  390.14 1103.04 390.34 1103.76 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  359.42 1103.04 359.62 1103.76 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  264.38 1103.04 264.58 1103.76 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  258.62 1103.04 258.82 1103.76 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  229.82 1103.04 230.02 1103.76 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  225.98 1103.04 226.18 1103.76 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  201.98 1103.04 202.18 1103.76 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  144.38 1103.04 144.58 1103.76 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  142.46 1103.04 142.66 1103.76 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  147.26 1103.04 147.46 1103.76 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  141.5 1103.04 141.7 1103.76 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  134.78 1103.04 134.98 1103.76 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  111.74 1103.04 111.94 1103.76 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 1103.04 62.02 1103.76 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.86 1103.04 61.06 1103.76 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50.3 1103.04 50.5 1103.76 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  51.26 1103.04 51.46 1103.76 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  52.22 1103.04 52.42 1103.76 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  55.1 1103.04 55.3 1103.76 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  257.66 1103.04 257.86 1103.76 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  129.02 1103.04 129.22 1103.76 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  150.14 1103.04 150.34 1103.76 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  384.38 1103.04 384.58 1103.76 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  311.42 1103.04 311.62 1103.76 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  342.14 1103.04 342.34 1103.76 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  391.1 1103.04 391.3 1103.76 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  341.18 1103.04 341.38 1103.76 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  386.3 1103.04 386.5 1103.76 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  279.74 1103.04 279.94 1103.76 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  148.22 1103.04 148.42 1103.76 ;
    END
  END apb_pready
  PIN apb_presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  143.42 1103.04 143.62 1103.76 ;
    END
  END apb_presetn
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  177.02 1103.04 177.22 1103.76 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  149.18 1103.04 149.38 1103.76 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  340.22 1103.04 340.42 1103.76 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  339.26 1103.04 339.46 1103.76 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  398.78 1103.04 398.98 1103.76 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.06 1103.04 488.26 1103.76 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  453.5 1103.04 453.7 1103.76 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  338.3 1103.04 338.5 1103.76 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  337.34 1103.04 337.54 1103.76 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.86 1103.04 469.06 1103.76 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.94 1103.04 515.14 1103.76 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.98 1103.04 514.18 1103.76 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.7 1103.04 472.9 1103.76 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  518.78 1103.04 518.98 1103.76 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  302.78 1103.04 302.98 1103.76 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  504.38 1103.04 504.58 1103.76 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  522.62 1103.04 522.82 1103.76 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.82 1103.04 518.02 1103.76 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  53.18 1103.04 53.38 1103.76 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  54.14 1103.04 54.34 1103.76 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  56.06 1103.04 56.26 1103.76 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  57.02 1103.04 57.22 1103.76 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  57.98 1103.04 58.18 1103.76 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  58.94 1103.04 59.14 1103.76 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.94 1103.04 443.14 1103.76 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.42 1103.04 119.62 1103.76 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  146.3 1103.04 146.5 1103.76 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  427.58 1103.04 427.78 1103.76 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  276.86 1103.04 277.06 1103.76 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  319.1 1103.04 319.3 1103.76 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  280.7 1103.04 280.9 1103.76 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  431.42 1103.04 431.62 1103.76 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.86 1103.04 445.06 1103.76 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  312.38 1103.04 312.58 1103.76 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  183.74 1103.04 183.94 1103.76 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 9.56 0.72 9.76 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.36 0.72 362.56 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 327.92 0.72 328.12 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.96 0.72 312.16 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 297.68 0.72 297.88 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 277.52 0.72 277.72 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 261.56 0.72 261.76 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 254.84 0.72 255.04 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 364.88 0.72 365.08 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 372.44 0.72 372.64 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.48 0.72 356.68 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 368.24 0.72 368.44 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.04 0.72 343.24 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.08 0.72 369.28 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 392.6 0.72 392.8 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 378.32 0.72 378.52 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.32 0.72 399.52 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.36 0.72 404.56 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.88 0.72 407.08 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 388.4 0.72 388.6 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.04 0.72 385.24 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 403.52 0.72 403.72 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422 0.72 422.2 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 339.68 0.72 339.88 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 0.72 411.28 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.44 0.72 414.64 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 528.68 0.72 528.88 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 132.2 0.72 132.4 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 131.36 0.72 131.56 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 130.52 0.72 130.72 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 133.04 0.72 133.24 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 135.56 0.72 135.76 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 140.6 0.72 140.8 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 136.4 0.72 136.6 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.12 0.72 311.32 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.08 0.72 453.28 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 502.64 0.72 502.84 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 501.8 0.72 502 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 373.28 0.72 373.48 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.92 0.72 412.12 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 286.76 0.72 286.96 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.6 0.72 203.8 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 196.04 0.72 196.24 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 306.08 0.72 306.28 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.56 0.72 387.76 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.64 0.72 292.84 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 365.72 0.72 365.92 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 526.16 0.72 526.36 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 317 0.72 317.2 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 517.76 0.72 517.96 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.08 0.72 390.28 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 278.36 0.72 278.56 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 137.24 0.72 137.44 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 355.64 0.72 355.84 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 268.28 0.72 268.48 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 405.2 0.72 405.4 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 283.4 0.72 283.6 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 352.28 0.72 352.48 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.52 0.72 424.72 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 344.72 0.72 344.92 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 529.52 0.72 529.72 ;
    END
  END in_data[63]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 271.64 0.72 271.84 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 249.8 0.72 250 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.96 0.72 354.16 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.88 0.72 344.08 ;
    END
  END in_data[9]
  PIN in_hdr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.4 0.72 535.6 ;
    END
  END in_hdr[0]
  PIN in_hdr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 540.44 0.72 540.64 ;
    END
  END in_hdr[10]
  PIN in_hdr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 536.24 0.72 536.44 ;
    END
  END in_hdr[11]
  PIN in_hdr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 547.16 0.72 547.36 ;
    END
  END in_hdr[12]
  PIN in_hdr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 546.32 0.72 546.52 ;
    END
  END in_hdr[13]
  PIN in_hdr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 537.92 0.72 538.12 ;
    END
  END in_hdr[14]
  PIN in_hdr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 549.68 0.72 549.88 ;
    END
  END in_hdr[15]
  PIN in_hdr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 539.6 0.72 539.8 ;
    END
  END in_hdr[16]
  PIN in_hdr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569 0.72 569.2 ;
    END
  END in_hdr[17]
  PIN in_hdr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.16 0.72 568.36 ;
    END
  END in_hdr[18]
  PIN in_hdr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548 0.72 548.2 ;
    END
  END in_hdr[19]
  PIN in_hdr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.96 0.72 543.16 ;
    END
  END in_hdr[1]
  PIN in_hdr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 544.64 0.72 544.84 ;
    END
  END in_hdr[2]
  PIN in_hdr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 545.48 0.72 545.68 ;
    END
  END in_hdr[3]
  PIN in_hdr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 550.52 0.72 550.72 ;
    END
  END in_hdr[4]
  PIN in_hdr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 538.76 0.72 538.96 ;
    END
  END in_hdr[5]
  PIN in_hdr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 537.08 0.72 537.28 ;
    END
  END in_hdr[6]
  PIN in_hdr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 541.28 0.72 541.48 ;
    END
  END in_hdr[7]
  PIN in_hdr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 543.8 0.72 544 ;
    END
  END in_hdr[8]
  PIN in_hdr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.12 0.72 542.32 ;
    END
  END in_hdr[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548.84 0.72 549.04 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.36 0.72 551.56 ;
    END
  END in_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.44 0.72 15.64 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.66 1103.04 521.86 1103.76 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  121.34 1103.04 121.54 1103.76 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  523.58 1103.04 523.78 1103.76 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.9 1103.04 60.1 1103.76 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  213.5 1103.04 213.7 1103.76 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  306.62 1103.04 306.82 1103.76 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  324.86 1103.04 325.06 1103.76 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  470.78 1103.04 470.98 1103.76 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.14 1103.04 534.34 1103.76 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.38 1103.04 528.58 1103.76 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.18 1103.04 533.38 1103.76 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.54 1103.04 524.74 1103.76 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  527.42 1103.04 527.62 1103.76 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  132.86 1103.04 133.06 1103.76 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  529.34 1103.04 529.54 1103.76 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  209.66 1103.04 209.86 1103.76 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  219.26 1103.04 219.46 1103.76 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  325.82 1103.04 326.02 1103.76 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  487.1 1103.04 487.3 1103.76 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.86 1103.04 517.06 1103.76 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.26 1103.04 531.46 1103.76 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  526.46 1103.04 526.66 1103.76 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  530.3 1103.04 530.5 1103.76 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  532.22 1103.04 532.42 1103.76 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.5 1103.04 525.7 1103.76 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  145.34 1103.04 145.54 1103.76 ;
    END
  END test_mode
  PIN wr_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 325.4 1655.64 325.6 ;
    END
  END wr_addr[0]
  PIN wr_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 734.48 1655.64 734.68 ;
    END
  END wr_addr[10]
  PIN wr_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 778.16 1655.64 778.36 ;
    END
  END wr_addr[11]
  PIN wr_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 777.32 1655.64 777.52 ;
    END
  END wr_addr[12]
  PIN wr_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 776.48 1655.64 776.68 ;
    END
  END wr_addr[13]
  PIN wr_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 775.64 1655.64 775.84 ;
    END
  END wr_addr[14]
  PIN wr_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 774.8 1655.64 775 ;
    END
  END wr_addr[15]
  PIN wr_addr[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 773.96 1655.64 774.16 ;
    END
  END wr_addr[16]
  PIN wr_addr[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 773.12 1655.64 773.32 ;
    END
  END wr_addr[17]
  PIN wr_addr[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 772.28 1655.64 772.48 ;
    END
  END wr_addr[18]
  PIN wr_addr[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 771.44 1655.64 771.64 ;
    END
  END wr_addr[19]
  PIN wr_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 326.24 1655.64 326.44 ;
    END
  END wr_addr[1]
  PIN wr_addr[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 770.6 1655.64 770.8 ;
    END
  END wr_addr[20]
  PIN wr_addr[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 768.92 1655.64 769.12 ;
    END
  END wr_addr[21]
  PIN wr_addr[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 768.08 1655.64 768.28 ;
    END
  END wr_addr[22]
  PIN wr_addr[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 767.24 1655.64 767.44 ;
    END
  END wr_addr[23]
  PIN wr_addr[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 764.72 1655.64 764.92 ;
    END
  END wr_addr[24]
  PIN wr_addr[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 763.88 1655.64 764.08 ;
    END
  END wr_addr[25]
  PIN wr_addr[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 762.2 1655.64 762.4 ;
    END
  END wr_addr[26]
  PIN wr_addr[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 760.52 1655.64 760.72 ;
    END
  END wr_addr[27]
  PIN wr_addr[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 758.84 1655.64 759.04 ;
    END
  END wr_addr[28]
  PIN wr_addr[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 749.6 1655.64 749.8 ;
    END
  END wr_addr[29]
  PIN wr_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 763.04 1655.64 763.24 ;
    END
  END wr_addr[2]
  PIN wr_addr[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 748.76 1655.64 748.96 ;
    END
  END wr_addr[30]
  PIN wr_addr[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 747.92 1655.64 748.12 ;
    END
  END wr_addr[31]
  PIN wr_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 766.4 1655.64 766.6 ;
    END
  END wr_addr[3]
  PIN wr_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 750.44 1655.64 750.64 ;
    END
  END wr_addr[4]
  PIN wr_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 746.24 1655.64 746.44 ;
    END
  END wr_addr[5]
  PIN wr_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 745.4 1655.64 745.6 ;
    END
  END wr_addr[6]
  PIN wr_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 744.56 1655.64 744.76 ;
    END
  END wr_addr[7]
  PIN wr_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 743.72 1655.64 743.92 ;
    END
  END wr_addr[8]
  PIN wr_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 742.88 1655.64 743.08 ;
    END
  END wr_addr[9]
  PIN wr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 754.64 1655.64 754.84 ;
    END
  END wr_data[0]
  PIN wr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 720.2 1655.64 720.4 ;
    END
  END wr_data[10]
  PIN wr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 752.12 1655.64 752.32 ;
    END
  END wr_data[11]
  PIN wr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 718.52 1655.64 718.72 ;
    END
  END wr_data[12]
  PIN wr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 753.8 1655.64 754 ;
    END
  END wr_data[13]
  PIN wr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 765.56 1655.64 765.76 ;
    END
  END wr_data[14]
  PIN wr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 725.24 1655.64 725.44 ;
    END
  END wr_data[15]
  PIN wr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 726.08 1655.64 726.28 ;
    END
  END wr_data[16]
  PIN wr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 738.68 1655.64 738.88 ;
    END
  END wr_data[17]
  PIN wr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 759.68 1655.64 759.88 ;
    END
  END wr_data[18]
  PIN wr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 742.04 1655.64 742.24 ;
    END
  END wr_data[19]
  PIN wr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 751.28 1655.64 751.48 ;
    END
  END wr_data[1]
  PIN wr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 741.2 1655.64 741.4 ;
    END
  END wr_data[20]
  PIN wr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 724.4 1655.64 724.6 ;
    END
  END wr_data[21]
  PIN wr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 737 1655.64 737.2 ;
    END
  END wr_data[22]
  PIN wr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 737.84 1655.64 738.04 ;
    END
  END wr_data[23]
  PIN wr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 755.48 1655.64 755.68 ;
    END
  END wr_data[24]
  PIN wr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 721.88 1655.64 722.08 ;
    END
  END wr_data[25]
  PIN wr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 700.88 1655.64 701.08 ;
    END
  END wr_data[26]
  PIN wr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 752.96 1655.64 753.16 ;
    END
  END wr_data[27]
  PIN wr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 756.32 1655.64 756.52 ;
    END
  END wr_data[28]
  PIN wr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 757.16 1655.64 757.36 ;
    END
  END wr_data[29]
  PIN wr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 769.76 1655.64 769.96 ;
    END
  END wr_data[2]
  PIN wr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 739.52 1655.64 739.72 ;
    END
  END wr_data[30]
  PIN wr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 740.36 1655.64 740.56 ;
    END
  END wr_data[31]
  PIN wr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 736.16 1655.64 736.36 ;
    END
  END wr_data[3]
  PIN wr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 735.32 1655.64 735.52 ;
    END
  END wr_data[4]
  PIN wr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 747.08 1655.64 747.28 ;
    END
  END wr_data[5]
  PIN wr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 733.64 1655.64 733.84 ;
    END
  END wr_data[6]
  PIN wr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 758 1655.64 758.2 ;
    END
  END wr_data[7]
  PIN wr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 761.36 1655.64 761.56 ;
    END
  END wr_data[8]
  PIN wr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 704.24 1655.64 704.44 ;
    END
  END wr_data[9]
  PIN wr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 522.8 1655.64 523 ;
    END
  END wr_ready
  PIN wr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1654.92 632 1655.64 632.2 ;
    END
  END wr_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1610.18 1102.12 1612.38 1103.76 ;
        RECT  1610.18 0 1612.38 1.64 ;
        RECT  1610.18 0 1612.38 1103.76 ;
        RECT  1534.58 1102.12 1536.78 1103.76 ;
        RECT  1534.58 0 1536.78 1.64 ;
        RECT  1534.58 0 1536.78 1103.76 ;
        RECT  1458.98 1102.12 1461.18 1103.76 ;
        RECT  1458.98 0 1461.18 1.64 ;
        RECT  1458.98 0 1461.18 1103.76 ;
        RECT  1383.38 1102.12 1385.58 1103.76 ;
        RECT  1383.38 0 1385.58 1.64 ;
        RECT  1383.38 0 1385.58 1103.76 ;
        RECT  1307.78 1102.12 1309.98 1103.76 ;
        RECT  1307.78 0 1309.98 1.64 ;
        RECT  1307.78 0 1309.98 1103.76 ;
        RECT  1232.18 1102.12 1234.38 1103.76 ;
        RECT  1232.18 0 1234.38 1.64 ;
        RECT  1232.18 0 1234.38 1103.76 ;
        RECT  1156.58 1102.12 1158.78 1103.76 ;
        RECT  1156.58 0 1158.78 1.64 ;
        RECT  1156.58 0 1158.78 1103.76 ;
        RECT  1080.98 1102.12 1083.18 1103.76 ;
        RECT  1080.98 0 1083.18 1.64 ;
        RECT  1080.98 0 1083.18 1103.76 ;
        RECT  1005.38 1102.12 1007.58 1103.76 ;
        RECT  1005.38 0 1007.58 1.64 ;
        RECT  1005.38 0 1007.58 1103.76 ;
        RECT  929.78 1102.12 931.98 1103.76 ;
        RECT  929.78 0 931.98 1.64 ;
        RECT  929.78 0 931.98 1103.76 ;
        RECT  854.18 1102.12 856.38 1103.76 ;
        RECT  854.18 0 856.38 1.64 ;
        RECT  854.18 0 856.38 1103.76 ;
        RECT  778.58 1102.12 780.78 1103.76 ;
        RECT  778.58 0 780.78 1.64 ;
        RECT  778.58 0 780.78 1103.76 ;
        RECT  702.98 1102.12 705.18 1103.76 ;
        RECT  702.98 0 705.18 1.64 ;
        RECT  702.98 0 705.18 1103.76 ;
        RECT  627.38 1102.12 629.58 1103.76 ;
        RECT  627.38 0 629.58 1.64 ;
        RECT  627.38 0 629.58 1103.76 ;
        RECT  551.78 1102.12 553.98 1103.76 ;
        RECT  551.78 0 553.98 1.64 ;
        RECT  551.78 0 553.98 1103.76 ;
        RECT  476.18 1102.12 478.38 1103.76 ;
        RECT  476.18 0 478.38 1.64 ;
        RECT  476.18 0 478.38 1103.76 ;
        RECT  400.58 1102.12 402.78 1103.76 ;
        RECT  400.58 0 402.78 1.64 ;
        RECT  400.58 0 402.78 1103.76 ;
        RECT  324.98 1102.12 327.18 1103.76 ;
        RECT  324.98 0 327.18 1.64 ;
        RECT  324.98 0 327.18 1103.76 ;
        RECT  249.38 1102.12 251.58 1103.76 ;
        RECT  249.38 0 251.58 1.64 ;
        RECT  249.38 0 251.58 1103.76 ;
        RECT  173.78 1102.12 175.98 1103.76 ;
        RECT  173.78 0 175.98 1.64 ;
        RECT  173.78 0 175.98 1103.76 ;
        RECT  98.18 1102.12 100.38 1103.76 ;
        RECT  98.18 0 100.38 1.64 ;
        RECT  98.18 0 100.38 1103.76 ;
        RECT  22.58 1102.12 24.78 1103.76 ;
        RECT  22.58 0 24.78 1.64 ;
        RECT  22.58 0 24.78 1103.76 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1616.38 1102.12 1618.58 1103.76 ;
        RECT  1616.38 0 1618.58 1.64 ;
        RECT  1616.38 0 1618.58 1103.76 ;
        RECT  1540.78 1102.12 1542.98 1103.76 ;
        RECT  1540.78 0 1542.98 1.64 ;
        RECT  1540.78 0 1542.98 1103.76 ;
        RECT  1465.18 1102.12 1467.38 1103.76 ;
        RECT  1465.18 0 1467.38 1.64 ;
        RECT  1465.18 0 1467.38 1103.76 ;
        RECT  1389.58 1102.12 1391.78 1103.76 ;
        RECT  1389.58 0 1391.78 1.64 ;
        RECT  1389.58 0 1391.78 1103.76 ;
        RECT  1313.98 1102.12 1316.18 1103.76 ;
        RECT  1313.98 0 1316.18 1.64 ;
        RECT  1313.98 0 1316.18 1103.76 ;
        RECT  1238.38 1102.12 1240.58 1103.76 ;
        RECT  1238.38 0 1240.58 1.64 ;
        RECT  1238.38 0 1240.58 1103.76 ;
        RECT  1162.78 1102.12 1164.98 1103.76 ;
        RECT  1162.78 0 1164.98 1.64 ;
        RECT  1162.78 0 1164.98 1103.76 ;
        RECT  1087.18 1102.12 1089.38 1103.76 ;
        RECT  1087.18 0 1089.38 1.64 ;
        RECT  1087.18 0 1089.38 1103.76 ;
        RECT  1011.58 1102.12 1013.78 1103.76 ;
        RECT  1011.58 0 1013.78 1.64 ;
        RECT  1011.58 0 1013.78 1103.76 ;
        RECT  935.98 1102.12 938.18 1103.76 ;
        RECT  935.98 0 938.18 1.64 ;
        RECT  935.98 0 938.18 1103.76 ;
        RECT  860.38 1102.12 862.58 1103.76 ;
        RECT  860.38 0 862.58 1.64 ;
        RECT  860.38 0 862.58 1103.76 ;
        RECT  784.78 1102.12 786.98 1103.76 ;
        RECT  784.78 0 786.98 1.64 ;
        RECT  784.78 0 786.98 1103.76 ;
        RECT  709.18 1102.12 711.38 1103.76 ;
        RECT  709.18 0 711.38 1.64 ;
        RECT  709.18 0 711.38 1103.76 ;
        RECT  633.58 1102.12 635.78 1103.76 ;
        RECT  633.58 0 635.78 1.64 ;
        RECT  633.58 0 635.78 1103.76 ;
        RECT  557.98 1102.12 560.18 1103.76 ;
        RECT  557.98 0 560.18 1.64 ;
        RECT  557.98 0 560.18 1103.76 ;
        RECT  482.38 1102.12 484.58 1103.76 ;
        RECT  482.38 0 484.58 1.64 ;
        RECT  482.38 0 484.58 1103.76 ;
        RECT  406.78 1102.12 408.98 1103.76 ;
        RECT  406.78 0 408.98 1.64 ;
        RECT  406.78 0 408.98 1103.76 ;
        RECT  331.18 1102.12 333.38 1103.76 ;
        RECT  331.18 0 333.38 1.64 ;
        RECT  331.18 0 333.38 1103.76 ;
        RECT  255.58 1102.12 257.78 1103.76 ;
        RECT  255.58 0 257.78 1.64 ;
        RECT  255.58 0 257.78 1103.76 ;
        RECT  179.98 1102.12 182.18 1103.76 ;
        RECT  179.98 0 182.18 1.64 ;
        RECT  179.98 0 182.18 1103.76 ;
        RECT  104.38 1102.12 106.58 1103.76 ;
        RECT  104.38 0 106.58 1.64 ;
        RECT  104.38 0 106.58 1103.76 ;
        RECT  28.78 1102.12 30.98 1103.76 ;
        RECT  28.78 0 30.98 1.64 ;
        RECT  28.78 0 30.98 1103.76 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1655.64 1103.76 ;
    LAYER Metal2 ;
     RECT  0 0 1655.64 1103.76 ;
    LAYER Metal3 ;
     RECT  0 0 1655.64 1103.76 ;
    LAYER Metal4 ;
     RECT  0 0 1655.64 1103.76 ;
    LAYER Metal5 ;
     RECT  0 0 1655.64 1103.76 ;
    LAYER TopMetal1 ;
     RECT  0 0 20.94 1103.76 ;
     RECT  26.42 0 27.14 1103.76 ;
     RECT  32.62 0 96.54 1103.76 ;
     RECT  102.02 0 102.74 1103.76 ;
     RECT  108.22 0 172.14 1103.76 ;
     RECT  177.62 0 178.34 1103.76 ;
     RECT  183.82 0 247.74 1103.76 ;
     RECT  253.22 0 253.94 1103.76 ;
     RECT  259.42 0 323.34 1103.76 ;
     RECT  328.82 0 329.54 1103.76 ;
     RECT  335.02 0 398.94 1103.76 ;
     RECT  404.42 0 405.14 1103.76 ;
     RECT  410.62 0 474.54 1103.76 ;
     RECT  480.02 0 480.74 1103.76 ;
     RECT  486.22 0 550.14 1103.76 ;
     RECT  555.62 0 556.34 1103.76 ;
     RECT  561.82 0 625.74 1103.76 ;
     RECT  631.22 0 631.94 1103.76 ;
     RECT  637.42 0 701.34 1103.76 ;
     RECT  706.82 0 707.54 1103.76 ;
     RECT  713.02 0 776.94 1103.76 ;
     RECT  782.42 0 783.14 1103.76 ;
     RECT  788.62 0 852.54 1103.76 ;
     RECT  858.02 0 858.74 1103.76 ;
     RECT  864.22 0 928.14 1103.76 ;
     RECT  933.62 0 934.34 1103.76 ;
     RECT  939.82 0 1003.74 1103.76 ;
     RECT  1009.22 0 1009.94 1103.76 ;
     RECT  1015.42 0 1079.34 1103.76 ;
     RECT  1084.82 0 1085.54 1103.76 ;
     RECT  1091.02 0 1154.94 1103.76 ;
     RECT  1160.42 0 1161.14 1103.76 ;
     RECT  1166.62 0 1230.54 1103.76 ;
     RECT  1236.02 0 1236.74 1103.76 ;
     RECT  1242.22 0 1306.14 1103.76 ;
     RECT  1311.62 0 1312.34 1103.76 ;
     RECT  1317.82 0 1381.74 1103.76 ;
     RECT  1387.22 0 1387.94 1103.76 ;
     RECT  1393.42 0 1457.34 1103.76 ;
     RECT  1462.82 0 1463.54 1103.76 ;
     RECT  1469.02 0 1532.94 1103.76 ;
     RECT  1538.42 0 1539.14 1103.76 ;
     RECT  1544.62 0 1608.54 1103.76 ;
     RECT  1614.02 0 1614.74 1103.76 ;
     RECT  1620.22 0 1655.64 1103.76 ;
  END
END drw
END LIBRARY
