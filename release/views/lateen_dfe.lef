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
  PIN conv_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.616 0 23.64 0.084 ;
    END
  END conv_clk
  PIN conv_in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 48.576 232.74 48.6 ;
    END
  END conv_in_i[0]
  PIN conv_in_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 28.32 232.74 28.344 ;
    END
  END conv_in_i[10]
  PIN conv_in_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 23.904 232.74 23.928 ;
    END
  END conv_in_i[11]
  PIN conv_in_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 20.928 232.74 20.952 ;
    END
  END conv_in_i[12]
  PIN conv_in_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 18.048 232.74 18.072 ;
    END
  END conv_in_i[13]
  PIN conv_in_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 14.88 232.74 14.904 ;
    END
  END conv_in_i[14]
  PIN conv_in_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 14.976 232.74 15 ;
    END
  END conv_in_i[15]
  PIN conv_in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 48.192 232.74 48.216 ;
    END
  END conv_in_i[1]
  PIN conv_in_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 45.408 232.74 45.432 ;
    END
  END conv_in_i[2]
  PIN conv_in_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 44.16 232.74 44.184 ;
    END
  END conv_in_i[3]
  PIN conv_in_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 41.76 232.74 41.784 ;
    END
  END conv_in_i[4]
  PIN conv_in_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 38.976 232.74 39 ;
    END
  END conv_in_i[5]
  PIN conv_in_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 38.112 232.74 38.136 ;
    END
  END conv_in_i[6]
  PIN conv_in_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 34.848 232.74 34.872 ;
    END
  END conv_in_i[7]
  PIN conv_in_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 32.64 232.74 32.664 ;
    END
  END conv_in_i[8]
  PIN conv_in_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 31.584 232.74 31.608 ;
    END
  END conv_in_i[9]
  PIN conv_in_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 47.52 232.74 47.544 ;
    END
  END conv_in_q[0]
  PIN conv_in_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 29.568 232.74 29.592 ;
    END
  END conv_in_q[10]
  PIN conv_in_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 24.576 232.74 24.6 ;
    END
  END conv_in_q[11]
  PIN conv_in_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 21.6 232.74 21.624 ;
    END
  END conv_in_q[12]
  PIN conv_in_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 16.896 232.74 16.92 ;
    END
  END conv_in_q[13]
  PIN conv_in_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 15.744 232.74 15.768 ;
    END
  END conv_in_q[14]
  PIN conv_in_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 18.528 232.74 18.552 ;
    END
  END conv_in_q[15]
  PIN conv_in_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 48.384 232.74 48.408 ;
    END
  END conv_in_q[1]
  PIN conv_in_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 46.08 232.74 46.104 ;
    END
  END conv_in_q[2]
  PIN conv_in_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 44.928 232.74 44.952 ;
    END
  END conv_in_q[3]
  PIN conv_in_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 42.816 232.74 42.84 ;
    END
  END conv_in_q[4]
  PIN conv_in_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 39.648 232.74 39.672 ;
    END
  END conv_in_q[5]
  PIN conv_in_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 37.824 232.74 37.848 ;
    END
  END conv_in_q[6]
  PIN conv_in_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 35.808 232.74 35.832 ;
    END
  END conv_in_q[7]
  PIN conv_in_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 33.312 232.74 33.336 ;
    END
  END conv_in_q[8]
  PIN conv_in_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 30.624 232.74 30.648 ;
    END
  END conv_in_q[9]
  PIN conv_out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 98.112 232.74 98.136 ;
    END
  END conv_out_i[0]
  PIN conv_out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 89.664 232.74 89.688 ;
    END
  END conv_out_i[10]
  PIN conv_out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 88.032 232.74 88.056 ;
    END
  END conv_out_i[11]
  PIN conv_out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 85.44 232.74 85.464 ;
    END
  END conv_out_i[12]
  PIN conv_out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 85.92 232.74 85.944 ;
    END
  END conv_out_i[13]
  PIN conv_out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.96 232.74 84.984 ;
    END
  END conv_out_i[14]
  PIN conv_out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.288 232.74 84.312 ;
    END
  END conv_out_i[15]
  PIN conv_out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 97.728 232.74 97.752 ;
    END
  END conv_out_i[1]
  PIN conv_out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 97.92 232.74 97.944 ;
    END
  END conv_out_i[2]
  PIN conv_out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 96.672 232.74 96.696 ;
    END
  END conv_out_i[3]
  PIN conv_out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 97.056 232.74 97.08 ;
    END
  END conv_out_i[4]
  PIN conv_out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 94.56 232.74 94.584 ;
    END
  END conv_out_i[5]
  PIN conv_out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 93.6 232.74 93.624 ;
    END
  END conv_out_i[6]
  PIN conv_out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 92.64 232.74 92.664 ;
    END
  END conv_out_i[7]
  PIN conv_out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 91.392 232.74 91.416 ;
    END
  END conv_out_i[8]
  PIN conv_out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 90.624 232.74 90.648 ;
    END
  END conv_out_i[9]
  PIN conv_out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 95.136 232.74 95.16 ;
    END
  END conv_out_q[0]
  PIN conv_out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 89.184 232.74 89.208 ;
    END
  END conv_out_q[10]
  PIN conv_out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 88.704 232.74 88.728 ;
    END
  END conv_out_q[11]
  PIN conv_out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.744 232.74 87.768 ;
    END
  END conv_out_q[12]
  PIN conv_out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.168 232.74 87.192 ;
    END
  END conv_out_q[13]
  PIN conv_out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 87.072 232.74 87.096 ;
    END
  END conv_out_q[14]
  PIN conv_out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 84.48 232.74 84.504 ;
    END
  END conv_out_q[15]
  PIN conv_out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 95.904 232.74 95.928 ;
    END
  END conv_out_q[1]
  PIN conv_out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 94.464 232.74 94.488 ;
    END
  END conv_out_q[2]
  PIN conv_out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 94.848 232.74 94.872 ;
    END
  END conv_out_q[3]
  PIN conv_out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 95.424 232.74 95.448 ;
    END
  END conv_out_q[4]
  PIN conv_out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 93.696 232.74 93.72 ;
    END
  END conv_out_q[5]
  PIN conv_out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 92.928 232.74 92.952 ;
    END
  END conv_out_q[6]
  PIN conv_out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 92.16 232.74 92.184 ;
    END
  END conv_out_q[7]
  PIN conv_out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 91.584 232.74 91.608 ;
    END
  END conv_out_q[8]
  PIN conv_out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  232.656 90.432 232.74 90.456 ;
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
        RECT  24.96 0 24.984 0.084 ;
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
        RECT  24.192 0 24.216 0.084 ;
    END
  END mgmt_clk
  PIN mgmt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 118.446 150.072 118.53 ;
    END
  END mgmt_in_tdata[0]
  PIN mgmt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.952 118.446 149.976 118.53 ;
    END
  END mgmt_in_tdata[10]
  PIN mgmt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 118.446 149.688 118.53 ;
    END
  END mgmt_in_tdata[11]
  PIN mgmt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.216 118.446 153.24 118.53 ;
    END
  END mgmt_in_tdata[12]
  PIN mgmt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 118.446 152.664 118.53 ;
    END
  END mgmt_in_tdata[13]
  PIN mgmt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.696 118.446 153.72 118.53 ;
    END
  END mgmt_in_tdata[14]
  PIN mgmt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.984 118.446 154.008 118.53 ;
    END
  END mgmt_in_tdata[15]
  PIN mgmt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.08 118.446 154.104 118.53 ;
    END
  END mgmt_in_tdata[16]
  PIN mgmt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.408 118.446 153.432 118.53 ;
    END
  END mgmt_in_tdata[17]
  PIN mgmt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.584 118.446 151.608 118.53 ;
    END
  END mgmt_in_tdata[18]
  PIN mgmt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.872 118.446 151.896 118.53 ;
    END
  END mgmt_in_tdata[19]
  PIN mgmt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.144 118.446 150.168 118.53 ;
    END
  END mgmt_in_tdata[1]
  PIN mgmt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.448 118.446 152.472 118.53 ;
    END
  END mgmt_in_tdata[20]
  PIN mgmt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.768 118.446 156.792 118.53 ;
    END
  END mgmt_in_tdata[21]
  PIN mgmt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 118.446 155.448 118.53 ;
    END
  END mgmt_in_tdata[22]
  PIN mgmt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.616 118.446 155.64 118.53 ;
    END
  END mgmt_in_tdata[23]
  PIN mgmt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.792 118.446 153.816 118.53 ;
    END
  END mgmt_in_tdata[24]
  PIN mgmt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.888 118.446 153.912 118.53 ;
    END
  END mgmt_in_tdata[25]
  PIN mgmt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.504 118.446 153.528 118.53 ;
    END
  END mgmt_in_tdata[26]
  PIN mgmt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.312 118.446 153.336 118.53 ;
    END
  END mgmt_in_tdata[27]
  PIN mgmt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.328 118.446 155.352 118.53 ;
    END
  END mgmt_in_tdata[28]
  PIN mgmt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.752 118.446 154.776 118.53 ;
    END
  END mgmt_in_tdata[29]
  PIN mgmt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.28 118.446 149.304 118.53 ;
    END
  END mgmt_in_tdata[2]
  PIN mgmt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.848 118.446 154.872 118.53 ;
    END
  END mgmt_in_tdata[30]
  PIN mgmt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.136 118.446 155.16 118.53 ;
    END
  END mgmt_in_tdata[31]
  PIN mgmt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 118.446 149.016 118.53 ;
    END
  END mgmt_in_tdata[3]
  PIN mgmt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.568 118.446 149.592 118.53 ;
    END
  END mgmt_in_tdata[4]
  PIN mgmt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.624 118.446 150.648 118.53 ;
    END
  END mgmt_in_tdata[5]
  PIN mgmt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 118.446 150.456 118.53 ;
    END
  END mgmt_in_tdata[6]
  PIN mgmt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 118.446 151.32 118.53 ;
    END
  END mgmt_in_tdata[7]
  PIN mgmt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.776 118.446 151.8 118.53 ;
    END
  END mgmt_in_tdata[8]
  PIN mgmt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.24 118.446 150.264 118.53 ;
    END
  END mgmt_in_tdata[9]
  PIN mgmt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.744 118.446 147.768 118.53 ;
    END
  END mgmt_in_tlast
  PIN mgmt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.824 118.446 145.848 118.53 ;
    END
  END mgmt_in_tready
  PIN mgmt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 118.446 146.04 118.53 ;
    END
  END mgmt_in_tvalid
  PIN mgmt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.832 118.446 152.856 118.53 ;
    END
  END mgmt_out_tdata[0]
  PIN mgmt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.864 118.446 156.888 118.53 ;
    END
  END mgmt_out_tdata[10]
  PIN mgmt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 118.446 152.952 118.53 ;
    END
  END mgmt_out_tdata[11]
  PIN mgmt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.232 118.446 155.256 118.53 ;
    END
  END mgmt_out_tdata[12]
  PIN mgmt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.096 118.446 156.12 118.53 ;
    END
  END mgmt_out_tdata[13]
  PIN mgmt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 118.446 156.216 118.53 ;
    END
  END mgmt_out_tdata[14]
  PIN mgmt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 118.446 156.312 118.53 ;
    END
  END mgmt_out_tdata[15]
  PIN mgmt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 118.446 155.064 118.53 ;
    END
  END mgmt_out_tdata[16]
  PIN mgmt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.56 118.446 154.584 118.53 ;
    END
  END mgmt_out_tdata[17]
  PIN mgmt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.68 118.446 151.704 118.53 ;
    END
  END mgmt_out_tdata[18]
  PIN mgmt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.024 118.446 153.048 118.53 ;
    END
  END mgmt_out_tdata[19]
  PIN mgmt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.176 118.446 154.2 118.53 ;
    END
  END mgmt_out_tdata[1]
  PIN mgmt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.368 118.446 154.392 118.53 ;
    END
  END mgmt_out_tdata[20]
  PIN mgmt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.672 118.446 156.696 118.53 ;
    END
  END mgmt_out_tdata[21]
  PIN mgmt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.944 118.446 154.968 118.53 ;
    END
  END mgmt_out_tdata[22]
  PIN mgmt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.48 118.446 156.504 118.53 ;
    END
  END mgmt_out_tdata[23]
  PIN mgmt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.904 118.446 155.928 118.53 ;
    END
  END mgmt_out_tdata[24]
  PIN mgmt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.712 118.446 155.736 118.53 ;
    END
  END mgmt_out_tdata[25]
  PIN mgmt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.6 118.446 153.624 118.53 ;
    END
  END mgmt_out_tdata[26]
  PIN mgmt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 118.446 153.144 118.53 ;
    END
  END mgmt_out_tdata[27]
  PIN mgmt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 118.446 156.024 118.53 ;
    END
  END mgmt_out_tdata[28]
  PIN mgmt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.52 118.446 155.544 118.53 ;
    END
  END mgmt_out_tdata[29]
  PIN mgmt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 118.446 150.36 118.53 ;
    END
  END mgmt_out_tdata[2]
  PIN mgmt_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 118.446 156.6 118.53 ;
    END
  END mgmt_out_tdata[30]
  PIN mgmt_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 118.446 155.832 118.53 ;
    END
  END mgmt_out_tdata[31]
  PIN mgmt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.856 118.446 149.88 118.53 ;
    END
  END mgmt_out_tdata[3]
  PIN mgmt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.2 118.446 151.224 118.53 ;
    END
  END mgmt_out_tdata[4]
  PIN mgmt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 118.446 156.408 118.53 ;
    END
  END mgmt_out_tdata[5]
  PIN mgmt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.544 118.446 152.568 118.53 ;
    END
  END mgmt_out_tdata[6]
  PIN mgmt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.968 118.446 151.992 118.53 ;
    END
  END mgmt_out_tdata[7]
  PIN mgmt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 118.446 154.488 118.53 ;
    END
  END mgmt_out_tdata[8]
  PIN mgmt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 118.446 154.296 118.53 ;
    END
  END mgmt_out_tdata[9]
  PIN mgmt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.76 118.446 149.784 118.53 ;
    END
  END mgmt_out_tlast
  PIN mgmt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.608 118.446 148.632 118.53 ;
    END
  END mgmt_out_tready
  PIN mgmt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.512 118.446 148.536 118.53 ;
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
        RECT  30.72 0 30.744 0.084 ;
    END
  END test_so[0]
  PIN test_so[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.084 ;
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
        RECT  31.392 0 31.416 0.084 ;
    END
  END test_so[4]
  PIN test_so[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 0 31.608 0.084 ;
    END
  END test_so[5]
  PIN test_so[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 0 31.8 0.084 ;
    END
  END test_so[6]
  PIN test_so[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 0 31.992 0.084 ;
    END
  END test_so[7]
  PIN test_trigger
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.808 0 23.832 0.084 ;
    END
  END test_trigger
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
