VERSION 5.8 ;
DESIGN twe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 130000 ) ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_e INVx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
