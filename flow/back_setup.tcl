# PATHS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set flow_dir [setting FLOW_DIR build/flow]
set cells_dir [setting CELLS_DIR build/cells]
set sdc_file [setting FUNC_SDC constraints/func.sdc]
set_thread_count [setting THREADS 8]

# CORNERS
# Slow with max RC for setup, fast with min RC for hold. The SRAM's fast view is at -55 C,
# the nearest the kit ships to the cells' -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set corner_libraries [dict create \
  slow [list [setting SLOW_LIBERTY $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
             [setting SRAM_SLOW_LIBERTY $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]] \
  typ  [list [setting TYP_LIBERTY $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
             [setting SRAM_TYP_LIBERTY $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]] \
  fast [list [setting FAST_LIBERTY $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
             [setting SRAM_FAST_LIBERTY $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]]

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $::corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

# CONSTRAINTS
# The flow times the functional SDC with both test controls free, so that the scan enable, the
# reset bypass and the SRAM enable gating are repaired too, shift hold paths included.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}

# WIRE RC
proc set_wire_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# EXTRACTION
# The kit's pattern rules are nominal, and its min and max rule files, derived from Magic's
# tables, gave coupling capacitances of tenths of a picofarad between neighbouring wires. So
# every corner is extracted with the nominal rules, and the slow and fast corners scale every
# capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, as the sign-off extraction
# does. Resistance stays nominal.
proc write_corner_spef {corner spef} {
  set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal_spef [file rootname $spef]_nominal.spef
  write_spef $nominal_spef

  set input [open $nominal_spef]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [format %.4g [expr {$value * $capacitance_scale}]] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file delete $nominal_spef
  if {!$scaled} {
    error "no *C_UNIT line in the SPEF of the $corner corner"
  }
}

# TIMING SUMMARY
proc report_stage {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}
