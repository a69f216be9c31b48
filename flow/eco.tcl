source flow/back_setup.tcl

set eco_dir [setting ECO_DIR $flow_dir/eco]
file mkdir $eco_dir

read_db [setting ECO_START $flow_dir/final.odb]
read_corners {slow fast}
source $cells_dir/dont_use.tcl
read_flow_constraints
set_wire_parasitics
set block [ord::get_db_block]

# SNAPSHOT
remove_fillers
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# GLOBAL ROUTE
# The saved guides no longer match every pin once antenna diodes and fill are in, and the repair
# builds its buffer trees from them. They are dropped and the placed netlist is routed globally
# afresh, with the layers and adjustments of the routing stage, which also gives the incremental
# router its starting state.
foreach net [$block getNets] { $net clearGuides }
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100

# PARASITICS
# Sign-off's own extraction when it exists, else the hand-off views'. Extraction is never run
# in this session, because it would drop the router's patches from the database. Nets that the
# repair changes fall back to the placement estimate, which is read first.
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef ""
  foreach candidate [list build/signoff/renderer/parasitics/$corner.spef build/views/renderer_$corner.spef] {
    if {[file exists $candidate]} { set spef $candidate; break }
  }
  set spef [setting SPEF_[string toupper $corner] $spef]
  if {$spef eq ""} { error "eco: no SPEF for the $corner corner; run the views first" }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_stage

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0.03]

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so legalization moves only what the repair added or resized.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst isPlaced]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added in all, $rerouted nets to route again"

# ROUTE
# A router that can't clear a marker around the new cells within 20 iterations gets the
# marked nets' wires removed and routes them again from their guides.
proc marked_nets {report} {
  set nets [dict create]
  if {![file exists $report]} { return {} }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
    }
  }
  close $handle
  return [dict keys $nets]
}

global_route -end_incremental
set drc_report $eco_dir/eco_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates
  set nets [marked_nets $drc_report]
  if {![llength $nets]} break
  puts "eco: round $round left markers on [llength $nets] nets, routing them again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
if {[check_antennas]} {
  detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates
}
set markers [llength [marked_nets $drc_report]]
puts "eco: nets with router markers after the last round: $markers"

# FILL AND FINAL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
report_stage
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
exec klayout -zz -r flow/stream.py -rd def_file=$eco_dir/final.def -rd gds_file=$eco_dir/final.gds >@ stdout 2>@ stderr
