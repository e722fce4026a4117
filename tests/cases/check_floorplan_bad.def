VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pembroke_sgl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98820 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_meta_staging.u_even.u_macro fakeregfile_64x64 + FIXED ( 20000 20000 ) N ;
    - u_meta_staging.u_odd.u_macro fakeregfile_64x64 + FIXED ( 38360 20000 ) N ;
    - u_walker.rd_len\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 29000 30000 ) N ;
    - u_walker.rd_len\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 70000 70000 ) N ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 70500 70000 ) N ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21000 42 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_walker.rd_len\[0\]$_DFFE_PP_ CLK ) ( u_walker.rd_len\[1\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_walker.rd_len\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - net_1 ( u_walker.rd_len\[0\]$_DFFE_PP_ QN ) ( _000001_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
