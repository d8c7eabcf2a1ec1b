# both SRAMs on the clock pin and the flip-flops behind six buffers, which is less than the
# memory's latency but within the skew limit; the idle SRAM's outputs reach no register
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_tap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 250000 ) ;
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
COMPONENTS 10 ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 70080 25200 ) N ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 70080 28980 ) FS ;
    - clock_0 sg13g2_buf_1 + PLACED ( 20160 17640 ) N ;
    - clock_1 sg13g2_buf_1 + PLACED ( 25920 17640 ) N ;
    - clock_2 sg13g2_buf_1 + PLACED ( 31680 17640 ) N ;
    - clock_3 sg13g2_buf_1 + PLACED ( 37440 17640 ) N ;
    - clock_4 sg13g2_buf_1 + PLACED ( 43200 17640 ) N ;
    - clock_5 sg13g2_buf_1 + PLACED ( 48960 17640 ) N ;
    - memory RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 40000 110000 ) N ;
    - idle RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 500000 110000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 50000 2000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( memory A_CLK ) ( idle A_CLK ) ( clock_0 A ) + USE SIGNAL ;
    - branch_0 ( clock_0 X ) ( clock_1 A ) + USE SIGNAL ;
    - branch_1 ( clock_1 X ) ( clock_2 A ) + USE SIGNAL ;
    - branch_2 ( clock_2 X ) ( clock_3 A ) + USE SIGNAL ;
    - branch_3 ( clock_3 X ) ( clock_4 A ) + USE SIGNAL ;
    - branch_4 ( clock_4 X ) ( clock_5 A ) + USE SIGNAL ;
    - leaves ( clock_5 X ) ( capture CLK ) ( launch CLK ) + USE SIGNAL ;
    - read ( memory A_DOUT[0] ) ( capture D ) + USE SIGNAL ;
    - held ( capture Q ) ( launch D ) + USE SIGNAL ;
    - write ( launch Q ) ( memory A_DIN[0] ) + USE SIGNAL ;
END NETS
END DESIGN
