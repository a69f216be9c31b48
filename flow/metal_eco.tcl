source flow/back_setup.tcl
source flow/eco_procs.tcl
package require json

set trial_dir [setting TRIAL_FLOW build/trial/flow]
set base_layout [setting BASE_LAYOUT $flow_dir/final.odb]
set changes_file [setting CHANGES $trial_dir/changes.json]
file mkdir $trial_dir

read_db $base_layout
read_corners {slow fast}
read_flow_constraints
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set handle [open $changes_file]
set changes [::json::json2dict [read $handle]]
close $handle
foreach key {registers_changed registers_new gates existing constants} {
  if {![dict exists $changes $key]} { error "metal_eco: $changes_file has no \"$key\"" }
}

# SNAPSHOT
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set nets_before [dict create]
set loaded_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_state $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { dict set loaded_before [$net getName] 1 }
  }
}

# REACH
# A spare must stand within this distance of the cells that it joins, or the stage stops, since a
# longer wire would need a new cell for slew. A spare tie net takes pins up to the fanout limit
# of 8. ECO_HIDE_TYPE takes one spare type out of reach and ECO_TIE_LOADS lowers the tie nets'
# limit, which show those stops on a real change.
set reach_um [setting ECO_REACH_UM 150]
set clock_reach_um [setting ECO_CLOCK_REACH_UM 60]
set hidden_type [setting ECO_HIDE_TYPE ""]
set tie_loads [setting ECO_TIE_LOADS 8]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_c\d+_tie_\d+$} [$net getName]]}]
}

# FREE SPARES
# A spare is free while every input sits on its cluster's tie net and no output is connected.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![is_tie_net $net]} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
  }
  return 1
}

# Spare gates and tie cells are dont_touch, which also bars their pins from being reconnected.
# The mark is lifted for the change and set again on every spare, used or not, and on the gates
# returned to the spares, before routing.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo" || $master eq $hidden_type} continue
  if {[is_free $inst]} { dict lappend free $master $inst }
}
dict for {master spares} $free {
  puts "metal_eco: [llength $spares] free $master"
}
if {$hidden_type ne ""} { puts "metal_eco: $hidden_type taken out of reach (ECO_HIDE_TYPE)" }

