VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tpa_lane
  FOREIGN tpa_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 180.036 BY 84.51 ;
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 84.318 96.12 84.51 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 84.318 96.408 84.51 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.672 84.318 96.696 84.51 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.96 84.318 96.984 84.51 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.248 84.318 97.272 84.51 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.536 84.318 97.56 84.51 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 84.318 97.848 84.51 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 84.318 98.52 84.51 ;
    END
  END bist_addr[7]
  PIN bist_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 84.318 99.096 84.51 ;
    END
  END bist_clear
  PIN bist_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 84.318 98.808 84.51 ;
    END
  END bist_data
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 84.318 94.824 84.51 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 84.318 99.384 84.51 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 84.318 99.672 84.51 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 84.318 99.96 84.51 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 84.318 100.248 84.51 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 84.318 100.536 84.51 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 84.318 101.256 84.51 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 84.318 101.544 84.51 ;
    END
  END bist_fail[6]
  PIN bist_re
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 84.318 95.832 84.51 ;
    END
  END bist_re
  PIN bist_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 84.318 95.112 84.51 ;
    END
  END bist_we
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 84.318 89.88 84.51 ;
    END
  END clk
  PIN egr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 84.318 105.144 84.51 ;
    END
  END egr_data[0]
  PIN egr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.432 84.318 108.456 84.51 ;
    END
  END egr_data[10]
  PIN egr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.72 84.318 108.744 84.51 ;
    END
  END egr_data[11]
  PIN egr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.392 84.318 109.416 84.51 ;
    END
  END egr_data[12]
  PIN egr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.68 84.318 109.704 84.51 ;
    END
  END egr_data[13]
  PIN egr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.968 84.318 109.992 84.51 ;
    END
  END egr_data[14]
  PIN egr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.256 84.318 110.28 84.51 ;
    END
  END egr_data[15]
  PIN egr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.544 84.318 110.568 84.51 ;
    END
  END egr_data[16]
  PIN egr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.832 84.318 110.856 84.51 ;
    END
  END egr_data[17]
  PIN egr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 84.318 111.144 84.51 ;
    END
  END egr_data[18]
  PIN egr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.408 84.318 111.432 84.51 ;
    END
  END egr_data[19]
  PIN egr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 84.318 105.432 84.51 ;
    END
  END egr_data[1]
  PIN egr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 84.318 112.152 84.51 ;
    END
  END egr_data[20]
  PIN egr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 84.318 112.44 84.51 ;
    END
  END egr_data[21]
  PIN egr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.704 84.318 112.728 84.51 ;
    END
  END egr_data[22]
  PIN egr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 84.318 113.016 84.51 ;
    END
  END egr_data[23]
  PIN egr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 84.318 113.304 84.51 ;
    END
  END egr_data[24]
  PIN egr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.568 84.318 113.592 84.51 ;
    END
  END egr_data[25]
  PIN egr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 84.318 113.88 84.51 ;
    END
  END egr_data[26]
  PIN egr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 84.318 114.168 84.51 ;
    END
  END egr_data[27]
  PIN egr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.864 84.318 114.888 84.51 ;
    END
  END egr_data[28]
  PIN egr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.152 84.318 115.176 84.51 ;
    END
  END egr_data[29]
  PIN egr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 84.318 105.72 84.51 ;
    END
  END egr_data[2]
  PIN egr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.44 84.318 115.464 84.51 ;
    END
  END egr_data[30]
  PIN egr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.728 84.318 115.752 84.51 ;
    END
  END egr_data[31]
  PIN egr_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.016 84.318 116.04 84.51 ;
    END
  END egr_data[32]
  PIN egr_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.304 84.318 116.328 84.51 ;
    END
  END egr_data[33]
  PIN egr_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.592 84.318 116.616 84.51 ;
    END
  END egr_data[34]
  PIN egr_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 84.318 117.336 84.51 ;
    END
  END egr_data[35]
  PIN egr_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 84.318 117.624 84.51 ;
    END
  END egr_data[36]
  PIN egr_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 84.318 117.912 84.51 ;
    END
  END egr_data[37]
  PIN egr_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 84.318 118.2 84.51 ;
    END
  END egr_data[38]
  PIN egr_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 84.318 118.488 84.51 ;
    END
  END egr_data[39]
  PIN egr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 84.318 106.008 84.51 ;
    END
  END egr_data[3]
  PIN egr_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 84.318 118.776 84.51 ;
    END
  END egr_data[40]
  PIN egr_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 84.318 119.064 84.51 ;
    END
  END egr_data[41]
  PIN egr_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 84.318 119.352 84.51 ;
    END
  END egr_data[42]
  PIN egr_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 84.318 120.024 84.51 ;
    END
  END egr_data[43]
  PIN egr_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 84.318 120.312 84.51 ;
    END
  END egr_data[44]
  PIN egr_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.576 84.318 120.6 84.51 ;
    END
  END egr_data[45]
  PIN egr_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 84.318 120.888 84.51 ;
    END
  END egr_data[46]
  PIN egr_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 84.318 121.176 84.51 ;
    END
  END egr_data[47]
  PIN egr_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 84.318 121.464 84.51 ;
    END
  END egr_data[48]
  PIN egr_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 84.318 121.752 84.51 ;
    END
  END egr_data[49]
  PIN egr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 84.318 106.728 84.51 ;
    END
  END egr_data[4]
  PIN egr_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 84.318 122.04 84.51 ;
    END
  END egr_data[50]
  PIN egr_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 84.318 122.76 84.51 ;
    END
  END egr_data[51]
  PIN egr_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.024 84.318 123.048 84.51 ;
    END
  END egr_data[52]
  PIN egr_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 84.318 123.336 84.51 ;
    END
  END egr_data[53]
  PIN egr_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 84.318 123.624 84.51 ;
    END
  END egr_data[54]
  PIN egr_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.888 84.318 123.912 84.51 ;
    END
  END egr_data[55]
  PIN egr_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 84.318 124.2 84.51 ;
    END
  END egr_data[56]
  PIN egr_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 84.318 124.488 84.51 ;
    END
  END egr_data[57]
  PIN egr_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.752 84.318 124.776 84.51 ;
    END
  END egr_data[58]
  PIN egr_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 84.318 125.496 84.51 ;
    END
  END egr_data[59]
  PIN egr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 84.318 107.016 84.51 ;
    END
  END egr_data[5]
  PIN egr_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 84.318 125.784 84.51 ;
    END
  END egr_data[60]
  PIN egr_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 84.318 126.072 84.51 ;
    END
  END egr_data[61]
  PIN egr_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.336 84.318 126.36 84.51 ;
    END
  END egr_data[62]
  PIN egr_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.624 84.318 126.648 84.51 ;
    END
  END egr_data[63]
  PIN egr_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 84.318 126.936 84.51 ;
    END
  END egr_data[64]
  PIN egr_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.2 84.318 127.224 84.51 ;
    END
  END egr_data[65]
  PIN egr_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 84.318 127.512 84.51 ;
    END
  END egr_data[66]
  PIN egr_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.208 84.318 128.232 84.51 ;
    END
  END egr_data[67]
  PIN egr_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 84.318 128.52 84.51 ;
    END
  END egr_data[68]
  PIN egr_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.784 84.318 128.808 84.51 ;
    END
  END egr_data[69]
  PIN egr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.28 84.318 107.304 84.51 ;
    END
  END egr_data[6]
  PIN egr_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.072 84.318 129.096 84.51 ;
    END
  END egr_data[70]
  PIN egr_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.36 84.318 129.384 84.51 ;
    END
  END egr_data[71]
  PIN egr_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.648 84.318 129.672 84.51 ;
    END
  END egr_data[72]
  PIN egr_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 84.318 129.96 84.51 ;
    END
  END egr_data[73]
  PIN egr_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 84.318 130.248 84.51 ;
    END
  END egr_data[74]
  PIN egr_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 84.318 130.92 84.51 ;
    END
  END egr_data[75]
  PIN egr_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.184 84.318 131.208 84.51 ;
    END
  END egr_data[76]
  PIN egr_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.472 84.318 131.496 84.51 ;
    END
  END egr_data[77]
  PIN egr_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 84.318 131.784 84.51 ;
    END
  END egr_data[78]
  PIN egr_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.048 84.318 132.072 84.51 ;
    END
  END egr_data[79]
  PIN egr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.568 84.318 107.592 84.51 ;
    END
  END egr_data[7]
  PIN egr_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.336 84.318 132.36 84.51 ;
    END
  END egr_data[80]
  PIN egr_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.624 84.318 132.648 84.51 ;
    END
  END egr_data[81]
  PIN egr_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.912 84.318 132.936 84.51 ;
    END
  END egr_data[82]
  PIN egr_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.632 84.318 133.656 84.51 ;
    END
  END egr_data[83]
  PIN egr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.856 84.318 107.88 84.51 ;
    END
  END egr_data[8]
  PIN egr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 84.318 108.168 84.51 ;
    END
  END egr_data[9]
  PIN egr_rd_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 84.318 102.12 84.51 ;
    END
  END egr_rd_addr[0]
  PIN egr_rd_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 84.318 102.408 84.51 ;
    END
  END egr_rd_addr[1]
  PIN egr_rd_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 84.318 102.696 84.51 ;
    END
  END egr_rd_addr[2]
  PIN egr_rd_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.96 84.318 102.984 84.51 ;
    END
  END egr_rd_addr[3]
  PIN egr_rd_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 84.318 103.272 84.51 ;
    END
  END egr_rd_addr[4]
  PIN egr_rd_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 84.318 103.992 84.51 ;
    END
  END egr_rd_addr[5]
  PIN egr_rd_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 84.318 104.28 84.51 ;
    END
  END egr_rd_addr[6]
  PIN egr_rd_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 84.318 104.568 84.51 ;
    END
  END egr_rd_addr[7]
  PIN egr_rd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 84.318 101.832 84.51 ;
    END
  END egr_rd_valid
  PIN egr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 84.318 104.856 84.51 ;
    END
  END egr_valid
  PIN ing_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 84.318 60.12 84.51 ;
    END
  END ing_addr[0]
  PIN ing_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 84.318 60.984 84.51 ;
    END
  END ing_addr[1]
  PIN ing_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.392 84.318 61.416 84.51 ;
    END
  END ing_addr[2]
  PIN ing_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.824 84.318 61.848 84.51 ;
    END
  END ing_addr[3]
  PIN ing_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.256 84.318 62.28 84.51 ;
    END
  END ing_addr[4]
  PIN ing_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 84.318 62.712 84.51 ;
    END
  END ing_addr[5]
  PIN ing_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.552 84.318 63.576 84.51 ;
    END
  END ing_addr[6]
  PIN ing_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.984 84.318 64.008 84.51 ;
    END
  END ing_addr[7]
  PIN ing_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.584 84.318 1.608 84.51 ;
    END
  END ing_data[0]
  PIN ing_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 84.318 52.824 84.51 ;
    END
  END ing_data[100]
  PIN ing_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 84.318 53.256 84.51 ;
    END
  END ing_data[101]
  PIN ing_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 84.318 53.688 84.51 ;
    END
  END ing_data[102]
  PIN ing_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.096 84.318 54.12 84.51 ;
    END
  END ing_data[103]
  PIN ing_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 84.318 54.552 84.51 ;
    END
  END ing_data[104]
  PIN ing_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 84.318 55.368 84.51 ;
    END
  END ing_data[105]
  PIN ing_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 84.318 55.8 84.51 ;
    END
  END ing_data[106]
  PIN ing_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.208 84.318 56.232 84.51 ;
    END
  END ing_data[107]
  PIN ing_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 84.318 56.664 84.51 ;
    END
  END ing_data[108]
  PIN ing_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 84.318 57.096 84.51 ;
    END
  END ing_data[109]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.768 84.318 6.792 84.51 ;
    END
  END ing_data[10]
  PIN ing_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.936 84.318 57.96 84.51 ;
    END
  END ing_data[110]
  PIN ing_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.368 84.318 58.392 84.51 ;
    END
  END ing_data[111]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.2 84.318 7.224 84.51 ;
    END
  END ing_data[11]
  PIN ing_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.632 84.318 7.656 84.51 ;
    END
  END ing_data[12]
  PIN ing_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.064 84.318 8.088 84.51 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.496 84.318 8.52 84.51 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.36 84.318 9.384 84.51 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 84.318 9.816 84.51 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.224 84.318 10.248 84.51 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.656 84.318 10.68 84.51 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.088 84.318 11.112 84.51 ;
    END
  END ing_data[19]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 84.318 2.04 84.51 ;
    END
  END ing_data[1]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 84.318 11.544 84.51 ;
    END
  END ing_data[20]
  PIN ing_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.336 84.318 12.36 84.51 ;
    END
  END ing_data[21]
  PIN ing_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.768 84.318 12.792 84.51 ;
    END
  END ing_data[22]
  PIN ing_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 84.318 13.224 84.51 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 84.318 13.656 84.51 ;
    END
  END ing_data[24]
  PIN ing_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.064 84.318 14.088 84.51 ;
    END
  END ing_data[25]
  PIN ing_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 84.318 14.952 84.51 ;
    END
  END ing_data[26]
  PIN ing_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 84.318 15.384 84.51 ;
    END
  END ing_data[27]
  PIN ing_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.792 84.318 15.816 84.51 ;
    END
  END ing_data[28]
  PIN ing_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.224 84.318 16.248 84.51 ;
    END
  END ing_data[29]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.448 84.318 2.472 84.51 ;
    END
  END ing_data[2]
  PIN ing_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 84.318 16.68 84.51 ;
    END
  END ing_data[30]
  PIN ing_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 84.318 17.544 84.51 ;
    END
  END ing_data[31]
  PIN ing_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 84.318 17.976 84.51 ;
    END
  END ing_data[32]
  PIN ing_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 84.318 18.408 84.51 ;
    END
  END ing_data[33]
  PIN ing_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 84.318 18.84 84.51 ;
    END
  END ing_data[34]
  PIN ing_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 84.318 19.272 84.51 ;
    END
  END ing_data[35]
  PIN ing_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.112 84.318 20.136 84.51 ;
    END
  END ing_data[36]
  PIN ing_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 84.318 20.568 84.51 ;
    END
  END ing_data[37]
  PIN ing_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.976 84.318 21 84.51 ;
    END
  END ing_data[38]
  PIN ing_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 84.318 21.432 84.51 ;
    END
  END ing_data[39]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 84.318 2.904 84.51 ;
    END
  END ing_data[3]
  PIN ing_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 84.318 21.864 84.51 ;
    END
  END ing_data[40]
  PIN ing_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.272 84.318 22.296 84.51 ;
    END
  END ing_data[41]
  PIN ing_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 84.318 23.112 84.51 ;
    END
  END ing_data[42]
  PIN ing_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.52 84.318 23.544 84.51 ;
    END
  END ing_data[43]
  PIN ing_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.952 84.318 23.976 84.51 ;
    END
  END ing_data[44]
  PIN ing_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.384 84.318 24.408 84.51 ;
    END
  END ing_data[45]
  PIN ing_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.816 84.318 24.84 84.51 ;
    END
  END ing_data[46]
  PIN ing_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 84.318 25.704 84.51 ;
    END
  END ing_data[47]
  PIN ing_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 84.318 26.136 84.51 ;
    END
  END ing_data[48]
  PIN ing_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 84.318 26.568 84.51 ;
    END
  END ing_data[49]
  PIN ing_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.312 84.318 3.336 84.51 ;
    END
  END ing_data[4]
  PIN ing_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 84.318 27 84.51 ;
    END
  END ing_data[50]
  PIN ing_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.408 84.318 27.432 84.51 ;
    END
  END ing_data[51]
  PIN ing_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.272 84.318 28.296 84.51 ;
    END
  END ing_data[52]
  PIN ing_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.704 84.318 28.728 84.51 ;
    END
  END ing_data[53]
  PIN ing_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 84.318 29.16 84.51 ;
    END
  END ing_data[54]
  PIN ing_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 84.318 29.592 84.51 ;
    END
  END ing_data[55]
  PIN ing_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 84.318 30.024 84.51 ;
    END
  END ing_data[56]
  PIN ing_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.432 84.318 30.456 84.51 ;
    END
  END ing_data[57]
  PIN ing_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 84.318 31.32 84.51 ;
    END
  END ing_data[58]
  PIN ing_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.728 84.318 31.752 84.51 ;
    END
  END ing_data[59]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.176 84.318 4.2 84.51 ;
    END
  END ing_data[5]
  PIN ing_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 84.318 32.184 84.51 ;
    END
  END ing_data[60]
  PIN ing_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.592 84.318 32.616 84.51 ;
    END
  END ing_data[61]
  PIN ing_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.024 84.318 33.048 84.51 ;
    END
  END ing_data[62]
  PIN ing_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 84.318 33.864 84.51 ;
    END
  END ing_data[63]
  PIN ing_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.272 84.318 34.296 84.51 ;
    END
  END ing_data[64]
  PIN ing_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 84.318 34.728 84.51 ;
    END
  END ing_data[65]
  PIN ing_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.136 84.318 35.16 84.51 ;
    END
  END ing_data[66]
  PIN ing_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 84.318 35.592 84.51 ;
    END
  END ing_data[67]
  PIN ing_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 84.318 36.456 84.51 ;
    END
  END ing_data[68]
  PIN ing_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 84.318 36.888 84.51 ;
    END
  END ing_data[69]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 84.318 4.632 84.51 ;
    END
  END ing_data[6]
  PIN ing_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 84.318 37.32 84.51 ;
    END
  END ing_data[70]
  PIN ing_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 84.318 37.752 84.51 ;
    END
  END ing_data[71]
  PIN ing_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 84.318 38.184 84.51 ;
    END
  END ing_data[72]
  PIN ing_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 84.318 39.048 84.51 ;
    END
  END ing_data[73]
  PIN ing_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 84.318 39.48 84.51 ;
    END
  END ing_data[74]
  PIN ing_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 84.318 39.912 84.51 ;
    END
  END ing_data[75]
  PIN ing_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 84.318 40.344 84.51 ;
    END
  END ing_data[76]
  PIN ing_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.752 84.318 40.776 84.51 ;
    END
  END ing_data[77]
  PIN ing_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 84.318 41.208 84.51 ;
    END
  END ing_data[78]
  PIN ing_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 84.318 42.072 84.51 ;
    END
  END ing_data[79]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 84.318 5.064 84.51 ;
    END
  END ing_data[7]
  PIN ing_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 84.318 42.504 84.51 ;
    END
  END ing_data[80]
  PIN ing_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 84.318 42.936 84.51 ;
    END
  END ing_data[81]
  PIN ing_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 84.318 43.368 84.51 ;
    END
  END ing_data[82]
  PIN ing_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 84.318 43.8 84.51 ;
    END
  END ing_data[83]
  PIN ing_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.592 84.318 44.616 84.51 ;
    END
  END ing_data[84]
  PIN ing_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.024 84.318 45.048 84.51 ;
    END
  END ing_data[85]
  PIN ing_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.456 84.318 45.48 84.51 ;
    END
  END ing_data[86]
  PIN ing_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 84.318 45.912 84.51 ;
    END
  END ing_data[87]
  PIN ing_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 84.318 46.344 84.51 ;
    END
  END ing_data[88]
  PIN ing_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.184 84.318 47.208 84.51 ;
    END
  END ing_data[89]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.472 84.318 5.496 84.51 ;
    END
  END ing_data[8]
  PIN ing_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 84.318 47.64 84.51 ;
    END
  END ing_data[90]
  PIN ing_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.048 84.318 48.072 84.51 ;
    END
  END ing_data[91]
  PIN ing_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 84.318 48.504 84.51 ;
    END
  END ing_data[92]
  PIN ing_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 84.318 48.936 84.51 ;
    END
  END ing_data[93]
  PIN ing_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 84.318 49.368 84.51 ;
    END
  END ing_data[94]
  PIN ing_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 84.318 50.232 84.51 ;
    END
  END ing_data[95]
  PIN ing_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.64 84.318 50.664 84.51 ;
    END
  END ing_data[96]
  PIN ing_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 84.318 51.096 84.51 ;
    END
  END ing_data[97]
  PIN ing_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.504 84.318 51.528 84.51 ;
    END
  END ing_data[98]
  PIN ing_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 84.318 51.96 84.51 ;
    END
  END ing_data[99]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 84.318 5.928 84.51 ;
    END
  END ing_data[9]
  PIN ing_hi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 84.318 59.256 84.51 ;
    END
  END ing_hi
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.8 84.318 58.824 84.51 ;
    END
  END ing_valid
  PIN ing_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 84.318 59.688 84.51 ;
    END
  END ing_we
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 84.318 85.08 84.51 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.488 84.318 85.512 84.51 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 84.318 85.944 84.51 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 84.318 86.376 84.51 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 84.318 86.808 84.51 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.6 84.318 87.624 84.51 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 84.318 88.056 84.51 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 84.318 88.488 84.51 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 84.318 88.92 84.51 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.328 84.318 89.352 84.51 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 84.318 92.088 84.51 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 84.318 92.376 84.51 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 84.318 93.096 84.51 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 84.318 93.384 84.51 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 84.318 93.672 84.51 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.936 84.318 93.96 84.51 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.224 84.318 94.248 84.51 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.512 84.318 94.536 84.51 ;
    END
  END scan_out[7]
  PIN seq_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.28 84.318 65.304 84.51 ;
    END
  END seq_q[0]
  PIN seq_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.416 84.318 70.44 84.51 ;
    END
  END seq_q[10]
  PIN seq_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 84.318 70.872 84.51 ;
    END
  END seq_q[11]
  PIN seq_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 84.318 71.736 84.51 ;
    END
  END seq_q[12]
  PIN seq_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.144 84.318 72.168 84.51 ;
    END
  END seq_q[13]
  PIN seq_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.576 84.318 72.6 84.51 ;
    END
  END seq_q[14]
  PIN seq_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.008 84.318 73.032 84.51 ;
    END
  END seq_q[15]
  PIN seq_q[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 84.318 73.464 84.51 ;
    END
  END seq_q[16]
  PIN seq_q[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 84.318 74.328 84.51 ;
    END
  END seq_q[17]
  PIN seq_q[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 84.318 74.76 84.51 ;
    END
  END seq_q[18]
  PIN seq_q[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 84.318 75.192 84.51 ;
    END
  END seq_q[19]
  PIN seq_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 84.318 66.12 84.51 ;
    END
  END seq_q[1]
  PIN seq_q[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 84.318 75.624 84.51 ;
    END
  END seq_q[20]
  PIN seq_q[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 84.318 76.056 84.51 ;
    END
  END seq_q[21]
  PIN seq_q[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.848 84.318 76.872 84.51 ;
    END
  END seq_q[22]
  PIN seq_q[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.28 84.318 77.304 84.51 ;
    END
  END seq_q[23]
  PIN seq_q[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 84.318 77.736 84.51 ;
    END
  END seq_q[24]
  PIN seq_q[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 84.318 78.168 84.51 ;
    END
  END seq_q[25]
  PIN seq_q[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.576 84.318 78.6 84.51 ;
    END
  END seq_q[26]
  PIN seq_q[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 84.318 79.032 84.51 ;
    END
  END seq_q[27]
  PIN seq_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 84.318 66.552 84.51 ;
    END
  END seq_q[2]
  PIN seq_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 84.318 66.984 84.51 ;
    END
  END seq_q[3]
  PIN seq_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 84.318 67.416 84.51 ;
    END
  END seq_q[4]
  PIN seq_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 84.318 67.848 84.51 ;
    END
  END seq_q[5]
  PIN seq_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 84.318 68.28 84.51 ;
    END
  END seq_q[6]
  PIN seq_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 84.318 69.144 84.51 ;
    END
  END seq_q[7]
  PIN seq_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 84.318 69.576 84.51 ;
    END
  END seq_q[8]
  PIN seq_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 84.318 70.008 84.51 ;
    END
  END seq_q[9]
  PIN seq_q_half
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 84.318 64.872 84.51 ;
    END
  END seq_q_half
  PIN seq_q_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 84.318 64.44 84.51 ;
    END
  END seq_q_we
  PIN seq_range_err
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 84.318 84.216 84.51 ;
    END
  END seq_range_err
  PIN seq_rd_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 84.318 80.328 84.51 ;
    END
  END seq_rd_addr[0]
  PIN seq_rd_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 84.318 80.76 84.51 ;
    END
  END seq_rd_addr[1]
  PIN seq_rd_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 84.318 81.192 84.51 ;
    END
  END seq_rd_addr[2]
  PIN seq_rd_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 84.318 81.624 84.51 ;
    END
  END seq_rd_addr[3]
  PIN seq_rd_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 84.318 82.488 84.51 ;
    END
  END seq_rd_addr[4]
  PIN seq_rd_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.896 84.318 82.92 84.51 ;
    END
  END seq_rd_addr[5]
  PIN seq_rd_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 84.318 83.352 84.51 ;
    END
  END seq_rd_addr[6]
  PIN seq_rd_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.76 84.318 83.784 84.51 ;
    END
  END seq_rd_addr[7]
  PIN seq_rd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 84.318 79.896 84.51 ;
    END
  END seq_rd_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.449 178.956 82.737 ;
        RECT  1.08 77.049 178.956 77.337 ;
        RECT  1.08 71.649 178.956 71.937 ;
        RECT  1.08 66.249 178.956 66.537 ;
        RECT  1.08 60.849 178.956 61.137 ;
        RECT  1.08 55.449 178.956 55.737 ;
        RECT  1.08 50.049 178.956 50.337 ;
        RECT  1.08 44.649 178.956 44.937 ;
        RECT  1.08 39.249 178.956 39.537 ;
        RECT  1.08 33.849 178.956 34.137 ;
        RECT  1.08 28.449 178.956 28.737 ;
        RECT  1.08 23.049 178.956 23.337 ;
        RECT  1.08 17.649 178.956 17.937 ;
        RECT  1.08 12.249 178.956 12.537 ;
        RECT  1.08 6.849 178.956 7.137 ;
        RECT  1.08 1.449 178.956 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.833 178.956 83.121 ;
        RECT  1.08 77.433 178.956 77.721 ;
        RECT  1.08 72.033 178.956 72.321 ;
        RECT  1.08 66.633 178.956 66.921 ;
        RECT  1.08 61.233 178.956 61.521 ;
        RECT  1.08 55.833 178.956 56.121 ;
        RECT  1.08 50.433 178.956 50.721 ;
        RECT  1.08 45.033 178.956 45.321 ;
        RECT  1.08 39.633 178.956 39.921 ;
        RECT  1.08 34.233 178.956 34.521 ;
        RECT  1.08 28.833 178.956 29.121 ;
        RECT  1.08 23.433 178.956 23.721 ;
        RECT  1.08 18.033 178.956 18.321 ;
        RECT  1.08 12.633 178.956 12.921 ;
        RECT  1.08 7.233 178.956 7.521 ;
        RECT  1.08 1.833 178.956 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER LVTP ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER RVTN ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER RVTP ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER SLVTN ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER SLVTP ;
     RECT  1.08 0.526 178.956 84.51 ;
    LAYER M1 ;
     RECT  0.000 0.000 180.036 84.510 ;
    LAYER M2 ;
     RECT  0.000 0.000 180.036 84.510 ;
    LAYER M3 ;
     RECT  0.000 0.000 180.036 84.510 ;
    LAYER M4 ;
     RECT  0.000 0.000 180.036 84.510 ;
    LAYER M5 ;
     RECT  0.000 0.000 180.036 84.510 ;
    LAYER M6 ;
     RECT  0.000 0.000 180.036 1.449 ;
     RECT  0.000 2.121 180.036 6.849 ;
     RECT  0.000 7.521 180.036 12.249 ;
     RECT  0.000 12.921 180.036 17.649 ;
     RECT  0.000 18.321 180.036 23.049 ;
     RECT  0.000 23.721 180.036 28.449 ;
     RECT  0.000 29.121 180.036 33.849 ;
     RECT  0.000 34.521 180.036 39.249 ;
     RECT  0.000 39.921 180.036 44.649 ;
     RECT  0.000 45.321 180.036 50.049 ;
     RECT  0.000 50.721 180.036 55.449 ;
     RECT  0.000 56.121 180.036 60.849 ;
     RECT  0.000 61.521 180.036 66.249 ;
     RECT  0.000 66.921 180.036 71.649 ;
     RECT  0.000 72.321 180.036 77.049 ;
     RECT  0.000 77.721 180.036 82.449 ;
     RECT  0.000 83.121 180.036 84.510 ;
     RECT  0.000 82.449 1.080 83.121 ;
     RECT  178.956 82.449 180.036 83.121 ;
     RECT  0.000 77.049 1.080 77.721 ;
     RECT  178.956 77.049 180.036 77.721 ;
     RECT  0.000 71.649 1.080 72.321 ;
     RECT  178.956 71.649 180.036 72.321 ;
     RECT  0.000 66.249 1.080 66.921 ;
     RECT  178.956 66.249 180.036 66.921 ;
     RECT  0.000 60.849 1.080 61.521 ;
     RECT  178.956 60.849 180.036 61.521 ;
     RECT  0.000 55.449 1.080 56.121 ;
     RECT  178.956 55.449 180.036 56.121 ;
     RECT  0.000 50.049 1.080 50.721 ;
     RECT  178.956 50.049 180.036 50.721 ;
     RECT  0.000 44.649 1.080 45.321 ;
     RECT  178.956 44.649 180.036 45.321 ;
     RECT  0.000 39.249 1.080 39.921 ;
     RECT  178.956 39.249 180.036 39.921 ;
     RECT  0.000 33.849 1.080 34.521 ;
     RECT  178.956 33.849 180.036 34.521 ;
     RECT  0.000 28.449 1.080 29.121 ;
     RECT  178.956 28.449 180.036 29.121 ;
     RECT  0.000 23.049 1.080 23.721 ;
     RECT  178.956 23.049 180.036 23.721 ;
     RECT  0.000 17.649 1.080 18.321 ;
     RECT  178.956 17.649 180.036 18.321 ;
     RECT  0.000 12.249 1.080 12.921 ;
     RECT  178.956 12.249 180.036 12.921 ;
     RECT  0.000 6.849 1.080 7.521 ;
     RECT  178.956 6.849 180.036 7.521 ;
     RECT  0.000 1.449 1.080 2.121 ;
     RECT  178.956 1.449 180.036 2.121 ;
  END
END tpa_lane
END LIBRARY
