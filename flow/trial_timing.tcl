source flow/back_setup.tcl

# One layout and one corner a session: setup is read at slow and hold at fast, in the functional
# mode with both test controls low, as sign-off times it.
set corner [setting CORNER slow]
set layout $::env(LAYOUT)
set report $::env(REPORT)
set label [setting LABEL [file rootname [file tail $layout]]]

read_db $layout
read_corners [list $corner]
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# EXTRACTION
set spef [file rootname $report].spef
write_corner_spef $corner $spef
read_spef $spef

# WHOLE LAYOUT
set check [expr {$corner eq "fast" ? "min" : "max"}]
set kind [expr {$corner eq "fast" ? "hold" : "setup"}]
set worst [sta::worst_slack -$check]
set total [sta::total_negative_slack -$check]
set lines [list [format "%s %s: %s worst %.3f ns, total %.3f ns" $label $corner $kind $worst $total]]

# CHANGED REGISTERS
# The metal-only change puts every register that it touches on an n_new_ net at D. Hold at fast
# and the clock pin's slew at slow must still be met there with the extracted wires.
set failures {}
foreach net [$block getNets] {
  if {![string match n_new_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} continue
    set name [$inst getName]
    set slack [get_property [get_pins $name/D] slack_$check]
    set slew [get_property [get_pins $name/CLK] slew_max_rise]
    lappend lines [format "%s %s: %s at %s/D %.3f ns, clock slew %.3f ns" $label $corner $kind $name $slack $slew]
    if {$corner eq "fast" && $slack < 0} { lappend failures "hold at $name/D misses by [format %.3f [expr {-$slack}]] ns" }
    if {$corner eq "slow" && $slew > 0.15} { lappend failures "clock slew at $name/CLK is [format %.3f $slew] ns" }
  }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failures]} {
  error "trial_timing: [join $failures {; }]"
}
