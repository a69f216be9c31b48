source flow/back_setup.tcl

read_db $flow_dir/spares.odb
read_corners {slow fast}
source $cells_dir/dont_use.tcl
read_sdc $sdc_file
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
set block [ord::get_db_block]
source flow/clock_procs.tcl

# SCAN CHAINS
source flow/scan.tcl

estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The macros are clocked ahead of the registers, so their pins join the tree only once the
# register tree is built and its arrivals are known.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# CLOCK TREE
# Clusters of 8 sinks keep the leaves within the library's fanout of 8. A buffer every 200 um:
# on Metal4 and Metal5 a 200 um segment adds about 35 fF and 2 ps of wire delay, so a shorter
# spacing only adds buffer stages to the insertion delay. Levels are balanced across the clock
# gates, so a register behind a gate sees as many stages as one on the free tree.
# Left to choose, the builder put sg13g2_buf_16 at every leaf and level: a third of the block's
# power at release 1.2. A leaf drives at most eight flops within 60 um, which sg13g2_buf_4 does
# with a slew under the limit, and sg13g2_buf_8 drives eight leaves 200 um apart. With
# sg13g2_buf_4 at the levels as well, the insertion delay grew by 0.45 ns for no further saving.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffer [setting CTS_LEAF_BUFFER sg13g2_buf_4]
set level_buffer [setting CTS_TREE_BUFFER sg13g2_buf_8]
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer $leaf_buffer -tree_buf $level_buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# FANOUT
# A small tree whose levels are all shorter than the buffer spacing gets no buffer below its
# root, which then drives every leaf buffer. Such a net is split into groups of at most 8 loads
# by position, each behind a buffer of its own at the group's centre.
set fanout_limit 8
set split_buffer [[ord::get_db] findMaster [setting CTS_SPLIT_BUFFER sg13g2_buf_8]]
set split 0
proc split_loads {loads {limit 8}} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap load $loads {
    lassign [$load getAvgXY] ok x y
    list $load $x $y
  }]]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend groups {*}[split_loads [lmap entry $part { lindex $entry 0 }] $limit]
  }
  return $groups
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $fanout_limit} continue
  foreach group [split_loads $loads] {
    set x 0
    set y 0
    foreach load $group {
      lassign [$load getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $split_buffer "clock_split_buffer_$split"]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clock_split_$split"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    incr split
  }
}
puts "cts: $split buffers split clock nets over $fanout_limit loads"

# CLOCK GATES BESIDE THEIR ROOTS
# The builder roots each gated tree at its sinks, wherever the placer left the gate. On run 31's
# layout the S2 gate stood 180 um from its root and drove it with a 0.62 ns slew, and the scalar
# shadow gate 105 um with 0.28 ns. A gate whose root is more than 50 um away moves beside it, so
# that the long wire is on the ungated tree, which is buffered. The root buffer serves as the
# gate's buffer for a tree that spans several regions, so no gate is copied.
set gate_reach 50.0
set gates_moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / 1000.0}]
  if {$distance <= $gate_reach} continue
  $inst setLocation $root_x $root_y
  puts [format "cts: clock gate %s moved %.0f um beside its root %s" [$inst getName] $distance [$root getName]]
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved beside their roots"

