# one flop and an SRAM on the clock pin and one flop behind eight delay cells, so insertion and skew
# exceed their limits, and the flop on the pin drives the late flop and the SRAM's data without hold delay
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 250000 ) ;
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
COMPONENTS 11 ;
    - near sg13g2_dfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - far sg13g2_dfrbpq_1 + PLACED ( 70080 81900 ) FS ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 20160 17640 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 25920 17640 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 31680 17640 ) N ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 37440 17640 ) N ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 43200 17640 ) N ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 48960 17640 ) N ;
    - delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 54720 17640 ) N ;
    - delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 60480 17640 ) N ;
    - memory RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 40000 110000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 50000 2000 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( near CLK ) ( memory A_CLK ) ( delay_0 A ) + USE SIGNAL ;
    - early ( near Q ) ( far D ) ( memory A_DIN[0] ) + USE SIGNAL ;
    - read ( memory A_DOUT[0] ) ( near D ) + USE SIGNAL ;
    - tap_0 ( delay_0 X ) ( delay_1 A ) + USE SIGNAL ;
    - tap_1 ( delay_1 X ) ( delay_2 A ) + USE SIGNAL ;
    - tap_2 ( delay_2 X ) ( delay_3 A ) + USE SIGNAL ;
    - tap_3 ( delay_3 X ) ( delay_4 A ) + USE SIGNAL ;
    - tap_4 ( delay_4 X ) ( delay_5 A ) + USE SIGNAL ;
    - tap_5 ( delay_5 X ) ( delay_6 A ) + USE SIGNAL ;
    - tap_6 ( delay_6 X ) ( delay_7 A ) + USE SIGNAL ;
    - tap_7 ( delay_7 X ) ( far CLK ) + USE SIGNAL ;
END NETS
END DESIGN
