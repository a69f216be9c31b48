source flow/back_setup.tcl

read_db $flow_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# PLAN
# Cluster count, reach and the cells of one cluster, also read by scripts/check_spares.
set mix {}
set handle [open flow/spare_plan.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line key value
  if {[string match sg13g2_* $key]} {
    lappend mix $key $value
  } else {
    set plan($key) $value
  }
}
close $handle
set reach [expr {$plan(reach_um) * $dbu}]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_loads 8

# KEEP-OUTS
# Macros with their halo, the rows in front of each macro's pins (halo and ten rows, where the
# pin cells stand) and the port buffers of each edge with a margin.
set halo [expr {round(20.0 * $dbu)}]
set front [expr {round((20.0 + 10 * 3.78) * $dbu)}]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$inst getOrient] eq "R0"} {
    lappend keepouts [list [$box xMin] [expr {[$box yMin] - $front}] [$box xMax] [$box yMin]]
  } else {
    lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $front}]]
  }
}

# Where two macros face each other across a channel narrower than two fronts, the whole channel
# is pin rows. No cluster can stand there, so its cells are left out of the reach rule.
set channels {}
foreach upper $macros {
  foreach lower $macros {
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} continue
    set a [$upper getBBox]
    set b [$lower getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$x0 < $x1 && [$b yMax] < [$a yMin] && [$a yMin] - [$b yMax] <= 2 * $front} {
      lappend channels [list $x0 [$b yMax] $x1 [$a yMin]]
    }
  }
}

set die [$block getDieArea]
set port_margin [expr {round(20.0 * $dbu)}]
array set port_box {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} continue
  set pin [$bterm getBBox]
  if {[$pin xMin] <= [$die xMin]} {
    set side west
  } elseif {[$pin xMax] >= [$die xMax]} {
    set side east
  } elseif {[$pin yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  set grown [list [expr {[$box xMin] - $port_margin}] [expr {[$box yMin] - $port_margin}] \
    [expr {[$box xMax] + $port_margin}] [expr {[$box yMax] + $port_margin}]]
  if {[info exists port_box($side)]} {
    lassign $port_box($side) x0 y0 x1 y1
    set grown [list [expr {min($x0, [lindex $grown 0])}] [expr {min($y0, [lindex $grown 1])}] \
      [expr {max($x1, [lindex $grown 2])}] [expr {max($y1, [lindex $grown 3])}]]
  }
  set port_box($side) $grown
}
foreach side [lsort [array names port_box]] {
  lappend keepouts $port_box($side)
  puts [format "spares: port cone %s %.1f %.1f %.1f %.1f um" $side {*}[lmap value $port_box($side) { microns $value }]]
}

proc overlaps_keepout {x0 y0 x1 y1} {
  foreach zone $::keepouts {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} { return 1 }
  }
  return 0
}

# ROWS
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
array set row_segments {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names row_segments]]

proc row_covers {y x0 x1} {
  if {![info exists ::row_segments($y)]} { return 0 }
  foreach segment $::row_segments($y) {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} { return 1 }
  }
  return 0
}

# CLUSTER SPOTS
# A spot is the centre of a 24 um by three-row box that lies on rows and clear of every keep-out.
set cluster_width [expr {round(24.0 * $dbu)}]
set cluster_rows 3
set spot_step [expr {20 * $site_width}]
set spots {}
foreach y $row_ys {
  set y1 [expr {$y + $cluster_rows * $row_height}]
  for {set x [$core xMin]} {$x + $cluster_width <= [$core xMax]} {incr x $spot_step} {
    set x1 [expr {$x + $cluster_width}]
    if {[overlaps_keepout $x $y $x1 $y1]} continue
    set covered 1
    for {set row 0} {$row < $cluster_rows} {incr row} {
      if {![row_covers [expr {$y + $row * $row_height}] $x $x1]} { set covered 0; break }
    }
    if {$covered} { lappend spots [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_rows * $row_height / 2}] }
  }
}

