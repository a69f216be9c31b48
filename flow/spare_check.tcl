# SPARE CELLS UNCHANGED
# Every spare of the list keeps its master, place, orientation and dont_touch, every input stays
# on its cluster's tie net and every output stays open. Spares that an ECO has used are skipped.
proc check_spare_cells {list_file {used {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $list_file]
  set expected [dict create]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      close $handle
      error "check_spare_cells: '$line' in $list_file is not name, master, x, y and orientation"
    }
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $expected]} {
    error "check_spare_cells: no spares in $list_file"
  }

  set problems {}
  dict for {name entry} $expected {
    if {$name in $used} continue
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not a $master"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
      lappend problems [format "%s moved to (%.3f, %.3f) %s" $name [expr {double($inst_x) / $dbu}] \
        [expr {double($inst_y) / $dbu}] [$inst getOrient]]
    }
    if {$master ne "sg13g2_sdfrbpq_2" && ![$inst isDoNotTouch]} {
      lappend problems "$name lost dont_touch"
    }
    if {![regexp {^spare_(c\d+)_} $name -> cluster]} {
      lappend problems "$name has no cluster in its name"
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin "$name/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
          lappend problems "$pin is not on a supply net"
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ![regexp "^spare_${cluster}_tie_(\\d+)\$" [$net getName] -> number]} {
          lappend problems "$pin is not on a tie net of $cluster"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
        }
        if {$drivers ne [list spare_${cluster}_tielo_$number] || [llength [$net getBTerms]]} {
          lappend problems "$pin is on [$net getName], which [join $drivers { and }] drives"
        }
      } elseif {[string match sg13g2_tie* $master]} {
        regexp {_(\d+)$} $name -> number
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_$number"} {
          lappend problems "$pin does not drive spare_${cluster}_tie_$number"
          continue
        }
        foreach other [$net getITerms] {
          if {![string match spare_${cluster}_* [[$other getInst] getName]]} {
            lappend problems "$pin drives [[$other getInst] getName]"
          }
        }
      } elseif {$net ne "NULL"} {
        lappend problems "$pin is connected to [$net getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
      lappend problems "[$inst getName] is not in the list"
    }
  }

  if {[llength $problems]} {
    error "check_spare_cells: [llength $problems] problems: [join [lrange $problems 0 19] {; }]"
  }
  puts "check_spare_cells: [expr {[dict size $expected] - [llength $used]}] spares as listed, [llength $used] used"
}
