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

# One criterion at every register clock pin after every clock stage: 0.15 ns at slow on the
# stage's own parasitics, against sign-off's 150 ps at typical.
proc check_clock_slews {stage limit} {
  set worst 0.0
  set misses {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { lappend misses [format "%s %.3f ns" [get_full_name $pin] $slew] }
  }
  puts [format "%s: register clock pin slew up to %.3f ns at slow, limit %.2f ns" $stage $worst $limit]
  if {[llength $misses]} {
    puts "$stage: [llength $misses] register clock pins over the limit: [join [lrange $misses 0 9] {, }]"
    error "$stage: register clock pin slew over $limit ns at slow"
  }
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

# SRAM CLOCK BRANCHES
proc sram_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set buffer ""
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    lappend branches [list [$inst getName] $buffer]
  }
  return [lsort -index 0 $branches]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The registers that launch a macro's address and enable paths, and those that capture its read
# data, each by its clock pin.
proc sram_input_pins {sram} {
  return [get_pins [list $sram/A_ADDR* $sram/A_MEN $sram/A_WEN $sram/A_REN]]
}

proc sram_launch_pins {sram} {
  set pins {}
  foreach pin [get_fanin -to [sram_input_pins $sram] -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} { lappend pins $pin }
  }
  return $pins
}

proc sram_capture_pins {sram} {
  set pins {}
  foreach pin [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
  }
  return [lsort -unique $pins]
}

proc path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { return "none" }
  return [format %+.3f [get_property $path slack]]
}

# One line a macro: its clock's lead on the mean register, on its own launch and capture registers,
# and the setup slack at slow of its read path and of its address and enable paths. With hold set,
# hold at fast of the read path and of every data, address and enable input follows.
proc report_sram_clocks {register_mean label {hold 0}} {
  foreach branch [sram_branches [ord::get_db_block]] {
    lassign $branch sram buffer
    set arrival [pin_arrival $sram/A_CLK]
    set launch [sram_launch_pins $sram]
    set capture [sram_capture_pins $sram]
    set line [format "sram_lead: %s, %s clock %.3f ns, ahead of the mean register %.3f, of %d launch registers %.3f, of %d capture registers %.3f ns" \
      $label $sram $arrival [expr {$register_mean - $arrival}] \
      [llength $launch] [expr {[mean_arrival $launch] - $arrival}] \
      [llength $capture] [expr {[mean_arrival $capture] - $arrival}]]
    append line [format ", setup at slow read %s, address and enable %s ns" \
      [path_slack -through [get_pins $sram/A_DOUT*] -path_delay max -corner slow] \
      [path_slack -from $launch -to [sram_input_pins $sram] -path_delay max -corner slow]]
    if {$hold} {
      append line [format ", hold at fast read %s, inputs %s ns" \
        [path_slack -through [get_pins $sram/A_DOUT*] -path_delay min -corner fast] \
        [path_slack -to [get_pins [list $sram/A_ADDR* $sram/A_MEN $sram/A_WEN $sram/A_REN $sram/A_DIN* $sram/A_BM*]] -path_delay min -corner fast]]
    }
    puts $line
  }
}
