# ROUTING LAYERS
# The routing stage's layers and adjustments, so that the touched nets are planned as every other
# net was.
proc set_eco_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# TOUCHED NETS
# The incremental global route plans only the nets whose connections it saw change, and the
# detailed router routes only what it planned. A net whose cell moved or whose wire is removed
# has one pin taken off and put back, so that it is planned again as well. That pin is never on a
# dont_touch cell, whose connections can't change.
proc touch_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
    return
  }
}

# ROUTER MARKERS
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

proc check_markers {label report} {
  set markers [llength [marked_nets $report]]
  if {$markers} {
    error "$label: $markers nets keep router markers, see $report"
  }
}

# ROUTE
# Ends the incremental global route and routes in detail, three passes at most. A router that
# can't clear a marker around the new cells within 20 iterations gets the marked nets' wires
# removed and routes them again from their guides. Returns the last pass's marker report.
proc route_touched_nets {label report_stem} {
  set block [ord::get_db_block]
  global_route -end_incremental
  set previous {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set report ${report_stem}_$pass.rpt
    detailed_route -output_drc $report -droute_end_iter 20 -save_guide_updates
    set nets [lsort [marked_nets $report]]
    if {![llength $nets]} break
    if {$nets eq $previous} {
      error "$label: the router left markers on the same [llength $nets] nets twice, see $report"
    }
    set previous $nets
    puts "$label: routing pass $pass left markers on [llength $nets] nets, routing them again"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  return $report
}

# OPEN NETS
# A net with two pins or more and no wire was left open by the router.
proc check_open_nets {label} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
  }
  if {[llength $open]} {
    error "$label: [llength $open] nets left without wires, e.g. [lrange $open 0 4]"
  }
}
