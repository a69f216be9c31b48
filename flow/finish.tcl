source flow/back_setup.tcl

read_db $flow_dir/eco.odb

# FILL
# Plain fill cells only. The kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# SPARE CELLS
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

# FINAL DATABASE
# Written before any extraction, which would drop the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# GDS AND PICTURE
exec klayout -zz -r flow/stream.py -rd def_file=$flow_dir/final.def -rd gds_file=$flow_dir/final.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/picture.py -rd gds_file=$flow_dir/final.gds -rd png_file=$flow_dir/final.png >@ stdout 2>@ stderr
