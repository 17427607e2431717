VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aurillac_vpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 10 ;
    - u_logic_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_logic_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_logic_3 INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - u_delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - u_delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - u_delay_3 HB3xp67_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - u_ram fakeregfile_64x64 + FIXED ( 8000 0 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2000 1080 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
END COMPONENTS
END DESIGN
