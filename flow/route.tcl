source flow/back_setup.tcl

read_db $flow_dir/cts.odb
read_corners {slow fast}
source $cells_dir/dont_use.tcl
read_flow_constraints
set_wire_parasitics

# ROUTING LAYERS
# Signals and the tree stay on Metal1 to Metal5. Metal2 and Metal3 carry most pin access, so
# the router is told they hold less, which shortens detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set congestion_report $flow_dir/route_congestion.rpt
if {[catch {global_route -guide_file $flow_dir/route.guide -congestion_iterations 100 \
    -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: global route overflows, see $congestion_report"
  error "route: global route failed: $message"
}

estimate_parasitics -global_routing
report_stage

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_antennas -report_file $flow_dir/route_antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route_drc.rpt \
  -save_guide_updates -verbose 1

set violations 0
if {[file exists $flow_dir/route_drc.rpt]} {
  set report [open $flow_dir/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $report
}
puts "route: $violations violations after detailed route"

# ANTENNAS ON THE ROUTED WIRES
# Detailed routing can lengthen a net past the ratio that global routing saw, so one more round
# of diodes and an incremental route follows when the routed wires still break the rule.
sta::redirect_string_begin
set antenna_nets [check_antennas]
set antenna_report [sta::redirect_string_end]
puts $antenna_report
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $flow_dir/route_drc.rpt -save_guide_updates -verbose 1
  check_antennas -report_file $flow_dir/route_antenna.rpt
}

# SPARE CELLS
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

write_db $flow_dir/route.odb