proc nearest_spot {x y limit} {
  set best ""
  set best_distance [expr {double($limit) * $limit}]
  foreach {sx sy} $::spots {
    set distance [expr {double($sx - $x) * ($sx - $x) + double($sy - $y) * ($sy - $y)}]
    if {$distance <= $best_distance} {
      set best_distance $distance
      set best [list $sx $sy]
    }
  }
  return $best
}

# STANDARD CELLS
# Cell centres and the unit each belongs to, and whether it stands in a pin channel.
set cell_x {}
set cell_y {}
set cell_unit {}
set cell_exempt {}
set cell_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set exempt 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set exempt 1 }
  }
  lappend cell_x $x
  lappend cell_y $y
  lappend cell_unit [lindex [split [$inst getName] /] 0]
  lappend cell_exempt $exempt
  lappend cell_names [$inst getName]
}

# A cluster within 70 um of another adds little reach, so it is not added. Each cell keeps its
# distance to the nearest cluster so far.
set clusters {}
set cluster_kind {}
set cell_distance [lrepeat [llength $cell_x] 1e12]
proc add_cluster {spot kind} {
  if {$spot eq ""} { return 0 }
  lassign $spot x y
  foreach other $::clusters {
    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < 70.0 * $::dbu} { return 0 }
  }
  lappend ::clusters $spot
  lappend ::cluster_kind $kind
  set index 0
  foreach cx $::cell_x cy $::cell_y {
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < [lindex $::cell_distance $index]} { lset ::cell_distance $index $distance }
    incr index
  }
  return 1
}

# REGULAR GRID
# Seven columns across the core in staggered rows from the south to the north lattice front, so
# neighbouring clusters form triangles. A point that falls in a macro or keep-out moves to the
# nearest spot within 120 um, or is dropped.
set columns 7
set grid_rows 6
set pitch_x [expr {double([$core dx]) / $columns}]
set grid_y0 [expr {[$core yMin] + [[[lindex $macros 0] getBBox] getDY] + $front}]
set grid_y1 [expr {[$core yMax] - [[[lindex $macros 0] getBBox] getDY] - $front}]
set pitch_y [expr {double($grid_y1 - $grid_y0) / ($grid_rows - 1)}]
set snap [expr {120.0 * $dbu}]
for {set row 0} {$row < $grid_rows} {incr row} {
  set y [expr {$grid_y0 + $row * $pitch_y}]
  set offset [expr {$row % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column < $columns + $row % 2} {incr column} {
    set x [expr {min(max([$core xMin] + ($column + $offset) * $pitch_x, [$core xMin]), [$core xMax])}]
    add_cluster [nearest_spot $x $y $snap] grid
  }
}

# DENSER AT THE CHANGING UNITS
# The register file, the regenerator and the power estimator are where late changes land. The
# centre of a grid triangle gets a cluster of its own when one of them holds at least 60% of the
# cells within 100 um of it.
set dense_units {u_registers u_regenerator u_power_estimator}
set neighbourhood [expr {100.0 * $dbu}]
for {set row 0} {$row < $grid_rows - 1} {incr row} {
  set y [expr {$grid_y0 + ($row + 0.5) * $pitch_y}]
  for {set step 0} {$step <= 2 * $columns} {incr step} {
    set x [expr {[$core xMin] + $step * $pitch_x / 2}]
    array unset unit_cells
    set total 0
    foreach cx $cell_x cy $cell_y unit $cell_unit {
      if {abs($cx - $x) > $neighbourhood || abs($cy - $y) > $neighbourhood} continue
      if {hypot($cx - $x, $cy - $y) > $neighbourhood} continue
      incr unit_cells($unit)
      incr total
    }
    if {$total < 50} continue
    foreach unit $dense_units {
      if {[info exists unit_cells($unit)] && $unit_cells($unit) >= 0.6 * $total} {
        add_cluster [nearest_spot $x $y [expr {60.0 * $dbu}]] $unit
      }
    }
  }
}

# REACH
# Where a cell is still beyond reach, less 5 um for the spread of a cluster's cells, a cluster
# goes to the spot nearest that cell.
set planning_reach [expr {$reach - 5.0 * $dbu}]
while {1} {
  set worst -1
  set worst_distance 0
  set index 0
  foreach distance $cell_distance exempt $cell_exempt {
    if {!$exempt && $distance > $worst_distance} {
      set worst_distance $distance
      set worst $index
    }
    incr index
  }
  if {$worst_distance <= $planning_reach} break
  puts [format "spares: %s is %.1f um from a cluster" [lindex $cell_names $worst] [microns $worst_distance]]
  if {![add_cluster [nearest_spot [lindex $cell_x $worst] [lindex $cell_y $worst] 1e12] reach]} {
    error "spares: no spot brings [lindex $cell_names $worst] within reach"
  }
}

set kinds {}
foreach kind [lsort -unique $cluster_kind] {
  lappend kinds "[llength [lsearch -all $cluster_kind $kind]] $kind"
}
puts "spares: [llength $clusters] clusters ([join $kinds {, }])"
if {[llength $clusters] != $plan(clusters)} {
  error "spares: [llength $clusters] clusters, the plan has $plan(clusters)"
}

# FREE SITES
# Each spare goes into the free sites nearest its cluster's centre, so no placed cell moves.
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend occupied($y) [list [$box xMin] [$box xMax]]
  }
}
foreach y [array names occupied] {
  set occupied($y) [lsort -integer -index 0 $occupied($y)]
}

