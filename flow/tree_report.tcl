source flow/back_setup.tcl

# Breakdown of the clk tree at slow, by clock gate domain and tree level, on a database and its
# extraction (DB, SPEF). OUT receives one line a register for the tree picture.
read_db [setting DB $flow_dir/final.odb]
read_corners slow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# SPEF=placement times the tree stage's own placement estimates instead.
set spef [setting SPEF build/views/renderer_slow.spef]
if {$spef eq "placement"} {
  set_wire_parasitics
  estimate_parasitics -placement
} else {
  read_spef -corner slow $spef
}
source flow/clock_procs.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_gate {inst} { return [string match sg13g2_*lgcp* [[$inst getMaster] getName]] }
proc is_buffer {inst} { return [string match sg13g2_buf* [[$inst getMaster] getName]] }

proc clock_input_of {inst} {
  if {[is_gate $inst]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# The tree path of a net up to the clk port, as the cells that drive each net in it.
proc cells_above {net} {
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $cells }
    set inst [$driver getInst]
    lappend cells $inst
    set input [clock_input_of $inst]
    if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} { return $cells }
    set net [$input getNet]
  }
}

proc domain_of {cells} {
  foreach inst $cells {
    if {[is_gate $inst]} { return [$inst getName] }
  }
  return free
}

# A net lies above the leaf level when it drives tree cells. An SRAM branch buffer or relay hangs
# on the tree without adding a level for the registers, so it does not count.
proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sram_clock_* [$inst getName]]} continue
    if {[is_buffer $inst] || [is_gate $inst]} { incr count }
  }
  return $count
}

# Half the perimeter of the box round the net's pins.
proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc slew_of {iterm} { return [get_property [get_pins [pin_name $iterm]] slew_max] }
proc arrival_of {iterm} { return [get_property [get_pins [pin_name $iterm]] arrival_max_rise] }
proc um {value} { return [expr {$value / double($::dbu)}] }

# REGISTERS
set out [open [setting OUT tree_registers.tsv] w]
puts $out "register\tx_um\ty_um\tarrival_ns\tslew_ns\tdomain\tlevel\tnet\tdriver"
set domains [dict create]
set above_leaf {}
set all {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] name] eq $sram_master} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set cells [cells_above $net]
  set domain [domain_of $cells]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  lassign [center_xy [[$iterm getInst] getBBox]] x y
  set driver [lindex $cells 0]
  puts $out [format "%s\t%.1f\t%.1f\t%.4f\t%.4f\t%s\t%d\t%s\t%s" [[$iterm getInst] getName] [um $x] [um $y] \
    $arrival $slew $domain [llength $cells] [$net getName] [[$driver getMaster] getName]]
  dict lappend domains $domain $arrival
  lappend all $arrival
  if {[tree_loads $net] > 0} {
    lappend above_leaf [format "%s on %s (%s, level %d, %d tree loads) at %.3f ns, slew %.3f ns" \
      [[$iterm getInst] getName] [$net getName] [[$driver getMaster] getName] [llength $cells] [tree_loads $net] $arrival $slew]
  }
}
close $out