# REGISTERS ON LEAVES
# The builder can hang a register on a net that also drives tree buffers, one stage earlier than
# its neighbours (run 31: 54 registers, the earliest at 2.073 ns). Such registers go behind leaf
# buffers of their own on that net, grouped by position within leaf_span.
set leaf_span 150.0
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master] || [[$inst getMaster] isBlock]}]
}
proc load_span {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
proc split_wide {loads} {
  set groups {}
  foreach group [split_loads $loads] {
    if {[llength $group] > 1 && [load_span $group] > $::leaf_span} {
      foreach half [split_loads $group [expr {[llength $group] - 1}]] { lappend groups {*}[split_wide $half] }
    } else {
      lappend groups $group
    }
  }
  return $groups
}
proc group_centre {group} {
  set x 0
  set y 0
  foreach load $group {
    lassign [$load getAvgXY] ok load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
set leaves_added 0
proc hang_group {block master parent group} {
  set name $::leaves_added
  incr ::leaves_added
  set buffer [odb::dbInst_create $block $master "clock_leaf_buffer_$name"]
  lassign [group_centre $group] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "clock_leaf_$name"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  foreach load $group {
    $load disconnect
    $load connect $leaf
  }
}
proc sorted_clock_nets {block} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]]
}
proc net_loads {net} {
  set driver ""
  set registers {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_tree_cell [$iterm getInst]]} {
      incr tree_loads
    } else {
      lappend registers $iterm
    }
  }
  return [list $driver $registers $tree_loads]
}
foreach net [sorted_clock_nets $block] {
  lassign [net_loads $net] driver registers tree_loads
  if {$driver eq "" || ![llength $registers] || $tree_loads == 0} continue
  foreach group [split_wide $registers] {
    hang_group $block $leaf_master $net $group
  }
}
puts "cts: $leaves_added leaf buffers for registers above the leaves"
detailed_placement

# WIDE LEAVES
# A gate's registers can spread over several regions under one leaf (run 31: S1's leaves near the
# pixel ports, 300 um of registers and 0.23 ns of slew after routing, which the routed ECO then
# gave buffers of their own). A leaf whose registers see more than cut_slew at slow on these
# estimates (0.21 ns estimated where routing gave 0.23 ns) is mended by position. Its buffer
# moves to the centre of its registers, or of the first group where they span more than
# leaf_span, and each other group gets a copy of the buffer on the same parent net, so that the
# registers keep their stage count. Where the parent has no room, the groups hang behind new leaf
# buffers on the leaf net instead, one stage later.
# A leaf whose buffer stands more than leaf_reach from the centre of its registers is mended the
# same way, whatever its estimate, because the estimate does not route round the macros (run 38:
# S1 registers in the channel between G1 and G0 on a leaf above G0, 0.203 ns after routing).
set cut_slew 0.13
set leaf_reach 100.0
estimate_parasitics -placement
set leaves_cut 0
foreach net [sorted_clock_nets $block] {
  lassign [net_loads $net] driver registers tree_loads
  if {$driver eq "" || ![llength $registers] || $tree_loads > 0} continue
  set worst 0.0
  foreach load $registers {
    set worst [expr {max($worst, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max])}]
  }
  lassign [group_centre $registers] centre_x centre_y
  lassign [$driver getAvgXY] ok driver_x driver_y
  set reach [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / 1000.0}]
  if {$worst <= $cut_slew && $reach <= $leaf_reach} continue
  set leaf_inst [$driver getInst]
  if {![string match sg13g2_buf* [[$leaf_inst getMaster] getName]]} continue
  set parent [[$leaf_inst findITerm A] getNet]
  set groups [split_wide $registers]
  if {[llength $groups] == 1} {
    lassign [group_centre $registers] x y
    $leaf_inst setLocation $x $y
    set how "its buffer moved to their centre"
  } elseif {[llength [$parent getITerms]] - 1 + [llength $groups] - 1 <= $fanout_limit} {
    lassign [group_centre [lindex $groups 0]] x y
    $leaf_inst setLocation $x $y
    foreach group [lrange $groups 1 end] {
      hang_group $block [$leaf_inst getMaster] $parent $group
    }
    set how "copies of its buffer on [$parent getName]"
  } else {
    foreach group $groups {
      hang_group $block $leaf_master $net $group
    }
    set how "new leaf buffers, one stage later"
  }
  puts [format "cts: leaf %s at %.3f ns of slew, %.0f um from its registers, cut into %d groups over %.0f um, %s" \
    [$net getName] $worst $reach [llength $groups] [load_span $registers] $how]
  incr leaves_cut
}
puts "cts: $leaves_cut wide or far leaves mended, $leaves_added leaf buffers added in all"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT POSITION
set core [$block getCoreArea]
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set root [$iterm getInst]
    set xy [$root getLocation]
    puts [format "cts: %s root %s at (%.1f, %.1f) um, core centre (%.1f, %.1f) um" $port [$root getName] \
      [expr {[lindex $xy 0] / 1000.0}] [expr {[lindex $xy 1] / 1000.0}] \
      [expr {([$core xMin] + [$core xMax]) / 2000.0}] [expr {([$core yMin] + [$core yMax]) / 2000.0}]]
  }
}

