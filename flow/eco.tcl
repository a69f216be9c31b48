source flow/back_setup.tcl
source flow/eco_procs.tcl
source flow/clock_procs.tcl

set eco_dir [setting ECO_DIR $flow_dir/eco]
file mkdir $eco_dir

# ROUND
# Round 1 starts from the routed database with its SRAM clocks tapped again (flow/sram_lead.tcl)
# and each later round from the one before it, each with that database's own extraction.
set round [setting ECO_ROUND 1]
set rounds [setting ECO_ROUNDS 3]
set start [expr {$round == 1 ? "sram_lead" : "eco_[expr {$round - 1}]"}]
read_db $flow_dir/$start.odb
read_corners {slow fast}
source $cells_dir/dont_use.tcl
read_flow_constraints
set_wire_parasitics
set block [ord::get_db_block]

# SNAPSHOT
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

# A net is routed again only when its pins changed or one of its cells moved, turned or changed
# master, so the wires of every other net stay as they are.
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_state $net] }
}

# ROUTING LAYERS
# The routed database keeps the routing stage's guides, so only the nets that the repair touches
# are routed again, globally and then in detail. A fresh global route of every net first (run 9)
# left about 20 router markers that no round of detailed routing cleared.
set_eco_routing_layers

# PARASITICS
# The start database's own extraction, one session a corner (flow/extract.tcl). Extraction is
# never run in this session, because it would drop the router's patches from the database. Nets
# that the repair changes fall back to the placement estimate, which is read first.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${start}_$corner.spef
}
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc report_own_timing {label} {
  puts [format "eco: round %d, %s, setup at slow %+.3f ns, hold at fast %+.3f ns" $::round $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}
report_own_timing "$start.odb on its own extraction"

# CLOCK PINS
# The ECO adds no buffer to a clock net. The resizer's repairs below skip every net that the
# timer finds in the clock network, from the clock ports to the register and SRAM clock pins.
# A register clock pin over 0.15 ns at slow on this round's start extraction stops the round,
# so that the clock stage that built its net is mended instead.
check_clock_slews eco 0.15

# TARGETS
# Timed on its own extraction, which has read as sign-off does since run 20, a database passes at
# +0.05 ns of setup at slow and +0.03 ns of hold at fast, on top of the SDC's uncertainty and
# derates. The repair aims at +0.12 ns of setup and +0.05 ns of hold, so that the touched nets,
# which it times on estimates, can lose some of it in routing. Paths that start at scan_en or
# test_mode are left out of the targets, because sign-off holds both by case analysis in each mode
# and so times none of them. The repair still sees them.
set_false_path -from [get_ports {scan_en test_mode}]
report_own_timing "$start.odb on its own extraction, paths from the test controls left out"
set setup_target 0.05
set hold_target 0.03
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack [sta::worst_slack -corner fast -min]
if {$round > 1 && $setup_slack >= $setup_target && $hold_slack >= $hold_target} {
  puts "eco: $start.odb meets both targets and becomes eco.odb"
  exit
}

# SHORTFALL
# After the last round the stage fails, naming the worst path and its longest stage.
proc report_shortfall {label corner path_delay slack target} {
  report_checks -path_delay $path_delay -corner $corner -fields {slew cap fanout} -digits 3
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
  set longest 0
  set longest_pin ""
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne "" && $arrival - $previous > $longest} {
      set longest [expr {$arrival - $previous}]
      set longest_pin [get_property $point pin]
    }
    set previous $arrival
  }
  set stage "none"
  if {$longest_pin ne ""} {
    set stage [get_full_name $longest_pin]
    set instance [get_cells -quiet -of_objects $longest_pin]
    if {$instance ne ""} { append stage " ([get_property $instance ref_name])" }
  }
  puts [format "eco: %s at %s %+.3f ns, %.3f ns short of %+.3f ns, from %s to %s, longest stage %.3f ns to %s" \
    $label $corner $slack [expr {$target - $slack}] $target \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $longest $stage]
}
if {$round > $rounds} {
  if {$setup_slack < $setup_target} { report_shortfall setup slow max $setup_slack $setup_target }
  if {$hold_slack < $hold_target} { report_shortfall hold fast min $hold_slack $hold_target }
  error "eco: $start.odb misses its target after $rounds rounds"
}

# HOLD ON THE EXTRACTION
# Endpoints under the hold target on this round's start extraction, with the setup slack at the
# same pin. The resizer later times a changed net on its placement estimate, which read L6's
# A_DIN[3] 0.07 ns better than its extraction in run 37, so it left that pin in every round.
# Path objects do not outlive the next timing query, so the pins are read off first.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
    -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $pin] eq ""} continue
  lappend hold_ends [get_full_name $pin] [get_property $path slack]
}
proc pin_slack {name corner path_delay} {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $path_delay -corner $corner] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}
set extracted_hold {}
foreach {name slack} $hold_ends {
  lappend extracted_hold [list $name $slack [pin_slack $name slow max]]
}
puts "eco: [llength $extracted_hold] endpoints under the hold target on the start extraction"
unset_path_exceptions -from [get_ports {scan_en test_mode}]

# SPARE CELLS
# Spare gates and tie cells come dont_touch. Spare flops do not, since a dont_touch flop stops the
# tree builder, so this session holds them, and every net that joins spare cells only, and locks
# every spare against legalization and diode placement. All of it is released before writing.
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lappend spares [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set spare_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set spare_only 1
  foreach iterm $iterms {
    if {![string match spare_* [[$iterm getInst] getName]]} { set spare_only 0; break }
  }
  if {!$spare_only} continue
  $net setDoNotTouch 1
  lappend spare_nets $net
}
puts "eco: [llength $spares] spare cells and [llength $spare_nets] nets of spares only held"

