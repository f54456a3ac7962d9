# Hand-made layout that breaks each rule of the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN touladi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2710000 2710000 ) ;
COMPONENTS 6 ;
    - u_core.u_comb_x.u_template.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1500000 900000 ) E ;
    - u_core.u_comb_x.u_previous.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1500000 1400000 ) N ;
    - u_core.u_engine.sum_0 sg13g2_nand2_1 + PLACED ( 2000000 2000000 ) N ;
    - u_core.u_engine.sum_1 sg13g2_nand2_1 + PLACED ( 800000 800000 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 2390000 1800000 ) W ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 140000 500000 ) FW ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 360480 2000000 ) ( 2348640 2000000 ) ;
END SPECIALNETS
NETS 1 ;
    - clk_core ( u_pad_clk p2c ) ( u_core.u_engine.sum_1 A )
      + ROUTED TopMetal1 ( 2390000 1840000 ) ( 800000 1840000 )
      NEW Metal2 ( 800000 1840000 ) ( 800000 800000 ) ;
END NETS
END DESIGN
