VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lateen_dfe
  FOREIGN lateen_dfe 0 0 ;
  CLASS BLOCK ;
  SIZE 232.74 BY 118.53 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  215.64 2.151 217.24 116.379 ;
        RECT  198.36 2.151 199.96 116.379 ;
        RECT  181.08 2.151 182.68 116.379 ;
        RECT  163.8 2.151 165.4 116.379 ;
        RECT  146.52 2.151 148.12 116.379 ;
        RECT  129.24 2.151 130.84 116.379 ;
        RECT  111.96 2.151 113.56 116.379 ;
        RECT  94.68 2.151 96.28 116.379 ;
        RECT  77.4 2.151 79 116.379 ;
        RECT  60.12 2.151 61.72 116.379 ;
        RECT  42.84 2.151 44.44 116.379 ;
        RECT  25.56 2.151 27.16 116.379 ;
        RECT  8.28 2.151 9.88 116.379 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  213.04 2.151 214.64 116.379 ;
        RECT  195.76 2.151 197.36 116.379 ;
        RECT  178.48 2.151 180.08 116.379 ;
        RECT  161.2 2.151 162.8 116.379 ;
        RECT  143.92 2.151 145.52 116.379 ;
        RECT  126.64 2.151 128.24 116.379 ;
        RECT  109.36 2.151 110.96 116.379 ;
        RECT  92.08 2.151 93.68 116.379 ;
        RECT  74.8 2.151 76.4 116.379 ;
        RECT  57.52 2.151 59.12 116.379 ;
        RECT  40.24 2.151 41.84 116.379 ;
        RECT  22.96 2.151 24.56 116.379 ;
        RECT  5.68 2.151 7.28 116.379 ;
    END
  END VSS
  PIN conv_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.576 0 24.6 0.084 ;
    END
  END conv_clk
  PIN conv_in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.848 232.74 46.872 ;
    END
  END conv_in_i[0]
  PIN conv_in_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 24.768 232.74 24.792 ;
    END
  END conv_in_i[10]
  PIN conv_in_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 24.096 232.74 24.12 ;
    END
  END conv_in_i[11]
  PIN conv_in_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 23.52 232.74 23.544 ;
    END
  END conv_in_i[12]
  PIN conv_in_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 34.464 232.74 34.488 ;
    END
  END conv_in_i[13]
  PIN conv_in_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 38.496 232.74 38.52 ;
    END
  END conv_in_i[14]
  PIN conv_in_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 36.096 232.74 36.12 ;
    END
  END conv_in_i[15]
  PIN conv_in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 45.888 232.74 45.912 ;
    END
  END conv_in_i[1]
  PIN conv_in_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 44.928 232.74 44.952 ;
    END
  END conv_in_i[2]
  PIN conv_in_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 45.312 232.74 45.336 ;
    END
  END conv_in_i[3]
  PIN conv_in_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 43.296 232.74 43.32 ;
    END
  END conv_in_i[4]
  PIN conv_in_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 40.704 232.74 40.728 ;
    END
  END conv_in_i[5]
  PIN conv_in_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 37.152 232.74 37.176 ;
    END
  END conv_in_i[6]
  PIN conv_in_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 32.832 232.74 32.856 ;
    END
  END conv_in_i[7]
  PIN conv_in_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 26.88 232.74 26.904 ;
    END
  END conv_in_i[8]
  PIN conv_in_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 29.28 232.74 29.304 ;
    END
  END conv_in_i[9]
  PIN conv_in_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.944 232.74 46.968 ;
    END
  END conv_in_q[0]
  PIN conv_in_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 24.192 232.74 24.216 ;
    END
  END conv_in_q[10]
  PIN conv_in_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 23.424 232.74 23.448 ;
    END
  END conv_in_q[11]
  PIN conv_in_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 23.808 232.74 23.832 ;
    END
  END conv_in_q[12]
  PIN conv_in_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 35.328 232.74 35.352 ;
    END
  END conv_in_q[13]
  PIN conv_in_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 39.072 232.74 39.096 ;
    END
  END conv_in_q[14]
  PIN conv_in_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 37.056 232.74 37.08 ;
    END
  END conv_in_q[15]
  PIN conv_in_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.56 232.74 46.584 ;
    END
  END conv_in_q[1]
  PIN conv_in_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.368 232.74 46.392 ;
    END
  END conv_in_q[2]
  PIN conv_in_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.08 232.74 46.104 ;
    END
  END conv_in_q[3]
  PIN conv_in_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 44.352 232.74 44.376 ;
    END
  END conv_in_q[4]
  PIN conv_in_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 42.144 232.74 42.168 ;
    END
  END conv_in_q[5]
  PIN conv_in_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 38.016 232.74 38.04 ;
    END
  END conv_in_q[6]
  PIN conv_in_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 32.16 232.74 32.184 ;
    END
  END conv_in_q[7]
  PIN conv_in_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 25.824 232.74 25.848 ;
    END
  END conv_in_q[8]
  PIN conv_in_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 27.84 232.74 27.864 ;
    END
  END conv_in_q[9]
  PIN conv_out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 94.368 232.74 94.392 ;
    END
  END conv_out_i[0]
  PIN conv_out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 85.92 232.74 85.944 ;
    END
  END conv_out_i[10]
  PIN conv_out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.768 232.74 84.792 ;
    END
  END conv_out_i[11]
  PIN conv_out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 82.848 232.74 82.872 ;
    END
  END conv_out_i[12]
  PIN conv_out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 82.752 232.74 82.776 ;
    END
  END conv_out_i[13]
  PIN conv_out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 81.888 232.74 81.912 ;
    END
  END conv_out_i[14]
  PIN conv_out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 81.216 232.74 81.24 ;
    END
  END conv_out_i[15]
  PIN conv_out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 93.792 232.74 93.816 ;
    END
  END conv_out_i[1]
  PIN conv_out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 94.272 232.74 94.296 ;
    END
  END conv_out_i[2]
  PIN conv_out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 92.832 232.74 92.856 ;
    END
  END conv_out_i[3]
  PIN conv_out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 93.12 232.74 93.144 ;
    END
  END conv_out_i[4]
  PIN conv_out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 91.584 232.74 91.608 ;
    END
  END conv_out_i[5]
  PIN conv_out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 89.952 232.74 89.976 ;
    END
  END conv_out_i[6]
  PIN conv_out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 88.8 232.74 88.824 ;
    END
  END conv_out_i[7]
  PIN conv_out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.936 232.74 87.96 ;
    END
  END conv_out_i[8]
  PIN conv_out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.264 232.74 87.288 ;
    END
  END conv_out_i[9]
  PIN conv_out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 91.296 232.74 91.32 ;
    END
  END conv_out_q[0]
  PIN conv_out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 86.112 232.74 86.136 ;
    END
  END conv_out_q[10]
  PIN conv_out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 85.248 232.74 85.272 ;
    END
  END conv_out_q[11]
  PIN conv_out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.096 232.74 84.12 ;
    END
  END conv_out_q[12]
  PIN conv_out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.288 232.74 84.312 ;
    END
  END conv_out_q[13]
  PIN conv_out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 83.808 232.74 83.832 ;
    END
  END conv_out_q[14]
  PIN conv_out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 81.12 232.74 81.144 ;
    END
  END conv_out_q[15]
  PIN conv_out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 91.776 232.74 91.8 ;
    END
  END conv_out_q[1]
  PIN conv_out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 90.432 232.74 90.456 ;
    END
  END conv_out_q[2]
  PIN conv_out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 90.528 232.74 90.552 ;
    END
  END conv_out_q[3]
  PIN conv_out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 90.816 232.74 90.84 ;
    END
  END conv_out_q[4]
  PIN conv_out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 89.568 232.74 89.592 ;
    END
  END conv_out_q[5]
  PIN conv_out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 89.088 232.74 89.112 ;
    END
  END conv_out_q[6]
  PIN conv_out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 88.32 232.74 88.344 ;
    END
  END conv_out_q[7]
  PIN conv_out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 86.592 232.74 86.616 ;
    END
  END conv_out_q[8]
  PIN conv_out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.168 232.74 87.192 ;
    END
  END conv_out_q[9]
  PIN conv_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 0 25.464 0.084 ;
    END
  END conv_rst_n
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.616 0 23.64 0.084 ;
    END
  END dsp_clk
  PIN dsp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 0 25.272 0.084 ;
    END
  END dsp_rst_n
  PIN mgmt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 0 25.08 0.084 ;
    END
  END mgmt_clk
  PIN mgmt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.824 118.446 169.848 118.53 ;
    END
  END mgmt_in_tdata[0]
  PIN mgmt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 118.446 164.472 118.53 ;
    END
  END mgmt_in_tdata[10]
  PIN mgmt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 118.446 164.376 118.53 ;
    END
  END mgmt_in_tdata[11]
  PIN mgmt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.08 118.446 166.104 118.53 ;
    END
  END mgmt_in_tdata[12]
  PIN mgmt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.904 118.446 167.928 118.53 ;
    END
  END mgmt_in_tdata[13]
  PIN mgmt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.112 118.446 170.136 118.53 ;
    END
  END mgmt_in_tdata[14]
  PIN mgmt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.976 118.446 171 118.53 ;
    END
  END mgmt_in_tdata[15]
  PIN mgmt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.24 118.446 174.264 118.53 ;
    END
  END mgmt_in_tdata[16]
  PIN mgmt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.76 118.446 173.784 118.53 ;
    END
  END mgmt_in_tdata[17]
  PIN mgmt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.432 118.446 174.456 118.53 ;
    END
  END mgmt_in_tdata[18]
  PIN mgmt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.144 118.446 174.168 118.53 ;
    END
  END mgmt_in_tdata[19]
  PIN mgmt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.152 118.446 169.176 118.53 ;
    END
  END mgmt_in_tdata[1]
  PIN mgmt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.336 118.446 174.36 118.53 ;
    END
  END mgmt_in_tdata[20]
  PIN mgmt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.528 118.446 174.552 118.53 ;
    END
  END mgmt_in_tdata[21]
  PIN mgmt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.224 118.446 172.248 118.53 ;
    END
  END mgmt_in_tdata[22]
  PIN mgmt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.84 118.446 171.864 118.53 ;
    END
  END mgmt_in_tdata[23]
  PIN mgmt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.456 118.446 171.48 118.53 ;
    END
  END mgmt_in_tdata[24]
  PIN mgmt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 118.446 171.768 118.53 ;
    END
  END mgmt_in_tdata[25]
  PIN mgmt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.552 118.446 171.576 118.53 ;
    END
  END mgmt_in_tdata[26]
  PIN mgmt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.36 118.446 171.384 118.53 ;
    END
  END mgmt_in_tdata[27]
  PIN mgmt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.28 118.446 173.304 118.53 ;
    END
  END mgmt_in_tdata[28]
  PIN mgmt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.048 118.446 174.072 118.53 ;
    END
  END mgmt_in_tdata[29]
  PIN mgmt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.536 118.446 169.56 118.53 ;
    END
  END mgmt_in_tdata[2]
  PIN mgmt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.936 118.446 171.96 118.53 ;
    END
  END mgmt_in_tdata[30]
  PIN mgmt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.856 118.446 173.88 118.53 ;
    END
  END mgmt_in_tdata[31]
  PIN mgmt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 118.446 169.656 118.53 ;
    END
  END mgmt_in_tdata[3]
  PIN mgmt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.016 118.446 170.04 118.53 ;
    END
  END mgmt_in_tdata[4]
  PIN mgmt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 118.446 170.232 118.53 ;
    END
  END mgmt_in_tdata[5]
  PIN mgmt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.92 118.446 169.944 118.53 ;
    END
  END mgmt_in_tdata[6]
  PIN mgmt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.304 118.446 170.328 118.53 ;
    END
  END mgmt_in_tdata[7]
  PIN mgmt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.728 118.446 169.752 118.53 ;
    END
  END mgmt_in_tdata[8]
  PIN mgmt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.64 118.446 164.664 118.53 ;
    END
  END mgmt_in_tdata[9]
  PIN mgmt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.344 118.446 169.368 118.53 ;
    END
  END mgmt_in_tlast
  PIN mgmt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.48 118.446 168.504 118.53 ;
    END
  END mgmt_in_tready
  PIN mgmt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.672 118.446 168.696 118.53 ;
    END
  END mgmt_in_tvalid
  PIN mgmt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.72 118.446 174.744 118.53 ;
    END
  END mgmt_out_tdata[0]
  PIN mgmt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.264 118.446 171.288 118.53 ;
    END
  END mgmt_out_tdata[10]
  PIN mgmt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.88 118.446 170.904 118.53 ;
    END
  END mgmt_out_tdata[11]
  PIN mgmt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.072 118.446 171.096 118.53 ;
    END
  END mgmt_out_tdata[12]
  PIN mgmt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.8 118.446 172.824 118.53 ;
    END
  END mgmt_out_tdata[13]
  PIN mgmt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.32 118.446 172.344 118.53 ;
    END
  END mgmt_out_tdata[14]
  PIN mgmt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.088 118.446 173.112 118.53 ;
    END
  END mgmt_out_tdata[15]
  PIN mgmt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.664 118.446 173.688 118.53 ;
    END
  END mgmt_out_tdata[16]
  PIN mgmt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.128 118.446 172.152 118.53 ;
    END
  END mgmt_out_tdata[17]
  PIN mgmt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.624 118.446 174.648 118.53 ;
    END
  END mgmt_out_tdata[18]
  PIN mgmt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.816 118.446 174.84 118.53 ;
    END
  END mgmt_out_tdata[19]
  PIN mgmt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.912 118.446 174.936 118.53 ;
    END
  END mgmt_out_tdata[1]
  PIN mgmt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.952 118.446 173.976 118.53 ;
    END
  END mgmt_out_tdata[20]
  PIN mgmt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.008 118.446 175.032 118.53 ;
    END
  END mgmt_out_tdata[21]
  PIN mgmt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.376 118.446 173.4 118.53 ;
    END
  END mgmt_out_tdata[22]
  PIN mgmt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.648 118.446 171.672 118.53 ;
    END
  END mgmt_out_tdata[23]
  PIN mgmt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.688 118.446 170.712 118.53 ;
    END
  END mgmt_out_tdata[24]
  PIN mgmt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.592 118.446 170.616 118.53 ;
    END
  END mgmt_out_tdata[25]
  PIN mgmt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 118.446 171.192 118.53 ;
    END
  END mgmt_out_tdata[26]
  PIN mgmt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.416 118.446 172.44 118.53 ;
    END
  END mgmt_out_tdata[27]
  PIN mgmt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.992 118.446 173.016 118.53 ;
    END
  END mgmt_out_tdata[28]
  PIN mgmt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.896 118.446 172.92 118.53 ;
    END
  END mgmt_out_tdata[29]
  PIN mgmt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.472 118.446 173.496 118.53 ;
    END
  END mgmt_out_tdata[2]
  PIN mgmt_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 118.446 170.52 118.53 ;
    END
  END mgmt_out_tdata[30]
  PIN mgmt_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.568 118.446 173.592 118.53 ;
    END
  END mgmt_out_tdata[31]
  PIN mgmt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.704 118.446 172.728 118.53 ;
    END
  END mgmt_out_tdata[3]
  PIN mgmt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.104 118.446 175.128 118.53 ;
    END
  END mgmt_out_tdata[4]
  PIN mgmt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.032 118.446 172.056 118.53 ;
    END
  END mgmt_out_tdata[5]
  PIN mgmt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.608 118.446 172.632 118.53 ;
    END
  END mgmt_out_tdata[6]
  PIN mgmt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.512 118.446 172.536 118.53 ;
    END
  END mgmt_out_tdata[7]
  PIN mgmt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.784 118.446 170.808 118.53 ;
    END
  END mgmt_out_tdata[8]
  PIN mgmt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 118.446 170.424 118.53 ;
    END
  END mgmt_out_tdata[9]
  PIN mgmt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.184 118.446 173.208 118.53 ;
    END
  END mgmt_out_tlast
  PIN mgmt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.768 118.446 168.792 118.53 ;
    END
  END mgmt_out_tready
  PIN mgmt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 118.446 168.888 118.53 ;
    END
  END mgmt_out_tvalid
  PIN mgmt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 0 25.56 0.084 ;
    END
  END mgmt_rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.344 0 25.368 0.084 ;
    END
  END scan_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.632 0 25.656 0.084 ;
    END
  END test_mode
  PIN test_se
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 0 32.088 0.084 ;
    END
  END test_se
  PIN test_si[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END test_si[0]
  PIN test_si[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END test_si[1]
  PIN test_si[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END test_si[2]
  PIN test_si[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.084 ;
    END
  END test_si[3]
  PIN test_si[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.084 ;
    END
  END test_si[4]
  PIN test_si[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 0 2.712 0.084 ;
    END
  END test_si[5]
  PIN test_si[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 0 2.808 0.084 ;
    END
  END test_si[6]
  PIN test_si[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 0 2.904 0.084 ;
    END
  END test_si[7]
  PIN test_so[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.084 ;
    END
  END test_so[0]
  PIN test_so[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 0 30.936 0.084 ;
    END
  END test_so[1]
  PIN test_so[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 0 31.032 0.084 ;
    END
  END test_so[2]
  PIN test_so[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 0 31.224 0.084 ;
    END
  END test_so[3]
  PIN test_so[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 0 31.32 0.084 ;
    END
  END test_so[4]
  PIN test_so[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.488 0 31.512 0.084 ;
    END
  END test_so[5]
  PIN test_so[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 0 31.704 0.084 ;
    END
  END test_so[6]
  PIN test_so[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.872 0 31.896 0.084 ;
    END
  END test_so[7]
  PIN test_trigger
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 0 24.216 0.084 ;
    END
  END test_trigger
  OBS
    LAYER LVTN ;
     RECT  0 0 232.74 118.53 ;
    LAYER LVTP ;
     RECT  0 0 232.74 118.53 ;
    LAYER RVTN ;
     RECT  0 0 232.74 118.53 ;
    LAYER RVTP ;
     RECT  0 0 232.74 118.53 ;
    LAYER SLVTN ;
     RECT  0 0 232.74 118.53 ;
    LAYER SLVTP ;
     RECT  0 0 232.74 118.53 ;
    LAYER M1 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M2 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M3 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M4 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M5 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M6 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M7 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M8 ;
     RECT  0 0 232.74 118.53 ;
    LAYER M9 ;
     RECT  0 0 232.74 118.53 ;
  END
END lateen_dfe
END LIBRARY
