VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 119232 41580 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 2168 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_payload_sram.u_macro fakeregfile_128x64 + FIRM ( 1080 1080 ) N ;
    - u_fault_sram.u_macro fakeregfile_128x64 + FIRM ( 109792 1080 ) N ;
    - u_window.code_r fakeregfile_128x64 + UNPLACED ;
    - u_status.valid_r SDFHx1_ASAP7_75t_L + PLACED ( 50004 20250 ) N ;
    - u_regport.u_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 60012 20250 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60012 41538 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 61020 41538 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 116460 41538 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 40020 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -20000 ) ( 60 20000 ) + FIXED ( 3000 20790 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 288 + SHAPE STRIPE ( 1080 3464 ) ( 118152 3464 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_status.valid_r CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_regport.u_sync.meta CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_status.valid_r SI ) + USE SIGNAL ;
    - link ( u_status.valid_r QN ) ( u_regport.u_sync.meta SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regport.u_sync.meta QN ) + USE SIGNAL ;
END NETS
END DESIGN