proc take_spare {master anchor label reach} {
  set best ""
  set best_distance 1e30
  if {[dict exists $::free $master]} {
    foreach inst [dict get $::free $master] {
      set gap [distance [center $inst] $anchor]
      if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    set where [format "(%.1f, %.1f)" {*}$anchor]
    if {$best eq ""} {
      error "metal_eco: no free $master within $reach um of $where for $label; the change needs a new cell, which a metal-only ECO cannot add"
    }
    error [format "metal_eco: the nearest free %s for %s is %s, %.1f um from the centre of its nets at %s, over the reach of %s um; the change needs a new cell, which a metal-only ECO cannot add" \
      $master $label [$best getName] $best_distance $where $reach]
  }
  set spares [dict get $::free $master]
  dict set ::free $master [lsearch -all -inline -not -exact $spares $best]
  puts [format "metal_eco: %s takes %s, %.1f um from the centre of its nets" $label [$best getName] $best_distance]
  return $best
}

# NETS OF THE CHANGE
# Names that start with n_new_ are created, the others are looked up through the change list's
# own map of existing nets.
set existing [dict get $changes existing]
proc change_net {name} {
  if {[string match n_new_* $name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
  }
  if {[dict exists $::constants $name]} { return "" }
  if {![dict exists $::existing $name]} { error "metal_eco: net $name is neither new nor in the change list's map" }
  set net [$::block findNet [dict get $::existing $name]]
  if {$net eq "NULL"} { error "metal_eco: net [dict get $::existing $name] ($name) is not in the layout" }
  return $net
}
set constants [dict get $changes constants]

proc net_points {name} {
  set net [change_net $name]
  set points {}
  if {$net eq ""} { return {} }
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# The change list names gates by cell and registers by cell without the kit's prefix.
proc master_name {type} {
  return [expr {[string match sg13g2_* $type] ? $type : "sg13g2_$type"}]
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal_eco: register $name is not in the layout" }
  return $inst
}

# PLACES OF THE NEW LOGIC
# Each gate goes to the spare nearest the cells on its existing nets, and a gate whose nets are
# all new to the one nearest the centre of the whole change. A new register comes after the gates
# and goes to the spare nearest its clock sibling and the cells on its nets, spares included.
set gates [dict get $changes gates]
set registers_new [dict get $changes registers_new]
set registers_changed [dict get $changes registers_changed]

set anchors [dict create]
set all_points {}
foreach gate $gates {
  set points {}
  foreach name [concat [dict values [dict get $gate inputs]] [dict values [dict get $gate output]]] {
    if {![string match n_new_* $name]} { lappend points {*}[net_points $name] }
  }
  if {[llength $points]} { dict set anchors [dict get $gate name] [centroid $points] }
  lappend all_points {*}$points
}
foreach register $registers_new {
  lappend all_points [center [find_register [dict get $register clock_sibling]]]
}
foreach register $registers_changed {
  lappend all_points [center [find_register [dict get $register name]]]
}
if {![llength $all_points]} { error "metal_eco: the change list touches no existing cell" }
set cone [centroid $all_points]
puts [format "metal_eco: the change's cone is centred at (%.1f, %.1f) um" {*}$cone]

# REWIRING
# Spare inputs leave the tie net before they join the logic, so that a tie cell never drives more
# than it did.
proc connect_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_eco: [[$inst getMaster] getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {[dict exists $::constants $name]} {
    set net [tie_net $inst [dict get $::constants $name]]
  } else {
    set net [change_net $name]
  }
  $iterm connect $net
}

# Constant inputs go to the nearest spare tie net with room, which is also where the dead cone's
# inputs go. There are no spare tie-high cells.
proc tie_net {inst value} {
  if {$value != 0} { error "metal_eco: [$inst getName] needs a constant 1, and no spare drives one" }
  set best ""
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {![is_tie_net $net] || [llength [loads $net]] >= $::tie_loads} continue
    set gap [distance [center [[driver $net] getInst]] [center $inst]]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "" || $best_distance > $::reach_um} {
    error "metal_eco: no spare tie net within $::reach_um um of [$inst getName] drives fewer than $::tie_loads loads, the most that one may drive"
  }
  return $best
}

global_route -start_incremental

set placed [dict create]
foreach gate $gates {
  set name [dict get $gate name]
  set anchor [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : $cone}]
  set inst [take_spare [master_name [dict get $gate type]] $anchor "gate $name" $reach_um]
  dict set placed $name $inst
  dict for {pin net} [dict get $gate inputs] { connect_pin $inst $pin $net }
  dict for {pin net} [dict get $gate output] { connect_pin $inst $pin $net }
}

set touched_registers {}
foreach register $registers_changed {
  set inst [find_register [dict get $register name]]
  connect_pin $inst [dict get $register pin] [dict get $register net]
  lappend touched_registers $inst
  puts "metal_eco: [dict get $register name] pin [dict get $register pin] moved to [dict get $register net]"
}

# NEW REGISTERS
# The spare flop takes its clock from a leaf net of the sibling's clock tree, the sibling's own
# net first, and its reset from a leaf net of the tree that drives the sibling's RESET_B, the
# domain's synchronized reset. A leaf net takes the flop only while it has fewer than 8 loads,
# and only within reach. The trees are followed through buffers alone, so that a leaf never has
# the other polarity. Scan enable and scan data stay tied low, so the flop joins no chain.
proc tree_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq ""} { return $net }
    set inst [$source getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return $net }
    set net $input
  }
}

proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_pin_distance {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set gap [distance [center [$iterm getInst]] $point]
    if {$gap < $best} { set best $gap }
  }
  return $best
}

