VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ite_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
- register_0_0 sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
- register_0_1 sg13g2_dfrbp_1 + PLACED ( 13920 0 ) N ;
- fill_0 sg13g2_fill_2 + PLACED ( 30000 0 ) N ;
- register_1_0 sg13g2_dfrbp_1 + PLACED ( 0 3780 ) FS ;
- register_1_1 sg13g2_dfrbp_1 + PLACED ( 13920 3780 ) FS ;
- fill_1 sg13g2_fill_2 + PLACED ( 30000 3780 ) FS ;
- register_2_0 sg13g2_dfrbp_1 + PLACED ( 0 7560 ) N ;
- register_2_1 sg13g2_dfrbp_1 + PLACED ( 13920 7560 ) N ;
- fill_2 sg13g2_fill_2 + PLACED ( 30000 7560 ) N ;
- register_3_0 sg13g2_dfrbp_1 + PLACED ( 0 11340 ) FS ;
- register_3_1 sg13g2_dfrbp_1 + PLACED ( 13920 11340 ) FS ;
- fill_3 sg13g2_fill_2 + PLACED ( 30000 11340 ) FS ;
- register_4_0 sg13g2_dfrbp_1 + PLACED ( 0 15120 ) N ;
- register_4_1 sg13g2_dfrbp_1 + PLACED ( 13920 15120 ) N ;
- fill_4 sg13g2_fill_2 + PLACED ( 30000 15120 ) N ;
- register_5_0 sg13g2_dfrbp_1 + PLACED ( 0 18900 ) FS ;
- register_5_1 sg13g2_dfrbp_1 + PLACED ( 13920 18900 ) FS ;
- fill_5 sg13g2_fill_2 + PLACED ( 30000 18900 ) FS ;
- register_6_0 sg13g2_dfrbp_1 + PLACED ( 0 22680 ) N ;
- register_6_1 sg13g2_dfrbp_1 + PLACED ( 13920 22680 ) N ;
- fill_6 sg13g2_fill_2 + PLACED ( 30000 22680 ) N ;
- register_7_0 sg13g2_dfrbp_1 + PLACED ( 0 26460 ) FS ;
- register_7_1 sg13g2_dfrbp_1 + PLACED ( 13920 26460 ) FS ;
- fill_7 sg13g2_fill_2 + PLACED ( 30000 26460 ) FS ;
- register_8_0 sg13g2_dfrbp_1 + PLACED ( 0 30240 ) N ;
- register_8_1 sg13g2_dfrbp_1 + PLACED ( 13920 30240 ) N ;
- fill_8 sg13g2_fill_2 + PLACED ( 30000 30240 ) N ;
- register_9_0 sg13g2_dfrbp_1 + PLACED ( 0 34020 ) FS ;
- register_9_1 sg13g2_dfrbp_1 + PLACED ( 13920 34020 ) FS ;
- fill_9 sg13g2_fill_2 + PLACED ( 30000 34020 ) FS ;
END COMPONENTS
NETS 1 ;
- chain ( register_0_0 Q ) ( register_0_1 D ) ;
END NETS
END DESIGN
