VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raster_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - stage_valid\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 4800 0 ) N ;
    - stage_valid\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 14400 0 ) N ;
    - load_0 sg13g2_inv_1 + PLACED ( 24000 3780 ) FS ;
    - u_reset.meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 18900 ) N ;
    - row_valid + NET row_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 48000 10000 ) N ;
    - dose_valid + NET dose_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -150 -150 ) ( 150 150 )
        + PLACED ( 48000 20000 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 20000 37800 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 48000 30000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( stage_valid\[1\]$_DFF_P_ CLK ) ( stage_valid\[2\]$_DFF_P_ CLK ) ( u_reset.meta$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - row_valid ( PIN row_valid ) ( stage_valid\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - valid1 ( stage_valid\[1\]$_DFF_P_ Q ) ( stage_valid\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - valid2 ( stage_valid\[2\]$_DFF_P_ Q ) ( load_0 A ) + USE SIGNAL ;
    - dose_valid ( PIN dose_valid ) ( load_0 Y ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_reset.meta$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_reset.meta ( u_reset.meta$_DFF_PN0_ Q ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
END NETS
END DESIGN
