source flow/back_setup.tcl

# One corner a session, from the routed database, for the ECO stage's timing.
set corner [setting CORNER slow]
read_db $flow_dir/route.odb
read_corners [list $corner]
write_corner_spef $corner $flow_dir/route_$corner.spef
