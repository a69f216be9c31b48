# REGISTER BRANCHES
# Sourced by flow/sram_lead.tcl on the routed, extracted database, before the SRAM branches are
# chosen. The tree stage balances a gated branch against the free tree on placement estimates, and
# on run 24's routed layout the compositor's S2 gate, 174 um from its tree's root, put its 54
# registers 0.47 ns behind the mean, while leaves at the lattice capture flops came 0.2 ns late and
# registers on level-5 nets 0.25 ns early. Here a tree buffer or clock gate whose registers lie
# outside the balance window moves its clock input to another tree net of the same gate domain, in
# the way that an SRAM branch moves. Each move is predicted from measured arrivals with the stub
# model below, and taken only if it lowers the registers' total distance outside the window without
# raising the predicted skew. In the one-round trial on run 24's layout, stubs over 300 um and
# branches of several hundred registers carried most of the model's error, so neither is moved.
set balance_window 0.27
set balance_reach 300.0
set balance_levels 6
set balance_moves_max 60
set balance_unit_registers 200

# THE STUB MODEL
# A new stub loads the tap net's driver and slows every register under it. Run 24's routed
# layout, balanced with the SRAM branches' 0.1 ps a um and routed again, read 0.6 ps a um on nets
# driven by sg13g2_buf_4 (slew 0.07 to 0.21 ns), 0.05 to 0.12 ps on sg13g2_buf_8 and less on
# sg13g2_buf_16, so the delay per um follows the driver, and a weak driver takes short stubs only.
proc stub_coefficient {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} { return 0.0005 }
  switch -glob [[[$driver getInst] getMaster] getName] {
    sg13g2_buf_16 { return 0.00006 }
    sg13g2_buf_8 { return 0.00012 }
    default { return 0.0006 }
  }
}
set weak_reach 100.0

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock input of a tree buffer or clock gate.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf* $master]} { return [$inst findITerm A] }
  if {[string match sg13g2_*lgcp* $master]} { return [$inst findITerm CLK] }
  return ""
}

# The clock gate that a net lies behind, or free.
proc net_domain {net} {
  set name [$net getName]
  if {[info exists ::net_domains($name)]} { return $::net_domains($name) }
  set domain free
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set domain [$inst getName]
    } elseif {[set input [clock_input $inst]] ne "" && [$input getNet] ne "NULL"} {
      set domain [net_domain [$input getNet]]
    }
  }
  set ::net_domains($name) $domain
  return $domain
}

# The predicted change of a net's arrival from the shifts taken so far.
proc net_shift {name} {
  set shift 0.0
  foreach upstream [tree_path [[ord::get_db_block] findNet $name]] {
    if {[dict exists $::shifts $upstream]} { set shift [expr {$shift + [dict get $::shifts $upstream]}] }
  }
  return $shift
}

# Total distance outside the window and the skew, of a set of arrivals.
proc window_cost {arrivals low high} {
  set cost 0.0
  foreach arrival $arrivals {
    if {$arrival > $high} {
      set cost [expr {$cost + $arrival - $high}]
    } elseif {$arrival < $low} {
      set cost [expr {$cost + $low - $arrival}]
    }
  }
  set sorted [lsort -real $arrivals]
  return [list $cost [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# THE WINDOW
# Centred between the 2nd and 98th percentiles of the measured arrivals.
set sorted [lsort -real $arrivals]
set count [llength $sorted]
set centre [expr {([lindex $sorted [expr {int(0.02 * $count)}]] + [lindex $sorted [expr {int(0.98 * $count)}]]) / 2.0}]
set window_low [expr {$centre - $balance_window / 2.0}]
set window_high [expr {$centre + $balance_window / 2.0}]
lassign [window_cost $arrivals $window_low $window_high] balance_cost balance_skew
puts [format "sram_lead: balance window %.3f to %.3f ns, %.1f ns outside it, skew %.3f ns" \
  $window_low $window_high $balance_cost $balance_skew]

# CANDIDATE NETS
# Every clk tree net but the SRAM branches, with its domain and loads.
set clk_port_net [[[$block findBTerm clk] getNet] getName]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]} continue
  if {[driver_iterm $net] eq "" && ![llength [$net getBTerms]]} continue
  if {[lindex [tree_path $net] end] ne $clk_port_net} continue
  lappend tree_nets $net
}

