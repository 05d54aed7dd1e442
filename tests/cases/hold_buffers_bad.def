VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
END COMPONENTS
NETS 3 ;
    - link ( first QN ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - late ( hold2 Y ) ( third SI ) + USE SIGNAL ;
END NETS
END DESIGN
