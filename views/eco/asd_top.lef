# asd_top eco r22, written by make views (flow/views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO asd_top
  FOREIGN asd_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2347.2 BY 1576.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  839.9 0 840.1 0.72 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.9 1575.54 1164.1 1576.26 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  783.74 1575.54 783.94 1576.26 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  788.06 1575.54 788.26 1576.26 ;
    END
  END haddr[11]
  PIN haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  792.38 1575.54 792.58 1576.26 ;
    END
  END haddr[12]
  PIN haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  796.7 1575.54 796.9 1576.26 ;
    END
  END haddr[13]
  PIN haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 1575.54 801.22 1576.26 ;
    END
  END haddr[14]
  PIN haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.34 1575.54 805.54 1576.26 ;
    END
  END haddr[15]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  809.66 1575.54 809.86 1576.26 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  813.98 1575.54 814.18 1576.26 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  818.3 1575.54 818.5 1576.26 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  822.62 1575.54 822.82 1576.26 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  826.94 1575.54 827.14 1576.26 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  831.26 1575.54 831.46 1576.26 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  835.58 1575.54 835.78 1576.26 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  839.9 1575.54 840.1 1576.26 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  844.22 1575.54 844.42 1576.26 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  835.58 0 835.78 0.72 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  848.54 1575.54 848.74 1576.26 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  852.86 1575.54 853.06 1576.26 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  857.18 1575.54 857.38 1576.26 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  861.5 1575.54 861.7 1576.26 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  865.82 1575.54 866.02 1576.26 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  870.14 1575.54 870.34 1576.26 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  874.46 1575.54 874.66 1576.26 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  878.78 1575.54 878.98 1576.26 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  883.1 1575.54 883.3 1576.26 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  887.42 1575.54 887.62 1576.26 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.74 1575.54 891.94 1576.26 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  896.06 1575.54 896.26 1576.26 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  900.38 1575.54 900.58 1576.26 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.7 1575.54 904.9 1576.26 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.02 1575.54 909.22 1576.26 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.34 1575.54 913.54 1576.26 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.66 1575.54 917.86 1576.26 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.98 1575.54 922.18 1576.26 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.3 1575.54 926.5 1576.26 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.62 1575.54 930.82 1576.26 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.94 1575.54 935.14 1576.26 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.26 1575.54 939.46 1576.26 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  943.58 1575.54 943.78 1576.26 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  947.9 1575.54 948.1 1576.26 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  952.22 1575.54 952.42 1576.26 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  956.54 1575.54 956.74 1576.26 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  960.86 1575.54 961.06 1576.26 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  965.18 1575.54 965.38 1576.26 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  969.5 1575.54 969.7 1576.26 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  973.82 1575.54 974.02 1576.26 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  978.14 1575.54 978.34 1576.26 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  982.46 1575.54 982.66 1576.26 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  986.78 1575.54 986.98 1576.26 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  991.1 1575.54 991.3 1576.26 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  788.06 0 788.26 0.72 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  995.42 1575.54 995.62 1576.26 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.74 1575.54 999.94 1576.26 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1004.06 1575.54 1004.26 1576.26 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1008.38 1575.54 1008.58 1576.26 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.7 1575.54 1012.9 1576.26 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.66 1575.54 1565.86 1576.26 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.02 1575.54 1017.22 1576.26 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.34 1575.54 1021.54 1576.26 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1025.66 1575.54 1025.86 1576.26 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.98 1575.54 1030.18 1576.26 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1034.3 1575.54 1034.5 1576.26 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.62 1575.54 1038.82 1576.26 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.94 1575.54 1043.14 1576.26 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.26 1575.54 1047.46 1576.26 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1051.58 1575.54 1051.78 1576.26 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.9 1575.54 1056.1 1576.26 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 1575.54 1060.42 1576.26 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.54 1575.54 1064.74 1576.26 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1068.86 1575.54 1069.06 1576.26 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1073.18 1575.54 1073.38 1576.26 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1077.5 1575.54 1077.7 1576.26 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1081.82 1575.54 1082.02 1576.26 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1086.14 1575.54 1086.34 1576.26 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1090.46 1575.54 1090.66 1576.26 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1094.78 1575.54 1094.98 1576.26 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1099.1 1575.54 1099.3 1576.26 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1103.42 1575.54 1103.62 1576.26 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1107.74 1575.54 1107.94 1576.26 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1112.06 1575.54 1112.26 1576.26 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1116.38 1575.54 1116.58 1576.26 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1120.7 1575.54 1120.9 1576.26 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1125.02 1575.54 1125.22 1576.26 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1129.34 1575.54 1129.54 1576.26 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1133.66 1575.54 1133.86 1576.26 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1137.98 1575.54 1138.18 1576.26 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1142.3 1575.54 1142.5 1576.26 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1146.62 1575.54 1146.82 1576.26 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1150.94 1575.54 1151.14 1576.26 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1155.26 1575.54 1155.46 1576.26 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1159.58 1575.54 1159.78 1576.26 ;
    END
  END hwrite
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 729.44 2347.2 729.64 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 775.64 2347.2 775.84 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 868.04 2347.2 868.24 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 851.24 2347.2 851.44 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 842.84 2347.2 843.04 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 855.44 2347.2 855.64 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 872.24 2347.2 872.44 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 805.04 2347.2 805.24 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 800.84 2347.2 801.04 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 779.84 2347.2 780.04 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 826.04 2347.2 826.24 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 796.64 2347.2 796.84 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 792.44 2347.2 792.64 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 859.64 2347.2 859.84 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 847.04 2347.2 847.24 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 838.64 2347.2 838.84 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 830.24 2347.2 830.44 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 771.44 2347.2 771.64 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 767.24 2347.2 767.44 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 763.04 2347.2 763.24 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 758.84 2347.2 759.04 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 754.64 2347.2 754.84 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 788.24 2347.2 788.44 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 813.44 2347.2 813.64 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 750.44 2347.2 750.64 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 817.64 2347.2 817.84 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 834.44 2347.2 834.64 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 863.84 2347.2 864.04 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 746.24 2347.2 746.44 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 742.04 2347.2 742.24 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 737.84 2347.2 738.04 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 733.64 2347.2 733.84 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 809.24 2347.2 809.44 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 821.84 2347.2 822.04 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2346.48 784.04 2347.2 784.24 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  792.38 0 792.58 0.72 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 737.84 0.72 738.04 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 834.44 0.72 834.64 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 868.04 0.72 868.24 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 838.64 0.72 838.84 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 872.24 0.72 872.44 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 863.84 0.72 864.04 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.04 0.72 847.24 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 729.44 0.72 729.64 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.04 0.72 721.24 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.24 0.72 704.44 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 712.64 0.72 712.84 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 754.64 0.72 754.84 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.44 0.72 750.64 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.04 0.72 763.24 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 859.64 0.72 859.84 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 851.24 0.72 851.44 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 855.44 0.72 855.64 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 830.24 0.72 830.44 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 842.84 0.72 843.04 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  844.22 0 844.42 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  813.98 0 814.18 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  831.26 0 831.46 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  783.74 0 783.94 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  818.3 0 818.5 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1539.74 0 1539.94 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.66 0 1565.86 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1561.34 0 1561.54 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  809.66 0 809.86 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 0 801.22 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  822.62 0 822.82 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.34 0 805.54 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.02 0 1557.22 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.7 0 1552.9 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1548.38 0 1548.58 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1544.06 0 1544.26 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  796.7 0 796.9 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  826.94 0 827.14 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2299.7 1574.62 2301.9 1576.26 ;
        RECT  2299.7 0 2301.9 1.64 ;
        RECT  2299.7 0 2301.9 1576.26 ;
        RECT  2224.1 1574.62 2226.3 1576.26 ;
        RECT  2224.1 0 2226.3 1.64 ;
        RECT  2224.1 0 2226.3 1576.26 ;
        RECT  2148.5 1574.62 2150.7 1576.26 ;
        RECT  2148.5 0 2150.7 1.64 ;
        RECT  2148.5 0 2150.7 1576.26 ;
        RECT  2072.9 1574.62 2075.1 1576.26 ;
        RECT  2072.9 0 2075.1 1.64 ;
        RECT  2072.9 0 2075.1 1576.26 ;
        RECT  1997.3 1574.62 1999.5 1576.26 ;
        RECT  1997.3 0 1999.5 1.64 ;
        RECT  1997.3 0 1999.5 1576.26 ;
        RECT  1921.7 1574.62 1923.9 1576.26 ;
        RECT  1921.7 0 1923.9 1.64 ;
        RECT  1921.7 0 1923.9 1576.26 ;
        RECT  1846.1 1574.62 1848.3 1576.26 ;
        RECT  1846.1 0 1848.3 1.64 ;
        RECT  1846.1 0 1848.3 1576.26 ;
        RECT  1770.5 1574.62 1772.7 1576.26 ;
        RECT  1770.5 0 1772.7 1.64 ;
        RECT  1770.5 0 1772.7 1576.26 ;
        RECT  1694.9 1574.62 1697.1 1576.26 ;
        RECT  1694.9 0 1697.1 1.64 ;
        RECT  1694.9 0 1697.1 1576.26 ;
        RECT  1619.3 1574.62 1621.5 1576.26 ;
        RECT  1619.3 0 1621.5 1.64 ;
        RECT  1619.3 0 1621.5 1576.26 ;
        RECT  1543.7 1574.62 1545.9 1576.26 ;
        RECT  1543.7 0 1545.9 1.64 ;
        RECT  1543.7 0 1545.9 1576.26 ;
        RECT  1468.1 1574.62 1470.3 1576.26 ;
        RECT  1468.1 0 1470.3 1.64 ;
        RECT  1468.1 0 1470.3 1576.26 ;
        RECT  1392.5 1574.62 1394.7 1576.26 ;
        RECT  1392.5 0 1394.7 1.64 ;
        RECT  1392.5 0 1394.7 1576.26 ;
        RECT  1316.9 1574.62 1319.1 1576.26 ;
        RECT  1316.9 0 1319.1 1.64 ;
        RECT  1316.9 0 1319.1 1576.26 ;
        RECT  1241.3 1574.62 1243.5 1576.26 ;
        RECT  1241.3 0 1243.5 1.64 ;
        RECT  1241.3 0 1243.5 1576.26 ;
        RECT  1165.7 1574.62 1167.9 1576.26 ;
        RECT  1165.7 0 1167.9 1.64 ;
        RECT  1165.7 0 1167.9 1576.26 ;
        RECT  1090.1 1574.62 1092.3 1576.26 ;
        RECT  1090.1 0 1092.3 1.64 ;
        RECT  1090.1 0 1092.3 1576.26 ;
        RECT  1014.5 1574.62 1016.7 1576.26 ;
        RECT  1014.5 0 1016.7 1.64 ;
        RECT  1014.5 0 1016.7 1576.26 ;
        RECT  938.9 1574.62 941.1 1576.26 ;
        RECT  938.9 0 941.1 1.64 ;
        RECT  938.9 0 941.1 1576.26 ;
        RECT  863.3 1574.62 865.5 1576.26 ;
        RECT  863.3 0 865.5 1.64 ;
        RECT  863.3 0 865.5 1576.26 ;
        RECT  787.7 1574.62 789.9 1576.26 ;
        RECT  787.7 0 789.9 1.64 ;
        RECT  787.7 0 789.9 1576.26 ;
        RECT  712.1 1574.62 714.3 1576.26 ;
        RECT  712.1 0 714.3 1.64 ;
        RECT  712.1 0 714.3 1576.26 ;
        RECT  636.5 1574.62 638.7 1576.26 ;
        RECT  636.5 0 638.7 1.64 ;
        RECT  636.5 0 638.7 1576.26 ;
        RECT  560.9 1574.62 563.1 1576.26 ;
        RECT  560.9 0 563.1 1.64 ;
        RECT  560.9 0 563.1 1576.26 ;
        RECT  485.3 1574.62 487.5 1576.26 ;
        RECT  485.3 0 487.5 1.64 ;
        RECT  485.3 0 487.5 1576.26 ;
        RECT  409.7 1574.62 411.9 1576.26 ;
        RECT  409.7 0 411.9 1.64 ;
        RECT  409.7 0 411.9 1576.26 ;
        RECT  334.1 1574.62 336.3 1576.26 ;
        RECT  334.1 0 336.3 1.64 ;
        RECT  334.1 0 336.3 1576.26 ;
        RECT  258.5 1574.62 260.7 1576.26 ;
        RECT  258.5 0 260.7 1.64 ;
        RECT  258.5 0 260.7 1576.26 ;
        RECT  182.9 1574.62 185.1 1576.26 ;
        RECT  182.9 0 185.1 1.64 ;
        RECT  182.9 0 185.1 1576.26 ;
        RECT  107.3 1574.62 109.5 1576.26 ;
        RECT  107.3 0 109.5 1.64 ;
        RECT  107.3 0 109.5 1576.26 ;
        RECT  31.7 1574.62 33.9 1576.26 ;
        RECT  31.7 0 33.9 1.64 ;
        RECT  31.7 0 33.9 1576.26 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2261.9 1574.62 2264.1 1576.26 ;
        RECT  2261.9 0 2264.1 1.64 ;
        RECT  2261.9 0 2264.1 1576.26 ;
        RECT  2186.3 1574.62 2188.5 1576.26 ;
        RECT  2186.3 0 2188.5 1.64 ;
        RECT  2186.3 0 2188.5 1576.26 ;
        RECT  2110.7 1574.62 2112.9 1576.26 ;
        RECT  2110.7 0 2112.9 1.64 ;
        RECT  2110.7 0 2112.9 1576.26 ;
        RECT  2035.1 1574.62 2037.3 1576.26 ;
        RECT  2035.1 0 2037.3 1.64 ;
        RECT  2035.1 0 2037.3 1576.26 ;
        RECT  1959.5 1574.62 1961.7 1576.26 ;
        RECT  1959.5 0 1961.7 1.64 ;
        RECT  1959.5 0 1961.7 1576.26 ;
        RECT  1883.9 1574.62 1886.1 1576.26 ;
        RECT  1883.9 0 1886.1 1.64 ;
        RECT  1883.9 0 1886.1 1576.26 ;
        RECT  1808.3 1574.62 1810.5 1576.26 ;
        RECT  1808.3 0 1810.5 1.64 ;
        RECT  1808.3 0 1810.5 1576.26 ;
        RECT  1732.7 1574.62 1734.9 1576.26 ;
        RECT  1732.7 0 1734.9 1.64 ;
        RECT  1732.7 0 1734.9 1576.26 ;
        RECT  1657.1 1574.62 1659.3 1576.26 ;
        RECT  1657.1 0 1659.3 1.64 ;
        RECT  1657.1 0 1659.3 1576.26 ;
        RECT  1581.5 1574.62 1583.7 1576.26 ;
        RECT  1581.5 0 1583.7 1.64 ;
        RECT  1581.5 0 1583.7 1576.26 ;
        RECT  1505.9 1574.62 1508.1 1576.26 ;
        RECT  1505.9 0 1508.1 1.64 ;
        RECT  1505.9 0 1508.1 1576.26 ;
        RECT  1430.3 1574.62 1432.5 1576.26 ;
        RECT  1430.3 0 1432.5 1.64 ;
        RECT  1430.3 0 1432.5 1576.26 ;
        RECT  1354.7 1574.62 1356.9 1576.26 ;
        RECT  1354.7 0 1356.9 1.64 ;
        RECT  1354.7 0 1356.9 1576.26 ;
        RECT  1279.1 1574.62 1281.3 1576.26 ;
        RECT  1279.1 0 1281.3 1.64 ;
        RECT  1279.1 0 1281.3 1576.26 ;
        RECT  1203.5 1574.62 1205.7 1576.26 ;
        RECT  1203.5 0 1205.7 1.64 ;
        RECT  1203.5 0 1205.7 1576.26 ;
        RECT  1127.9 1574.62 1130.1 1576.26 ;
        RECT  1127.9 0 1130.1 1.64 ;
        RECT  1127.9 0 1130.1 1576.26 ;
        RECT  1052.3 1574.62 1054.5 1576.26 ;
        RECT  1052.3 0 1054.5 1.64 ;
        RECT  1052.3 0 1054.5 1576.26 ;
        RECT  976.7 1574.62 978.9 1576.26 ;
        RECT  976.7 0 978.9 1.64 ;
        RECT  976.7 0 978.9 1576.26 ;
        RECT  901.1 1574.62 903.3 1576.26 ;
        RECT  901.1 0 903.3 1.64 ;
        RECT  901.1 0 903.3 1576.26 ;
        RECT  825.5 1574.62 827.7 1576.26 ;
        RECT  825.5 0 827.7 1.64 ;
        RECT  825.5 0 827.7 1576.26 ;
        RECT  749.9 1574.62 752.1 1576.26 ;
        RECT  749.9 0 752.1 1.64 ;
        RECT  749.9 0 752.1 1576.26 ;
        RECT  674.3 1574.62 676.5 1576.26 ;
        RECT  674.3 0 676.5 1.64 ;
        RECT  674.3 0 676.5 1576.26 ;
        RECT  598.7 1574.62 600.9 1576.26 ;
        RECT  598.7 0 600.9 1.64 ;
        RECT  598.7 0 600.9 1576.26 ;
        RECT  523.1 1574.62 525.3 1576.26 ;
        RECT  523.1 0 525.3 1.64 ;
        RECT  523.1 0 525.3 1576.26 ;
        RECT  447.5 1574.62 449.7 1576.26 ;
        RECT  447.5 0 449.7 1.64 ;
        RECT  447.5 0 449.7 1576.26 ;
        RECT  371.9 1574.62 374.1 1576.26 ;
        RECT  371.9 0 374.1 1.64 ;
        RECT  371.9 0 374.1 1576.26 ;
        RECT  296.3 1574.62 298.5 1576.26 ;
        RECT  296.3 0 298.5 1.64 ;
        RECT  296.3 0 298.5 1576.26 ;
        RECT  220.7 1574.62 222.9 1576.26 ;
        RECT  220.7 0 222.9 1.64 ;
        RECT  220.7 0 222.9 1576.26 ;
        RECT  145.1 1574.62 147.3 1576.26 ;
        RECT  145.1 0 147.3 1.64 ;
        RECT  145.1 0 147.3 1576.26 ;
        RECT  69.5 1574.62 71.7 1576.26 ;
        RECT  69.5 0 71.7 1.64 ;
        RECT  69.5 0 71.7 1576.26 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2347.2 1576.26 ;
    LAYER Metal2 ;
     RECT  0 0 2347.2 1576.26 ;
    LAYER Metal3 ;
     RECT  0 0 2347.2 1576.26 ;
    LAYER Metal4 ;
     RECT  0 0 2347.2 1576.26 ;
    LAYER Metal5 ;
     RECT  0 0 2347.2 1576.26 ;
    LAYER TopMetal1 ;
     RECT  0 0 2347.2 1576.26 ;
  END
END asd_top
END LIBRARY