# SRAM CLOCK BRANCHES
# Each macro gets a buffer of its own, fed from the ungated tree net whose arrival puts the
# macro pin sram_lead ahead of the mean register arrival at the slow corner. The buffer and wire
# delay of each branch starts as an estimate and is then measured, and up to three rounds pick
# the tap again until every macro lands in the window.
set sram_lead 0.4
set lead_window {0.3 0.5}
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set wire_delay 0.0005






# The tap whose predicted macro arrival is nearest the target, nearer taps winning ties. Taps
# beyond tap_reach are left out: a long branch wire loads a register net of the tree, delays its
# registers and makes the prediction miss.
set tap_reach 400.0

proc pick_tap {candidates pin_xy target branch_delay} {
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net driver
    set distance [tap_distance $driver $pin_xy]
    if {$distance > $::tap_reach} continue
    set predicted [expr {[tap_arrival $driver] + $branch_delay + $::wire_delay * $distance}]
    set error [expr {abs($predicted - $target) + 0.0002 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
  }
  return $best
}

proc sram_arrival {sram} {
  return [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
}

set register_mean [mean_register_arrival clk]
set candidates [ungated_tree_nets $block clk]
set branches {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry pin old_net
  set sram [$pin getInst]
  set pin_xy [center_xy [$pin getBBox]]
  set macro_box [$sram getBBox]
  set below [expr {[lindex $pin_xy 1] < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set buffer_y [expr {$below ? [$macro_box yMin] - 25000 : [$macro_box yMax] + 25000}]

  set buffer [odb::dbInst_create $block $branch_buffer "sram_clock_buffer_$index"]
  $buffer setLocation [lindex $pin_xy 0] $buffer_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  $pin connect $branch
  set tap [pick_tap $candidates $pin_xy [expr {$register_mean - $sram_lead}] 0.15]
  if {$tap eq ""} { error "cts: no tree net can take the clock branch of [$sram getName]" }
  [$buffer findITerm A] connect [lindex $tap 0]
  lappend branches [list $sram $buffer $pin_xy [lindex $tap 1]]
  incr index
}

for {set round 1} {$round <= 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_register_arrival clk]
  set placed {}
  set settled 1
  foreach branch $branches {
    lassign $branch sram buffer pin_xy driver
    set lead [expr {$register_mean - [sram_arrival $sram]}]
    puts [format "cts: round %d, %s clock %.3f ns ahead of the mean register arrival %.3f ns" \
      $round [$sram getName] $lead $register_mean]
    if {($lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]) || $round == 4} {
      lappend placed $branch
      continue
    }
    set settled 0
    set branch_delay [expr {[sram_arrival $sram] - [tap_arrival $driver] - $wire_delay * [tap_distance $driver $pin_xy]}]
    set input [$buffer findITerm A]
    $input disconnect
    set tap [pick_tap [ungated_tree_nets $block clk] $pin_xy [expr {$register_mean - $sram_lead}] $branch_delay]
    $input connect [lindex $tap 0]
    lappend placed [list $sram $buffer $pin_xy [lindex $tap 1]]
  }
  set branches $placed
  if {$settled || $round == 4} break
}

# FAR TAPS
# At the south edge the free tree is at its latest, and for L4 and L6 no ungated net within
# tap_reach is early enough (release 1.3: L4 0.003 ns ahead after four attempts). A branch still
# late after the rounds takes a relay buffer beside a tap up to relay_reach away, which drives the
# long wire to the branch buffer, so that the wire loads no register net. The relay's delay starts
# as an estimate, and three rounds measure it and pick the tap again.
set relay_reach 1000.0
set relay_delay 0.15
set relays {}
set index 0
foreach branch $branches {
  lassign $branch sram buffer pin_xy driver
  set lead [expr {$register_mean - [sram_arrival $sram]}]
  if {$lead >= [lindex $lead_window 0]} continue
  set branch_delay [expr {[sram_arrival $sram] - [tap_arrival $driver] - $wire_delay * [tap_distance $driver $pin_xy]}]
  set tap_reach $relay_reach
  set tap [pick_tap [ungated_tree_nets $block clk] $pin_xy [expr {$register_mean - $sram_lead}] [expr {$branch_delay + $relay_delay}]]
  set tap_reach 400.0
  set relay [odb::dbInst_create $block $branch_buffer "sram_clock_relay_$index"]
  set relay_net [odb::dbNet_create $block "sram_clock_relay_net_$index"]
  $relay_net setSigType CLOCK
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $relay_net
  [$relay findITerm X] connect $relay_net
  [$relay findITerm A] connect [lindex $tap 0]
  $relay setLocation {*}[center_xy [[lindex $tap 1] getBBox]]
  $relay setPlacementStatus PLACED
  puts [format "cts: %s %.3f ns ahead, relay %s on %s, %.0f um from the macro pin" [$sram getName] $lead \
    [$relay getName] [[lindex $tap 0] getName] [tap_distance [lindex $tap 1] $pin_xy]]
  lappend relays [list $sram $relay $pin_xy [lindex $tap 1]]
  incr index
}
for {set round 1} {$round <= 3 && [llength $relays]} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_register_arrival clk]
  set placed {}
  foreach entry $relays {
    lassign $entry sram relay pin_xy driver
    set lead [expr {$register_mean - [sram_arrival $sram]}]
    puts [format "cts: far tap round %d, %s clock %.3f ns ahead of the mean register arrival %.3f ns" \
      $round [$sram getName] $lead $register_mean]
    if {($lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]) || $round == 3} {
      lappend placed $entry
      continue
    }
    set branch_delay [expr {[sram_arrival $sram] - [tap_arrival $driver] - $wire_delay * [tap_distance $driver $pin_xy]}]
    set input [$relay findITerm A]
    $input disconnect
    set tap_reach $relay_reach
    set tap [pick_tap [ungated_tree_nets $block clk] $pin_xy [expr {$register_mean - $sram_lead}] $branch_delay]
    set tap_reach 400.0
    $input connect [lindex $tap 0]
    $relay setLocation {*}[center_xy [[lindex $tap 1] getBBox]]
    lappend placed [list $sram $relay $pin_xy [lindex $tap 1]]
  }
  set relays $placed
}

# TIMING REPAIR
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
report_stage

# Extraction after routing read 0.1 ns worse on setup and 0.16 ns worse on hold than these
# estimates on the first four-slot pass, so both repairs aim 0.2 ns past zero.
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.2
detailed_placement
check_placement

estimate_parasitics -placement
report_stage

# CLOCK PIN SLEW
check_clock_slews cts 0.15

# CLOCK ROUTING RULE
# The flow has no crosstalk analysis, so the nets above the leaves are routed at twice the
# spacing. The rule is set only here, after repair, because repair_timing stops with ODB-0445 on
# a tree built with one. Leaves keep the default rule, since they are most of the clock wire.
create_ndr -name clock_spacing -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *1}
set spacing_rule [$block findNonDefaultRule clock_spacing]
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} { set drives_tree 1 }
  }
  if {!$drives_tree} continue
  $net setNonDefaultRule $spacing_rule
  incr spaced
}
puts "cts: $spaced clock nets above the leaves take the rule clock_spacing"

# SPARE CELLS
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

write_db $flow_dir/cts.odb
