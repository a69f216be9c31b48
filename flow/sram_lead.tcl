source flow/back_setup.tcl

# DATABASE
# The routed database, or with STEP=report the one that this stage wrote, each with its own
# extraction. The report adds hold at fast and changes nothing.
# Each round is a session of its own, the second from the first round's database and extraction:
# in run 33 a second detailed route in the same session crashed in pin access (signal 11) once
# the tree nets carried their spacing rule.
set step [setting STEP retap]
set round [setting SRAM_LEAD_ROUND 1]
set rounds 2
set stage [setting STAGE [expr {$step eq "report" ? "sram_lead" : ($round == 1 ? "route" : "sram_lead_[expr {$round - 1}]")}]]
set output [expr {$round == $rounds ? "sram_lead" : "sram_lead_$round"}]
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
source flow/clock_procs.tcl
suppress_message STA 1010

# TIMING
# The functional mode as sign-off times it, on the extracted parasitics of every net. Nothing is
# timed after a connection changes, and this session runs no resizer command and no parasitics
# estimate. The ECO then starts from the written database with an extraction of its own, so no
# net reaches the resizer changed under its parasitics, where run 11's balance step stopped
# (EST-0104).
set corners [expr {$step eq "report" ? {slow fast} : {slow}}]
read_corners $corners
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
  read_spef -corner $corner $flow_dir/${stage}_$corner.spef
}
set register_mean [mean_register_arrival clk]
puts [format "sram_lead: %s.odb, mean register arrival %.3f ns at slow" $stage $register_mean]
if {$step eq "report"} {
  report_sram_clocks $register_mean $stage.odb 1
  check_clock_slews sram_lead 0.15
  exit
}
report_sram_clocks $register_mean [expr {$round == 1 ? "$stage.odb" : "round $round"}]

# NEW TAPS
# The tree stage picks each branch's tap on placement estimates with 0.5 ps of wire delay per um,
# and in release 1.2 its rounds left L3 and L7 at 0.16 and 0.14 ns, which the routed layout read
# as 0.17 ns, with L6 at 0.51 ns. Here a branch outside the window moves to the ungated tree net
# whose measured arrival puts the macro pin nearest lead_target ahead, and its buffer stays in
# front of the pin. The buffer's delay to the pin is the measured one. The new tap's arrival is
# the measured arrival at that net's pin nearest the buffer, plus the stub model's delay for each
# um of new stub (flow/tree_balance.tcl), which covers the stub's own delay and the load that it
# adds to the net's driver. Nets beyond tap_reach, and weak drivers beyond weak_reach, are left out.
set lead_target 0.4
set lead_window {0.3 0.5}
set tap_reach 400.0

# A stub moves every register under its net, later under the new tap and earlier under the old
# one. Chosen on the lead alone, L3 went onto a net above the tone registers, the latest of the
# tree, and the skew after the ECO read 0.303 ns against release 1.2's 0.277 ns. So each choice
# moves the registers under both nets, and one whose predicted skew exceeds skew_limit is left
# out. The limit leaves 30 ps of the 0.3 ns goal for the model's error (none in run 33's first
# round, 6 ps in run 22), the ECO's diodes and the hand-off extraction.
set skew_limit 0.27

proc nearest_pin {net xy {skip ""}} {
  set best ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} continue
    set pin_xy [center_xy [$iterm getBBox]]
    set distance [expr {(abs([lindex $pin_xy 0] - [lindex $xy 0]) + abs([lindex $pin_xy 1] - [lindex $xy 1])) / 1000.0}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return [list $best $best_distance]
}

# The tree nets from a net up to the clock port.
proc tree_path {net} {
  set name [$net getName]
  if {[info exists ::tree_paths($name)]} { return $::tree_paths($name) }
  set path [list $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      set upstream [$input getNet]
      if {[$input isInputSignal] && $upstream ne "NULL" && [$upstream getSigType] eq "CLOCK"} {
        lappend path {*}[tree_path $upstream]
      }
    }
  }
  set ::tree_paths($name) $path
  return $path
}

proc add_shift {shifts name shift} {
  if {[dict exists $shifts $name]} { set shift [expr {$shift + [dict get $shifts $name]}] }
  dict set shifts $name $shift
  return $shifts
}

# The registers' arrivals under the shifts taken so far, in the order of arrivals.
proc predicted_arrivals {shifts} {
  set moved [dict create]
  dict for {name shift} $shifts {
    if {![dict exists $::below $name]} continue
    foreach index [dict get $::below $name] {
      dict set moved $index [expr {[dict exists $moved $index] ? [dict get $moved $index] + $shift : $shift}]
    }
  }
  set result {}
  set index 0
  foreach arrival $::arrivals {
    if {[dict exists $moved $index]} { set arrival [expr {$arrival + [dict get $moved $index]}] }
    lappend result $arrival
    incr index
  }
  return $result
}

