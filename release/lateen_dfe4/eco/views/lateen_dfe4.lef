VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lateen_dfe4
  FOREIGN lateen_dfe4 0 0 ;
  CLASS BLOCK ;
  SIZE 251.64 BY 127.98 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  232.92 2.151 234.52 125.829 ;
        RECT  215.64 2.151 217.24 125.829 ;
        RECT  198.36 2.151 199.96 125.829 ;
        RECT  181.08 2.151 182.68 125.829 ;
        RECT  163.8 2.151 165.4 125.829 ;
        RECT  146.52 2.151 148.12 125.829 ;
        RECT  129.24 2.151 130.84 125.829 ;
        RECT  111.96 2.151 113.56 125.829 ;
        RECT  94.68 2.151 96.28 125.829 ;
        RECT  77.4 2.151 79 125.829 ;
        RECT  60.12 2.151 61.72 125.829 ;
        RECT  42.84 2.151 44.44 125.829 ;
        RECT  25.56 2.151 27.16 125.829 ;
        RECT  8.28 2.151 9.88 125.829 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  247.6 2.151 249.2 125.829 ;
        RECT  230.32 2.151 231.92 125.829 ;
        RECT  213.04 2.151 214.64 125.829 ;
        RECT  195.76 2.151 197.36 125.829 ;
        RECT  178.48 2.151 180.08 125.829 ;
        RECT  161.2 2.151 162.8 125.829 ;
        RECT  143.92 2.151 145.52 125.829 ;
        RECT  126.64 2.151 128.24 125.829 ;
        RECT  109.36 2.151 110.96 125.829 ;
        RECT  92.08 2.151 93.68 125.829 ;
        RECT  74.8 2.151 76.4 125.829 ;
        RECT  57.52 2.151 59.12 125.829 ;
        RECT  40.24 2.151 41.84 125.829 ;
        RECT  22.96 2.151 24.56 125.829 ;
        RECT  5.68 2.151 7.28 125.829 ;
    END
  END VSS
  PIN conv_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 0 24.312 0.084 ;
    END
  END conv_clk
  PIN conv_in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 9.024 251.64 9.048 ;
    END
  END conv_in_i[0]
  PIN conv_in_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 26.88 251.64 26.904 ;
    END
  END conv_in_i[10]
  PIN conv_in_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 31.776 251.64 31.8 ;
    END
  END conv_in_i[11]
  PIN conv_in_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 35.232 251.64 35.256 ;
    END
  END conv_in_i[12]
  PIN conv_in_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 41.664 251.64 41.688 ;
    END
  END conv_in_i[13]
  PIN conv_in_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 43.296 251.64 43.32 ;
    END
  END conv_in_i[14]
  PIN conv_in_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 43.872 251.64 43.896 ;
    END
  END conv_in_i[15]
  PIN conv_in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 10.272 251.64 10.296 ;
    END
  END conv_in_i[1]
  PIN conv_in_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 11.52 251.64 11.544 ;
    END
  END conv_in_i[2]
  PIN conv_in_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 13.056 251.64 13.08 ;
    END
  END conv_in_i[3]
  PIN conv_in_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 14.976 251.64 15 ;
    END
  END conv_in_i[4]
  PIN conv_in_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 17.952 251.64 17.976 ;
    END
  END conv_in_i[5]
  PIN conv_in_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 21.024 251.64 21.048 ;
    END
  END conv_in_i[6]
  PIN conv_in_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 20.448 251.64 20.472 ;
    END
  END conv_in_i[7]
  PIN conv_in_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 23.04 251.64 23.064 ;
    END
  END conv_in_i[8]
  PIN conv_in_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 25.824 251.64 25.848 ;
    END
  END conv_in_i[9]
  PIN conv_in_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 9.312 251.64 9.336 ;
    END
  END conv_in_q[0]
  PIN conv_in_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 27.936 251.64 27.96 ;
    END
  END conv_in_q[10]
  PIN conv_in_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 30.912 251.64 30.936 ;
    END
  END conv_in_q[11]
  PIN conv_in_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 36.672 251.64 36.696 ;
    END
  END conv_in_q[12]
  PIN conv_in_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 42.72 251.64 42.744 ;
    END
  END conv_in_q[13]
  PIN conv_in_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 43.968 251.64 43.992 ;
    END
  END conv_in_q[14]
  PIN conv_in_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 44.064 251.64 44.088 ;
    END
  END conv_in_q[15]
  PIN conv_in_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 9.504 251.64 9.528 ;
    END
  END conv_in_q[1]
  PIN conv_in_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 10.944 251.64 10.968 ;
    END
  END conv_in_q[2]
  PIN conv_in_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 12.096 251.64 12.12 ;
    END
  END conv_in_q[3]
  PIN conv_in_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 14.112 251.64 14.136 ;
    END
  END conv_in_q[4]
  PIN conv_in_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 16.8 251.64 16.824 ;
    END
  END conv_in_q[5]
  PIN conv_in_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 21.6 251.64 21.624 ;
    END
  END conv_in_q[6]
  PIN conv_in_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 19.872 251.64 19.896 ;
    END
  END conv_in_q[7]
  PIN conv_in_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 22.368 251.64 22.392 ;
    END
  END conv_in_q[8]
  PIN conv_in_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 25.056 251.64 25.08 ;
    END
  END conv_in_q[9]
  PIN conv_out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 104.256 251.64 104.28 ;
    END
  END conv_out_i[0]
  PIN conv_out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 92.832 251.64 92.856 ;
    END
  END conv_out_i[10]
  PIN conv_out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 90.24 251.64 90.264 ;
    END
  END conv_out_i[11]
  PIN conv_out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 89.376 251.64 89.4 ;
    END
  END conv_out_i[12]
  PIN conv_out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 88.512 251.64 88.536 ;
    END
  END conv_out_i[13]
  PIN conv_out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 87.36 251.64 87.384 ;
    END
  END conv_out_i[14]
  PIN conv_out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 85.824 251.64 85.848 ;
    END
  END conv_out_i[15]
  PIN conv_out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 103.2 251.64 103.224 ;
    END
  END conv_out_i[1]
  PIN conv_out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 104.448 251.64 104.472 ;
    END
  END conv_out_i[2]
  PIN conv_out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 101.568 251.64 101.592 ;
    END
  END conv_out_i[3]
  PIN conv_out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 102.336 251.64 102.36 ;
    END
  END conv_out_i[4]
  PIN conv_out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 98.976 251.64 99 ;
    END
  END conv_out_i[5]
  PIN conv_out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 98.208 251.64 98.232 ;
    END
  END conv_out_i[6]
  PIN conv_out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 96.48 251.64 96.504 ;
    END
  END conv_out_i[7]
  PIN conv_out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 95.232 251.64 95.256 ;
    END
  END conv_out_i[8]
  PIN conv_out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 93.696 251.64 93.72 ;
    END
  END conv_out_i[9]
  PIN conv_out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 100.896 251.64 100.92 ;
    END
  END conv_out_q[0]
  PIN conv_out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 92.064 251.64 92.088 ;
    END
  END conv_out_q[10]
  PIN conv_out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 91.104 251.64 91.128 ;
    END
  END conv_out_q[11]
  PIN conv_out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 91.296 251.64 91.32 ;
    END
  END conv_out_q[12]
  PIN conv_out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 88.128 251.64 88.152 ;
    END
  END conv_out_q[13]
  PIN conv_out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 86.4 251.64 86.424 ;
    END
  END conv_out_q[14]
  PIN conv_out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 86.688 251.64 86.712 ;
    END
  END conv_out_q[15]
  PIN conv_out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 100.512 251.64 100.536 ;
    END
  END conv_out_q[1]
  PIN conv_out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 103.488 251.64 103.512 ;
    END
  END conv_out_q[2]
  PIN conv_out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 99.552 251.64 99.576 ;
    END
  END conv_out_q[3]
  PIN conv_out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 100.032 251.64 100.056 ;
    END
  END conv_out_q[4]
  PIN conv_out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 97.824 251.64 97.848 ;
    END
  END conv_out_q[5]
  PIN conv_out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 97.056 251.64 97.08 ;
    END
  END conv_out_q[6]
  PIN conv_out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 96 251.64 96.024 ;
    END
  END conv_out_q[7]
  PIN conv_out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 94.848 251.64 94.872 ;
    END
  END conv_out_q[8]
  PIN conv_out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  251.556 94.08 251.64 94.104 ;
    END
  END conv_out_q[9]
  PIN conv_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 0 25.56 0.084 ;
    END
  END conv_rst_n
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 0 23.736 0.084 ;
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
        RECT  25.152 0 25.176 0.084 ;
    END
  END mgmt_clk
  PIN mgmt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.208 127.896 158.232 127.98 ;
    END
  END mgmt_in_tdata[0]
  PIN mgmt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 127.896 155.832 127.98 ;
    END
  END mgmt_in_tdata[10]
  PIN mgmt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 127.896 156.024 127.98 ;
    END
  END mgmt_in_tdata[11]
  PIN mgmt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 127.896 158.136 127.98 ;
    END
  END mgmt_in_tdata[12]
  PIN mgmt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.552 127.896 159.576 127.98 ;
    END
  END mgmt_in_tdata[13]
  PIN mgmt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.688 127.896 158.712 127.98 ;
    END
  END mgmt_in_tdata[14]
  PIN mgmt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.36 127.896 159.384 127.98 ;
    END
  END mgmt_in_tdata[15]
  PIN mgmt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 127.896 161.976 127.98 ;
    END
  END mgmt_in_tdata[16]
  PIN mgmt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.24 127.896 162.264 127.98 ;
    END
  END mgmt_in_tdata[17]
  PIN mgmt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.8 127.896 160.824 127.98 ;
    END
  END mgmt_in_tdata[18]
  PIN mgmt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 127.896 162.168 127.98 ;
    END
  END mgmt_in_tdata[19]
  PIN mgmt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 127.896 157.656 127.98 ;
    END
  END mgmt_in_tdata[1]
  PIN mgmt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 127.896 163.032 127.98 ;
    END
  END mgmt_in_tdata[20]
  PIN mgmt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.224 127.896 160.248 127.98 ;
    END
  END mgmt_in_tdata[21]
  PIN mgmt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.512 127.896 160.536 127.98 ;
    END
  END mgmt_in_tdata[22]
  PIN mgmt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 127.896 162.36 127.98 ;
    END
  END mgmt_in_tdata[23]
  PIN mgmt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.896 127.896 160.92 127.98 ;
    END
  END mgmt_in_tdata[24]
  PIN mgmt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.856 127.896 161.88 127.98 ;
    END
  END mgmt_in_tdata[25]
  PIN mgmt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.992 127.896 161.016 127.98 ;
    END
  END mgmt_in_tdata[26]
  PIN mgmt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.912 127.896 162.936 127.98 ;
    END
  END mgmt_in_tdata[27]
  PIN mgmt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 127.896 162.648 127.98 ;
    END
  END mgmt_in_tdata[28]
  PIN mgmt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.2 127.896 163.224 127.98 ;
    END
  END mgmt_in_tdata[29]
  PIN mgmt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 127.896 157.272 127.98 ;
    END
  END mgmt_in_tdata[2]
  PIN mgmt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.704 127.896 160.728 127.98 ;
    END
  END mgmt_in_tdata[30]
  PIN mgmt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 127.896 162.552 127.98 ;
    END
  END mgmt_in_tdata[31]
  PIN mgmt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 127.896 158.328 127.98 ;
    END
  END mgmt_in_tdata[3]
  PIN mgmt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.016 127.896 158.04 127.98 ;
    END
  END mgmt_in_tdata[4]
  PIN mgmt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 127.896 156.312 127.98 ;
    END
  END mgmt_in_tdata[5]
  PIN mgmt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.536 127.896 157.56 127.98 ;
    END
  END mgmt_in_tdata[6]
  PIN mgmt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 127.896 158.52 127.98 ;
    END
  END mgmt_in_tdata[7]
  PIN mgmt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.592 127.896 158.616 127.98 ;
    END
  END mgmt_in_tdata[8]
  PIN mgmt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.904 127.896 155.928 127.98 ;
    END
  END mgmt_in_tdata[9]
  PIN mgmt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 127.896 157.176 127.98 ;
    END
  END mgmt_in_tlast
  PIN mgmt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 127.896 156.216 127.98 ;
    END
  END mgmt_in_tready
  PIN mgmt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 127.896 156.408 127.98 ;
    END
  END mgmt_in_tvalid
  PIN mgmt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.968 127.896 163.992 127.98 ;
    END
  END mgmt_out_tdata[0]
  PIN mgmt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.584 127.896 163.608 127.98 ;
    END
  END mgmt_out_tdata[10]
  PIN mgmt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 127.896 165.144 127.98 ;
    END
  END mgmt_out_tdata[11]
  PIN mgmt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.64 127.896 164.664 127.98 ;
    END
  END mgmt_out_tdata[12]
  PIN mgmt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 127.896 164.472 127.98 ;
    END
  END mgmt_out_tdata[13]
  PIN mgmt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.432 127.896 162.456 127.98 ;
    END
  END mgmt_out_tdata[14]
  PIN mgmt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 127.896 164.952 127.98 ;
    END
  END mgmt_out_tdata[15]
  PIN mgmt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.104 127.896 163.128 127.98 ;
    END
  END mgmt_out_tdata[16]
  PIN mgmt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.16 127.896 164.184 127.98 ;
    END
  END mgmt_out_tdata[17]
  PIN mgmt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.184 127.896 161.208 127.98 ;
    END
  END mgmt_out_tdata[18]
  PIN mgmt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.776 127.896 163.8 127.98 ;
    END
  END mgmt_out_tdata[19]
  PIN mgmt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.088 127.896 161.112 127.98 ;
    END
  END mgmt_out_tdata[1]
  PIN mgmt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.832 127.896 164.856 127.98 ;
    END
  END mgmt_out_tdata[20]
  PIN mgmt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.664 127.896 161.688 127.98 ;
    END
  END mgmt_out_tdata[21]
  PIN mgmt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.376 127.896 161.4 127.98 ;
    END
  END mgmt_out_tdata[22]
  PIN mgmt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 127.896 164.76 127.98 ;
    END
  END mgmt_out_tdata[23]
  PIN mgmt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.472 127.896 161.496 127.98 ;
    END
  END mgmt_out_tdata[24]
  PIN mgmt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.296 127.896 163.32 127.98 ;
    END
  END mgmt_out_tdata[25]
  PIN mgmt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.76 127.896 161.784 127.98 ;
    END
  END mgmt_out_tdata[26]
  PIN mgmt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 127.896 163.512 127.98 ;
    END
  END mgmt_out_tdata[27]
  PIN mgmt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 127.896 164.088 127.98 ;
    END
  END mgmt_out_tdata[28]
  PIN mgmt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.872 127.896 163.896 127.98 ;
    END
  END mgmt_out_tdata[29]
  PIN mgmt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.28 127.896 161.304 127.98 ;
    END
  END mgmt_out_tdata[2]
  PIN mgmt_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 127.896 161.592 127.98 ;
    END
  END mgmt_out_tdata[30]
  PIN mgmt_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 127.896 164.376 127.98 ;
    END
  END mgmt_out_tdata[31]
  PIN mgmt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.544 127.896 164.568 127.98 ;
    END
  END mgmt_out_tdata[3]
  PIN mgmt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.216 127.896 165.24 127.98 ;
    END
  END mgmt_out_tdata[4]
  PIN mgmt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.032 127.896 160.056 127.98 ;
    END
  END mgmt_out_tdata[5]
  PIN mgmt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.936 127.896 159.96 127.98 ;
    END
  END mgmt_out_tdata[6]
  PIN mgmt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 127.896 162.84 127.98 ;
    END
  END mgmt_out_tdata[7]
  PIN mgmt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 127.896 162.744 127.98 ;
    END
  END mgmt_out_tdata[8]
  PIN mgmt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.024 127.896 165.048 127.98 ;
    END
  END mgmt_out_tdata[9]
  PIN mgmt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.056 127.896 157.08 127.98 ;
    END
  END mgmt_out_tlast
  PIN mgmt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 127.896 157.368 127.98 ;
    END
  END mgmt_out_tready
  PIN mgmt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.44 127.896 157.464 127.98 ;
    END
  END mgmt_out_tvalid
  PIN mgmt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.632 0 25.656 0.084 ;
    END
  END mgmt_rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 0 25.464 0.084 ;
    END
  END scan_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.344 0 25.368 0.084 ;
    END
  END test_mode
  PIN test_se
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.872 0 31.896 0.084 ;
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
        RECT  30.912 0 30.936 0.084 ;
    END
  END test_so[0]
  PIN test_so[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.104 0 31.128 0.084 ;
    END
  END test_so[1]
  PIN test_so[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 0 31.224 0.084 ;
    END
  END test_so[2]
  PIN test_so[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 0 31.416 0.084 ;
    END
  END test_so[3]
  PIN test_so[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 0 31.608 0.084 ;
    END
  END test_so[4]
  PIN test_so[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 0 31.8 0.084 ;
    END
  END test_so[5]
  PIN test_so[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 0 31.992 0.084 ;
    END
  END test_so[6]
  PIN test_so[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 0 32.088 0.084 ;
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
     RECT  0 0 251.64 127.98 ;
    LAYER LVTP ;
     RECT  0 0 251.64 127.98 ;
    LAYER RVTN ;
     RECT  0 0 251.64 127.98 ;
    LAYER RVTP ;
     RECT  0 0 251.64 127.98 ;
    LAYER SLVTN ;
     RECT  0 0 251.64 127.98 ;
    LAYER SLVTP ;
     RECT  0 0 251.64 127.98 ;
    LAYER M1 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M2 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M3 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M4 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M5 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M6 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M7 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M8 ;
     RECT  0 0 251.64 127.98 ;
    LAYER M9 ;
     RECT  0 0 251.64 127.98 ;
  END
END lateen_dfe4
END LIBRARY
