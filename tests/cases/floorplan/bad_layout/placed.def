# Faulty layout for the floorplan check: every fault that expected.txt lists is drawn here
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1100000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 160000 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 1086220 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1585200 500000 N DO 10 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_delay_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10000 898660 ) FS ;
    - u_fft_bank0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 400000 10000 ) FS ;
    - u_fft_bank1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 400000 346970 ) N ;
    - u_chan_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1173360 971220 ) N ;
    - u_reorder_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1173360 10000 ) FS ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 100000 200000 ) N ;
    - chain_second sg13g2_sdfrbpq_1 + PLACED ( 200000 200000 ) N ;
    - in_halo sg13g2_inv_1 + PLACED ( 380000 160000 ) FS ;
    - scan_buffer sg13g2_buf_1 + PLACED ( 300000 200000 ) N ;
    - u_reset_sync.stages\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 800000 1000000 ) N ;
    - u_reset_sync.stages\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 820000 1000000 ) N ;
    - spare_grid0_nand2_0 sg13g2_nand2_1 + PLACED ( 250080 699300 ) N ;
    - spare_grid0_tielo_0 sg13g2_tielo + PLACED ( 260160 699300 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -500000 ) ( 1000 500000 )
        + FIXED ( 300000 550000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 -500000 ) ( 5000 500000 )
        + FIXED ( 340000 550000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 800000 1099800 ) S ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 0 500000 ) E ;
    - tone_valid + NET tone_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 0 400000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 70000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 300000 50000 ) ( 300000 1050000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 300000 ) ( 1590000 300000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 340000 50000 ) ( 340000 1050000 ) ;
END SPECIALNETS
NETS 9 ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_enable ( scan_buffer X ) ( chain_first SCE ) ( chain_second SCE ) ( spare_grid0_nand2_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - second_q ( chain_second Q ) ( in_halo A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) + USE SIGNAL ;
    - tone_valid ( PIN tone_valid ) ( in_halo Y ) + USE SIGNAL ;
    - spare_grid0_low_0 ( spare_grid0_tielo_0 L_LO ) ( spare_grid0_nand2_0 A ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( spare_grid0_nand2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