proc choose_leaf {sibling pin inst reach} {
  set own [[$sibling findITerm $pin] getNet]
  set root [tree_root $own]
  set candidates [list $own]
  foreach net [leaf_nets $root] {
    if {$net ne $own} { lappend candidates $net }
  }
  set point [center $inst]
  set best ""
  set best_distance 1e30
  foreach net $candidates {
    if {[llength [loads $net]] >= 8} continue
    set gap [nearest_pin_distance $net $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  set tree "$pin tree of [$sibling getName] (root [$root getName], [llength $candidates] leaf nets)"
  if {$best eq ""} {
    error "metal_eco: no leaf net of the $tree has room for [$inst getName]"
  }
  if {$best_distance > $reach} {
    error [format "metal_eco: no leaf net of the %s with room lies within %s um of %s, the nearest is %.1f um away" \
      $tree $reach [$inst getName] $best_distance]
  }
  puts [format "metal_eco: %s/%s joins leaf net %s of the %s, %d loads before, nearest pin %.1f um away" \
    [$inst getName] $pin [$best getName] $tree [llength [loads $best]] $best_distance]
  return $best
}

foreach register $registers_new {
  set name [dict get $register name]
  set points [list [center [find_register [dict get $register clock_sibling]]]]
  foreach net_name [list [dict get $register d] [dict get $register q]] {
    set net [change_net $net_name]
    foreach iterm [$net getITerms] { lappend points [center [$iterm getInst]] }
  }
  set inst [take_spare [master_name [dict get $register cell]] [centroid $points] "register $name" $reach_um]
  dict set placed $name $inst

  set clock [choose_leaf [find_register [dict get $register clock_sibling]] CLK $inst $clock_reach_um]
  set reset [choose_leaf [find_register [dict get $register reset_sibling]] RESET_B $inst $reach_um]
  foreach pin {CLK D Q RESET_B} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm RESET_B] connect $reset
  connect_pin $inst D [dict get $register d]
  connect_pin $inst Q [dict get $register q]
  lappend touched_registers $inst
  puts "metal_eco: register $name is [$inst getName]"
}

# DEAD CONE
# Gates that the change leaves with no load become spares again: the output is disconnected and
# every input goes to the nearest spare tie net. Registers, clock cells, tie cells and macros are
# never taken.
set freed {}
set queue {}
dict for {name state} $loaded_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} { lappend queue $net }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [regexp {^sg13g2_(tie|lgcp|slgcp)} [$master getName]]} continue
  if {[[$source getNet] getSigType] eq "CLOCK" || [string match spare_* [$inst getName]]} continue
  $source disconnect
  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input [$iterm getNet]
    $iterm disconnect
    set tie [tie_net $inst 0]
    $iterm connect $tie
    lappend ties [$tie getName]
    lappend queue $input
  }
  lappend freed $inst
  puts "metal_eco: [$inst getName] ([$master getName]) has no load left and returns to the spares, inputs tied to [lsort -unique $ties]"
}

# Nets that the change leaves with no pin at all are removed.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  puts "metal_eco: net $name left empty, removed"
  odb::dbNet_destroy $net
}

# CHECKS BEFORE ROUTING
# Fanout, clock slew and hold of the changed registers on placement estimates. The clock limit is
# the flow's 0.15 ns at slow, twice the tree's usual slew.
estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net isSpecial] || [is_tie_net $net]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  if {[llength [loads $net]] > 8} {
    error "metal_eco: net $name has [llength [loads $net]] loads after the change, over the fanout limit of 8"
  }
}

foreach inst $touched_registers {
  set pin [get_pins [$inst getName]/CLK]
  set slew [get_property $pin slew_max_rise]
  if {$slew > 0.15} {
    error [format "metal_eco: the clock slew at %s is %.3f ns at slow, over 0.15 ns, and no spare buffer is placed for a clock" [$inst getName] $slew]
  }
  set setup [get_property [get_pins [$inst getName]/D] slack_max]
  set hold [get_property [get_pins [$inst getName]/D] slack_min]
  puts [format "metal_eco: %s clock slew %.3f ns, setup slack %.3f ns, hold slack %.3f ns (estimates)" \
    [$inst getName] $slew $setup $hold]
  if {$hold < 0} {
    error [format "metal_eco: hold at %s/D misses by %.3f ns on estimates" [$inst getName] [expr {-$hold}]]
  }
}