# REPAIR
# Slew, capacitance and fanout first, then setup with every move the resizer has, then the
# electrical limits again for the buffers that setup repair added, then hold. Slew and
# capacitance keep a 20% margin. Hold repair keeps the setup margin, or it spends setup slack
# down to zero.
# A later round widens the setup margin by what the round before promised on its estimates
# above this round's start extraction (run 38: +0.121 ns promised, +0.076 ns extracted), and
# does not rebuffer, since rebuffering then stopped with RSZ-0074 on a net that the round before
# had routed, whose global route reached one of its two pins.
set setup_margin 0.12
set buffering {}
set previous_estimate $flow_dir/eco_[expr {$round - 1}].txt
if {$round > 1} {
  set channel [open $previous_estimate]
  set promised [lindex [read $channel] 1]
  close $channel
  set setup_margin [expr {$setup_margin + max(0.0, $promised - $setup_slack)}]
  set buffering -skip_buffering
}
puts [format "eco: round %d, setup margin %.3f ns%s" $round $setup_margin \
  [expr {$round > 1 ? ", no rebuffering" : ""}]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$buffering

# repair_timing switches the changed nets to global-route estimates, and in run 18's second round
# repair_design then stopped with RSZ-0074, finding no tree in the global routes of a net that
# the first round had routed. The changed nets go back to placement estimates here.
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 20

# Each endpoint that misses hold on the start extraction gets sg13g2_buf_2 stages at the pin, one
# at a time, until their delay on estimates covers the pin's shortfall on the extraction. A stage
# is kept only while the pin's setup slack stays above the repair's setup margin.
set delay_buffer sg13g2_buf_2
set delay_stages 0
foreach endpoint $extracted_hold {
  lassign $endpoint name extracted_slack setup_room
  set shortfall [expr {$hold_target + 0.02 - $extracted_slack}]
  set gained 0.0
  for {set stage 0} {$stage < 4 && $gained < $shortfall} {incr stage} {
    set pin [get_pins $name]
    set hold_before [pin_slack $name fast min]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer_name "hold_delay_${round}_$delay_stages"
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer_name -net_name "hold_delay_net_${round}_$delay_stages"
    set step [expr {[pin_slack $name fast min] - $hold_before}]
    set setup_after [pin_slack $name slow max]
    if {$setup_after < $setup_margin || $step <= 0.0} {
      # Taken out by hand, because remove_buffers with a name it cannot match strips every buffer.
      set stub [$iterm getNet]
      set buffer ""
      foreach other [$stub getITerms] {
        if {[$other isOutputSignal]} { set buffer [$other getInst] }
      }
      set feed [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $stub
      puts [format "eco: %s, no delay stage kept (setup %+.3f ns, hold step %+.3f ns)" $name \
        $setup_after $step]
      break
    }
    set gained [expr {$gained + $step}]
    incr delay_stages
  }
  puts [format "eco: %s at %+.3f ns on the extraction (setup %+.3f ns), %.3f ns of delay added" \
    $name $extracted_slack $setup_room $gained]
}
puts "eco: $delay_stages delay stages at endpoints that miss hold on the start extraction"

repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin
report_own_timing "after repair, touched nets on estimates"

# SRAM INPUTS
# A gate in front of an SRAM pin passes on the slew of the net into it, and the macros' input
# limit (0.595 ns at slow) is tighter than the cells'. Every address and control pin whose driver
# is not a buffer gets a sg13g2_buf_4 of its own, placed where the driver stands.
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR\[\d+\]|MEN|WEN|REN)$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} continue
    set buffer [odb::dbInst_create $block $pin_buffer "sram_pin_buffer_${round}_$pin_buffers"]
    set branch [odb::dbNet_create $block "sram_pin_${round}_$pin_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
puts "eco: $pin_buffers SRAM input pins given a buffer of their own"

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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  touch_net $net
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added in all, $rerouted nets to route again"

# ROUTE
set drc_report [route_touched_nets eco $eco_dir/eco_${round}_drc]
check_markers eco $drc_report

# ANTENNAS
# Diode insertion takes the wires off the nets that it repairs, so a routing pass always follows,
# and that pass can leave another net over the ratio (run 18), so the check runs after every pass.
# The stage fails if the check is not clean after three rounds of diodes.
set antenna_rounds 3
set antenna_round 0
while {[set antenna_nets [check_antennas]] > 0} {
  if {$antenna_round == $antenna_rounds} {
    error "eco: $antenna_nets nets over the antenna ratio after $antenna_rounds rounds of diodes"
  }
  incr antenna_round
  puts "eco: antenna round $antenna_round for $antenna_nets nets over the ratio"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  global_connect
  set drc_report $eco_dir/eco_${round}_drc_antenna_$antenna_round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates
  check_markers eco $drc_report
}
puts "eco: antenna check clean after $antenna_round rounds of diodes"

check_open_nets eco

# CHECKPOINT
check_placement
report_own_timing "after routing, touched nets on estimates"
set_false_path -from [get_ports {scan_en test_mode}]
set channel [open $flow_dir/eco_$round.txt w]
puts $channel "setup_estimate [sta::worst_slack -corner slow -max]"
close $channel
unset_path_exceptions -from [get_ports {scan_en test_mode}]
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SPARE CELLS
foreach net $spare_nets {
  $net setDoNotTouch 0
}
foreach spare $spares {
  lassign $spare inst dont_touch status
  $inst setDoNotTouch $dont_touch
  $inst setPlacementStatus $status
}
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

write_db $flow_dir/eco_$round.odb
