source flow/back_setup.tcl

set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

read_db $flow_dir/final.odb
read_corners {slow}
set ::clock_tree_built 1
read_sdc $sdc_file

# NETLIST, ABSTRACT AND CONSTRAINTS
write_verilog $views_dir/renderer.v
write_abstract_lef -bloat_occupied_layers $views_dir/renderer.lef
write_sdc -no_timestamp $views_dir/renderer.sdc
