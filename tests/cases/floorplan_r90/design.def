VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000640 1360800 ) ;
ROW ROW_0 CoreSite 20160 22680 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 20160 173880 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 20160 325080 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 20160 476280 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 20160 627480 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 20160 778680 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 20160 929880 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 20160 1081080 FS DO 4084 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 20160 1232280 FS DO 4084 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_store.u_chan\[0\].u_bank0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 60480 907200 ) W ;
    - u_store.u_chan\[0\].u_bank1.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 60480 22680 ) FS ;
    - u_compositor.g_palette\[0\].u_palette.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1559520 907200 ) N ;
END COMPONENTS
END DESIGN