proc predicted_skew {shifts} {
  set sorted [lsort -real [predicted_arrivals $shifts]]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Nets by name, so that the order of a loop over them never follows their handles' addresses.
proc sorted_nets {nets} {
  set named {}
  foreach net $nets { lappend named [list [$net getName] $net] }
  return [lmap entry [lsort -unique -index 0 $named] { lindex $entry 1 }]
}

# ROUNDS
# A round measures the registers and the SRAM clocks, chooses, changes and routes. Run 24's routed
# layout, balanced in one round with the stub model of flow/tree_balance.tcl, read 0.439 ns of
# skew at slow where the model predicted 0.320 ns (from 0.777 ns), so a second round starts from
# the first round's own extraction and corrects what the model missed.
if {$round > 1} {
  puts [format "sram_lead: round %d, mean register arrival %.3f ns at slow" $round $register_mean]
}

# REGISTERS UNDER EACH TREE NET
set arrivals {}
set below [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] name] eq $sram_master} continue
  foreach name [tree_path [[sta::sta_to_db_pin $pin] getNet]] {
    dict lappend below $name [llength $arrivals]
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set shifts [dict create]
set skew [predicted_skew $shifts]
puts [format "sram_lead: round %d, %d registers, skew %.3f ns at slow" $round [llength $arrivals] $skew]

# BRANCH BUFFER SIZES
# A branch can also stay on its tap with another size of buffer, no wider than its own, so that it
# keeps its place. Each size is tried with replace_cell, which keeps every connection and so the
# extracted parasitics, and measured at the macro pin and at the tap net's nearest other pin. The
# buffer's own size is put back before anything changes.
set buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc iterm_arrival {iterm} {
  return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

source flow/tree_balance.tcl
set skew $balance_skew
set register_mean [expr {[tcl::mathop::+ {*}$current] / [llength $current]}]

# CHOICES
# Every choice is made on the measured database before any tap changes, with the register
# branches' predicted shifts. The options of a branch
# are tried in order of their predicted lead's distance from lead_target, and the first whose
# predicted skew stays within the limit is taken. A net takes at most the fanout of 8, counting
# the branches that earlier choices gave it.
set candidates [ungated_tree_nets $block clk]
set added $added_loads

# A tap on a leaf slows its registers' clock edges. The stub's slew at them is taken as twice its
# delay, and a tap that would put a register clock pin over slew_limit is left out.
set slew_limit 0.15
proc tap_register_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $::register_loads [$net getName]]} break
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
  }
  return $worst
}
set moves {}
foreach branch [sram_branches $block] {
  lassign $branch sram buffer
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set arrival [expr {[pin_arrival $sram/A_CLK] + [net_shift [$old_net getName]]}]
  set lead [expr {$register_mean - $arrival}]
  if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} continue

  set branch_delay [expr {[pin_arrival $sram/A_CLK] - [pin_arrival [$buffer getName]/A]}]
  set buffer_xy [center_xy [$buffer getBBox]]
  lassign [nearest_pin $old_net $buffer_xy $input] old_pin old_stub
  set old_pin_arrival [iterm_arrival $old_pin]
  set own_size [[$buffer getMaster] getName]
  set own_width [[$buffer getMaster] getWidth]
  set size_changes [dict create]
  foreach size $buffer_sizes {
    if {[[[ord::get_db] findMaster $size] getWidth] > $own_width} continue
    replace_cell [$buffer getName] $size
    dict set size_changes $size [list [expr {[pin_arrival $sram/A_CLK] - $arrival}] \
      [expr {[iterm_arrival $old_pin] - $old_pin_arrival}]]
  }
  replace_cell [$buffer getName] $own_size

  set options {}
  dict for {size change} $size_changes {
    set predicted [expr {$lead - [lindex $change 0]}]
    lappend options [list [expr {abs($predicted - $lead_target)}] $old_net 0.0 $predicted $size]
  }
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    if {$net eq $old_net} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict exists $added [$net getName]]} { incr loads [dict get $added [$net getName]] }
    if {$loads >= 8} continue
    lassign [nearest_pin $net $buffer_xy] pin distance
    if {$distance > $tap_reach} continue
    set coefficient [stub_coefficient $net]
    if {$coefficient > 0.0002 && $distance > $weak_reach} continue
    if {[tap_register_slew $net] + 2.0 * $coefficient * $distance > $slew_limit} continue
    set tap_arrival [expr {[iterm_arrival $pin] + [net_shift [$net getName]] + $coefficient * $distance}]
    dict for {size change} $size_changes {
      set predicted [expr {$register_mean - $tap_arrival - $branch_delay - [lindex $change 0]}]
      lappend options [list [expr {abs($predicted - $lead_target)}] $net $distance $predicted $size]
    }
  }

  set limit [expr {max($skew_limit, $skew)}]
  set choice ""
  foreach option [lsort -real -index 0 $options] {
    lassign $option error net distance predicted size
    if {$error >= abs($lead - $lead_target)} break
    if {$net eq $old_net} {
      set trial [add_shift $shifts [$old_net getName] [lindex [dict get $size_changes $size] 1]]
    } else {
      set trial [add_shift $shifts [$old_net getName] [expr {-[stub_coefficient $old_net] * $old_stub}]]
      set trial [add_shift $trial [$net getName] [expr {[stub_coefficient $net] * $distance}]]
    }
    set trial_skew [predicted_skew $trial]
    if {$trial_skew <= $limit} {
      set choice [list $net $distance $predicted $size $trial $trial_skew]
      break
    }
  }
  if {$choice eq ""} {
    puts [format "sram_lead: %s %.3f ns ahead, no tap within %.0f um and no buffer size does better with the skew within %.3f ns" \
      $sram $lead $tap_reach $limit]
    continue
  }
  lassign $choice net distance predicted size shifts skew
  puts [format "sram_lead: %s %.3f ns ahead, %s from %s on %s to %s on %s with %.0f um of new stub, predicted %.3f ns ahead and skew %.3f ns" \
    $sram $lead [$buffer getName] $own_size [$old_net getName] $size [$net getName] $distance $predicted $skew]
  if {$net ne $old_net} { dict incr added [$net getName] }
  lappend moves [list $buffer $old_net $net $size]
}

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# NEW CONNECTIONS
# The incremental global route plans every net whose pins change between its start and end, and
# the detailed router then routes those nets alone.
global_route -start_incremental
set changed {}
foreach move $balance_moves {
  lassign $move inst input old_net net
  $input disconnect
  $input connect $net
  lappend changed $old_net $net
}
foreach entry $balance_sizes {
  lassign $entry inst_name size
  set inst [$block findInst $inst_name]
  replace_cell $inst_name $size
  foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
    set pin_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $pin_net
    lappend changed $pin_net
  }
}
foreach move $moves {
  lassign $move buffer old_net net size
  set input [$buffer findITerm A]
  if {$net ne $old_net} {
    $input disconnect
    $input connect $net
  }
  # A new master's pins are joined again, so that the incremental global route plans both of the
  # buffer's nets, whose connections are otherwise unchanged.
  if {$size ne [[$buffer getMaster] getName]} {
    replace_cell [$buffer getName] $size
    foreach iterm [list $input [$buffer findITerm X]] {
      set pin_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $pin_net
    }
    lappend changed [[$buffer findITerm X] getNet]
  }
  lappend changed $old_net $net
}

