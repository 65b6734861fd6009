# llc_tag abstract, written by scripts/write_views.tcl from the routed database
# The run that wrote the committed copy is named in runs/views.txt.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO llc_tag
  FOREIGN llc_tag 0 0 ;
  CLASS BLOCK ;
  SIZE 247.137 BY 166.099 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 166.015 125.496 166.099 ;
    END
  END clk
  PIN cmd_kind[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 122.112 247.137 122.136 ;
    END
  END cmd_kind[0]
  PIN cmd_kind[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.808 247.137 119.832 ;
    END
  END cmd_kind[1]
  PIN cmd_set[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.864 247.137 120.888 ;
    END
  END cmd_set[0]
  PIN cmd_set[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.56 247.137 118.584 ;
    END
  END cmd_set[1]
  PIN cmd_set[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.904 247.137 119.928 ;
    END
  END cmd_set[2]
  PIN cmd_set[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.368 247.137 118.392 ;
    END
  END cmd_set[3]
  PIN cmd_set[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.344 247.137 121.368 ;
    END
  END cmd_set[4]
  PIN cmd_set[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.152 247.137 121.176 ;
    END
  END cmd_set[5]
  PIN cmd_set[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.424 247.137 119.448 ;
    END
  END cmd_set[6]
  PIN cmd_set[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.752 247.137 118.776 ;
    END
  END cmd_set[7]
  PIN cmd_set[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.096 247.137 120.12 ;
    END
  END cmd_set[8]
  PIN cmd_src[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.536 247.137 121.56 ;
    END
  END cmd_src[0]
  PIN cmd_src[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.248 247.137 121.272 ;
    END
  END cmd_src[1]
  PIN cmd_src[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.672 247.137 120.696 ;
    END
  END cmd_src[2]
  PIN cmd_src[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.92 247.137 121.944 ;
    END
  END cmd_src[3]
  PIN cmd_src[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.632 247.137 121.656 ;
    END
  END cmd_src[4]
  PIN cmd_src[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.44 247.137 121.464 ;
    END
  END cmd_src[5]
  PIN cmd_src[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.056 247.137 121.08 ;
    END
  END cmd_src[6]
  PIN cmd_src[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 122.016 247.137 122.04 ;
    END
  END cmd_src[7]
  PIN cmd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.656 247.137 118.68 ;
    END
  END cmd_valid
  PIN cmd_way[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.136 247.137 119.16 ;
    END
  END cmd_way[0]
  PIN cmd_way[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.288 247.137 120.312 ;
    END
  END cmd_way[1]
  PIN cmd_way[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.728 247.137 121.752 ;
    END
  END cmd_way[2]
  PIN cmd_way[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.712 247.137 119.736 ;
    END
  END cmd_way[3]
  PIN cmd_writeback
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.384 247.137 120.408 ;
    END
  END cmd_writeback
  PIN fill_set[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.944 247.137 118.968 ;
    END
  END fill_set[0]
  PIN fill_set[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.176 247.137 118.2 ;
    END
  END fill_set[1]
  PIN fill_set[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.48 247.137 120.504 ;
    END
  END fill_set[2]
  PIN fill_set[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.272 247.137 118.296 ;
    END
  END fill_set[3]
  PIN fill_set[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.616 247.137 119.64 ;
    END
  END fill_set[4]
  PIN fill_set[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.576 247.137 120.6 ;
    END
  END fill_set[5]
  PIN fill_set[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.96 247.137 120.984 ;
    END
  END fill_set[6]
  PIN fill_set[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120 247.137 120.024 ;
    END
  END fill_set[7]
  PIN fill_set[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.328 247.137 119.352 ;
    END
  END fill_set[8]
  PIN fill_state[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.232 247.137 119.256 ;
    END
  END fill_state[0]
  PIN fill_state[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.768 247.137 120.792 ;
    END
  END fill_state[1]
  PIN fill_state[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 120.192 247.137 120.216 ;
    END
  END fill_state[2]
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.52 247.137 119.544 ;
    END
  END fill_valid
  PIN fill_way[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.464 247.137 118.488 ;
    END
  END fill_way[0]
  PIN fill_way[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 119.04 247.137 119.064 ;
    END
  END fill_way[1]
  PIN fill_way[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 121.824 247.137 121.848 ;
    END
  END fill_way[2]
  PIN fill_way[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  247.053 118.848 247.137 118.872 ;
    END
  END fill_way[3]
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.776 166.015 163.8 166.099 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.112 166.015 242.136 166.099 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.04 166.015 167.064 166.099 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 166.015 162.648 166.099 ;
    END
  END reg_addr[11]
  PIN reg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 166.015 164.76 166.099 ;
    END
  END reg_addr[12]
  PIN reg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.464 166.015 166.488 166.099 ;
    END
  END reg_addr[13]
  PIN reg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 166.015 167.352 166.099 ;
    END
  END reg_addr[14]
  PIN reg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 166.015 163.032 166.099 ;
    END
  END reg_addr[15]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.016 166.015 242.04 166.099 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 166.015 164.952 166.099 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.392 166.015 163.416 166.099 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.168 166.015 159.192 166.099 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.936 166.015 159.96 166.099 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 166.015 165.144 166.099 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 166.015 166.968 166.099 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 166.015 166.296 166.099 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.848 166.015 166.872 166.099 ;
    END
  END reg_addr[9]
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 166.015 164.28 166.099 ;
    END
  END reg_clk
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 166.015 146.04 166.099 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 166.015 143.928 166.099 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 166.015 140.088 166.099 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 166.015 144.696 166.099 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 166.015 146.616 166.099 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.264 166.015 147.288 166.099 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.168 166.015 147.192 166.099 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 166.015 146.136 166.099 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 166.015 147 166.099 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.528 166.015 150.552 166.099 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.704 166.015 148.728 166.099 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.416 166.015 148.44 166.099 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 166.015 145.944 166.099 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 166.015 144.984 166.099 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.912 166.015 150.936 166.099 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 166.015 148.248 166.099 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.128 166.015 148.152 166.099 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.4 166.015 146.424 166.099 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.144 166.015 150.168 166.099 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.2 166.015 151.224 166.099 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 166.015 156.024 166.099 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.08 166.015 154.104 166.099 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 166.015 143.736 166.099 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.968 166.015 151.992 166.099 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 166.015 154.488 166.099 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 166.015 141.912 166.099 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 166.015 139.704 166.099 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 166.015 139.608 166.099 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 166.015 140.184 166.099 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 166.015 139.896 166.099 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.824 166.015 145.848 166.099 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 166.015 142.392 166.099 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.68 166.015 163.704 166.099 ;
    END
  END reg_req
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.584 166.015 163.608 166.099 ;
    END
  END reg_rst_n
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 166.015 162.552 166.099 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.92 166.015 241.944 166.099 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.824 166.015 241.848 166.099 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.728 166.015 241.752 166.099 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.632 166.015 241.656 166.099 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.536 166.015 241.56 166.099 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.44 166.015 241.464 166.099 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.344 166.015 241.368 166.099 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.248 166.015 241.272 166.099 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.152 166.015 241.176 166.099 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.056 166.015 241.08 166.099 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.976 166.015 159 166.099 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.96 166.015 240.984 166.099 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.864 166.015 240.888 166.099 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.768 166.015 240.792 166.099 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.672 166.015 240.696 166.099 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.576 166.015 240.6 166.099 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.48 166.015 240.504 166.099 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.384 166.015 240.408 166.099 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.288 166.015 240.312 166.099 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.192 166.015 240.216 166.099 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.096 166.015 240.12 166.099 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.992 166.015 161.016 166.099 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240 166.015 240.024 166.099 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.904 166.015 239.928 166.099 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.072 166.015 159.096 166.099 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.808 166.015 239.832 166.099 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.712 166.015 239.736 166.099 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.616 166.015 239.64 166.099 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.52 166.015 239.544 166.099 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.424 166.015 239.448 166.099 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.328 166.015 239.352 166.099 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.608 166.015 160.632 166.099 ;
    END
  END reg_write
  PIN req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.944 0.084 118.968 ;
    END
  END req_addr[0]
  PIN req_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.192 0.084 120.216 ;
    END
  END req_addr[10]
  PIN req_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.616 0.084 119.64 ;
    END
  END req_addr[11]
  PIN req_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.464 0.084 118.488 ;
    END
  END req_addr[12]
  PIN req_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.176 0.084 118.2 ;
    END
  END req_addr[13]
  PIN req_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120 0.084 120.024 ;
    END
  END req_addr[14]
  PIN req_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.016 0.084 122.04 ;
    END
  END req_addr[15]
  PIN req_addr[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.768 0.084 120.792 ;
    END
  END req_addr[16]
  PIN req_addr[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.328 0.084 119.352 ;
    END
  END req_addr[17]
  PIN req_addr[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.92 0.084 121.944 ;
    END
  END req_addr[18]
  PIN req_addr[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.304 0.084 122.328 ;
    END
  END req_addr[19]
  PIN req_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.136 0.084 119.16 ;
    END
  END req_addr[1]
  PIN req_addr[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.44 0.084 121.464 ;
    END
  END req_addr[20]
  PIN req_addr[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.632 0.084 121.656 ;
    END
  END req_addr[21]
  PIN req_addr[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.576 0.084 120.6 ;
    END
  END req_addr[22]
  PIN req_addr[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.496 0.084 122.52 ;
    END
  END req_addr[23]
  PIN req_addr[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.536 0.084 121.56 ;
    END
  END req_addr[24]
  PIN req_addr[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.56 0.084 118.584 ;
    END
  END req_addr[25]
  PIN req_addr[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.824 0.084 121.848 ;
    END
  END req_addr[26]
  PIN req_addr[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.48 0.084 120.504 ;
    END
  END req_addr[27]
  PIN req_addr[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.752 0.084 118.776 ;
    END
  END req_addr[28]
  PIN req_addr[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.208 0.084 122.232 ;
    END
  END req_addr[29]
  PIN req_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.096 0.084 120.12 ;
    END
  END req_addr[2]
  PIN req_addr[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.4 0.084 122.424 ;
    END
  END req_addr[30]
  PIN req_addr[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.112 0.084 122.136 ;
    END
  END req_addr[31]
  PIN req_addr[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.672 0.084 120.696 ;
    END
  END req_addr[32]
  PIN req_addr[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.288 0.084 120.312 ;
    END
  END req_addr[33]
  PIN req_addr[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.368 0.084 118.392 ;
    END
  END req_addr[34]
  PIN req_addr[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.712 0.084 119.736 ;
    END
  END req_addr[35]
  PIN req_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.592 0.084 122.616 ;
    END
  END req_addr[3]
  PIN req_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.152 0.084 121.176 ;
    END
  END req_addr[4]
  PIN req_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.232 0.084 119.256 ;
    END
  END req_addr[5]
  PIN req_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.056 0.084 121.08 ;
    END
  END req_addr[6]
  PIN req_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.248 0.084 121.272 ;
    END
  END req_addr[7]
  PIN req_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.808 0.084 119.832 ;
    END
  END req_addr[8]
  PIN req_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.344 0.084 121.368 ;
    END
  END req_addr[9]
  PIN req_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.656 0.084 118.68 ;
    END
  END req_credit
  PIN req_opcode[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.848 0.084 118.872 ;
    END
  END req_opcode[0]
  PIN req_opcode[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.04 0.084 119.064 ;
    END
  END req_opcode[1]
  PIN req_opcode[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.864 0.084 120.888 ;
    END
  END req_opcode[2]
  PIN req_opcode[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.272 0.084 118.296 ;
    END
  END req_opcode[3]
  PIN req_parity[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.504 0.084 129.528 ;
    END
  END req_parity[0]
  PIN req_parity[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.52 0.084 119.544 ;
    END
  END req_parity[1]
  PIN req_parity[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.96 0.084 120.984 ;
    END
  END req_parity[2]
  PIN req_parity[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.904 0.084 119.928 ;
    END
  END req_parity[3]
  PIN req_src[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.424 0.084 119.448 ;
    END
  END req_src[0]
  PIN req_src[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.384 0.084 120.408 ;
    END
  END req_src[1]
  PIN req_src[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.728 0.084 121.752 ;
    END
  END req_src[2]
  PIN req_src[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.832 0.084 128.856 ;
    END
  END req_src[3]
  PIN req_src[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.688 0.084 122.712 ;
    END
  END req_src[4]
  PIN req_src[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.784 0.084 122.808 ;
    END
  END req_src[5]
  PIN req_src[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.88 0.084 122.904 ;
    END
  END req_src[6]
  PIN req_src[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.976 0.084 123 ;
    END
  END req_src[7]
  PIN req_txn[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.6 0.084 129.624 ;
    END
  END req_txn[0]
  PIN req_txn[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.336 0.084 126.36 ;
    END
  END req_txn[10]
  PIN req_txn[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.992 0.084 125.016 ;
    END
  END req_txn[11]
  PIN req_txn[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.928 0.084 128.952 ;
    END
  END req_txn[1]
  PIN req_txn[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.28 0.084 125.304 ;
    END
  END req_txn[2]
  PIN req_txn[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.816 0.084 126.84 ;
    END
  END req_txn[3]
  PIN req_txn[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.72 0.084 126.744 ;
    END
  END req_txn[4]
  PIN req_txn[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.568 0.084 125.592 ;
    END
  END req_txn[5]
  PIN req_txn[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.664 0.084 125.688 ;
    END
  END req_txn[6]
  PIN req_txn[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.144 0.084 126.168 ;
    END
  END req_txn[7]
  PIN req_txn[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.952 0.084 125.976 ;
    END
  END req_txn[8]
  PIN req_txn[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.048 0.084 126.072 ;
    END
  END req_txn[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.032 0.084 136.056 ;
    END
  END req_valid
  PIN resp_bypass
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.072 0.084 123.096 ;
    END
  END resp_bypass
  PIN resp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.168 0.084 123.192 ;
    END
  END resp_hit
  PIN resp_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.264 0.084 123.288 ;
    END
  END resp_ready
  PIN resp_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.36 0.084 123.384 ;
    END
  END resp_state[0]
  PIN resp_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.456 0.084 123.48 ;
    END
  END resp_state[1]
  PIN resp_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.552 0.084 123.576 ;
    END
  END resp_state[2]
  PIN resp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.648 0.084 123.672 ;
    END
  END resp_tag[0]
  PIN resp_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.744 0.084 123.768 ;
    END
  END resp_tag[10]
  PIN resp_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.84 0.084 123.864 ;
    END
  END resp_tag[11]
  PIN resp_tag[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.936 0.084 123.96 ;
    END
  END resp_tag[12]
  PIN resp_tag[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.032 0.084 124.056 ;
    END
  END resp_tag[13]
  PIN resp_tag[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.128 0.084 124.152 ;
    END
  END resp_tag[14]
  PIN resp_tag[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.224 0.084 124.248 ;
    END
  END resp_tag[15]
  PIN resp_tag[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.32 0.084 124.344 ;
    END
  END resp_tag[16]
  PIN resp_tag[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.416 0.084 124.44 ;
    END
  END resp_tag[17]
  PIN resp_tag[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.512 0.084 124.536 ;
    END
  END resp_tag[18]
  PIN resp_tag[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.608 0.084 124.632 ;
    END
  END resp_tag[19]
  PIN resp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.704 0.084 124.728 ;
    END
  END resp_tag[1]
  PIN resp_tag[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.8 0.084 124.824 ;
    END
  END resp_tag[20]
  PIN resp_tag[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.896 0.084 124.92 ;
    END
  END resp_tag[21]
  PIN resp_tag[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.088 0.084 125.112 ;
    END
  END resp_tag[22]
  PIN resp_tag[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.184 0.084 125.208 ;
    END
  END resp_tag[23]
  PIN resp_tag[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.376 0.084 125.4 ;
    END
  END resp_tag[24]
  PIN resp_tag[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.472 0.084 125.496 ;
    END
  END resp_tag[25]
  PIN resp_tag[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.76 0.084 125.784 ;
    END
  END resp_tag[26]
  PIN resp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.856 0.084 125.88 ;
    END
  END resp_tag[2]
  PIN resp_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.24 0.084 126.264 ;
    END
  END resp_tag[3]
  PIN resp_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.432 0.084 126.456 ;
    END
  END resp_tag[4]
  PIN resp_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.528 0.084 126.552 ;
    END
  END resp_tag[5]
  PIN resp_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.624 0.084 126.648 ;
    END
  END resp_tag[6]
  PIN resp_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.912 0.084 126.936 ;
    END
  END resp_tag[7]
  PIN resp_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.008 0.084 127.032 ;
    END
  END resp_tag[8]
  PIN resp_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.104 0.084 127.128 ;
    END
  END resp_tag[9]
  PIN resp_txn[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.2 0.084 127.224 ;
    END
  END resp_txn[0]
  PIN resp_txn[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.296 0.084 127.32 ;
    END
  END resp_txn[10]
  PIN resp_txn[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.392 0.084 127.416 ;
    END
  END resp_txn[11]
  PIN resp_txn[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.488 0.084 127.512 ;
    END
  END resp_txn[1]
  PIN resp_txn[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.584 0.084 127.608 ;
    END
  END resp_txn[2]
  PIN resp_txn[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.68 0.084 127.704 ;
    END
  END resp_txn[3]
  PIN resp_txn[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.776 0.084 127.8 ;
    END
  END resp_txn[4]
  PIN resp_txn[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.872 0.084 127.896 ;
    END
  END resp_txn[5]
  PIN resp_txn[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.968 0.084 127.992 ;
    END
  END resp_txn[6]
  PIN resp_txn[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.064 0.084 128.088 ;
    END
  END resp_txn[7]
  PIN resp_txn[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.16 0.084 128.184 ;
    END
  END resp_txn[8]
  PIN resp_txn[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.256 0.084 128.28 ;
    END
  END resp_txn[9]
  PIN resp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.352 0.084 128.376 ;
    END
  END resp_valid
  PIN resp_way[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.448 0.084 128.472 ;
    END
  END resp_way[0]
  PIN resp_way[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.544 0.084 128.568 ;
    END
  END resp_way[1]
  PIN resp_way[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.64 0.084 128.664 ;
    END
  END resp_way[2]
  PIN resp_way[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.736 0.084 128.76 ;
    END
  END resp_way[3]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.352 166.015 164.376 166.099 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.232 166.015 239.256 166.099 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.4 166.015 218.424 166.099 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.656 166.015 214.68 166.099 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 166.015 124.248 166.099 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.52 166.015 131.544 166.099 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 166.015 11.064 166.099 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 166.015 135.288 166.099 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 166.015 121.08 166.099 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 166.015 144.12 166.099 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.16 166.015 164.184 166.099 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.936 166.015 123.96 166.099 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.552 166.015 123.576 166.099 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 166.015 123.384 166.099 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.744 166.015 123.768 166.099 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.84 166.015 123.864 166.099 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.456 166.015 123.48 166.099 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 166.015 123.288 166.099 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 166.015 123.672 166.099 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  221.12 142 221.664 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  226.52 142 227.064 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  231.92 142 232.464 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  221.12 92 221.664 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  226.52 92 227.064 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  231.92 92 232.464 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  221.12 42 221.664 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  226.52 42 227.064 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  231.92 42 232.464 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  221.12 2.913 221.664 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  226.52 2.913 227.064 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  231.92 2.913 232.464 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  167.12 142 167.664 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  172.52 142 173.064 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  177.92 142 178.464 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  167.12 92 167.664 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  172.52 92 173.064 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  177.92 92 178.464 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  167.12 42 167.664 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  172.52 42 173.064 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  177.92 42 178.464 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  167.12 2.913 167.664 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  172.52 2.913 173.064 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  177.92 2.913 178.464 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  118.52 142 119.064 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  123.92 142 124.464 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  129.32 142 129.864 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  118.52 92 119.064 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  123.92 92 124.464 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  129.32 92 129.864 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  118.52 42 119.064 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  123.92 42 124.464 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  129.32 42 129.864 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  118.52 2.913 119.064 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  123.92 2.913 124.464 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  129.32 2.913 129.864 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  69.92 142 70.464 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  75.32 142 75.864 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  80.72 142 81.264 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  69.92 92 70.464 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  75.32 92 75.864 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  80.72 92 81.264 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  69.92 42 70.464 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  75.32 42 75.864 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  80.72 42 81.264 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  69.92 2.913 70.464 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  75.32 2.913 75.864 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  80.72 2.913 81.264 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  21.32 142 21.864 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  26.72 142 27.264 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  32.12 142 32.664 158 ;
    END
    PORT
      LAYER M7 ;
        RECT  21.32 92 21.864 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  26.72 92 27.264 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  32.12 92 32.664 108 ;
    END
    PORT
      LAYER M7 ;
        RECT  21.32 42 21.864 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  26.72 42 27.264 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  32.12 42 32.664 58 ;
    END
    PORT
      LAYER M7 ;
        RECT  21.32 2.913 21.864 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  26.72 2.913 27.264 8 ;
    END
    PORT
      LAYER M7 ;
        RECT  32.12 2.913 32.664 8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  242.08 117 242.624 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  242.08 67 242.624 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  242.08 17 242.624 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  193.48 117 194.024 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  198.88 117 199.424 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  204.28 117 204.824 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  193.48 67 194.024 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  198.88 67 199.424 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  204.28 67 204.824 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  193.48 17 194.024 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  198.88 17 199.424 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  204.28 17 204.824 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  144.88 117 145.424 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  150.28 117 150.824 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  155.68 117 156.224 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  144.88 67 145.424 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  150.28 67 150.824 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  155.68 67 156.224 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  144.88 17 145.424 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  150.28 17 150.824 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  155.68 17 156.224 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  96.28 117 96.824 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  101.68 117 102.224 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  107.08 117 107.624 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  96.28 67 96.824 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  101.68 67 102.224 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  107.08 67 107.624 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  96.28 17 96.824 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  101.68 17 102.224 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  107.08 17 107.624 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  42.28 117 42.824 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  47.68 117 48.224 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  53.08 117 53.624 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  42.28 67 42.824 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  47.68 67 48.224 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  53.08 67 53.624 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  42.28 17 42.824 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  47.68 17 48.224 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  53.08 17 53.624 33 ;
    END
    PORT
      LAYER M7 ;
        RECT  4.48 117 5.024 133 ;
    END
    PORT
      LAYER M7 ;
        RECT  4.48 67 5.024 83 ;
    END
    PORT
      LAYER M7 ;
        RECT  4.48 17 5.024 33 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER LVTP ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER RVTN ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER RVTP ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER SLVTN ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER SLVTP ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M1 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M2 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M3 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M4 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M5 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M6 ;
     RECT  0 2.059 247.137 166.099 ;
    LAYER M7 ;
     RECT  0 2.059 247.137 166.099 ;
  END
END llc_tag
END LIBRARY