# The register indices by clock pin net, to find a register's tree path. A unit never moves onto
# a net with registers, which would leave them one stage above its own leaves and load their pins.
set register_nets {}
set register_pins {}
set register_loads [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] name] eq $sram_master} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  lappend register_nets $net
  lappend register_pins $pin
  dict set register_loads [$net getName] 1
}

set balance_moves {}
set moved_outputs {}
set added_loads [dict create]
set current [predicted_arrivals $shifts]
# Moves are predicted by the stub model, which missed by 30 to 40 ps a round in runs 34 and 35, so
# the last round only sizes.
set move_limit [expr {$round < $rounds ? $balance_moves_max : 0}]
for {set move 1} {$move <= $move_limit} {incr move} {
  lassign [window_cost $current $window_low $window_high] cost skew_now
  if {$cost <= 0.0} break

  # The units on the paths of the registers furthest outside the window, lowest levels first.
  set outside {}
  set index 0
  foreach arrival $current {
    set distance [expr {$arrival > $window_high ? $arrival - $window_high : ($arrival < $window_low ? $window_low - $arrival : 0.0)}]
    if {$distance > 0.0} { lappend outside [list $index $distance] }
    incr index
  }
  set units {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $outside] 0 39] {
    set path [tree_path [lindex $register_nets [lindex $entry 0]]]
    set level 0
    foreach name [lrange $path 0 end-1] {
      set driver [driver_iterm [$block findNet $name]]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set input [clock_input $inst]
      if {$input eq ""} break
      set is_gate [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
      if {[llength [dict get $below $name]] > $balance_unit_registers} break
      if {$level < $balance_levels || $is_gate} { lappend units [list $inst $input $name] }
      incr level
    }
  }

  set best ""
  set best_cost $cost
  foreach unit [lsort -unique -index 2 $units] {
    lassign $unit inst input out_name
    if {[lsearch -exact $moved_outputs $out_name] >= 0} continue
    # The shifts are kept on the tree as it was measured. A unit moved earlier keeps its registers
    # under this one's output net only if it was under it before its move as well.
    set skip 0
    foreach earlier $balance_moves {
      lassign $earlier moved_inst moved_input moved_old moved_new
      if {([lsearch -exact [tree_path $moved_old] $out_name] >= 0) != ([lsearch -exact [tree_path $moved_new] $out_name] >= 0)} {
        set skip 1
        break
      }
    }
    if {$skip} continue
    set old_net [$input getNet]
    set domain [net_domain $old_net]
    set input_xy [center_xy [$input getBBox]]
    set input_arrival [expr {[iterm_arrival $input] + [net_shift [$old_net getName]]}]
    lassign [nearest_pin $old_net $input_xy $input] old_pin old_stub
    foreach net $tree_nets {
      if {$net eq $old_net || [net_domain $net] ne $domain || [dict exists $register_loads [$net getName]]} continue
      set name [$net getName]
      set path [tree_path $net]
      if {[lsearch -exact $path $out_name] >= 0} continue
      set loads [expr {[llength [$net getITerms]] - ([driver_iterm $net] eq "" ? 0 : 1)}]
      if {[dict exists $added_loads $name]} { incr loads [dict get $added_loads $name] }
      if {$loads >= 8} continue
      lassign [nearest_pin $net $input_xy] pin distance
      if {$pin eq "" || $distance > $balance_reach} continue
      set coefficient [stub_coefficient $net]
      if {$coefficient > 0.0002 && $distance > $weak_reach} continue
      set old_coefficient [stub_coefficient $old_net]
      set tap_arrival [expr {[iterm_arrival $pin] + [net_shift $name] + $coefficient * $distance}]
      set trial [add_shift $shifts [$old_net getName] [expr {-$old_coefficient * $old_stub}]]
      set trial [add_shift $trial $name [expr {$coefficient * $distance}]]
      set trial [add_shift $trial $out_name [expr {$tap_arrival - $input_arrival + $old_coefficient * $old_stub}]]
      lassign [window_cost [predicted_arrivals $trial] $window_low $window_high] trial_cost trial_skew
      if {$trial_cost < $best_cost - 0.005 && $trial_skew <= $skew_now + 0.001} {
        set best_cost $trial_cost
        set best [list $inst $input $old_net $net $distance $trial $trial_skew $out_name]
      }
    }
  }
  if {$best eq ""} break
  lassign $best inst input old_net net distance trial trial_skew out_name
  set shifts $trial
  set current [predicted_arrivals $shifts]
  lappend moved_outputs $out_name
  dict incr added_loads [$net getName]
  dict incr added_loads [$old_net getName] -1
  lappend balance_moves [list $inst $input $old_net $net]
  puts [format "sram_lead: round %d, balance move %d, %s from %s to %s with %.0f um of new stub, %.1f ns outside the window, skew %.3f ns" \
    $round $move [$inst getName] [$old_net getName] [$net getName] $distance $best_cost $trial_skew]
}
# SIZES
# In the last round a branch that is early can take a smaller buffer in its place, which adds
# delay below it and keeps every connection. The window then ends at the latest register. Each size is tried with replace_cell, measured at a
# register under the buffer and put back, as the SRAM branches' sizes are. The size that lowers
# the registers' distance outside the window most without raising the predicted skew is kept, and
# is set after the incremental global route starts. A leaf keeps its registers' clock pins within
# slew_limit.
set size_slew_limit 0.15
set balance_sizes {}
set sized_outputs {}
set size_limit [expr {$round < $rounds ? 0 : $balance_moves_max}]
if {$size_limit} {
  set window_high [tcl::mathfunc::max {*}$current]
  set window_low [expr {$window_high - $balance_window}]
  puts [format "sram_lead: round %d, sizes against the window %.3f to %.3f ns" $round $window_low $window_high]
}
for {set step 1} {$step <= $size_limit} {incr step} {
  lassign [window_cost $current $window_low $window_high] cost skew_now
  set early {}
  set index 0
  foreach arrival $current {
    if {$arrival < $window_low} { lappend early [list $index [expr {$window_low - $arrival}]] }
    incr index
  }
  if {![llength $early]} break
  set units {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $early] 0 39] {
    foreach name [lrange [tree_path [lindex $register_nets [lindex $entry 0]]] 0 end-1] {
      if {[llength [dict get $below $name]] > $balance_unit_registers} break
      set driver [driver_iterm [$block findNet $name]]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} continue
      if {[$inst isDoNotTouch] || $name in $moved_outputs || $name in $sized_outputs} continue
      lappend units [list [$inst getName] $name]
    }
  }
  set best ""
  set best_cost $cost
  foreach unit [lsort -unique -index 1 $units] {
    lassign $unit inst_name out_name
    set inst [$block findInst $inst_name]
    set own [[$inst getMaster] getName]
    set own_width [[$inst getMaster] getWidth]
    set indices [dict get $below $out_name]
    set sample [lindex $register_pins [lindex $indices 0]]
    set sample_arrival [get_property $sample arrival_max_rise]
    set leaf_pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $register_loads [[$iterm getNet] getName]]} {
        lappend leaf_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach size $buffer_sizes {
      if {[[[ord::get_db] findMaster $size] getWidth] >= $own_width} continue
      replace_cell $inst_name $size
      set change [expr {[get_property $sample arrival_max_rise] - $sample_arrival}]
      set slew 0.0
      foreach pin $leaf_pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      replace_cell $inst_name $own
      if {$slew > $size_slew_limit} continue
      set trial [add_shift $shifts $out_name $change]
      lassign [window_cost [predicted_arrivals $trial] $window_low $window_high] trial_cost trial_skew
      if {$trial_cost < $best_cost - 0.005 && $trial_skew <= $skew_now + 0.001} {
        set best_cost $trial_cost
        set best [list $inst_name $own $size $out_name $trial $trial_skew $change]
      }
    }
  }
  if {$best eq ""} break
  lassign $best inst_name own size out_name trial trial_skew change
  set shifts $trial
  set current [predicted_arrivals $shifts]
  lappend sized_outputs $out_name
  lappend balance_sizes [list $inst_name $size]
  puts [format "sram_lead: round %d, balance size %d, %s from %s to %s, %+.3f ns below it, %.1f ns outside the window, skew %.3f ns" \
    $round $step $inst_name $own $size $change $best_cost $trial_skew]
}

lassign [window_cost $current $window_low $window_high] balance_cost balance_skew
puts [format "sram_lead: balance, %d moves and %d sizes, predicted %.1f ns outside the window and skew %.3f ns" \
  [llength $balance_moves] [llength $balance_sizes] $balance_cost $balance_skew]

# The earliest and latest registers left, with their clock nets.
set order [lsort -real -indices $current]
foreach index [concat [lrange $order 0 4] [lrange $order end-4 end]] {
  puts [format "sram_lead: balance, register on %s at %.3f ns predicted" \
    [[lindex $register_nets $index] getName] [lindex $current $index]]
}