proc free_place {width cx cy} {
  set best ""
  set best_cost 1e12
  set window [expr {60.0 * $::dbu}]
  foreach y $::row_ys {
    set row_cy [expr {$y + $::row_height / 2}]
    if {abs($row_cy - $cy) > 6 * $::row_height} continue
    foreach segment $::row_segments($y) {
      lassign $segment sx0 sx1
      if {$sx1 < $cx - $window || $sx0 > $cx + $window} continue
      set gaps {}
      set left $sx0
      set intervals {}
      if {[info exists ::occupied($y)]} { set intervals $::occupied($y) }
      foreach interval $intervals {
        lassign $interval ox0 ox1
        if {$ox1 <= $left || $ox0 >= $sx1} continue
        if {$ox0 > $left} { lappend gaps [list $left $ox0] }
        set left [expr {max($left, $ox1)}]
      }
      if {$left < $sx1} { lappend gaps [list $left $sx1] }
      foreach gap $gaps {
        lassign $gap gx0 gx1
        set x [expr {min(max($cx - $width / 2, $gx0), $gx1 - $width)}]
        set x [expr {$sx0 + int(ceil(double($x - $sx0) / $::site_width)) * $::site_width}]
        if {$x + $width > $gx1 || $x < $gx0} continue
        if {[overlaps_keepout $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} continue
        set cost [expr {abs($x + $width / 2 - $cx) + abs($row_cy - $cy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
  }
  if {$best eq ""} { error "spares: no free sites near ([microns $cx], [microns $cy]) um" }
  lassign $best x y
  lappend ::occupied($y) [list $x [expr {$x + $width}]]
  set ::occupied($y) [lsort -integer -index 0 $::occupied($y)]
  return $best
}

# SPARE CELLS
# Widest first, ties last. Every input is tied low, the flop's reset included, so it stays in
# reset with Q at 0. Outputs stay open.
set order {}
foreach {master count} $mix {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "spares: no master $master" }
  lappend order [list [$cell getWidth] $master $count]
}
set order [lsort -integer -decreasing -index 0 $order]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set spares {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy
  incr index
  set id [format c%02d $index]
  puts [format "spares: %s at (%.1f, %.1f) um, %s" $id [microns $cx] [microns $cy] [lindex $cluster_kind [expr {$index - 1}]]]
  set inputs {}
  set members {}
  foreach entry $order {
    lassign $entry width master count
    set cell [[ord::get_db] findMaster $master]
    set type [string range $master 7 end]
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block $cell spare_${id}_${type}_$number]
      lappend members $inst
      foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set number 1} {$number <= $ties} {incr number} {
    set tie [odb::dbInst_create $block $tie_master spare_${id}_tielo_$number]
    set net [odb::dbNet_create $block spare_${id}_tie_$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {($number - 1) * $tie_loads}] [expr {$number * $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
  }
  foreach inst $members {
    lassign [free_place [[$inst getMaster] getWidth] $cx $cy] x y
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}

# LEGALIZATION
# The spares already stand on free sites, so legalization should move nothing; what it moves is
# reported. Afterwards the spares are FIRM, which the legalizer treats as fixed.
detailed_placement
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "spares: legalization moved %d placed cells, at most %.2f um" $moved [microns $farthest]]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# SUPPLIES AND DONT_TOUCH
# global_connect skips dont_touch cells, so the supplies are connected first. The flop is not
# dont_touch, because the tree builder stops on a dont_touch register (ODB-0370).
global_connect
foreach inst $spares {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
    $inst setDoNotTouch 1
  }
}

# FIGURES
# Reach is measured from each cell's centre to the centre of its nearest cluster's cells.
set centres {}
set area 0.0
array unset by_type
foreach cluster $clusters {
  lappend centres {0 0 0}
}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr by_type([$master getName])
  regexp {^spare_c(\d+)_} [$inst getName] -> number
  set number [scan $number %d]
  set box [$inst getBBox]
  lassign [lindex $centres [expr {$number - 1}]] sx sy count
  lset centres [expr {$number - 1}] [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2}] \
    [expr {$sy + ([$box yMin] + [$box yMax]) / 2}] [expr {$count + 1}]]
}
set centres [lmap entry $centres {
  lassign $entry sx sy count
  list [expr {double($sx) / $count}] [expr {double($sy) / $count}]
}]
set worst 0.0
set worst_name ""
set worst_channel 0.0
foreach cx $cell_x cy $cell_y exempt $cell_exempt name $cell_names {
  set nearest 1e12
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($cx - [lindex $centre 0], $cy - [lindex $centre 1]))}]
  }
  if {$exempt} {
    set worst_channel [expr {max($worst_channel, $nearest)}]
  } elseif {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}

