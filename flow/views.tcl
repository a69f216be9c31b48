source flow/back_setup.tcl

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
# Each corner takes two sessions, parasitics then model, because the input slews are measured
# with the SDC's driving cells, which the model session must not have.
set corner [setting CORNER slow]
set step [setting STEP model]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

read_db $flow_dir/final.odb
read_corners [list $corner]
set spef $views_dir/renderer_$corner.spef
set slews $views_dir/renderer_${corner}_slews.sdc

if {$step eq "parasitics"} {
  # PARASITICS
  write_corner_spef $corner $spef
  read_spef $spef

  # INPUT SLEWS
  # The model's setup, hold and insertion figures are scalars, so they are taken at the slew that
  # the specified driver gives at each input with its extracted load.
  set handle [open $sdc_file]
  set drivers [join [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $handle]] "\n"]
  close $handle
  if {$drivers eq ""} {
    error "views: no set_driving_cell in $sdc_file"
  }
  set handle [file tempfile driver_sdc]
  puts $handle $drivers
  close $handle
  read_sdc $driver_sdc
  file delete $driver_sdc
  set handle [open $slews w]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach bound {min max} {
        puts $handle "set_input_transition -$edge -$bound [get_property $pin slew_${bound}_$edge] \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $handle
  exit
}

read_spef $spef

# CONSTRAINTS
# The model is written without the SDC's driving cells and loads, which would otherwise be
# counted into every arc, and with the measured input slews instead. The clocks are read ideal,
# so that the port budgets name no reference register, and are propagated after.
set ::clock_tree_built 0
set handle [open $sdc_file]
set constraints [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} [read $handle] {}]
close $handle
set handle [file tempfile model_sdc]
puts $handle $constraints
close $handle
read_sdc $model_sdc
file delete $model_sdc
read_sdc $slews
set_propagated_clock [all_clocks]

# TIMING MODEL
set model $views_dir/renderer_$corner.lib
write_timing_model -library_name renderer_$corner -cell_name renderer $model

# OCV AT THE INPUTS
# write_timing_model leaves out the SDC's derates. A setup or hold figure mixes a late and an
# early path, so it cannot be derated by the chip. Each input's setup and hold constraint takes
# the difference of its slack with and without the derates instead, for each data edge.
# Clock-to-output stays nominal, and the chip derates the block's instance like its own cells.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach check {setup hold} bound {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $check $edge [get_property $port slack_${bound}_$edge]
      }
    }
  }
  return $slacks
}
set derated [input_slacks $inputs]
unset_timing_derate
set nominal [input_slacks $inputs]

# EARLY CLOCK TO OUTPUT
# write_timing_model takes each clock-to-output arc from the late arrival, so the chip would time
# hold from the outputs on it. The Liberty's pin capacitance ranges put it 0.08 ns after the early
# arrival at slow through our clock tree, so an early copy of the model is written as well.
set early {}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set soon [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $soon] && abs($late) < 1e9 && abs($soon) < 1e9} {
      dict set early [get_full_name $port] $edge [expr {$soon - $late}]
    }
  }
}

set margins {}
dict for {name checks} $derated {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      set plain [dict get $nominal $name $check $edge]
      if {[string is double -strict $value] && [string is double -strict $plain] && abs($value) < 1e9} {
        dict set margins $name $check $edge [expr {$plain - $value}]
      }
    }
  }
}

set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set related {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    dict lappend related $pin $clock
  }
}
set corrected 0
set edited {}
set type ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  }
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {^(\s*values\(")([-0-9.eE+]+)("\).*)$} $line -> head value tail]
      && [regexp {^(setup|hold)_} $type -> check]
      && [dict exists $related $pin] && [llength [lsort -unique [dict get $related $pin]]] == 1
      && [dict exists $margins $pin $check $edge]} {
    set line $head[format %.5f [expr {$value + [dict get $margins $pin $check $edge]}]]$tail
    incr corrected
  }
  lappend edited $line
}
puts "views: $corrected setup and hold figures take the derates, [llength $inputs] inputs"
set text [join $edited "\n"]

# FOOTPRINT AND SUPPLIES
# The model's area is the sum of its cells, fill included, and its supply ports come out as
# signal inputs. The chip needs the footprint and supply pins, so both are rewritten.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set footprint [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: no nom_voltage in $model"
}
if {[regsub {\n([ \t]*)area[ \t]*:[ \t]*[0-9.]+[ \t]*;?} $text "\n\\1area : [format %.3f $footprint] ;" text] != 1} {
  error "views: no cell area in $model"
}
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$net getName] [list primary_power $voltage]
  } elseif {$type eq "GROUND"} {
    dict set supplies [$net getName] [list primary_ground 0.0]
  }
}
set voltage_maps ""
dict for {name supply} $supplies {
  lassign $supply pg_type level
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pattern "\n(\[ \t\]*)pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: supply pin $name not found in $model"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# EARLY VIEW
# The chip reads this copy with read_liberty -min. Its clock-to-output tables are shifted to the
# nominal early arrival of each output edge, and the rest is the model's.
set early_model $views_dir/renderer_${corner}_early.lib
set early_lines {}
set shifted 0
set type ""
set table ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  }
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table
  if {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]
      && $type in {rising_edge falling_edge} && [regexp {^cell_(rise|fall)$} $table -> edge]} {
    if {[llength [lsort -unique [dict get $related $pin]]] != 1 || ![dict exists $early $pin $edge]} {
      error "views: no early arrival from a single clock at output $pin"
    }
    set values [lmap value [split $values ,] {format %.5f [expr {$value + [dict get $early $pin $edge]}]}]
    set line $head[join $values ,]$tail
    incr shifted
  }
  lappend early_lines $line
}
set early_text [join $early_lines "\n"]
if {[regsub "library \\(renderer_$corner\\)" $early_text "library (renderer_${corner}_early)" early_text] != 1} {
  error "views: no library name in $model"
}
set handle [open $early_model w]
puts -nonewline $handle $early_text
close $handle
puts "views: $shifted clock-to-output tables take the early arrival in $early_model"
