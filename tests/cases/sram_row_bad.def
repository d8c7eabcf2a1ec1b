# one tap drives two delay-line SRAMs in rows 190 um apart; the flip-flops behind 14 buffers
# capture both within their SRAM tap windows, so only the row check fails
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_row_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 450000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 FS DO 160 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - capture_south sg13g2_dfrbpq_1 + PLACED ( 70080 25200 ) N ;
    - capture_north sg13g2_dfrbpq_1 + PLACED ( 70080 32760 ) N ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 70080 28980 ) FS ;
    - clock_tap sg13g2_buf_4 + PLACED ( 20160 21420 ) FS ;
    - clock_0 sg13g2_buf_1 + PLACED ( 20160 17640 ) N ;
    - clock_1 sg13g2_buf_1 + PLACED ( 25920 17640 ) N ;
    - clock_2 sg13g2_buf_1 + PLACED ( 31680 17640 ) N ;
    - clock_3 sg13g2_buf_1 + PLACED ( 37440 17640 ) N ;
    - clock_4 sg13g2_buf_1 + PLACED ( 43200 17640 ) N ;
    - clock_5 sg13g2_buf_1 + PLACED ( 48960 17640 ) N ;
    - clock_6 sg13g2_buf_1 + PLACED ( 54720 17640 ) N ;
    - clock_7 sg13g2_buf_1 + PLACED ( 60480 17640 ) N ;
    - clock_8 sg13g2_buf_1 + PLACED ( 66240 17640 ) N ;
    - clock_9 sg13g2_buf_1 + PLACED ( 72000 17640 ) N ;
    - clock_10 sg13g2_buf_1 + PLACED ( 77760 17640 ) N ;
    - clock_11 sg13g2_buf_1 + PLACED ( 83520 17640 ) N ;
    - clock_12 sg13g2_buf_1 + PLACED ( 89280 17640 ) N ;
    - clock_13 sg13g2_buf_1 + PLACED ( 95040 17640 ) N ;
    - south RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 40000 110000 ) N ;
    - north RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 40000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 50000 2000 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( clock_tap A ) ( clock_0 A ) + USE SIGNAL ;
    - sram_clock ( clock_tap X ) ( south A_CLK ) ( north A_CLK ) + USE SIGNAL ;
    - branch_0 ( clock_0 X ) ( clock_1 A ) + USE SIGNAL ;
    - branch_1 ( clock_1 X ) ( clock_2 A ) + USE SIGNAL ;
    - branch_2 ( clock_2 X ) ( clock_3 A ) + USE SIGNAL ;
    - branch_3 ( clock_3 X ) ( clock_4 A ) + USE SIGNAL ;
    - branch_4 ( clock_4 X ) ( clock_5 A ) + USE SIGNAL ;
    - branch_5 ( clock_5 X ) ( clock_6 A ) + USE SIGNAL ;
    - branch_6 ( clock_6 X ) ( clock_7 A ) + USE SIGNAL ;
    - branch_7 ( clock_7 X ) ( clock_8 A ) + USE SIGNAL ;
    - branch_8 ( clock_8 X ) ( clock_9 A ) + USE SIGNAL ;
    - branch_9 ( clock_9 X ) ( clock_10 A ) + USE SIGNAL ;
    - branch_10 ( clock_10 X ) ( clock_11 A ) + USE SIGNAL ;
    - branch_11 ( clock_11 X ) ( clock_12 A ) + USE SIGNAL ;
    - branch_12 ( clock_12 X ) ( clock_13 A ) + USE SIGNAL ;
    - leaves ( clock_13 X ) ( capture_south CLK ) ( capture_north CLK ) ( launch CLK ) + USE SIGNAL ;
    - read_south ( south A_DOUT[0] ) ( capture_south D ) + USE SIGNAL ;
    - read_north ( north A_DOUT[0] ) ( capture_north D ) + USE SIGNAL ;
    - held ( capture_south Q ) ( launch D ) + USE SIGNAL ;
    - write ( launch Q ) ( south A_DIN[0] ) ( north A_DIN[0] ) + USE SIGNAL ;
END NETS
END DESIGN
