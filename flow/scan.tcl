set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
set clock_chains 8
set sync_first_pattern {*first_stage*}

# CLOCK DOMAIN OF A REGISTER
# Walks back from a clock pin through buffers, inverters and clock gates to the port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} { set next $pin; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Disconnects a pin, and removes a tie or net that is left with no load.
proc free_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}

# Legalization later moves the cell onto a row.
proc place_near {inst xy} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([lindex $xy 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([lindex $xy 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_center {block name} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order: rows of one band height, alternating direction, so each hop stays short.
proc snake_order {flops row_height} {
  set keyed {}
  foreach flop $flops {
    lassign [center_of $flop] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Up one half of the band and down the other, so a chain starts and ends at the south edge.
proc band_order {flops row_height} {
  set xs {}
  foreach flop $flops { lappend xs [lindex [center_of $flop] 0] }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex [center_of $flop] 0] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  return [concat [snake_order $west $row_height] [lreverse [snake_order $east $row_height]]]
}

# A chain may not end on a synchronizer's first stage: its output would then also reach a port.
proc settle_tail {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} break
  }
  if {$i == $last} { return $chain }
  if {$i == 0} { error "scan: every register of a chain is a synchronizer first stage" }
  set keep [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $keep]]
}

# STITCHED ALREADY
# A scan flop whose enable is open or tied waits for stitching here. Spare flops stay off the
# chains with every input tied.
set scan_enable [port_net $block scan_en]
set waiting 0
set stitched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {$tied} { incr waiting } else { incr stitched }
}
if {$waiting && $stitched} { error "scan: $stitched scan flops are stitched and $waiting are not" }
set stitched [expr {$stitched > 0}]

if {$stitched} {
  puts "scan: chains are already stitched"
} else {

  # REGISTERS BY DOMAIN
  set domain_flops [dict create clk {} reg_clk {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] || [string match spare_* [$inst getName]]} continue
    if {$master ni $scan_masters} {
      error "scan: [$inst getName] is a $master, not a scan flop"
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
      error "scan: [$inst getName] is clocked from '$port'"
    }
    dict lappend domain_flops $port $inst
  }

  # CHAINS
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [expr {[$row_height getHeight] * 4}]

  set core_flops [dict get $domain_flops clk]
  set keyed {}
  foreach flop $core_flops { lappend keyed [list [lindex [center_of $flop] 0] $flop] }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend by_x [lindex $entry 1] }

  set bands {}
  set total [llength $by_x]
  for {set c 0} {$c < $clock_chains} {incr c} {
    set first [expr {$c * $total / $clock_chains}]
    set last [expr {($c + 1) * $total / $clock_chains - 1}]
    lappend bands [lrange $by_x $first $last]
  }

  # Bands west to east take the clk chain ports in the order they sit on the south edge.
  set ports {}
  for {set c 0} {$c < $clock_chains} {incr c} {
    lappend ports [list [lindex [port_center $block "scan_in\[$c\]"] 0] $c]
  }
  set chains {}
  foreach band $bands entry [lsort -integer -index 0 $ports] {
    dict set chains [lindex $entry 1] [settle_tail [band_order $band $row_height] $sync_first_pattern]
  }
  dict set chains $clock_chains [settle_tail [band_order [dict get $domain_flops reg_clk] $row_height] $sync_first_pattern]

  # STITCH
  set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  dict for {index chain} $chains {
    set in_net [port_net $block "scan_in\[$index\]"]
    set head ""
    foreach iterm [$in_net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq [$input_buffer getName]} { set head [[$inst findITerm X] getNet] }
    }
    if {$head eq ""} {
      set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$index"]
      place_near $buffer [port_center $block "scan_in\[$index\]"]
      [$buffer findITerm A] connect $in_net
      set head [odb::dbNet_create $block "scan_in_$index"]
      [$buffer findITerm X] connect $head
    }

    set previous $head
    foreach flop $chain {
      set enable [$flop findITerm SCE]
      set data [$flop findITerm SCD]
      free_pin $enable
      free_pin $data
      $enable connect $scan_enable
      $data connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm Q] connect $previous
      }
    }

    set out_net [port_net $block "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] findMTerm A] ne "NULL"} {
      set pin [$driver findITerm A]
      free_pin $pin
      $pin connect $previous
    } else {
      if {$driver ne ""} { odb::dbInst_destroy $driver }
      set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$index"]
      place_near $buffer [port_center $block "scan_out\[$index\]"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $out_net
    }
    puts [format "scan: chain %d of %d registers, %s to %s" $index [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