set floorplan [dict create]
set handle [open $flow_dir/floorplan.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $handle
set logic_area [dict get $floorplan cell_area_um2]
set core_area [expr {[dict get $floorplan core_width_um] * [dict get $floorplan core_height_um]}]
foreach master [lsort [array names by_type]] {
  puts [format "spares: %-18s %4d" $master $by_type($master)]
}
puts [format "spares: %d cells, %.0f um2, %.2f%% of the logic cells' %.0f um2" [llength $spares] $area \
  [expr {100.0 * $area / $logic_area}] $logic_area]
puts [format "spares: utilization %.2f%% at the floorplan, %.2f%% with the spares" \
  [dict get $floorplan utilization_pct] \
  [expr {100.0 * ($logic_area + [dict get $floorplan macro_area_um2] + $area) / $core_area}]]
puts [format "spares: farthest cell %.1f um from a cluster (%s), %.1f um in the pin channels" \
  [microns $worst] $worst_name [microns $worst_channel]]
if {$worst > $reach} {
  error "spares: $worst_name is beyond the reach of $plan(reach_um) um"
}

# CHECKPOINT
write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
set handle [open $flow_dir/spares.tsv w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [microns $x]] [format %.3f [microns $y]] [$inst getOrient]] "\t"]
}
close $handle
source flow/spare_check.tcl
check_spare_cells $flow_dir/spares.tsv
