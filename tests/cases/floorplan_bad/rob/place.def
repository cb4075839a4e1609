VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 262464 347520 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 4860 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice_0 rob_slice + FIRM ( 0 23760 ) N ;
    - u_slice_1 rob_slice + FIRM ( 0 77220 ) FS ;
    - u_slice_2 rob_slice + FIRM ( 131232 23760 ) N ;
    - u_slice_3 rob_slice + FIRM ( 131232 77220 ) N ;
    - u_slice_4 rob_slice + FIRM ( 0 130680 ) N ;
    - u_slice_5 rob_slice + FIRM ( 0 184140 ) FS ;
    - u_slice_6 rob_slice + FIRM ( 0 237600 ) N ;
    - u_slice_7 rob_slice + FIRM ( 0 294060 ) FS ;
END COMPONENTS
PINS 3 ;
    - alloc_valid + NET alloc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20028 42 ) N ;
    - cmp_valid[0] + NET cmp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30012 42 ) N ;
    - lsf_record[0] + NET lsf_record[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 200012 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
