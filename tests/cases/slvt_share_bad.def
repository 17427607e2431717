VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aurillac_vpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 10 ;
    - u_logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - u_logic_2 INVx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - u_logic_3 INVx2_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - u_logic_4 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_logic_5 AO21x1_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - u_logic_6 BUFx2_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2000 1080 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 5108 1080 ) N ;
END COMPONENTS
END DESIGN
