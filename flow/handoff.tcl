source flow/back_setup.tcl

# One mode a session, because a second SDC adds to the first.
set mode [setting MODE func]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

read_db $flow_dir/final.odb

# CONSTRAINTS
# All three corners are loaded with their extraction, so that each port budget names the register
# nearest the mean clock arrival at every corner. The SDC is written out resolved, so it reads
# without the sign-off scripts.
read_corners {slow typ fast}
foreach corner {slow typ fast} {
  read_spef -corner $corner $views_dir/renderer_$corner.spef
}
set ::clock_tree_built 1
set mode_sdc [dict get [list func $sdc_file shift [setting SHIFT_SDC constraints/shift.sdc]] $mode]
read_sdc $mode_sdc
write_sdc -no_timestamp $views_dir/renderer_$mode.sdc

# The netlists and the abstract are written once, in the functional session.
if {$mode ne "func"} exit

# NETLISTS
# The second netlist carries the supply pins for the chip's LVS.
write_verilog $views_dir/renderer.v
write_verilog -include_pwr_gnd $views_dir/renderer_power.v

# ABSTRACT
set lef $views_dir/renderer.lef
write_abstract_lef -bloat_occupied_layers $lef

# The bloated abstract also covers the supply straps on TopMetal1, so the chip could not drop a
# TopVia2 onto them. That obstruction is replaced by the area outside the pins, kept one minimum
# spacing away from them, in vertical slabs between the pins' edges.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set spacing [$top_metal getSpacing]
set keepouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $top_metal} continue
      lappend keepouts [list \
        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    }
  }
}
if {![llength $keepouts]} {
  error "handoff: no pin on TopMetal1"
}

set edges [list [$die xMin] [$die xMax]]
foreach keepout $keepouts {
  lappend edges [lindex $keepout 0] [lindex $keepout 2]
}
set edges [lsort -integer -unique $edges]
set slabs {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend covered [list $y0 $y1]
    }
  }
  set free {}
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y0 y1
    if {$y0 > $bottom} {
      lappend free [list $bottom $y0]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$bottom < [$die yMax]} {
    lappend free [list $bottom [$die yMax]]
  }
  if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
    lset slabs end 1 $right
  } else {
    lappend slabs [list $left $right $free]
  }
}

set obstruction "    LAYER TopMetal1 ;\n"
foreach slab $slabs {
  lassign $slab left right free
  foreach span $free {
    lassign $span y0 y1
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($left) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

set handle [open $lef]
set text [read $handle]
close $handle
if {[regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $text "\n$obstruction" text] != 1} {
  error "handoff: no TopMetal1 obstruction in $lef"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
