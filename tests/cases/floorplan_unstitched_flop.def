# The planned macros with one register off the chains: u_registers/late_swap_reg has its scan
# enable and scan data on a tie cell, next to a spare flop whose inputs are all tied low.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN renderer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1872480 1258740 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 3859 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 389340 N DO 3859 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 10080 1243620 FS DO 3859 BY 1 STEP 480 0 ;

COMPONENTS 16 ;
  - u_color_mapper/u_lattice0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 1128620 ) N ;
  - u_color_mapper/u_lattice1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 446720 1128620 ) N ;
  - u_color_mapper/u_lattice2/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1009120 1128620 ) N ;
  - u_color_mapper/u_lattice3/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1445760 1128620 ) N ;
  - u_color_mapper/u_lattice4/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
  - u_color_mapper/u_lattice5/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 446720 11340 ) FS ;
  - u_color_mapper/u_lattice6/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1009120 11340 ) FS ;
  - u_color_mapper/u_lattice7/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1445760 11340 ) FS ;
  - u_compositor/u_glyph0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 679370 ) N ;
  - u_compositor/u_glyph1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 460590 ) FS ;
  - u_pixel_input/s0_valid_reg sg13g2_sdfrbpq_2 + PLACED ( 800160 389340 ) N ;
  - u_registers/late_swap_reg sg13g2_sdfrbpq_2 + PLACED ( 900000 389340 ) N ;
  - u_registers/tie_low sg13g2_tielo + PLACED ( 920160 389340 ) N ;
  - spare_c01_sdfrbpq_2_1 sg13g2_sdfrbpq_2 + PLACED ( 1000320 389340 ) N ;
  - spare_c01_tielo_1 sg13g2_tielo + PLACED ( 1020000 389340 ) N ;
  - u_pixel_input/s0_data_reg sg13g2_sdfrbpq_2 + PLACED ( 1100160 389340 ) N ;
END COMPONENTS

PINS 3 ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 940000 360 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 941920 360 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 943840 360 ) N ;
END PINS

NETS 6 ;
  - scan_en ( PIN scan_en ) ( u_pixel_input/s0_valid_reg SCE ) ( u_pixel_input/s0_data_reg SCE ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_pixel_input/s0_valid_reg SCD ) ;
  - chain_0 ( u_pixel_input/s0_valid_reg Q ) ( u_pixel_input/s0_data_reg SCD ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_pixel_input/s0_data_reg Q ) ;
  - registers_low ( u_registers/tie_low L_LO ) ( u_registers/late_swap_reg SCE ) ( u_registers/late_swap_reg SCD ) ;
  - spare_c01_tie_1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_sdfrbpq_2_1 CLK ) ( spare_c01_sdfrbpq_2_1 D )
    ( spare_c01_sdfrbpq_2_1 RESET_B ) ( spare_c01_sdfrbpq_2_1 SCD ) ( spare_c01_sdfrbpq_2_1 SCE ) ;
END NETS

END DESIGN
