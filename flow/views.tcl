source flow/back_setup.tcl

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
set corner [setting CORNER slow]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

read_db $flow_dir/final.odb
read_corners [list $corner]

# CONSTRAINTS
# The model is written without the SDC's driving cells, which would otherwise be counted into
# every arc from an input.
set ::clock_tree_built 1
set handle [open $sdc_file]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] {}]
close $handle
set model_sdc $views_dir/renderer_model.sdc
set handle [open $model_sdc w]
puts $handle $constraints
close $handle

# PARASITICS
# The kit's pattern rules serve every corner. Its min and max rule files, derived from Magic's
# tables, gave coupling capacitances of tenths of a picofarad between neighbouring wires.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views_dir/renderer_$corner.spef
read_spef $views_dir/renderer_$corner.spef

# TIMING MODEL
read_sdc $model_sdc
write_timing_model -library_name renderer_$corner -cell_name renderer $views_dir/renderer_$corner.lib