set sorted [lsort -real $all]
set count [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
puts [format "tree: %d clk registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, middle 98%% %.3f to %.3f ns" \
  $count [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
  [lindex $sorted [expr {int(0.01 * $count)}]] [lindex $sorted [expr {int(0.99 * $count)}]]]

# DOMAINS
foreach domain [lsort [dict keys $domains]] {
  set arrivals [lsort -real [dict get $domains $domain]]
  set line [format "tree: domain %s, %d registers, %.3f to %.3f ns, mean %.3f ns" $domain [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  if {$domain ne "free"} {
    set gate [$block findInst $domain]
    set output [$gate findITerm GCLK]
    set gate_xy [center_xy [$gate getBBox]]
    set far 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center_xy [$iterm getBBox]] x y
      set far [expr {max($far, (abs($x - [lindex $gate_xy 0]) + abs($y - [lindex $gate_xy 1])) / double($dbu))}]
    }
    append line [format ", gate at (%.0f, %.0f) um, level %d, CLK %.3f ns, GCLK %.3f ns, slew %.3f ns, %d loads up to %.0f um away" \
      [um [lindex $gate_xy 0]] [um [lindex $gate_xy 1]] [llength [cells_above [[$gate findITerm CLK] getNet]]] \
      [arrival_of [$gate findITerm CLK]] [arrival_of $output] [slew_of $output] \
      [expr {[llength [[$output getNet] getITerms]] - 1}] $far]
  }
  puts $line
}

# LEVELS
# Level n holds the nets driven by the n-th cell below the clk port.
set levels [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set cells [cells_above $net]
  set port_net [[clock_input_of [lindex $cells end]] getNet]
  if {[llength [$port_net getBTerms]] == 0 || [[lindex [$port_net getBTerms] 0] getName] ne "clk"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [slew_of $iterm])}]
  }
  dict lappend levels [llength $cells] [list [net_span $net] $worst [tree_loads $net] [[[$driver getInst] getMaster] getName]]
}
foreach level [lsort -integer [dict keys $levels]] {
  set nets [dict get $levels $level]
  set lengths [lsort -real [lmap entry $nets { lindex $entry 0 }]]
  set slews [lsort -real [lmap entry $nets { lindex $entry 1 }]]
  set inner [llength [lsearch -all -not [lmap entry $nets { lindex $entry 2 }] 0]]
  set masters [dict create]
  foreach entry $nets { dict incr masters [lindex $entry 3] }
  puts [format "tree: level %d, %d nets (%d drive tree cells), pin span %.0f to %.0f um, median %.0f um, load slew up to %.3f ns, median %.3f ns, drivers %s" \
    $level [llength $nets] $inner [lindex $lengths 0] [lindex $lengths end] [lindex $lengths [expr {[llength $lengths] / 2}]] \
    [lindex $slews end] [lindex $slews [expr {[llength $slews] / 2}]] $masters]
}

# ABOVE THE LEAVES
puts "tree: [llength $above_leaf] registers on nets above the leaf level"
foreach line [lsort $above_leaf] { puts "tree: above leaf, $line" }

# ECO CLOCK BUFFERS
foreach inst [lsort [lmap inst [$block getInsts] { if {[string match register_clock_buffer_* [$inst getName]]} { set inst } else continue }]] {
  set output [$inst findITerm X]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    puts [format "tree: ECO clock buffer %s (%s) on %s, drives %s at %.3f ns, slew %.3f ns" [$inst getName] \
      [[$inst getMaster] getName] [[[$inst findITerm A] getNet] getName] [pin_name $iterm] [arrival_of $iterm] [slew_of $iterm]]
  }
}

# TREE CELLS
set out [open [setting OUT_CELLS tree_cells.tsv] w]
puts $out "cell\tmaster\tx_um\ty_um\tkind\tinput_ns\tlevel\tinput_net\toutput_net"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![is_buffer $inst] && ![is_gate $inst]} continue
  set input [clock_input_of $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
  set name [$inst getName]
  if {[is_gate $inst]} {
    set kind gate
  } elseif {[string match sram_clock_buffer_* $name]} {
    set kind sram_branch
  } elseif {[string match register_clock_buffer_* $name]} {
    set kind eco_buffer
  } elseif {[llength [lsearch -all -not [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isOutputSignal] ? "driver" : ([is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]] ? "tree" : "sink")} }] tree]] == [llength [[$output getNet] getITerms]]} {
    set kind leaf
  } else {
    set kind level
  }
  lassign [center_xy [$inst getBBox]] x y
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%s\t%.4f\t%d\t%s\t%s" $name [[$inst getMaster] getName] [um $x] [um $y] $kind \
    [arrival_of $input] [llength [cells_above [$input getNet]]] [[$input getNet] getName] [[$output getNet] getName]]
}
close $out

# SRAM BRANCHES
foreach branch [sram_branches $block] {
  lassign $branch sram buffer
  set tap [[$buffer findITerm A] getNet]
  set arrival [pin_arrival $sram/A_CLK]
  puts [format "tree: SRAM %s, %s (%s) on %s at level %d, clock %.3f ns, %.3f ns ahead of the mean, slew %.3f ns" \
    $sram [$buffer getName] [[$buffer getMaster] getName] [$tap getName] [llength [cells_above $tap]] $arrival \
    [expr {$mean - $arrival}] [get_property [get_pins $sram/A_CLK] slew_max]]
}
