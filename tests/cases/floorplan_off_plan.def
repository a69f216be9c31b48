# Floorplan that breaks the plan: L3 turned S, G0 off the grid, channel B at 60 um, a plain flop
# in the halo of L0, out_valid on the west edge, clk on TopMetal2 and no routing-layer setting.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN renderer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1897440 1273860 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 3910 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 10080 1258740 FS DO 3910 BY 1 STEP 480 0 ;

COMPONENTS 11 ;
  - u_color_mapper/u_lattice0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 842400 1143740 ) N ;
  - u_color_mapper/u_lattice1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1298880 1143740 ) N ;
  - u_color_mapper/u_lattice2/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 842400 944960 ) FS ;
  - u_color_mapper/u_lattice3/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1298880 944960 ) S ;
  - u_color_mapper/u_lattice4/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 842400 190120 ) N ;
  - u_color_mapper/u_lattice5/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1298880 190120 ) N ;
  - u_color_mapper/u_lattice6/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 842400 11340 ) FS ;
  - u_color_mapper/u_lattice7/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1298880 11340 ) FS ;
  - u_compositor/u_glyph0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 385442 210120 ) N ;
  - u_compositor/u_glyph1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 385440 11340 ) FS ;
  - u_pixel_input/s0_valid_reg sg13g2_dfrbpq_2 + PLACED ( 830400 1258740 ) FS ;
END COMPONENTS

PINS 3 ;
  - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 654780 ) N ;
  - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 614880 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 800640 1272860 ) N ;
END PINS

NETS 3 ;
  - in_valid ( PIN in_valid ) ( u_pixel_input/s0_valid_reg D ) ;
  - out_valid ( PIN out_valid ) ( u_pixel_input/s0_valid_reg Q ) ;
  - clk ( PIN clk ) ( u_pixel_input/s0_valid_reg CLK ) ;
END NETS

END DESIGN