# EMPTY BRANCHES
# A tree buffer whose last load moved away goes, with its net, and its input net is routed again.
set removed 0
set emptied 1
while {$emptied} {
  set emptied 0
  foreach net [sorted_nets $changed] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set changed [lsearch -all -inline -exact -not $changed $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend changed $input_net
    incr removed
    set emptied 1
    break
  }
}
puts "sram_lead: $removed tree buffers left without loads removed"

# ROUTE
# Only the tap nets that lost or gained a branch and the nets of a resized buffer are routed again,
# from new guides.
set drc_report $flow_dir/sram_lead_drc.rpt
file delete $drc_report
foreach net [sorted_nets $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
if {$markers} {
  error "sram_lead: the router left $markers markers, see $drc_report"
}
foreach net [sorted_nets $changed] {
  if {[$net getWire] eq "NULL"} { error "sram_lead: [$net getName] has no wire after routing" }
}
puts "sram_lead: round $round, [llength [sorted_nets $changed]] nets routed again"

# The ECO checks the antennas of the whole layout and repairs them, so they are only counted here.
check_antennas
check_placement

# HELD BRANCHES
# After the last round the branch buffers, their relays and the tree buffers that drive their
# taps are dont_touch, so that no later sizing, downsizing or buffering moves a lead that this
# stage set. The tap nets stay free, because the metal-only stage may join a spare flop to one,
# and OpenDB refuses a new connection to a dont_touch net (ODB-0373).
if {$round == $rounds} {
  foreach branch [sram_branches $block] {
    set buffer [lindex $branch 1]
    $buffer setDoNotTouch 1
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $driver setDoNotTouch 1
      if {![string match sram_clock_relay_* [$driver getName]]} continue
      foreach relay_iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$relay_iterm isOutputSignal]} { [$relay_iterm getInst] setDoNotTouch 1 }
      }
    }
  }
}

# SPARE CELLS
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

write_db $flow_dir/$output.odb
