VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zvt
  FOREIGN zvt 0 0 ;
  CLASS BLOCK ;
  SIZE 210.276 BY 133.11 ;
  PIN cl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.056 132.822 7.08 133.11 ;
    END
  END cl_data[0]
  PIN cl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.176 132.822 22.2 133.11 ;
    END
  END cl_data[10]
  PIN cl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 132.822 23.736 133.11 ;
    END
  END cl_data[11]
  PIN cl_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 132.822 25.224 133.11 ;
    END
  END cl_data[12]
  PIN cl_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 132.822 26.76 133.11 ;
    END
  END cl_data[13]
  PIN cl_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.224 132.822 28.248 133.11 ;
    END
  END cl_data[14]
  PIN cl_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.76 132.822 29.784 133.11 ;
    END
  END cl_data[15]
  PIN cl_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 132.822 31.32 133.11 ;
    END
  END cl_data[16]
  PIN cl_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 132.822 32.808 133.11 ;
    END
  END cl_data[17]
  PIN cl_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 132.822 34.344 133.11 ;
    END
  END cl_data[18]
  PIN cl_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 132.822 35.832 133.11 ;
    END
  END cl_data[19]
  PIN cl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 132.822 8.616 133.11 ;
    END
  END cl_data[1]
  PIN cl_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.344 132.822 37.368 133.11 ;
    END
  END cl_data[20]
  PIN cl_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.832 132.822 38.856 133.11 ;
    END
  END cl_data[21]
  PIN cl_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 132.822 40.392 133.11 ;
    END
  END cl_data[22]
  PIN cl_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 132.822 41.88 133.11 ;
    END
  END cl_data[23]
  PIN cl_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 132.822 43.416 133.11 ;
    END
  END cl_data[24]
  PIN cl_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.88 132.822 44.904 133.11 ;
    END
  END cl_data[25]
  PIN cl_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 132.822 46.44 133.11 ;
    END
  END cl_data[26]
  PIN cl_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 132.822 47.928 133.11 ;
    END
  END cl_data[27]
  PIN cl_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 132.822 49.464 133.11 ;
    END
  END cl_data[28]
  PIN cl_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 132.822 50.952 133.11 ;
    END
  END cl_data[29]
  PIN cl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 132.822 10.104 133.11 ;
    END
  END cl_data[2]
  PIN cl_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.464 132.822 52.488 133.11 ;
    END
  END cl_data[30]
  PIN cl_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 132.822 53.976 133.11 ;
    END
  END cl_data[31]
  PIN cl_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 132.822 55.512 133.11 ;
    END
  END cl_data[32]
  PIN cl_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.976 132.822 57 133.11 ;
    END
  END cl_data[33]
  PIN cl_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.512 132.822 58.536 133.11 ;
    END
  END cl_data[34]
  PIN cl_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 132.822 60.024 133.11 ;
    END
  END cl_data[35]
  PIN cl_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 132.822 61.56 133.11 ;
    END
  END cl_data[36]
  PIN cl_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.024 132.822 63.048 133.11 ;
    END
  END cl_data[37]
  PIN cl_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.56 132.822 64.584 133.11 ;
    END
  END cl_data[38]
  PIN cl_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 132.822 66.072 133.11 ;
    END
  END cl_data[39]
  PIN cl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.616 132.822 11.64 133.11 ;
    END
  END cl_data[3]
  PIN cl_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.584 132.822 67.608 133.11 ;
    END
  END cl_data[40]
  PIN cl_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 132.822 69.144 133.11 ;
    END
  END cl_data[41]
  PIN cl_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.608 132.822 70.632 133.11 ;
    END
  END cl_data[42]
  PIN cl_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.144 132.822 72.168 133.11 ;
    END
  END cl_data[43]
  PIN cl_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.632 132.822 73.656 133.11 ;
    END
  END cl_data[44]
  PIN cl_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 132.822 75.192 133.11 ;
    END
  END cl_data[45]
  PIN cl_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.656 132.822 76.68 133.11 ;
    END
  END cl_data[46]
  PIN cl_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.192 132.822 78.216 133.11 ;
    END
  END cl_data[47]
  PIN cl_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 132.822 79.704 133.11 ;
    END
  END cl_data[48]
  PIN cl_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 132.822 81.24 133.11 ;
    END
  END cl_data[49]
  PIN cl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.104 132.822 13.128 133.11 ;
    END
  END cl_data[4]
  PIN cl_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 132.822 82.728 133.11 ;
    END
  END cl_data[50]
  PIN cl_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 132.822 84.264 133.11 ;
    END
  END cl_data[51]
  PIN cl_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 132.822 85.752 133.11 ;
    END
  END cl_data[52]
  PIN cl_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 132.822 87.288 133.11 ;
    END
  END cl_data[53]
  PIN cl_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 132.822 88.776 133.11 ;
    END
  END cl_data[54]
  PIN cl_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 132.822 90.312 133.11 ;
    END
  END cl_data[55]
  PIN cl_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 132.822 91.8 133.11 ;
    END
  END cl_data[56]
  PIN cl_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 132.822 93.336 133.11 ;
    END
  END cl_data[57]
  PIN cl_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 132.822 94.824 133.11 ;
    END
  END cl_data[58]
  PIN cl_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 132.822 96.36 133.11 ;
    END
  END cl_data[59]
  PIN cl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.64 132.822 14.664 133.11 ;
    END
  END cl_data[5]
  PIN cl_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 132.822 97.848 133.11 ;
    END
  END cl_data[60]
  PIN cl_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 132.822 99.384 133.11 ;
    END
  END cl_data[61]
  PIN cl_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.848 132.822 100.872 133.11 ;
    END
  END cl_data[62]
  PIN cl_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 132.822 102.408 133.11 ;
    END
  END cl_data[63]
  PIN cl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.128 132.822 16.152 133.11 ;
    END
  END cl_data[6]
  PIN cl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 132.822 17.688 133.11 ;
    END
  END cl_data[7]
  PIN cl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.152 132.822 19.176 133.11 ;
    END
  END cl_data[8]
  PIN cl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 132.822 20.712 133.11 ;
    END
  END cl_data[9]
  PIN cl_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 132.822 105.432 133.11 ;
    END
  END cl_ready
  PIN cl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 132.822 103.944 133.11 ;
    END
  END cl_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.288 ;
    END
  END clk
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.04 132.822 173.064 133.11 ;
    END
  END dec_data[0]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.424 132.822 179.448 133.11 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.048 132.822 180.072 133.11 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.72 132.822 180.744 133.11 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.344 132.822 181.368 133.11 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.968 132.822 181.992 133.11 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.592 132.822 182.616 133.11 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.264 132.822 183.288 133.11 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.888 132.822 183.912 133.11 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.512 132.822 184.536 133.11 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.136 132.822 185.16 133.11 ;
    END
  END dec_data[19]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.712 132.822 173.736 133.11 ;
    END
  END dec_data[1]
  PIN dec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.808 132.822 185.832 133.11 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.432 132.822 186.456 133.11 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.056 132.822 187.08 133.11 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.68 132.822 187.704 133.11 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.352 132.822 188.376 133.11 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.976 132.822 189 133.11 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.6 132.822 189.624 133.11 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.272 132.822 190.296 133.11 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.896 132.822 190.92 133.11 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.52 132.822 191.544 133.11 ;
    END
  END dec_data[29]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.336 132.822 174.36 133.11 ;
    END
  END dec_data[2]
  PIN dec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.144 132.822 192.168 133.11 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.816 132.822 192.84 133.11 ;
    END
  END dec_data[31]
  PIN dec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.44 132.822 193.464 133.11 ;
    END
  END dec_data[32]
  PIN dec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.064 132.822 194.088 133.11 ;
    END
  END dec_data[33]
  PIN dec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.688 132.822 194.712 133.11 ;
    END
  END dec_data[34]
  PIN dec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.36 132.822 195.384 133.11 ;
    END
  END dec_data[35]
  PIN dec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.984 132.822 196.008 133.11 ;
    END
  END dec_data[36]
  PIN dec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.608 132.822 196.632 133.11 ;
    END
  END dec_data[37]
  PIN dec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.28 132.822 197.304 133.11 ;
    END
  END dec_data[38]
  PIN dec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.904 132.822 197.928 133.11 ;
    END
  END dec_data[39]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.96 132.822 174.984 133.11 ;
    END
  END dec_data[3]
  PIN dec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.528 132.822 198.552 133.11 ;
    END
  END dec_data[40]
  PIN dec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.152 132.822 199.176 133.11 ;
    END
  END dec_data[41]
  PIN dec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.824 132.822 199.848 133.11 ;
    END
  END dec_data[42]
  PIN dec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.448 132.822 200.472 133.11 ;
    END
  END dec_data[43]
  PIN dec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.072 132.822 201.096 133.11 ;
    END
  END dec_data[44]
  PIN dec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 132.822 201.72 133.11 ;
    END
  END dec_data[45]
  PIN dec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.368 132.822 202.392 133.11 ;
    END
  END dec_data[46]
  PIN dec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.992 132.822 203.016 133.11 ;
    END
  END dec_data[47]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.584 132.822 175.608 133.11 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.256 132.822 176.28 133.11 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.88 132.822 176.904 133.11 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.504 132.822 177.528 133.11 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.128 132.822 178.152 133.11 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.8 132.822 178.824 133.11 ;
    END
  END dec_data[9]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.616 132.822 203.64 133.11 ;
    END
  END dec_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 0 139.608 0.288 ;
    END
  END ring_clk
  PIN ring_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.76 0 143.784 0.288 ;
    END
  END ring_en
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.984 0 148.008 0.288 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.096 0 150.12 0.288 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 0 141.72 0.288 ;
    END
  END ring_rst_n
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.872 0 145.896 0.288 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.424 0 71.448 0.288 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.208 0 152.232 0.288 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 0 156.408 0.288 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 0 158.52 0.288 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.608 0 160.632 0.288 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.672 0 162.696 0.288 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.784 0 164.808 0.288 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.896 0 166.92 0.288 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.008 0 169.032 0.288 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.12 0 171.144 0.288 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.184 0 173.208 0.288 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.296 0 175.32 0.288 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.408 0 177.432 0.288 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.52 0 179.544 0.288 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.584 0 181.608 0.288 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.696 0 183.72 0.288 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.808 0 185.832 0.288 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.92 0 187.944 0.288 ;
    END
  END scan_out[7]
  PIN seg_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.784 132.822 110.808 133.11 ;
    END
  END seg_data[0]
  PIN seg_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 132.822 119.64 133.11 ;
    END
  END seg_data[10]
  PIN seg_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.48 132.822 120.504 133.11 ;
    END
  END seg_data[11]
  PIN seg_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 132.822 121.368 133.11 ;
    END
  END seg_data[12]
  PIN seg_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.256 132.822 122.28 133.11 ;
    END
  END seg_data[13]
  PIN seg_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.12 132.822 123.144 133.11 ;
    END
  END seg_data[14]
  PIN seg_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 132.822 124.008 133.11 ;
    END
  END seg_data[15]
  PIN seg_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.896 132.822 124.92 133.11 ;
    END
  END seg_data[16]
  PIN seg_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 132.822 125.784 133.11 ;
    END
  END seg_data[17]
  PIN seg_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.672 132.822 126.696 133.11 ;
    END
  END seg_data[18]
  PIN seg_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.536 132.822 127.56 133.11 ;
    END
  END seg_data[19]
  PIN seg_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 132.822 111.672 133.11 ;
    END
  END seg_data[1]
  PIN seg_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.4 132.822 128.424 133.11 ;
    END
  END seg_data[20]
  PIN seg_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 132.822 129.336 133.11 ;
    END
  END seg_data[21]
  PIN seg_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.176 132.822 130.2 133.11 ;
    END
  END seg_data[22]
  PIN seg_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.088 132.822 131.112 133.11 ;
    END
  END seg_data[23]
  PIN seg_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.952 132.822 131.976 133.11 ;
    END
  END seg_data[24]
  PIN seg_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.816 132.822 132.84 133.11 ;
    END
  END seg_data[25]
  PIN seg_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.728 132.822 133.752 133.11 ;
    END
  END seg_data[26]
  PIN seg_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 132.822 134.616 133.11 ;
    END
  END seg_data[27]
  PIN seg_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.504 132.822 135.528 133.11 ;
    END
  END seg_data[28]
  PIN seg_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.368 132.822 136.392 133.11 ;
    END
  END seg_data[29]
  PIN seg_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.512 132.822 112.536 133.11 ;
    END
  END seg_data[2]
  PIN seg_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.232 132.822 137.256 133.11 ;
    END
  END seg_data[30]
  PIN seg_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.144 132.822 138.168 133.11 ;
    END
  END seg_data[31]
  PIN seg_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 132.822 139.032 133.11 ;
    END
  END seg_data[32]
  PIN seg_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 132.822 139.896 133.11 ;
    END
  END seg_data[33]
  PIN seg_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.784 132.822 140.808 133.11 ;
    END
  END seg_data[34]
  PIN seg_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.648 132.822 141.672 133.11 ;
    END
  END seg_data[35]
  PIN seg_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 132.822 142.584 133.11 ;
    END
  END seg_data[36]
  PIN seg_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 132.822 143.448 133.11 ;
    END
  END seg_data[37]
  PIN seg_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 132.822 144.312 133.11 ;
    END
  END seg_data[38]
  PIN seg_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.2 132.822 145.224 133.11 ;
    END
  END seg_data[39]
  PIN seg_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.424 132.822 113.448 133.11 ;
    END
  END seg_data[3]
  PIN seg_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.064 132.822 146.088 133.11 ;
    END
  END seg_data[40]
  PIN seg_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 132.822 147 133.11 ;
    END
  END seg_data[41]
  PIN seg_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 132.822 147.864 133.11 ;
    END
  END seg_data[42]
  PIN seg_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.704 132.822 148.728 133.11 ;
    END
  END seg_data[43]
  PIN seg_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.616 132.822 149.64 133.11 ;
    END
  END seg_data[44]
  PIN seg_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.48 132.822 150.504 133.11 ;
    END
  END seg_data[45]
  PIN seg_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.344 132.822 151.368 133.11 ;
    END
  END seg_data[46]
  PIN seg_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.256 132.822 152.28 133.11 ;
    END
  END seg_data[47]
  PIN seg_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 132.822 153.144 133.11 ;
    END
  END seg_data[48]
  PIN seg_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.032 132.822 154.056 133.11 ;
    END
  END seg_data[49]
  PIN seg_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.288 132.822 114.312 133.11 ;
    END
  END seg_data[4]
  PIN seg_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.896 132.822 154.92 133.11 ;
    END
  END seg_data[50]
  PIN seg_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.76 132.822 155.784 133.11 ;
    END
  END seg_data[51]
  PIN seg_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.672 132.822 156.696 133.11 ;
    END
  END seg_data[52]
  PIN seg_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.536 132.822 157.56 133.11 ;
    END
  END seg_data[53]
  PIN seg_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.448 132.822 158.472 133.11 ;
    END
  END seg_data[54]
  PIN seg_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.312 132.822 159.336 133.11 ;
    END
  END seg_data[55]
  PIN seg_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.176 132.822 160.2 133.11 ;
    END
  END seg_data[56]
  PIN seg_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.088 132.822 161.112 133.11 ;
    END
  END seg_data[57]
  PIN seg_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 132.822 161.976 133.11 ;
    END
  END seg_data[58]
  PIN seg_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.864 132.822 162.888 133.11 ;
    END
  END seg_data[59]
  PIN seg_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.2 132.822 115.224 133.11 ;
    END
  END seg_data[5]
  PIN seg_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.728 132.822 163.752 133.11 ;
    END
  END seg_data[60]
  PIN seg_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.592 132.822 164.616 133.11 ;
    END
  END seg_data[61]
  PIN seg_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.504 132.822 165.528 133.11 ;
    END
  END seg_data[62]
  PIN seg_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 132.822 166.392 133.11 ;
    END
  END seg_data[63]
  PIN seg_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.064 132.822 116.088 133.11 ;
    END
  END seg_data[6]
  PIN seg_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 132.822 116.952 133.11 ;
    END
  END seg_data[7]
  PIN seg_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.84 132.822 117.864 133.11 ;
    END
  END seg_data[8]
  PIN seg_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.704 132.822 118.728 133.11 ;
    END
  END seg_data[9]
  PIN seg_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.144 132.822 168.168 133.11 ;
    END
  END seg_ready
  PIN seg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.232 132.822 167.256 133.11 ;
    END
  END seg_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 0 154.296 0.288 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  205.36 2.151 206.96 130.959 ;
        RECT  185.36 2.151 186.96 130.959 ;
        RECT  165.36 2.151 166.96 130.959 ;
        RECT  145.36 2.151 146.96 130.959 ;
        RECT  125.36 2.151 126.96 130.959 ;
        RECT  105.36 2.151 106.96 130.959 ;
        RECT  85.36 2.151 86.96 130.959 ;
        RECT  65.36 2.151 66.96 130.959 ;
        RECT  45.36 2.151 46.96 130.959 ;
        RECT  25.36 2.151 26.96 130.959 ;
        RECT  5.36 2.151 6.96 130.959 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  195.36 2.151 196.96 130.959 ;
        RECT  175.36 2.151 176.96 130.959 ;
        RECT  155.36 2.151 156.96 130.959 ;
        RECT  135.36 2.151 136.96 130.959 ;
        RECT  115.36 2.151 116.96 130.959 ;
        RECT  95.36 2.151 96.96 130.959 ;
        RECT  75.36 2.151 76.96 130.959 ;
        RECT  55.36 2.151 56.96 130.959 ;
        RECT  35.36 2.151 36.96 130.959 ;
        RECT  15.36 2.151 16.96 130.959 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER LVTP ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER SLVTN ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER SLVTP ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M1 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M2 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M3 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M4 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M5 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M6 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M7 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M8 ;
     RECT  2.16 0 208.116 133.11 ;
    LAYER M9 ;
     RECT  2.16 0 208.116 133.11 ;
  END
END zvt
END LIBRARY
