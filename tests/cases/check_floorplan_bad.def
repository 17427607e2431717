VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aurillac_vpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 293922 76950 ) ;
COMPONENTS 12 ;
    - g_lane\[0\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 30000 2160 ) N ;
    - g_lane\[1\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 38360 2160 ) FN ;
    - g_lane\[2\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 102401 2160 ) N ;
    - g_lane\[3\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 110761 2160 ) N ;
    - g_lane\[4\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 174801 2160 ) N ;
    - g_lane\[5\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 183161 2160 ) FN ;
    - g_lane\[6\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 247202 12160 ) N ;
    - g_lane\[7\].u_stage_ram.u_sram.u_macro fakeregfile_64x64 + FIXED ( 255562 2160 ) FN ;
    - u_index.u_index_low.u_macro fakeregfile_128x64 + FIXED ( 215190 41184 ) N ;
    - u_index.u_index_high.u_macro fakeregfile_128x64 + FIXED ( 70362 41184 ) FN ;
    - u_lane_logic_0 BUFx2_ASAP7_75t_R + PLACED ( 28000 5400 ) N ;
    - u_lane_logic_1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 5400 ) N ;
END COMPONENTS
PINS 5 ;
    - lane_in_data[0] + NET lane_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 270000 0 ) N ;
    - lane_in_data[511] + NET lane_in_data[511] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 150000 76950 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 -200 ) ( 20 0 ) + PLACED ( 40000 76950 ) N ;
    - issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 146000 0 ) N ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( u_lane_logic_1 SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_lane_logic_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
