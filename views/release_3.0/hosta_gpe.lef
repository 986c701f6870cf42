# hosta_gpe abstract written by scripts/views/lef.tcl from the routed layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hosta_gpe
  FOREIGN hosta_gpe 0 0 ;
  CLASS BLOCK ;
  SIZE 252.72 BY 126.36 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.248 0.192 25.272 ;
    END
  END clk_core
  PIN clk_disp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.624 0.192 12.648 ;
    END
  END clk_disp
  PIN m_axis_res_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.92 0 181.944 0.192 ;
    END
  END m_axis_res_tdata[0]
  PIN m_axis_res_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.952 0 191.976 0.192 ;
    END
  END m_axis_res_tdata[10]
  PIN m_axis_res_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.96 0 192.984 0.192 ;
    END
  END m_axis_res_tdata[11]
  PIN m_axis_res_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.968 0 193.992 0.192 ;
    END
  END m_axis_res_tdata[12]
  PIN m_axis_res_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.976 0 195 0.192 ;
    END
  END m_axis_res_tdata[13]
  PIN m_axis_res_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.936 0 195.96 0.192 ;
    END
  END m_axis_res_tdata[14]
  PIN m_axis_res_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.944 0 196.968 0.192 ;
    END
  END m_axis_res_tdata[15]
  PIN m_axis_res_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.952 0 197.976 0.192 ;
    END
  END m_axis_res_tdata[16]
  PIN m_axis_res_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.96 0 198.984 0.192 ;
    END
  END m_axis_res_tdata[17]
  PIN m_axis_res_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.968 0 199.992 0.192 ;
    END
  END m_axis_res_tdata[18]
  PIN m_axis_res_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.976 0 201 0.192 ;
    END
  END m_axis_res_tdata[19]
  PIN m_axis_res_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.928 0 182.952 0.192 ;
    END
  END m_axis_res_tdata[1]
  PIN m_axis_res_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.984 0 202.008 0.192 ;
    END
  END m_axis_res_tdata[20]
  PIN m_axis_res_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.992 0 203.016 0.192 ;
    END
  END m_axis_res_tdata[21]
  PIN m_axis_res_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204 0 204.024 0.192 ;
    END
  END m_axis_res_tdata[22]
  PIN m_axis_res_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.008 0 205.032 0.192 ;
    END
  END m_axis_res_tdata[23]
  PIN m_axis_res_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.968 0 205.992 0.192 ;
    END
  END m_axis_res_tdata[24]
  PIN m_axis_res_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.976 0 207 0.192 ;
    END
  END m_axis_res_tdata[25]
  PIN m_axis_res_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.984 0 208.008 0.192 ;
    END
  END m_axis_res_tdata[26]
  PIN m_axis_res_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.992 0 209.016 0.192 ;
    END
  END m_axis_res_tdata[27]
  PIN m_axis_res_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210 0 210.024 0.192 ;
    END
  END m_axis_res_tdata[28]
  PIN m_axis_res_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.008 0 211.032 0.192 ;
    END
  END m_axis_res_tdata[29]
  PIN m_axis_res_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.936 0 183.96 0.192 ;
    END
  END m_axis_res_tdata[2]
  PIN m_axis_res_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.016 0 212.04 0.192 ;
    END
  END m_axis_res_tdata[30]
  PIN m_axis_res_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.024 0 213.048 0.192 ;
    END
  END m_axis_res_tdata[31]
  PIN m_axis_res_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.032 0 214.056 0.192 ;
    END
  END m_axis_res_tdata[32]
  PIN m_axis_res_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.04 0 215.064 0.192 ;
    END
  END m_axis_res_tdata[33]
  PIN m_axis_res_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.048 0 216.072 0.192 ;
    END
  END m_axis_res_tdata[34]
  PIN m_axis_res_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.008 0 217.032 0.192 ;
    END
  END m_axis_res_tdata[35]
  PIN m_axis_res_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.016 0 218.04 0.192 ;
    END
  END m_axis_res_tdata[36]
  PIN m_axis_res_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.024 0 219.048 0.192 ;
    END
  END m_axis_res_tdata[37]
  PIN m_axis_res_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.032 0 220.056 0.192 ;
    END
  END m_axis_res_tdata[38]
  PIN m_axis_res_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.04 0 221.064 0.192 ;
    END
  END m_axis_res_tdata[39]
  PIN m_axis_res_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.896 0 184.92 0.192 ;
    END
  END m_axis_res_tdata[3]
  PIN m_axis_res_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.048 0 222.072 0.192 ;
    END
  END m_axis_res_tdata[40]
  PIN m_axis_res_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.056 0 223.08 0.192 ;
    END
  END m_axis_res_tdata[41]
  PIN m_axis_res_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.064 0 224.088 0.192 ;
    END
  END m_axis_res_tdata[42]
  PIN m_axis_res_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.072 0 225.096 0.192 ;
    END
  END m_axis_res_tdata[43]
  PIN m_axis_res_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.08 0 226.104 0.192 ;
    END
  END m_axis_res_tdata[44]
  PIN m_axis_res_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.088 0 227.112 0.192 ;
    END
  END m_axis_res_tdata[45]
  PIN m_axis_res_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.048 0 228.072 0.192 ;
    END
  END m_axis_res_tdata[46]
  PIN m_axis_res_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.056 0 229.08 0.192 ;
    END
  END m_axis_res_tdata[47]
  PIN m_axis_res_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.064 0 230.088 0.192 ;
    END
  END m_axis_res_tdata[48]
  PIN m_axis_res_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.072 0 231.096 0.192 ;
    END
  END m_axis_res_tdata[49]
  PIN m_axis_res_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.904 0 185.928 0.192 ;
    END
  END m_axis_res_tdata[4]
  PIN m_axis_res_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.08 0 232.104 0.192 ;
    END
  END m_axis_res_tdata[50]
  PIN m_axis_res_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.088 0 233.112 0.192 ;
    END
  END m_axis_res_tdata[51]
  PIN m_axis_res_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.096 0 234.12 0.192 ;
    END
  END m_axis_res_tdata[52]
  PIN m_axis_res_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.104 0 235.128 0.192 ;
    END
  END m_axis_res_tdata[53]
  PIN m_axis_res_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.112 0 236.136 0.192 ;
    END
  END m_axis_res_tdata[54]
  PIN m_axis_res_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.12 0 237.144 0.192 ;
    END
  END m_axis_res_tdata[55]
  PIN m_axis_res_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.08 0 238.104 0.192 ;
    END
  END m_axis_res_tdata[56]
  PIN m_axis_res_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.088 0 239.112 0.192 ;
    END
  END m_axis_res_tdata[57]
  PIN m_axis_res_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.096 0 240.12 0.192 ;
    END
  END m_axis_res_tdata[58]
  PIN m_axis_res_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.104 0 241.128 0.192 ;
    END
  END m_axis_res_tdata[59]
  PIN m_axis_res_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.912 0 186.936 0.192 ;
    END
  END m_axis_res_tdata[5]
  PIN m_axis_res_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.112 0 242.136 0.192 ;
    END
  END m_axis_res_tdata[60]
  PIN m_axis_res_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.12 0 243.144 0.192 ;
    END
  END m_axis_res_tdata[61]
  PIN m_axis_res_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.128 0 244.152 0.192 ;
    END
  END m_axis_res_tdata[62]
  PIN m_axis_res_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.136 0 245.16 0.192 ;
    END
  END m_axis_res_tdata[63]
  PIN m_axis_res_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.92 0 187.944 0.192 ;
    END
  END m_axis_res_tdata[6]
  PIN m_axis_res_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.928 0 188.952 0.192 ;
    END
  END m_axis_res_tdata[7]
  PIN m_axis_res_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.936 0 189.96 0.192 ;
    END
  END m_axis_res_tdata[8]
  PIN m_axis_res_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.944 0 190.968 0.192 ;
    END
  END m_axis_res_tdata[9]
  PIN m_axis_res_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.896 0 178.92 0.192 ;
    END
  END m_axis_res_tlast
  PIN m_axis_res_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.888 0 177.912 0.192 ;
    END
  END m_axis_res_tready
  PIN m_axis_res_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.904 0 179.928 0.192 ;
    END
  END m_axis_res_tuser[0]
  PIN m_axis_res_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.912 0 180.936 0.192 ;
    END
  END m_axis_res_tuser[1]
  PIN m_axis_res_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.88 0 176.904 0.192 ;
    END
  END m_axis_res_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.416 0.192 28.44 ;
    END
  END rst_core_n
  PIN rst_disp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.792 0.192 15.816 ;
    END
  END rst_disp_n
  PIN s_axis_disp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 0 11.784 0.192 ;
    END
  END s_axis_disp_tdata[0]
  PIN s_axis_disp_tdata[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 0 96.024 0.192 ;
    END
  END s_axis_disp_tdata[100]
  PIN s_axis_disp_tdata[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.864 0 96.888 0.192 ;
    END
  END s_axis_disp_tdata[101]
  PIN s_axis_disp_tdata[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 0 97.752 0.192 ;
    END
  END s_axis_disp_tdata[102]
  PIN s_axis_disp_tdata[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.544 0 98.568 0.192 ;
    END
  END s_axis_disp_tdata[103]
  PIN s_axis_disp_tdata[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 0 99.432 0.192 ;
    END
  END s_axis_disp_tdata[104]
  PIN s_axis_disp_tdata[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 0 100.248 0.192 ;
    END
  END s_axis_disp_tdata[105]
  PIN s_axis_disp_tdata[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 0 101.112 0.192 ;
    END
  END s_axis_disp_tdata[106]
  PIN s_axis_disp_tdata[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 0 101.928 0.192 ;
    END
  END s_axis_disp_tdata[107]
  PIN s_axis_disp_tdata[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.768 0 102.792 0.192 ;
    END
  END s_axis_disp_tdata[108]
  PIN s_axis_disp_tdata[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 0 103.608 0.192 ;
    END
  END s_axis_disp_tdata[109]
  PIN s_axis_disp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.208 0 20.232 0.192 ;
    END
  END s_axis_disp_tdata[10]
  PIN s_axis_disp_tdata[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 0 104.472 0.192 ;
    END
  END s_axis_disp_tdata[110]
  PIN s_axis_disp_tdata[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.264 0 105.288 0.192 ;
    END
  END s_axis_disp_tdata[111]
  PIN s_axis_disp_tdata[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.128 0 106.152 0.192 ;
    END
  END s_axis_disp_tdata[112]
  PIN s_axis_disp_tdata[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.992 0 107.016 0.192 ;
    END
  END s_axis_disp_tdata[113]
  PIN s_axis_disp_tdata[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 0 107.832 0.192 ;
    END
  END s_axis_disp_tdata[114]
  PIN s_axis_disp_tdata[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.672 0 108.696 0.192 ;
    END
  END s_axis_disp_tdata[115]
  PIN s_axis_disp_tdata[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.488 0 109.512 0.192 ;
    END
  END s_axis_disp_tdata[116]
  PIN s_axis_disp_tdata[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.352 0 110.376 0.192 ;
    END
  END s_axis_disp_tdata[117]
  PIN s_axis_disp_tdata[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.168 0 111.192 0.192 ;
    END
  END s_axis_disp_tdata[118]
  PIN s_axis_disp_tdata[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.032 0 112.056 0.192 ;
    END
  END s_axis_disp_tdata[119]
  PIN s_axis_disp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.072 0 21.096 0.192 ;
    END
  END s_axis_disp_tdata[11]
  PIN s_axis_disp_tdata[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.848 0 112.872 0.192 ;
    END
  END s_axis_disp_tdata[120]
  PIN s_axis_disp_tdata[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.712 0 113.736 0.192 ;
    END
  END s_axis_disp_tdata[121]
  PIN s_axis_disp_tdata[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.576 0 114.6 0.192 ;
    END
  END s_axis_disp_tdata[122]
  PIN s_axis_disp_tdata[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 0 115.416 0.192 ;
    END
  END s_axis_disp_tdata[123]
  PIN s_axis_disp_tdata[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.256 0 116.28 0.192 ;
    END
  END s_axis_disp_tdata[124]
  PIN s_axis_disp_tdata[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.072 0 117.096 0.192 ;
    END
  END s_axis_disp_tdata[125]
  PIN s_axis_disp_tdata[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.936 0 117.96 0.192 ;
    END
  END s_axis_disp_tdata[126]
  PIN s_axis_disp_tdata[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.192 ;
    END
  END s_axis_disp_tdata[127]
  PIN s_axis_disp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.888 0 21.912 0.192 ;
    END
  END s_axis_disp_tdata[12]
  PIN s_axis_disp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.752 0 22.776 0.192 ;
    END
  END s_axis_disp_tdata[13]
  PIN s_axis_disp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 0 23.592 0.192 ;
    END
  END s_axis_disp_tdata[14]
  PIN s_axis_disp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 0 24.456 0.192 ;
    END
  END s_axis_disp_tdata[15]
  PIN s_axis_disp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 0 25.272 0.192 ;
    END
  END s_axis_disp_tdata[16]
  PIN s_axis_disp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.192 ;
    END
  END s_axis_disp_tdata[17]
  PIN s_axis_disp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 0 26.952 0.192 ;
    END
  END s_axis_disp_tdata[18]
  PIN s_axis_disp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.792 0 27.816 0.192 ;
    END
  END s_axis_disp_tdata[19]
  PIN s_axis_disp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.624 0 12.648 0.192 ;
    END
  END s_axis_disp_tdata[1]
  PIN s_axis_disp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 0 28.632 0.192 ;
    END
  END s_axis_disp_tdata[20]
  PIN s_axis_disp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 0 29.496 0.192 ;
    END
  END s_axis_disp_tdata[21]
  PIN s_axis_disp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.336 0 30.36 0.192 ;
    END
  END s_axis_disp_tdata[22]
  PIN s_axis_disp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.152 0 31.176 0.192 ;
    END
  END s_axis_disp_tdata[23]
  PIN s_axis_disp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.016 0 32.04 0.192 ;
    END
  END s_axis_disp_tdata[24]
  PIN s_axis_disp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 0 32.856 0.192 ;
    END
  END s_axis_disp_tdata[25]
  PIN s_axis_disp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 0 33.72 0.192 ;
    END
  END s_axis_disp_tdata[26]
  PIN s_axis_disp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.512 0 34.536 0.192 ;
    END
  END s_axis_disp_tdata[27]
  PIN s_axis_disp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.376 0 35.4 0.192 ;
    END
  END s_axis_disp_tdata[28]
  PIN s_axis_disp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.192 ;
    END
  END s_axis_disp_tdata[29]
  PIN s_axis_disp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 0 13.512 0.192 ;
    END
  END s_axis_disp_tdata[2]
  PIN s_axis_disp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.056 0 37.08 0.192 ;
    END
  END s_axis_disp_tdata[30]
  PIN s_axis_disp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 0 37.944 0.192 ;
    END
  END s_axis_disp_tdata[31]
  PIN s_axis_disp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.736 0 38.76 0.192 ;
    END
  END s_axis_disp_tdata[32]
  PIN s_axis_disp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.6 0 39.624 0.192 ;
    END
  END s_axis_disp_tdata[33]
  PIN s_axis_disp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.416 0 40.44 0.192 ;
    END
  END s_axis_disp_tdata[34]
  PIN s_axis_disp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 0 41.304 0.192 ;
    END
  END s_axis_disp_tdata[35]
  PIN s_axis_disp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.096 0 42.12 0.192 ;
    END
  END s_axis_disp_tdata[36]
  PIN s_axis_disp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.192 ;
    END
  END s_axis_disp_tdata[37]
  PIN s_axis_disp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 0 43.8 0.192 ;
    END
  END s_axis_disp_tdata[38]
  PIN s_axis_disp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.64 0 44.664 0.192 ;
    END
  END s_axis_disp_tdata[39]
  PIN s_axis_disp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.304 0 14.328 0.192 ;
    END
  END s_axis_disp_tdata[3]
  PIN s_axis_disp_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.456 0 45.48 0.192 ;
    END
  END s_axis_disp_tdata[40]
  PIN s_axis_disp_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 0 46.344 0.192 ;
    END
  END s_axis_disp_tdata[41]
  PIN s_axis_disp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.184 0 47.208 0.192 ;
    END
  END s_axis_disp_tdata[42]
  PIN s_axis_disp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 0 48.024 0.192 ;
    END
  END s_axis_disp_tdata[43]
  PIN s_axis_disp_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 0 48.888 0.192 ;
    END
  END s_axis_disp_tdata[44]
  PIN s_axis_disp_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 0 49.704 0.192 ;
    END
  END s_axis_disp_tdata[45]
  PIN s_axis_disp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 0 50.568 0.192 ;
    END
  END s_axis_disp_tdata[46]
  PIN s_axis_disp_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 0 51.384 0.192 ;
    END
  END s_axis_disp_tdata[47]
  PIN s_axis_disp_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 0 52.248 0.192 ;
    END
  END s_axis_disp_tdata[48]
  PIN s_axis_disp_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.04 0 53.064 0.192 ;
    END
  END s_axis_disp_tdata[49]
  PIN s_axis_disp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 0 15.192 0.192 ;
    END
  END s_axis_disp_tdata[4]
  PIN s_axis_disp_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.904 0 53.928 0.192 ;
    END
  END s_axis_disp_tdata[50]
  PIN s_axis_disp_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 0 54.744 0.192 ;
    END
  END s_axis_disp_tdata[51]
  PIN s_axis_disp_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 0 55.608 0.192 ;
    END
  END s_axis_disp_tdata[52]
  PIN s_axis_disp_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.192 ;
    END
  END s_axis_disp_tdata[53]
  PIN s_axis_disp_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.264 0 57.288 0.192 ;
    END
  END s_axis_disp_tdata[54]
  PIN s_axis_disp_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 0 58.152 0.192 ;
    END
  END s_axis_disp_tdata[55]
  PIN s_axis_disp_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 0 58.968 0.192 ;
    END
  END s_axis_disp_tdata[56]
  PIN s_axis_disp_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 0 59.832 0.192 ;
    END
  END s_axis_disp_tdata[57]
  PIN s_axis_disp_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 0 60.648 0.192 ;
    END
  END s_axis_disp_tdata[58]
  PIN s_axis_disp_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.192 ;
    END
  END s_axis_disp_tdata[59]
  PIN s_axis_disp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.984 0 16.008 0.192 ;
    END
  END s_axis_disp_tdata[5]
  PIN s_axis_disp_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 0 62.328 0.192 ;
    END
  END s_axis_disp_tdata[60]
  PIN s_axis_disp_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.192 ;
    END
  END s_axis_disp_tdata[61]
  PIN s_axis_disp_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 0 64.056 0.192 ;
    END
  END s_axis_disp_tdata[62]
  PIN s_axis_disp_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.192 ;
    END
  END s_axis_disp_tdata[63]
  PIN s_axis_disp_tdata[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.712 0 65.736 0.192 ;
    END
  END s_axis_disp_tdata[64]
  PIN s_axis_disp_tdata[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.192 ;
    END
  END s_axis_disp_tdata[65]
  PIN s_axis_disp_tdata[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 0 67.416 0.192 ;
    END
  END s_axis_disp_tdata[66]
  PIN s_axis_disp_tdata[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.208 0 68.232 0.192 ;
    END
  END s_axis_disp_tdata[67]
  PIN s_axis_disp_tdata[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.072 0 69.096 0.192 ;
    END
  END s_axis_disp_tdata[68]
  PIN s_axis_disp_tdata[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 0 69.912 0.192 ;
    END
  END s_axis_disp_tdata[69]
  PIN s_axis_disp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 0 16.872 0.192 ;
    END
  END s_axis_disp_tdata[6]
  PIN s_axis_disp_tdata[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 0 70.776 0.192 ;
    END
  END s_axis_disp_tdata[70]
  PIN s_axis_disp_tdata[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.568 0 71.592 0.192 ;
    END
  END s_axis_disp_tdata[71]
  PIN s_axis_disp_tdata[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.432 0 72.456 0.192 ;
    END
  END s_axis_disp_tdata[72]
  PIN s_axis_disp_tdata[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 0 73.32 0.192 ;
    END
  END s_axis_disp_tdata[73]
  PIN s_axis_disp_tdata[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 0 74.136 0.192 ;
    END
  END s_axis_disp_tdata[74]
  PIN s_axis_disp_tdata[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.976 0 75 0.192 ;
    END
  END s_axis_disp_tdata[75]
  PIN s_axis_disp_tdata[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.792 0 75.816 0.192 ;
    END
  END s_axis_disp_tdata[76]
  PIN s_axis_disp_tdata[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.656 0 76.68 0.192 ;
    END
  END s_axis_disp_tdata[77]
  PIN s_axis_disp_tdata[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 0 77.496 0.192 ;
    END
  END s_axis_disp_tdata[78]
  PIN s_axis_disp_tdata[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 0 78.36 0.192 ;
    END
  END s_axis_disp_tdata[79]
  PIN s_axis_disp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 0 17.688 0.192 ;
    END
  END s_axis_disp_tdata[7]
  PIN s_axis_disp_tdata[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.152 0 79.176 0.192 ;
    END
  END s_axis_disp_tdata[80]
  PIN s_axis_disp_tdata[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 0 80.04 0.192 ;
    END
  END s_axis_disp_tdata[81]
  PIN s_axis_disp_tdata[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 0 80.904 0.192 ;
    END
  END s_axis_disp_tdata[82]
  PIN s_axis_disp_tdata[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.192 ;
    END
  END s_axis_disp_tdata[83]
  PIN s_axis_disp_tdata[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 0 82.584 0.192 ;
    END
  END s_axis_disp_tdata[84]
  PIN s_axis_disp_tdata[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 0 83.4 0.192 ;
    END
  END s_axis_disp_tdata[85]
  PIN s_axis_disp_tdata[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.192 ;
    END
  END s_axis_disp_tdata[86]
  PIN s_axis_disp_tdata[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 0 85.08 0.192 ;
    END
  END s_axis_disp_tdata[87]
  PIN s_axis_disp_tdata[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.192 ;
    END
  END s_axis_disp_tdata[88]
  PIN s_axis_disp_tdata[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 0 86.76 0.192 ;
    END
  END s_axis_disp_tdata[89]
  PIN s_axis_disp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 0 18.552 0.192 ;
    END
  END s_axis_disp_tdata[8]
  PIN s_axis_disp_tdata[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.6 0 87.624 0.192 ;
    END
  END s_axis_disp_tdata[90]
  PIN s_axis_disp_tdata[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 0 88.44 0.192 ;
    END
  END s_axis_disp_tdata[91]
  PIN s_axis_disp_tdata[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 0 89.304 0.192 ;
    END
  END s_axis_disp_tdata[92]
  PIN s_axis_disp_tdata[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.192 ;
    END
  END s_axis_disp_tdata[93]
  PIN s_axis_disp_tdata[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 0 90.984 0.192 ;
    END
  END s_axis_disp_tdata[94]
  PIN s_axis_disp_tdata[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 0 91.848 0.192 ;
    END
  END s_axis_disp_tdata[95]
  PIN s_axis_disp_tdata[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 0 92.664 0.192 ;
    END
  END s_axis_disp_tdata[96]
  PIN s_axis_disp_tdata[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.504 0 93.528 0.192 ;
    END
  END s_axis_disp_tdata[97]
  PIN s_axis_disp_tdata[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.192 ;
    END
  END s_axis_disp_tdata[98]
  PIN s_axis_disp_tdata[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 0 95.208 0.192 ;
    END
  END s_axis_disp_tdata[99]
  PIN s_axis_disp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.344 0 19.368 0.192 ;
    END
  END s_axis_disp_tdata[9]
  PIN s_axis_disp_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 0 9.288 0.192 ;
    END
  END s_axis_disp_tlast
  PIN s_axis_disp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 0 8.424 0.192 ;
    END
  END s_axis_disp_tready
  PIN s_axis_disp_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.192 ;
    END
  END s_axis_disp_tuser[0]
  PIN s_axis_disp_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.944 0 10.968 0.192 ;
    END
  END s_axis_disp_tuser[1]
  PIN s_axis_disp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.584 0 7.608 0.192 ;
    END
  END s_axis_disp_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.584 0.192 31.608 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.96 0.192 18.984 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.752 0.192 34.776 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.192 37.896 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.192 41.064 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.208 0.192 44.232 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.376 0.192 47.4 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.544 0.192 50.568 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.192 53.736 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.08 0.192 22.104 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.192 56.856 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.192 60.024 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.192 63.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.336 0.192 66.36 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.192 69.528 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.192 72.648 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.192 75.816 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  248.96 2.151 250.56 124.209 ;
        RECT  228.96 2.151 230.56 124.209 ;
        RECT  208.96 2.151 210.56 124.209 ;
        RECT  188.96 2.151 190.56 124.209 ;
        RECT  168.96 2.151 170.56 124.209 ;
        RECT  148.96 2.151 150.56 124.209 ;
        RECT  128.96 2.151 130.56 124.209 ;
        RECT  108.96 2.151 110.56 124.209 ;
        RECT  88.96 2.151 90.56 124.209 ;
        RECT  68.96 2.151 70.56 124.209 ;
        RECT  48.96 2.151 50.56 124.209 ;
        RECT  28.96 2.151 30.56 124.209 ;
        RECT  8.96 2.151 10.56 124.209 ;
      LAYER M8 ;
        RECT  7.88 118.96 250.56 120.56 ;
        RECT  7.88 108.96 250.56 110.56 ;
        RECT  7.88 98.96 250.56 100.56 ;
        RECT  7.88 88.96 250.56 90.56 ;
        RECT  7.88 78.96 250.56 80.56 ;
        RECT  7.88 68.96 250.56 70.56 ;
        RECT  7.88 58.96 250.56 60.56 ;
        RECT  7.88 48.96 250.56 50.56 ;
        RECT  7.88 38.96 250.56 40.56 ;
        RECT  7.88 28.96 250.56 30.56 ;
        RECT  7.88 18.96 250.56 20.56 ;
        RECT  7.88 8.96 250.56 10.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  246.36 2.151 247.96 124.209 ;
        RECT  226.36 2.151 227.96 124.209 ;
        RECT  206.36 2.151 207.96 124.209 ;
        RECT  186.36 2.151 187.96 124.209 ;
        RECT  166.36 2.151 167.96 124.209 ;
        RECT  146.36 2.151 147.96 124.209 ;
        RECT  126.36 2.151 127.96 124.209 ;
        RECT  106.36 2.151 107.96 124.209 ;
        RECT  86.36 2.151 87.96 124.209 ;
        RECT  66.36 2.151 67.96 124.209 ;
        RECT  46.36 2.151 47.96 124.209 ;
        RECT  26.36 2.151 27.96 124.209 ;
        RECT  6.36 2.151 7.96 124.209 ;
      LAYER M8 ;
        RECT  6.36 116.36 249.352 117.96 ;
        RECT  6.36 106.36 249.352 107.96 ;
        RECT  6.36 96.36 249.352 97.96 ;
        RECT  6.36 86.36 249.352 87.96 ;
        RECT  6.36 76.36 249.352 77.96 ;
        RECT  6.36 66.36 249.352 67.96 ;
        RECT  6.36 56.36 249.352 57.96 ;
        RECT  6.36 46.36 247.96 47.96 ;
        RECT  6.36 36.36 247.96 37.96 ;
        RECT  6.36 26.36 247.96 27.96 ;
        RECT  6.36 16.36 247.96 17.96 ;
        RECT  6.36 6.36 247.96 7.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M2 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M3 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M4 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M5 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M6 ;
     RECT  0 0 252.72 126.36 ;
    LAYER M7 ;
     RECT  0 0 252.72 126.36 ;
  END
END hosta_gpe
END LIBRARY
