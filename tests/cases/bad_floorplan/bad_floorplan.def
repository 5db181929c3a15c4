# ==========================================================================
# bad_floorplan.def - square die, turned bank, stray pins
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sync_refiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10560 7560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10560 11340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10560 15120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10560 18900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10560 22680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10560 26460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10560 30240 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10560 34020 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10560 37800 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10560 41580 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank_array.gen_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 100000 400000 ) FN ;
    - stray_cell sg13g2_nand2_1 + PLACED ( 520000 26460 ) N ;
END COMPONENTS
PINS 2 ;
    - res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 600000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -100 ) ( 100 100 )
        + PLACED ( 999900 500000 ) N ;
END PINS
NETS 2 ;
    - res_tdata[0] ( PIN res_tdata[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
