# written by scripts/handoff/phy_lef.tcl from base/6_final.odb of nio_top
# placed R0 at (227.664, -20.000) in the die's coordinates
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nio_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN nio_phy 0 0 ;
  SIZE 118.368 BY 20.000 ;
  SYMMETRY X Y ;
  PIN phy_rd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.488 19.500 97.512 20.000 ;
    END
  END phy_rd_data[0]
  PIN phy_rd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.496 19.500 92.520 20.000 ;
    END
  END phy_rd_data[1]
  PIN phy_rd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.648 19.500 105.672 20.000 ;
    END
  END phy_rd_data[2]
  PIN phy_rd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.328 19.500 113.352 20.000 ;
    END
  END phy_rd_data[3]
  PIN phy_rd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.696 19.500 111.720 20.000 ;
    END
  END phy_rd_data[4]
  PIN phy_rd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.192 19.500 114.216 20.000 ;
    END
  END phy_rd_data[5]
  PIN phy_rd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.056 19.500 115.080 20.000 ;
    END
  END phy_rd_data[6]
  PIN phy_rd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.576 19.500 114.600 20.000 ;
    END
  END phy_rd_data[7]
  PIN phy_rd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.216 19.500 99.240 20.000 ;
    END
  END phy_rd_data[8]
  PIN phy_rd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.288 19.500 90.312 20.000 ;
    END
  END phy_rd_data[9]
  PIN phy_rd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.744 19.500 105.768 20.000 ;
    END
  END phy_rd_data[10]
  PIN phy_rd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.832 19.500 110.856 20.000 ;
    END
  END phy_rd_data[11]
  PIN phy_rd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.272 19.500 112.296 20.000 ;
    END
  END phy_rd_data[12]
  PIN phy_rd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.464 19.500 112.488 20.000 ;
    END
  END phy_rd_data[13]
  PIN phy_rd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.904 19.500 113.928 20.000 ;
    END
  END phy_rd_data[14]
  PIN phy_rd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.824 19.500 115.848 20.000 ;
    END
  END phy_rd_data[15]
  PIN phy_rd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.232 19.500 101.256 20.000 ;
    END
  END phy_rd_data[16]
  PIN phy_rd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.904 19.500 89.928 20.000 ;
    END
  END phy_rd_data[17]
  PIN phy_rd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.936 19.500 105.960 20.000 ;
    END
  END phy_rd_data[18]
  PIN phy_rd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.504 19.500 111.528 20.000 ;
    END
  END phy_rd_data[19]
  PIN phy_rd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.656 19.500 112.680 20.000 ;
    END
  END phy_rd_data[20]
  PIN phy_rd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.808 19.500 113.832 20.000 ;
    END
  END phy_rd_data[21]
  PIN phy_rd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.536 19.500 115.560 20.000 ;
    END
  END phy_rd_data[22]
  PIN phy_rd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.520 19.500 113.544 20.000 ;
    END
  END phy_rd_data[23]
  PIN phy_rd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 102.096 19.500 102.120 20.000 ;
    END
  END phy_rd_data[24]
  PIN phy_rd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.688 19.500 92.712 20.000 ;
    END
  END phy_rd_data[25]
  PIN phy_rd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 104.976 19.500 105.000 20.000 ;
    END
  END phy_rd_data[26]
  PIN phy_rd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.136 19.500 113.160 20.000 ;
    END
  END phy_rd_data[27]
  PIN phy_rd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.712 19.500 113.736 20.000 ;
    END
  END phy_rd_data[28]
  PIN phy_rd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.288 19.500 114.312 20.000 ;
    END
  END phy_rd_data[29]
  PIN phy_rd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.368 19.500 112.392 20.000 ;
    END
  END phy_rd_data[30]
  PIN phy_rd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.344 19.500 115.368 20.000 ;
    END
  END phy_rd_data[31]
  PIN phy_rd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.680 19.500 97.704 20.000 ;
    END
  END phy_rd_data[32]
  PIN phy_rd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.320 19.500 94.344 20.000 ;
    END
  END phy_rd_data[33]
  PIN phy_rd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.056 19.500 103.080 20.000 ;
    END
  END phy_rd_data[34]
  PIN phy_rd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.984 19.500 112.008 20.000 ;
    END
  END phy_rd_data[35]
  PIN phy_rd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.424 19.500 113.448 20.000 ;
    END
  END phy_rd_data[36]
  PIN phy_rd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.632 19.500 115.656 20.000 ;
    END
  END phy_rd_data[37]
  PIN phy_rd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.152 19.500 115.176 20.000 ;
    END
  END phy_rd_data[38]
  PIN phy_rd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.600 19.500 111.624 20.000 ;
    END
  END phy_rd_data[39]
  PIN phy_rd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.408 19.500 99.432 20.000 ;
    END
  END phy_rd_data[40]
  PIN phy_rd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.960 19.500 90.984 20.000 ;
    END
  END phy_rd_data[41]
  PIN phy_rd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.344 19.500 103.368 20.000 ;
    END
  END phy_rd_data[42]
  PIN phy_rd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.064 19.500 110.088 20.000 ;
    END
  END phy_rd_data[43]
  PIN phy_rd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.944 19.500 112.968 20.000 ;
    END
  END phy_rd_data[44]
  PIN phy_rd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.232 19.500 113.256 20.000 ;
    END
  END phy_rd_data[45]
  PIN phy_rd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.768 19.500 114.792 20.000 ;
    END
  END phy_rd_data[46]
  PIN phy_rd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.384 19.500 114.408 20.000 ;
    END
  END phy_rd_data[47]
  PIN phy_rd_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.328 19.500 101.352 20.000 ;
    END
  END phy_rd_data[48]
  PIN phy_rd_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.056 19.500 91.080 20.000 ;
    END
  END phy_rd_data[49]
  PIN phy_rd_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.440 19.500 103.464 20.000 ;
    END
  END phy_rd_data[50]
  PIN phy_rd_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108.528 19.500 108.552 20.000 ;
    END
  END phy_rd_data[51]
  PIN phy_rd_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.752 19.500 112.776 20.000 ;
    END
  END phy_rd_data[52]
  PIN phy_rd_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.616 19.500 113.640 20.000 ;
    END
  END phy_rd_data[53]
  PIN phy_rd_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.864 19.500 114.888 20.000 ;
    END
  END phy_rd_data[54]
  PIN phy_rd_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.560 19.500 112.584 20.000 ;
    END
  END phy_rd_data[55]
  PIN phy_rd_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.808 19.500 101.832 20.000 ;
    END
  END phy_rd_data[56]
  PIN phy_rd_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.224 19.500 94.248 20.000 ;
    END
  END phy_rd_data[57]
  PIN phy_rd_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 103.536 19.500 103.560 20.000 ;
    END
  END phy_rd_data[58]
  PIN phy_rd_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 113.040 19.500 113.064 20.000 ;
    END
  END phy_rd_data[59]
  PIN phy_rd_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.848 19.500 112.872 20.000 ;
    END
  END phy_rd_data[60]
  PIN phy_rd_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.000 19.500 114.024 20.000 ;
    END
  END phy_rd_data[61]
  PIN phy_rd_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.096 19.500 114.120 20.000 ;
    END
  END phy_rd_data[62]
  PIN phy_rd_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 109.968 19.500 109.992 20.000 ;
    END
  END phy_rd_data[63]
  PIN phy_rd_dbi[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.960 19.500 114.984 20.000 ;
    END
  END phy_rd_dbi[0]
  PIN phy_rd_dbi[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.248 19.500 115.272 20.000 ;
    END
  END phy_rd_dbi[1]
  PIN phy_rd_dbi[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.728 19.500 115.752 20.000 ;
    END
  END phy_rd_dbi[2]
  PIN phy_rd_dbi[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.480 19.500 114.504 20.000 ;
    END
  END phy_rd_dbi[3]
  PIN phy_rd_dbi[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.176 19.500 112.200 20.000 ;
    END
  END phy_rd_dbi[4]
  PIN phy_rd_dbi[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.080 19.500 112.104 20.000 ;
    END
  END phy_rd_dbi[5]
  PIN phy_rd_dbi[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 114.672 19.500 114.696 20.000 ;
    END
  END phy_rd_dbi[6]
  PIN phy_rd_dbi[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.440 19.500 115.464 20.000 ;
    END
  END phy_rd_dbi[7]
  PIN phy_rd_dly[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.896 19.916 94.920 20.000 ;
    END
  END phy_rd_dly[0]
  PIN phy_rd_dly[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.856 19.916 89.880 20.000 ;
    END
  END phy_rd_dly[1]
  PIN phy_rd_dly[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.536 19.916 91.560 20.000 ;
    END
  END phy_rd_dly[2]
  PIN phy_rd_dly[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.136 19.916 89.160 20.000 ;
    END
  END phy_rd_dly[3]
  PIN phy_rd_dly[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.576 19.916 90.600 20.000 ;
    END
  END phy_rd_dly[4]
  PIN phy_rd_dly[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.096 19.916 90.120 20.000 ;
    END
  END phy_rd_dly[5]
  PIN phy_rd_dly[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.416 19.916 94.440 20.000 ;
    END
  END phy_rd_dly[6]
  PIN phy_rd_dly[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.896 19.916 88.920 20.000 ;
    END
  END phy_rd_dly[7]
  PIN phy_rd_dly[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.696 19.916 87.720 20.000 ;
    END
  END phy_rd_dly[8]
  PIN phy_rd_dly[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.216 19.916 87.240 20.000 ;
    END
  END phy_rd_dly[9]
  PIN phy_rd_dly[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.016 19.916 86.040 20.000 ;
    END
  END phy_rd_dly[10]
  PIN phy_rd_dly[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.656 19.916 94.680 20.000 ;
    END
  END phy_rd_dly[11]
  PIN phy_rd_dly[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.816 19.916 90.840 20.000 ;
    END
  END phy_rd_dly[12]
  PIN phy_rd_dly[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.656 19.916 88.680 20.000 ;
    END
  END phy_rd_dly[13]
  PIN phy_rd_dly[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.456 19.916 87.480 20.000 ;
    END
  END phy_rd_dly[14]
  PIN phy_rd_dly[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.496 19.916 86.520 20.000 ;
    END
  END phy_rd_dly[15]
  PIN phy_rd_dly[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.256 19.916 86.280 20.000 ;
    END
  END phy_rd_dly[16]
  PIN phy_rd_dly[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.816 19.916 84.840 20.000 ;
    END
  END phy_rd_dly[17]
  PIN phy_rd_dly[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.336 19.916 84.360 20.000 ;
    END
  END phy_rd_dly[18]
  PIN phy_rd_dly[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.536 19.916 85.560 20.000 ;
    END
  END phy_rd_dly[19]
  PIN phy_rd_dly[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.056 19.916 85.080 20.000 ;
    END
  END phy_rd_dly[20]
  PIN phy_rd_dly[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.776 19.916 85.800 20.000 ;
    END
  END phy_rd_dly[21]
  PIN phy_rd_dly[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.576 19.916 84.600 20.000 ;
    END
  END phy_rd_dly[22]
  PIN phy_rd_dly[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.736 19.916 86.760 20.000 ;
    END
  END phy_rd_dly[23]
  PIN phy_rd_dly[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.176 19.916 88.200 20.000 ;
    END
  END phy_rd_dly[24]
  PIN phy_rd_dly[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.416 19.916 88.440 20.000 ;
    END
  END phy_rd_dly[25]
  PIN phy_rd_dly[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.176 19.916 94.200 20.000 ;
    END
  END phy_rd_dly[26]
  PIN phy_rd_dly[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.616 19.916 89.640 20.000 ;
    END
  END phy_rd_dly[27]
  PIN phy_rd_dly[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.016 19.916 92.040 20.000 ;
    END
  END phy_rd_dly[28]
  PIN phy_rd_dly[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.776 19.916 91.800 20.000 ;
    END
  END phy_rd_dly[29]
  PIN phy_rd_dly[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.376 19.916 89.400 20.000 ;
    END
  END phy_rd_dly[30]
  PIN phy_rd_dly[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.256 19.916 92.280 20.000 ;
    END
  END phy_rd_dly[31]
  PIN phy_rd_dly[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.296 19.916 91.320 20.000 ;
    END
  END phy_rd_dly[32]
  PIN phy_rd_dly[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.936 19.916 87.960 20.000 ;
    END
  END phy_rd_dly[33]
  PIN phy_rd_dly[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.736 19.916 92.760 20.000 ;
    END
  END phy_rd_dly[34]
  PIN phy_rd_dly[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.936 19.916 93.960 20.000 ;
    END
  END phy_rd_dly[35]
  PIN phy_rd_dly[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.696 19.916 93.720 20.000 ;
    END
  END phy_rd_dly[36]
  PIN phy_rd_dly[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.216 19.916 93.240 20.000 ;
    END
  END phy_rd_dly[37]
  PIN phy_rd_dly[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.976 19.916 99.000 20.000 ;
    END
  END phy_rd_dly[38]
  PIN phy_rd_dly[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.456 19.916 93.480 20.000 ;
    END
  END phy_rd_dly[39]
  PIN phy_rd_dly[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.256 19.916 98.280 20.000 ;
    END
  END phy_rd_dly[40]
  PIN phy_rd_dly[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.736 19.916 98.760 20.000 ;
    END
  END phy_rd_dly[41]
  PIN phy_rd_dly[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.496 19.916 98.520 20.000 ;
    END
  END phy_rd_dly[42]
  PIN phy_rd_dly[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.976 19.916 93.000 20.000 ;
    END
  END phy_rd_dly[43]
  PIN phy_rd_dly[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.976 19.916 87.000 20.000 ;
    END
  END phy_rd_dly[44]
  PIN phy_rd_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.944 19.500 88.968 20.000 ;
    END
  END phy_rd_en
  PIN phy_rd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.336 19.916 90.360 20.000 ;
    END
  END phy_rd_valid
  PIN phy_wr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.856 19.500 35.880 20.000 ;
    END
  END phy_wr_data[0]
  PIN phy_wr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.696 19.500 27.720 20.000 ;
    END
  END phy_wr_data[1]
  PIN phy_wr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.272 19.500 28.296 20.000 ;
    END
  END phy_wr_data[2]
  PIN phy_wr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.008 19.500 37.032 20.000 ;
    END
  END phy_wr_data[3]
  PIN phy_wr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.976 19.500 33.000 20.000 ;
    END
  END phy_wr_data[4]
  PIN phy_wr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.480 19.500 42.504 20.000 ;
    END
  END phy_wr_data[5]
  PIN phy_wr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.056 19.500 43.080 20.000 ;
    END
  END phy_wr_data[6]
  PIN phy_wr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.816 19.500 48.840 20.000 ;
    END
  END phy_wr_data[7]
  PIN phy_wr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.448 19.500 38.472 20.000 ;
    END
  END phy_wr_data[8]
  PIN phy_wr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.176 19.500 28.200 20.000 ;
    END
  END phy_wr_data[9]
  PIN phy_wr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.944 19.500 28.968 20.000 ;
    END
  END phy_wr_data[10]
  PIN phy_wr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.032 19.500 34.056 20.000 ;
    END
  END phy_wr_data[11]
  PIN phy_wr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 19.500 30.024 20.000 ;
    END
  END phy_wr_data[12]
  PIN phy_wr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.984 19.500 40.008 20.000 ;
    END
  END phy_wr_data[13]
  PIN phy_wr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.848 19.500 40.872 20.000 ;
    END
  END phy_wr_data[14]
  PIN phy_wr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.664 19.500 47.688 20.000 ;
    END
  END phy_wr_data[15]
  PIN phy_wr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.936 19.500 33.960 20.000 ;
    END
  END phy_wr_data[16]
  PIN phy_wr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.504 19.500 27.528 20.000 ;
    END
  END phy_wr_data[17]
  PIN phy_wr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.600 19.500 27.624 20.000 ;
    END
  END phy_wr_data[18]
  PIN phy_wr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.352 19.500 38.376 20.000 ;
    END
  END phy_wr_data[19]
  PIN phy_wr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.320 19.500 34.344 20.000 ;
    END
  END phy_wr_data[20]
  PIN phy_wr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.224 19.500 46.248 20.000 ;
    END
  END phy_wr_data[21]
  PIN phy_wr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.520 19.500 41.544 20.000 ;
    END
  END phy_wr_data[22]
  PIN phy_wr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.488 19.500 49.512 20.000 ;
    END
  END phy_wr_data[23]
  PIN phy_wr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.624 19.500 36.648 20.000 ;
    END
  END phy_wr_data[24]
  PIN phy_wr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.808 19.500 29.832 20.000 ;
    END
  END phy_wr_data[25]
  PIN phy_wr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.136 19.500 29.160 20.000 ;
    END
  END phy_wr_data[26]
  PIN phy_wr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.128 19.500 34.152 20.000 ;
    END
  END phy_wr_data[27]
  PIN phy_wr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.768 19.500 30.792 20.000 ;
    END
  END phy_wr_data[28]
  PIN phy_wr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.696 19.500 39.720 20.000 ;
    END
  END phy_wr_data[29]
  PIN phy_wr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.656 19.500 40.680 20.000 ;
    END
  END phy_wr_data[30]
  PIN phy_wr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.240 19.500 48.264 20.000 ;
    END
  END phy_wr_data[31]
  PIN phy_wr_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.800 19.500 34.824 20.000 ;
    END
  END phy_wr_data[32]
  PIN phy_wr_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.464 19.500 28.488 20.000 ;
    END
  END phy_wr_data[33]
  PIN phy_wr_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.656 19.500 28.680 20.000 ;
    END
  END phy_wr_data[34]
  PIN phy_wr_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.608 19.500 34.632 20.000 ;
    END
  END phy_wr_data[35]
  PIN phy_wr_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.824 19.500 31.848 20.000 ;
    END
  END phy_wr_data[36]
  PIN phy_wr_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.560 19.500 40.584 20.000 ;
    END
  END phy_wr_data[37]
  PIN phy_wr_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.000 19.500 42.024 20.000 ;
    END
  END phy_wr_data[38]
  PIN phy_wr_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.064 19.500 50.088 20.000 ;
    END
  END phy_wr_data[39]
  PIN phy_wr_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.048 19.500 36.072 20.000 ;
    END
  END phy_wr_data[40]
  PIN phy_wr_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.792 19.500 27.816 20.000 ;
    END
  END phy_wr_data[41]
  PIN phy_wr_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.232 19.500 29.256 20.000 ;
    END
  END phy_wr_data[42]
  PIN phy_wr_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.416 19.500 34.440 20.000 ;
    END
  END phy_wr_data[43]
  PIN phy_wr_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.712 19.500 29.736 20.000 ;
    END
  END phy_wr_data[44]
  PIN phy_wr_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.408 19.500 39.432 20.000 ;
    END
  END phy_wr_data[45]
  PIN phy_wr_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.616 19.500 41.640 20.000 ;
    END
  END phy_wr_data[46]
  PIN phy_wr_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.432 19.500 48.456 20.000 ;
    END
  END phy_wr_data[47]
  PIN phy_wr_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.512 19.500 34.536 20.000 ;
    END
  END phy_wr_data[48]
  PIN phy_wr_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.368 19.500 28.392 20.000 ;
    END
  END phy_wr_data[49]
  PIN phy_wr_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.288 19.500 30.312 20.000 ;
    END
  END phy_wr_data[50]
  PIN phy_wr_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.224 19.500 34.248 20.000 ;
    END
  END phy_wr_data[51]
  PIN phy_wr_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.904 19.500 29.928 20.000 ;
    END
  END phy_wr_data[52]
  PIN phy_wr_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.368 19.500 40.392 20.000 ;
    END
  END phy_wr_data[53]
  PIN phy_wr_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.384 19.500 42.408 20.000 ;
    END
  END phy_wr_data[54]
  PIN phy_wr_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.968 19.500 49.992 20.000 ;
    END
  END phy_wr_data[55]
  PIN phy_wr_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.528 19.500 36.552 20.000 ;
    END
  END phy_wr_data[56]
  PIN phy_wr_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.328 19.500 29.352 20.000 ;
    END
  END phy_wr_data[57]
  PIN phy_wr_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.752 19.500 28.776 20.000 ;
    END
  END phy_wr_data[58]
  PIN phy_wr_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.896 19.500 34.920 20.000 ;
    END
  END phy_wr_data[59]
  PIN phy_wr_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.384 19.500 30.408 20.000 ;
    END
  END phy_wr_data[60]
  PIN phy_wr_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.328 19.500 41.352 20.000 ;
    END
  END phy_wr_data[61]
  PIN phy_wr_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.576 19.500 42.600 20.000 ;
    END
  END phy_wr_data[62]
  PIN phy_wr_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.320 19.500 46.344 20.000 ;
    END
  END phy_wr_data[63]
  PIN phy_wr_dbi[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.136 19.500 41.160 20.000 ;
    END
  END phy_wr_dbi[0]
  PIN phy_wr_dbi[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.600 19.500 39.624 20.000 ;
    END
  END phy_wr_dbi[1]
  PIN phy_wr_dbi[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.040 19.500 41.064 20.000 ;
    END
  END phy_wr_dbi[2]
  PIN phy_wr_dbi[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.216 19.500 39.240 20.000 ;
    END
  END phy_wr_dbi[3]
  PIN phy_wr_dbi[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.544 19.500 38.568 20.000 ;
    END
  END phy_wr_dbi[4]
  PIN phy_wr_dbi[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.776 19.500 37.800 20.000 ;
    END
  END phy_wr_dbi[5]
  PIN phy_wr_dbi[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.928 19.500 38.952 20.000 ;
    END
  END phy_wr_dbi[6]
  PIN phy_wr_dbi[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.488 19.500 37.512 20.000 ;
    END
  END phy_wr_dbi[7]
  PIN phy_wr_dly[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.856 19.916 41.880 20.000 ;
    END
  END phy_wr_dly[0]
  PIN phy_wr_dly[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.896 19.916 40.920 20.000 ;
    END
  END phy_wr_dly[1]
  PIN phy_wr_dly[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.296 19.916 43.320 20.000 ;
    END
  END phy_wr_dly[2]
  PIN phy_wr_dly[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.536 19.916 43.560 20.000 ;
    END
  END phy_wr_dly[3]
  PIN phy_wr_dly[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.336 19.916 42.360 20.000 ;
    END
  END phy_wr_dly[4]
  PIN phy_wr_dly[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.976 19.916 39.000 20.000 ;
    END
  END phy_wr_dly[5]
  PIN phy_wr_dly[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.416 19.916 40.440 20.000 ;
    END
  END phy_wr_dly[6]
  PIN phy_wr_dly[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.816 19.916 42.840 20.000 ;
    END
  END phy_wr_dly[7]
  PIN phy_wr_dly[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 41.376 19.916 41.400 20.000 ;
    END
  END phy_wr_dly[8]
  PIN phy_wr_dly[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.936 19.916 39.960 20.000 ;
    END
  END phy_wr_dly[9]
  PIN phy_wr_dly[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.176 19.916 40.200 20.000 ;
    END
  END phy_wr_dly[10]
  PIN phy_wr_dly[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.456 19.916 39.480 20.000 ;
    END
  END phy_wr_dly[11]
  PIN phy_wr_dly[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.736 19.916 38.760 20.000 ;
    END
  END phy_wr_dly[12]
  PIN phy_wr_dly[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.016 19.916 38.040 20.000 ;
    END
  END phy_wr_dly[13]
  PIN phy_wr_dly[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.656 19.916 34.680 20.000 ;
    END
  END phy_wr_dly[14]
  PIN phy_wr_dly[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.816 19.916 36.840 20.000 ;
    END
  END phy_wr_dly[15]
  PIN phy_wr_dly[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.056 19.916 37.080 20.000 ;
    END
  END phy_wr_dly[16]
  PIN phy_wr_dly[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.136 19.916 35.160 20.000 ;
    END
  END phy_wr_dly[17]
  PIN phy_wr_dly[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.096 19.916 36.120 20.000 ;
    END
  END phy_wr_dly[18]
  PIN phy_wr_dly[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.216 19.916 33.240 20.000 ;
    END
  END phy_wr_dly[19]
  PIN phy_wr_dly[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.016 19.916 32.040 20.000 ;
    END
  END phy_wr_dly[20]
  PIN phy_wr_dly[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.056 19.916 31.080 20.000 ;
    END
  END phy_wr_dly[21]
  PIN phy_wr_dly[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.296 19.916 31.320 20.000 ;
    END
  END phy_wr_dly[22]
  PIN phy_wr_dly[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.776 19.916 31.800 20.000 ;
    END
  END phy_wr_dly[23]
  PIN phy_wr_dly[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.496 19.916 26.520 20.000 ;
    END
  END phy_wr_dly[24]
  PIN phy_wr_dly[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.216 19.916 27.240 20.000 ;
    END
  END phy_wr_dly[25]
  PIN phy_wr_dly[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.456 19.916 27.480 20.000 ;
    END
  END phy_wr_dly[26]
  PIN phy_wr_dly[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.336 19.916 30.360 20.000 ;
    END
  END phy_wr_dly[27]
  PIN phy_wr_dly[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.096 19.916 30.120 20.000 ;
    END
  END phy_wr_dly[28]
  PIN phy_wr_dly[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.416 19.916 28.440 20.000 ;
    END
  END phy_wr_dly[29]
  PIN phy_wr_dly[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.816 19.916 24.840 20.000 ;
    END
  END phy_wr_dly[30]
  PIN phy_wr_dly[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.056 19.916 25.080 20.000 ;
    END
  END phy_wr_dly[31]
  PIN phy_wr_dly[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.016 19.916 26.040 20.000 ;
    END
  END phy_wr_dly[32]
  PIN phy_wr_dly[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.296 19.916 25.320 20.000 ;
    END
  END phy_wr_dly[33]
  PIN phy_wr_dly[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.776 19.916 25.800 20.000 ;
    END
  END phy_wr_dly[34]
  PIN phy_wr_dly[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.736 19.916 26.760 20.000 ;
    END
  END phy_wr_dly[35]
  PIN phy_wr_dly[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.976 19.916 27.000 20.000 ;
    END
  END phy_wr_dly[36]
  PIN phy_wr_dly[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.536 19.916 25.560 20.000 ;
    END
  END phy_wr_dly[37]
  PIN phy_wr_dly[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.256 19.916 26.280 20.000 ;
    END
  END phy_wr_dly[38]
  PIN phy_wr_dly[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.376 19.916 29.400 20.000 ;
    END
  END phy_wr_dly[39]
  PIN phy_wr_dly[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.936 19.916 27.960 20.000 ;
    END
  END phy_wr_dly[40]
  PIN phy_wr_dly[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.896 19.916 28.920 20.000 ;
    END
  END phy_wr_dly[41]
  PIN phy_wr_dly[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.856 19.916 29.880 20.000 ;
    END
  END phy_wr_dly[42]
  PIN phy_wr_dly[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.616 19.916 29.640 20.000 ;
    END
  END phy_wr_dly[43]
  PIN phy_wr_dly[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.496 19.916 44.520 20.000 ;
    END
  END phy_wr_dly[44]
  PIN phy_wr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.760 19.500 47.784 20.000 ;
    END
  END phy_wr_valid
  PIN rden_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 63.936 19.916 63.960 20.000 ;
    END
  END rden_clk
  PIN rden_rst_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.256 19.916 2.280 20.000 ;
    END
  END rden_rst_n
  PIN wstb_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 22.656 19.916 22.680 20.000 ;
    END
  END wstb_clk
  PIN wstb_rst_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.336 19.916 6.360 20.000 ;
    END
  END wstb_rst_n
  OBS
    LAYER M1 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M2 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M3 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M4 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M5 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M6 ;
      RECT 0 0 118.368 19.068 ;
    LAYER M7 ;
      RECT 0 0 118.368 19.068 ;
  END
END nio_phy

END LIBRARY
