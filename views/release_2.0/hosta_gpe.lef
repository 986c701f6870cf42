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
  SIZE 275.4 BY 137.7 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.504 0.192 27.528 ;
    END
  END clk_core
  PIN clk_disp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.776 0.192 13.8 ;
    END
  END clk_disp
  PIN m_axis_res_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.24 0 198.264 0.192 ;
    END
  END m_axis_res_tdata[0]
  PIN m_axis_res_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.184 0 209.208 0.192 ;
    END
  END m_axis_res_tdata[10]
  PIN m_axis_res_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.288 0 210.312 0.192 ;
    END
  END m_axis_res_tdata[11]
  PIN m_axis_res_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.344 0 211.368 0.192 ;
    END
  END m_axis_res_tdata[12]
  PIN m_axis_res_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.448 0 212.472 0.192 ;
    END
  END m_axis_res_tdata[13]
  PIN m_axis_res_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.552 0 213.576 0.192 ;
    END
  END m_axis_res_tdata[14]
  PIN m_axis_res_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.656 0 214.68 0.192 ;
    END
  END m_axis_res_tdata[15]
  PIN m_axis_res_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.712 0 215.736 0.192 ;
    END
  END m_axis_res_tdata[16]
  PIN m_axis_res_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.816 0 216.84 0.192 ;
    END
  END m_axis_res_tdata[17]
  PIN m_axis_res_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.92 0 217.944 0.192 ;
    END
  END m_axis_res_tdata[18]
  PIN m_axis_res_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.024 0 219.048 0.192 ;
    END
  END m_axis_res_tdata[19]
  PIN m_axis_res_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.344 0 199.368 0.192 ;
    END
  END m_axis_res_tdata[1]
  PIN m_axis_res_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.128 0 220.152 0.192 ;
    END
  END m_axis_res_tdata[20]
  PIN m_axis_res_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.184 0 221.208 0.192 ;
    END
  END m_axis_res_tdata[21]
  PIN m_axis_res_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.288 0 222.312 0.192 ;
    END
  END m_axis_res_tdata[22]
  PIN m_axis_res_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.392 0 223.416 0.192 ;
    END
  END m_axis_res_tdata[23]
  PIN m_axis_res_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.496 0 224.52 0.192 ;
    END
  END m_axis_res_tdata[24]
  PIN m_axis_res_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.552 0 225.576 0.192 ;
    END
  END m_axis_res_tdata[25]
  PIN m_axis_res_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.656 0 226.68 0.192 ;
    END
  END m_axis_res_tdata[26]
  PIN m_axis_res_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.76 0 227.784 0.192 ;
    END
  END m_axis_res_tdata[27]
  PIN m_axis_res_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.864 0 228.888 0.192 ;
    END
  END m_axis_res_tdata[28]
  PIN m_axis_res_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.968 0 229.992 0.192 ;
    END
  END m_axis_res_tdata[29]
  PIN m_axis_res_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.4 0 200.424 0.192 ;
    END
  END m_axis_res_tdata[2]
  PIN m_axis_res_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.024 0 231.048 0.192 ;
    END
  END m_axis_res_tdata[30]
  PIN m_axis_res_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.128 0 232.152 0.192 ;
    END
  END m_axis_res_tdata[31]
  PIN m_axis_res_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.232 0 233.256 0.192 ;
    END
  END m_axis_res_tdata[32]
  PIN m_axis_res_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.336 0 234.36 0.192 ;
    END
  END m_axis_res_tdata[33]
  PIN m_axis_res_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.392 0 235.416 0.192 ;
    END
  END m_axis_res_tdata[34]
  PIN m_axis_res_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.496 0 236.52 0.192 ;
    END
  END m_axis_res_tdata[35]
  PIN m_axis_res_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.6 0 237.624 0.192 ;
    END
  END m_axis_res_tdata[36]
  PIN m_axis_res_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.704 0 238.728 0.192 ;
    END
  END m_axis_res_tdata[37]
  PIN m_axis_res_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.808 0 239.832 0.192 ;
    END
  END m_axis_res_tdata[38]
  PIN m_axis_res_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.864 0 240.888 0.192 ;
    END
  END m_axis_res_tdata[39]
  PIN m_axis_res_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.504 0 201.528 0.192 ;
    END
  END m_axis_res_tdata[3]
  PIN m_axis_res_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.968 0 241.992 0.192 ;
    END
  END m_axis_res_tdata[40]
  PIN m_axis_res_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.072 0 243.096 0.192 ;
    END
  END m_axis_res_tdata[41]
  PIN m_axis_res_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.176 0 244.2 0.192 ;
    END
  END m_axis_res_tdata[42]
  PIN m_axis_res_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.28 0 245.304 0.192 ;
    END
  END m_axis_res_tdata[43]
  PIN m_axis_res_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.336 0 246.36 0.192 ;
    END
  END m_axis_res_tdata[44]
  PIN m_axis_res_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.44 0 247.464 0.192 ;
    END
  END m_axis_res_tdata[45]
  PIN m_axis_res_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.544 0 248.568 0.192 ;
    END
  END m_axis_res_tdata[46]
  PIN m_axis_res_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.648 0 249.672 0.192 ;
    END
  END m_axis_res_tdata[47]
  PIN m_axis_res_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.704 0 250.728 0.192 ;
    END
  END m_axis_res_tdata[48]
  PIN m_axis_res_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.808 0 251.832 0.192 ;
    END
  END m_axis_res_tdata[49]
  PIN m_axis_res_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.608 0 202.632 0.192 ;
    END
  END m_axis_res_tdata[4]
  PIN m_axis_res_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.912 0 252.936 0.192 ;
    END
  END m_axis_res_tdata[50]
  PIN m_axis_res_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.016 0 254.04 0.192 ;
    END
  END m_axis_res_tdata[51]
  PIN m_axis_res_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.12 0 255.144 0.192 ;
    END
  END m_axis_res_tdata[52]
  PIN m_axis_res_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.176 0 256.2 0.192 ;
    END
  END m_axis_res_tdata[53]
  PIN m_axis_res_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.28 0 257.304 0.192 ;
    END
  END m_axis_res_tdata[54]
  PIN m_axis_res_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.384 0 258.408 0.192 ;
    END
  END m_axis_res_tdata[55]
  PIN m_axis_res_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.488 0 259.512 0.192 ;
    END
  END m_axis_res_tdata[56]
  PIN m_axis_res_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.544 0 260.568 0.192 ;
    END
  END m_axis_res_tdata[57]
  PIN m_axis_res_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.648 0 261.672 0.192 ;
    END
  END m_axis_res_tdata[58]
  PIN m_axis_res_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.752 0 262.776 0.192 ;
    END
  END m_axis_res_tdata[59]
  PIN m_axis_res_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.712 0 203.736 0.192 ;
    END
  END m_axis_res_tdata[5]
  PIN m_axis_res_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.856 0 263.88 0.192 ;
    END
  END m_axis_res_tdata[60]
  PIN m_axis_res_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.96 0 264.984 0.192 ;
    END
  END m_axis_res_tdata[61]
  PIN m_axis_res_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.016 0 266.04 0.192 ;
    END
  END m_axis_res_tdata[62]
  PIN m_axis_res_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.12 0 267.144 0.192 ;
    END
  END m_axis_res_tdata[63]
  PIN m_axis_res_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.816 0 204.84 0.192 ;
    END
  END m_axis_res_tdata[6]
  PIN m_axis_res_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.872 0 205.896 0.192 ;
    END
  END m_axis_res_tdata[7]
  PIN m_axis_res_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.976 0 207 0.192 ;
    END
  END m_axis_res_tdata[8]
  PIN m_axis_res_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.08 0 208.104 0.192 ;
    END
  END m_axis_res_tdata[9]
  PIN m_axis_res_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.976 0 195 0.192 ;
    END
  END m_axis_res_tlast
  PIN m_axis_res_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.872 0 193.896 0.192 ;
    END
  END m_axis_res_tready
  PIN m_axis_res_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.032 0 196.056 0.192 ;
    END
  END m_axis_res_tuser[0]
  PIN m_axis_res_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.136 0 197.16 0.192 ;
    END
  END m_axis_res_tuser[1]
  PIN m_axis_res_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.768 0 192.792 0.192 ;
    END
  END m_axis_res_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.96 0.192 30.984 ;
    END
  END rst_core_n
  PIN rst_disp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.184 0.192 17.208 ;
    END
  END rst_disp_n
  PIN s_axis_disp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 0 12.84 0.192 ;
    END
  END s_axis_disp_tdata[0]
  PIN s_axis_disp_tdata[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 0 104.664 0.192 ;
    END
  END s_axis_disp_tdata[100]
  PIN s_axis_disp_tdata[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 0 105.576 0.192 ;
    END
  END s_axis_disp_tdata[101]
  PIN s_axis_disp_tdata[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.464 0 106.488 0.192 ;
    END
  END s_axis_disp_tdata[102]
  PIN s_axis_disp_tdata[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.376 0 107.4 0.192 ;
    END
  END s_axis_disp_tdata[103]
  PIN s_axis_disp_tdata[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 0 108.36 0.192 ;
    END
  END s_axis_disp_tdata[104]
  PIN s_axis_disp_tdata[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.248 0 109.272 0.192 ;
    END
  END s_axis_disp_tdata[105]
  PIN s_axis_disp_tdata[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 0 110.184 0.192 ;
    END
  END s_axis_disp_tdata[106]
  PIN s_axis_disp_tdata[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.072 0 111.096 0.192 ;
    END
  END s_axis_disp_tdata[107]
  PIN s_axis_disp_tdata[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.192 ;
    END
  END s_axis_disp_tdata[108]
  PIN s_axis_disp_tdata[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.896 0 112.92 0.192 ;
    END
  END s_axis_disp_tdata[109]
  PIN s_axis_disp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.032 0 22.056 0.192 ;
    END
  END s_axis_disp_tdata[10]
  PIN s_axis_disp_tdata[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.808 0 113.832 0.192 ;
    END
  END s_axis_disp_tdata[110]
  PIN s_axis_disp_tdata[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.192 ;
    END
  END s_axis_disp_tdata[111]
  PIN s_axis_disp_tdata[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 0 115.704 0.192 ;
    END
  END s_axis_disp_tdata[112]
  PIN s_axis_disp_tdata[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.592 0 116.616 0.192 ;
    END
  END s_axis_disp_tdata[113]
  PIN s_axis_disp_tdata[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 0 117.528 0.192 ;
    END
  END s_axis_disp_tdata[114]
  PIN s_axis_disp_tdata[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.416 0 118.44 0.192 ;
    END
  END s_axis_disp_tdata[115]
  PIN s_axis_disp_tdata[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.192 ;
    END
  END s_axis_disp_tdata[116]
  PIN s_axis_disp_tdata[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.24 0 120.264 0.192 ;
    END
  END s_axis_disp_tdata[117]
  PIN s_axis_disp_tdata[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.192 ;
    END
  END s_axis_disp_tdata[118]
  PIN s_axis_disp_tdata[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.064 0 122.088 0.192 ;
    END
  END s_axis_disp_tdata[119]
  PIN s_axis_disp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 0 22.968 0.192 ;
    END
  END s_axis_disp_tdata[11]
  PIN s_axis_disp_tdata[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.024 0 123.048 0.192 ;
    END
  END s_axis_disp_tdata[120]
  PIN s_axis_disp_tdata[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.936 0 123.96 0.192 ;
    END
  END s_axis_disp_tdata[121]
  PIN s_axis_disp_tdata[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.848 0 124.872 0.192 ;
    END
  END s_axis_disp_tdata[122]
  PIN s_axis_disp_tdata[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 0 125.784 0.192 ;
    END
  END s_axis_disp_tdata[123]
  PIN s_axis_disp_tdata[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.672 0 126.696 0.192 ;
    END
  END s_axis_disp_tdata[124]
  PIN s_axis_disp_tdata[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.584 0 127.608 0.192 ;
    END
  END s_axis_disp_tdata[125]
  PIN s_axis_disp_tdata[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 0 128.52 0.192 ;
    END
  END s_axis_disp_tdata[126]
  PIN s_axis_disp_tdata[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 0 129.432 0.192 ;
    END
  END s_axis_disp_tdata[127]
  PIN s_axis_disp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 0 23.88 0.192 ;
    END
  END s_axis_disp_tdata[12]
  PIN s_axis_disp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 0 24.792 0.192 ;
    END
  END s_axis_disp_tdata[13]
  PIN s_axis_disp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.68 0 25.704 0.192 ;
    END
  END s_axis_disp_tdata[14]
  PIN s_axis_disp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 0 26.616 0.192 ;
    END
  END s_axis_disp_tdata[15]
  PIN s_axis_disp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 0 27.528 0.192 ;
    END
  END s_axis_disp_tdata[16]
  PIN s_axis_disp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 0 28.488 0.192 ;
    END
  END s_axis_disp_tdata[17]
  PIN s_axis_disp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.376 0 29.4 0.192 ;
    END
  END s_axis_disp_tdata[18]
  PIN s_axis_disp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 0 30.312 0.192 ;
    END
  END s_axis_disp_tdata[19]
  PIN s_axis_disp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 0 13.8 0.192 ;
    END
  END s_axis_disp_tdata[1]
  PIN s_axis_disp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 0 31.224 0.192 ;
    END
  END s_axis_disp_tdata[20]
  PIN s_axis_disp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 0 32.136 0.192 ;
    END
  END s_axis_disp_tdata[21]
  PIN s_axis_disp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.024 0 33.048 0.192 ;
    END
  END s_axis_disp_tdata[22]
  PIN s_axis_disp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 0 33.96 0.192 ;
    END
  END s_axis_disp_tdata[23]
  PIN s_axis_disp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 0 34.872 0.192 ;
    END
  END s_axis_disp_tdata[24]
  PIN s_axis_disp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 0 35.832 0.192 ;
    END
  END s_axis_disp_tdata[25]
  PIN s_axis_disp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.192 ;
    END
  END s_axis_disp_tdata[26]
  PIN s_axis_disp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.632 0 37.656 0.192 ;
    END
  END s_axis_disp_tdata[27]
  PIN s_axis_disp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.544 0 38.568 0.192 ;
    END
  END s_axis_disp_tdata[28]
  PIN s_axis_disp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 0 39.48 0.192 ;
    END
  END s_axis_disp_tdata[29]
  PIN s_axis_disp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.688 0 14.712 0.192 ;
    END
  END s_axis_disp_tdata[2]
  PIN s_axis_disp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 0 40.392 0.192 ;
    END
  END s_axis_disp_tdata[30]
  PIN s_axis_disp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 0 41.304 0.192 ;
    END
  END s_axis_disp_tdata[31]
  PIN s_axis_disp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.192 ;
    END
  END s_axis_disp_tdata[32]
  PIN s_axis_disp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.192 ;
    END
  END s_axis_disp_tdata[33]
  PIN s_axis_disp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 0 44.088 0.192 ;
    END
  END s_axis_disp_tdata[34]
  PIN s_axis_disp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.192 ;
    END
  END s_axis_disp_tdata[35]
  PIN s_axis_disp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 0 45.912 0.192 ;
    END
  END s_axis_disp_tdata[36]
  PIN s_axis_disp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 0 46.824 0.192 ;
    END
  END s_axis_disp_tdata[37]
  PIN s_axis_disp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 0 47.736 0.192 ;
    END
  END s_axis_disp_tdata[38]
  PIN s_axis_disp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 0 48.648 0.192 ;
    END
  END s_axis_disp_tdata[39]
  PIN s_axis_disp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 0 15.624 0.192 ;
    END
  END s_axis_disp_tdata[3]
  PIN s_axis_disp_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.536 0 49.56 0.192 ;
    END
  END s_axis_disp_tdata[40]
  PIN s_axis_disp_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 0 50.52 0.192 ;
    END
  END s_axis_disp_tdata[41]
  PIN s_axis_disp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.192 ;
    END
  END s_axis_disp_tdata[42]
  PIN s_axis_disp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.192 ;
    END
  END s_axis_disp_tdata[43]
  PIN s_axis_disp_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 0 53.256 0.192 ;
    END
  END s_axis_disp_tdata[44]
  PIN s_axis_disp_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 0 54.168 0.192 ;
    END
  END s_axis_disp_tdata[45]
  PIN s_axis_disp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 0 55.08 0.192 ;
    END
  END s_axis_disp_tdata[46]
  PIN s_axis_disp_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 0 55.992 0.192 ;
    END
  END s_axis_disp_tdata[47]
  PIN s_axis_disp_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.192 ;
    END
  END s_axis_disp_tdata[48]
  PIN s_axis_disp_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 0 57.864 0.192 ;
    END
  END s_axis_disp_tdata[49]
  PIN s_axis_disp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.512 0 16.536 0.192 ;
    END
  END s_axis_disp_tdata[4]
  PIN s_axis_disp_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 0 58.776 0.192 ;
    END
  END s_axis_disp_tdata[50]
  PIN s_axis_disp_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 0 59.688 0.192 ;
    END
  END s_axis_disp_tdata[51]
  PIN s_axis_disp_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 0 60.6 0.192 ;
    END
  END s_axis_disp_tdata[52]
  PIN s_axis_disp_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.192 ;
    END
  END s_axis_disp_tdata[53]
  PIN s_axis_disp_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 0 62.424 0.192 ;
    END
  END s_axis_disp_tdata[54]
  PIN s_axis_disp_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 0 63.336 0.192 ;
    END
  END s_axis_disp_tdata[55]
  PIN s_axis_disp_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 0 64.248 0.192 ;
    END
  END s_axis_disp_tdata[56]
  PIN s_axis_disp_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 0 65.208 0.192 ;
    END
  END s_axis_disp_tdata[57]
  PIN s_axis_disp_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 0 66.12 0.192 ;
    END
  END s_axis_disp_tdata[58]
  PIN s_axis_disp_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.008 0 67.032 0.192 ;
    END
  END s_axis_disp_tdata[59]
  PIN s_axis_disp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 0 17.448 0.192 ;
    END
  END s_axis_disp_tdata[5]
  PIN s_axis_disp_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.192 ;
    END
  END s_axis_disp_tdata[60]
  PIN s_axis_disp_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.192 ;
    END
  END s_axis_disp_tdata[61]
  PIN s_axis_disp_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.744 0 69.768 0.192 ;
    END
  END s_axis_disp_tdata[62]
  PIN s_axis_disp_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.656 0 70.68 0.192 ;
    END
  END s_axis_disp_tdata[63]
  PIN s_axis_disp_tdata[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.616 0 71.64 0.192 ;
    END
  END s_axis_disp_tdata[64]
  PIN s_axis_disp_tdata[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.528 0 72.552 0.192 ;
    END
  END s_axis_disp_tdata[65]
  PIN s_axis_disp_tdata[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.192 ;
    END
  END s_axis_disp_tdata[66]
  PIN s_axis_disp_tdata[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 0 74.376 0.192 ;
    END
  END s_axis_disp_tdata[67]
  PIN s_axis_disp_tdata[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 0 75.288 0.192 ;
    END
  END s_axis_disp_tdata[68]
  PIN s_axis_disp_tdata[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.176 0 76.2 0.192 ;
    END
  END s_axis_disp_tdata[69]
  PIN s_axis_disp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.336 0 18.36 0.192 ;
    END
  END s_axis_disp_tdata[6]
  PIN s_axis_disp_tdata[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 0 77.112 0.192 ;
    END
  END s_axis_disp_tdata[70]
  PIN s_axis_disp_tdata[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 0 78.024 0.192 ;
    END
  END s_axis_disp_tdata[71]
  PIN s_axis_disp_tdata[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.96 0 78.984 0.192 ;
    END
  END s_axis_disp_tdata[72]
  PIN s_axis_disp_tdata[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 0 79.896 0.192 ;
    END
  END s_axis_disp_tdata[73]
  PIN s_axis_disp_tdata[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.784 0 80.808 0.192 ;
    END
  END s_axis_disp_tdata[74]
  PIN s_axis_disp_tdata[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.192 ;
    END
  END s_axis_disp_tdata[75]
  PIN s_axis_disp_tdata[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.608 0 82.632 0.192 ;
    END
  END s_axis_disp_tdata[76]
  PIN s_axis_disp_tdata[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.192 ;
    END
  END s_axis_disp_tdata[77]
  PIN s_axis_disp_tdata[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.432 0 84.456 0.192 ;
    END
  END s_axis_disp_tdata[78]
  PIN s_axis_disp_tdata[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.192 ;
    END
  END s_axis_disp_tdata[79]
  PIN s_axis_disp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 0 19.272 0.192 ;
    END
  END s_axis_disp_tdata[7]
  PIN s_axis_disp_tdata[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.192 ;
    END
  END s_axis_disp_tdata[80]
  PIN s_axis_disp_tdata[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 0 87.24 0.192 ;
    END
  END s_axis_disp_tdata[81]
  PIN s_axis_disp_tdata[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 0 88.152 0.192 ;
    END
  END s_axis_disp_tdata[82]
  PIN s_axis_disp_tdata[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 0 89.064 0.192 ;
    END
  END s_axis_disp_tdata[83]
  PIN s_axis_disp_tdata[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 0 89.976 0.192 ;
    END
  END s_axis_disp_tdata[84]
  PIN s_axis_disp_tdata[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 0 90.888 0.192 ;
    END
  END s_axis_disp_tdata[85]
  PIN s_axis_disp_tdata[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 0 91.8 0.192 ;
    END
  END s_axis_disp_tdata[86]
  PIN s_axis_disp_tdata[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.688 0 92.712 0.192 ;
    END
  END s_axis_disp_tdata[87]
  PIN s_axis_disp_tdata[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 0 93.672 0.192 ;
    END
  END s_axis_disp_tdata[88]
  PIN s_axis_disp_tdata[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 0 94.584 0.192 ;
    END
  END s_axis_disp_tdata[89]
  PIN s_axis_disp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 0 20.184 0.192 ;
    END
  END s_axis_disp_tdata[8]
  PIN s_axis_disp_tdata[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 0 95.496 0.192 ;
    END
  END s_axis_disp_tdata[90]
  PIN s_axis_disp_tdata[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 0 96.408 0.192 ;
    END
  END s_axis_disp_tdata[91]
  PIN s_axis_disp_tdata[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 0 97.32 0.192 ;
    END
  END s_axis_disp_tdata[92]
  PIN s_axis_disp_tdata[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 0 98.232 0.192 ;
    END
  END s_axis_disp_tdata[93]
  PIN s_axis_disp_tdata[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.12 0 99.144 0.192 ;
    END
  END s_axis_disp_tdata[94]
  PIN s_axis_disp_tdata[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.192 ;
    END
  END s_axis_disp_tdata[95]
  PIN s_axis_disp_tdata[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 0 101.016 0.192 ;
    END
  END s_axis_disp_tdata[96]
  PIN s_axis_disp_tdata[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 0 101.928 0.192 ;
    END
  END s_axis_disp_tdata[97]
  PIN s_axis_disp_tdata[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 0 102.84 0.192 ;
    END
  END s_axis_disp_tdata[98]
  PIN s_axis_disp_tdata[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 0 103.752 0.192 ;
    END
  END s_axis_disp_tdata[99]
  PIN s_axis_disp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.192 ;
    END
  END s_axis_disp_tdata[9]
  PIN s_axis_disp_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.192 ;
    END
  END s_axis_disp_tlast
  PIN s_axis_disp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.168 0 9.192 0.192 ;
    END
  END s_axis_disp_tready
  PIN s_axis_disp_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.192 ;
    END
  END s_axis_disp_tuser[0]
  PIN s_axis_disp_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.904 0 11.928 0.192 ;
    END
  END s_axis_disp_tuser[1]
  PIN s_axis_disp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.256 0 8.28 0.192 ;
    END
  END s_axis_disp_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.416 0.192 34.44 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.64 0.192 20.664 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.192 37.896 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.192 41.304 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.192 44.76 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.192 48.216 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.192 51.672 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.192 55.08 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.512 0.192 58.536 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.096 0.192 24.12 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.968 0.192 61.992 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.376 0.192 65.4 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.192 68.856 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.192 72.312 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.192 75.768 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.192 79.176 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.608 0.192 82.632 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  268.96 2.151 270.56 135.549 ;
        RECT  248.96 2.151 250.56 135.549 ;
        RECT  228.96 2.151 230.56 135.549 ;
        RECT  208.96 2.151 210.56 135.549 ;
        RECT  188.96 2.151 190.56 135.549 ;
        RECT  168.96 2.151 170.56 135.549 ;
        RECT  148.96 2.151 150.56 135.549 ;
        RECT  128.96 2.151 130.56 135.549 ;
        RECT  108.96 2.151 110.56 135.549 ;
        RECT  88.96 2.151 90.56 135.549 ;
        RECT  68.96 2.151 70.56 135.549 ;
        RECT  48.96 2.151 50.56 135.549 ;
        RECT  28.96 2.151 30.56 135.549 ;
        RECT  8.96 2.151 10.56 135.549 ;
      LAYER M8 ;
        RECT  7.88 128.96 271.144 130.56 ;
        RECT  7.88 108.96 271.144 110.56 ;
        RECT  7.88 88.96 271.144 90.56 ;
        RECT  7.88 68.96 271.144 70.56 ;
        RECT  7.88 48.96 270.56 50.56 ;
        RECT  7.88 28.96 270.56 30.56 ;
        RECT  7.88 8.96 270.56 10.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  266.36 2.151 267.96 135.549 ;
        RECT  246.36 2.151 247.96 135.549 ;
        RECT  226.36 2.151 227.96 135.549 ;
        RECT  206.36 2.151 207.96 135.549 ;
        RECT  186.36 2.151 187.96 135.549 ;
        RECT  166.36 2.151 167.96 135.549 ;
        RECT  146.36 2.151 147.96 135.549 ;
        RECT  126.36 2.151 127.96 135.549 ;
        RECT  106.36 2.151 107.96 135.549 ;
        RECT  86.36 2.151 87.96 135.549 ;
        RECT  66.36 2.151 67.96 135.549 ;
        RECT  46.36 2.151 47.96 135.549 ;
        RECT  26.36 2.151 27.96 135.549 ;
        RECT  6.36 2.151 7.96 135.549 ;
      LAYER M8 ;
        RECT  6.36 126.36 270.152 127.96 ;
        RECT  6.36 106.36 270.152 107.96 ;
        RECT  6.36 86.36 270.152 87.96 ;
        RECT  6.36 66.36 270.152 67.96 ;
        RECT  6.36 46.36 267.96 47.96 ;
        RECT  6.36 26.36 267.96 27.96 ;
        RECT  6.36 6.36 267.96 7.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M2 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M3 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M4 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M5 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M6 ;
     RECT  0 0 275.4 137.7 ;
    LAYER M7 ;
     RECT  0 0 275.4 137.7 ;
  END
END hosta_gpe
END LIBRARY
