VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_pcl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1230000 200880 ) ;
COMPONENTS 9 ;
    - u_engine_0 pcl_engine + FIXED ( 40014 114480 ) N ;
    - u_engine_1 pcl_engine + FIXED ( 329994 114480 ) N ;
    - u_engine_2 pcl_engine + FIXED ( 626994 114480 ) N ;
    - u_engine_3 pcl_engine + FIXED ( 916974 114480 ) N ;
    - u_engine_4 pcl_engine + FIXED ( 40014 0 ) FS ;
    - u_engine_5 pcl_engine + FIXED ( 329994 0 ) FS ;
    - u_engine_6 pcl_engine + FIXED ( 626994 0 ) FS ;
    - u_engine_7 pcl_engine + FIXED ( 916974 0 ) FS ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 326000 150000 ) N ;
END COMPONENTS
END DESIGN
