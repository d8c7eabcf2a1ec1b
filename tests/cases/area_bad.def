# hold buffers take over a third of the cell area, and the cells fill 6% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core/count_reg sg13g2_dfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - u_core/_101_ sg13g2_nand2_1 + PLACED ( 23520 10080 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10080 13860 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14880 13860 ) FS ;
END COMPONENTS
END DESIGN
