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
proc split_loads {loads} {
  if {[llength $loads] <= $::fanout_limit} { return [list $loads] }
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
    lappend groups {*}[split_loads [lmap entry $part { lindex $entry 0 }]]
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

# SPARE CELLS
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv

write_db $flow_dir/cts.odb
