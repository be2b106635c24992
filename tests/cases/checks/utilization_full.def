VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcl_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 270 ) FS ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 270 ) FS ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 4752 540 ) N ;
    - fill_5 FILLER_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
END COMPONENTS
END DESIGN