# TOUCHED NETS
# As in the ECO stage, a net whose pins changed loses its wires and is planned again.

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  touch_net $net
  lappend touched $name
}
puts "metal_eco: [llength $touched] nets to route again: $touched"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $freed { $inst setDoNotTouch 1 }

# ROUTE
# The router's settings are the ECO stage's. Fillers stay where they are.
set_eco_routing_layers
set drc_report [route_touched_nets metal_eco $trial_dir/metal_eco_drc]

# ANTENNAS
# A diode would be a new cell, and OpenROAD's jumper insertion does not act on a routed database.
# On the trial with a stricter Metal4 rule, repair_antennas -jumper_only found the nets over the
# ratio and changed none of them. The stage has no repair for such a net, so it stops there,
# before a routing pass is spent on a repair that can't act.
set antenna_report $trial_dir/metal_eco_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
  error "metal_eco: $antenna_nets nets over the antenna ratio, see $antenna_report; a diode would be a new cell, and jumpers are not inserted on routed nets"
}
puts "metal_eco: nets with router markers after the last round: [llength [marked_nets $drc_report]]"
check_markers metal_eco $drc_report
check_open_nets metal_eco

# BASE LAYERS
# Every cell of the released layout, fill and diodes included, keeps its master, place,
# orientation and status, and no cell is added or removed.
set differ {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend differ "$name added"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend differ "$name [dict get $cells_before $name] -> [cell_state $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend differ "[dict size $cells_before] cells before, [llength [$block getInsts]] after"
}
if {[llength $differ]} {
  error "metal_eco: the base layers changed, e.g. [lrange $differ 0 4]"
}
puts "metal_eco: [dict size $cells_before] cells, every one with its master, place and orientation"

# SPARE CELLS
# The spares that the change took, and the tie cells whose nets now drive one of its pins or a
# cell outside their cluster, are used. Every other spare stands as the spare stage listed it.
set used [lmap inst [dict values $placed] {$inst getName}]
foreach net [$block getNets] {
  if {![regexp {^spare_(c\d+)_tie_(\d+)$} [$net getName] -> cluster number]} continue
  foreach iterm [loads $net] {
    set name [[$iterm getInst] getName]
    if {$name in $used || ![string match spare_${cluster}_* $name]} {
      lappend used spare_${cluster}_tielo_$number
      break
    }
  }
}
puts "metal_eco: spares used: $used"
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv $used

# LAYERS OF THE TOUCHED NETS
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set layers {}
  foreach guide [$net getGuides] { lappend layers [[$guide getLayer] getName] }
  puts "metal_eco: routed $name, [llength [$net getITerms]] pins, guides on [lsort -unique $layers]"
}

# FINAL DATABASE
check_placement
write_db $trial_dir/final.odb
write_def $trial_dir/final.def
write_verilog $trial_dir/final.v

# GDS AND PICTURE
exec klayout -zz -r flow/stream.py -rd def_file=$trial_dir/final.def -rd gds_file=$trial_dir/final.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/picture.py -rd gds_file=$trial_dir/final.gds -rd png_file=$trial_dir/final.png >@ stdout 2>@ stderr

# A second picture frames the cells of the change, 20 um around them.
set points {}
foreach inst [concat [dict values $placed] $touched_registers $freed] { lappend points [center $inst] }
set xs [lsort -real [lmap point $points {lindex $point 0}]]
set ys [lsort -real [lmap point $points {lindex $point 1}]]
set frame [list [expr {[lindex $xs 0] - 20}] [expr {[lindex $ys 0] - 20}] [expr {[lindex $xs end] + 20}] [expr {[lindex $ys end] + 20}]]
exec klayout -zz -r flow/picture.py -rd gds_file=$trial_dir/final.gds -rd png_file=$trial_dir/change.png \
  -rd box=$frame >@ stdout 2>@ stderr
