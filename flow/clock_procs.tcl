# CLOCK TREE QUERIES
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    if {[[[$pin instance] cell] name] eq $::sram_master} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc center_xy {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net on the clk tree above every clock gate, driven by a buffer with room for one more load.
proc ungated_tree_nets {block port} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "" || $loads >= 8} continue
    set inst [$driver getInst]
    set ungated 1
    while {$ungated} {
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { set ungated 0; break }
      set upstream [[$inst findITerm A] getNet]
      if {$upstream eq "NULL"} { set ungated 0; break }
      if {[llength [$upstream getBTerms]]} {
        set ungated [expr {[[lindex [$upstream getBTerms] 0] getName] eq $port}]
        break
      }
      set inst ""
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
      if {$inst eq ""} { set ungated 0 }
    }
    if {$ungated} { lappend nets [list $net $driver] }
  }
  return $nets
}

proc tap_distance {driver pin_xy} {
  set xy [center_xy [$driver getBBox]]
  return [expr {(abs([lindex $xy 0] - [lindex $pin_xy 0]) + abs([lindex $xy 1] - [lindex $pin_xy 1])) / 1000.0}]
}

proc tap_arrival {driver} {
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
