# Rows floorplan that breaks the plan: L5 turned N, G1 off the column under G0, the capture flop
# of L0's A_DOUT[0] 300 um from its pin, a plain flop in the halo of L0, out_valid on the west
# edge, clk on TopMetal2 and no routing-layer setting.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN renderer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1872480 1258740 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 3859 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 10080 1243620 FS DO 3859 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
  - u_color_mapper/u_lattice0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 1128620 ) N ;
  - u_color_mapper/u_lattice1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 446720 1128620 ) N ;
  - u_color_mapper/u_lattice2/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1009120 1128620 ) N ;
  - u_color_mapper/u_lattice3/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1445760 1128620 ) N ;
  - u_color_mapper/u_lattice4/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
  - u_color_mapper/u_lattice5/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 446720 11340 ) N ;
  - u_color_mapper/u_lattice6/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1009120 11340 ) FS ;
  - u_color_mapper/u_lattice7/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1445760 11340 ) FS ;
  - u_compositor/u_glyph0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 679370 ) N ;
  - u_compositor/u_glyph1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40080 460590 ) FS ;
  - u_pixel_input/s0_valid_reg sg13g2_dfrbpq_2 + PLACED ( 200160 1116840 ) FS ;
  - u_color_mapper/s6_corner_0_reg sg13g2_sdfrbpq_2 + PLACED ( 300000 800000 ) N ;
END COMPONENTS

PINS 3 ;
  - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 900000 ) N ;
  - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 850000 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 936240 1257740 ) N ;
END PINS

NETS 4 ;
  - in_valid ( PIN in_valid ) ( u_pixel_input/s0_valid_reg D ) ;
  - out_valid ( PIN out_valid ) ( u_pixel_input/s0_valid_reg Q ) ;
  - clk ( PIN clk ) ( u_pixel_input/s0_valid_reg CLK ) ( u_color_mapper/s6_corner_0_reg CLK ) ;
  - read0 ( u_color_mapper/u_lattice0/u_macro A_DOUT[0] ) ( u_color_mapper/s6_corner_0_reg D ) ;
END NETS

END DESIGN
