source flow/back_setup.tcl

# One corner a session, for the ECO stage's timing, from the routed database or an ECO round's.
set stage [setting STAGE route]
set corner [setting CORNER slow]
read_db $flow_dir/$stage.odb
read_corners [list $corner]
write_corner_spef $corner $flow_dir/${stage}_$corner.spef
