VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_pcl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - inverter_5 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - inverter_8 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - inverter_9 INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
