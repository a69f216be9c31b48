set_thread_count $::env(THREADS)
set out $::env(FLOW_DIR)

# DESIGN AND CONSTRAINTS
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $out/floorplan.odb
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $::env(CELLS_DIR)/dont_use.tcl

# WIRE PARASITICS
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# ROUTING CAPACITY
# Metal2 and Metal3 are derated hardest, since the cell pins and the SRAM pins crowd them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CHECKS BEFORE PLACEMENT
# A constraint that matched nothing or a macro that is not fixed stops the flow here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
}
if {[regexp -line {^(\[WARNING|Warning).*} $sdc_messages warning]} {
    error "constraints: $warning"
}

# TEST CONTROLS
# The functional constraints hold scan_en and test_mode low, and repair leaves constant nets
# alone. Both are freed here so that the scan enable, the reset bypass and the SRAM enable gating
# are buffered and timed like any other net, and held again for the report.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# TIE CELLS
# Each tied pin gets its own tie cell next to it, so no tie net crosses the die.
foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */[file dirname $port]] 0] library]]
    repair_tie_fanout -separation 1 $library/$port
}

# GLOBAL PLACEMENT
# The target density sits five points over the mean of the rows' free area, so the placer spreads
# the cells evenly over all three regions instead of packing the west.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set density [expr {min(0.75, $cell_area / $row_area + 0.05)}]
puts [format "Row area %.0f um2, cell area %.0f um2, target density %.3f" \
    [expr {$row_area / 1e6}] [expr {$cell_area / 1e6}] $density]

source $::env(FLOW_SCRIPTS)/macro_pins.tcl
global_placement -density $density -timing_driven -routability_driven

# The SRAM pin cells are legal where they stand; from here on repair and legalization may move
# them by a site or two.
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Chains are stitched by location now that the flops have their places.
source $::env(FLOW_SCRIPTS)/scan.tcl

# An unconstrained endpoint stops the flow once every scan input is driven.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
if {[string trim $setup_messages] ne ""} {
    puts $setup_messages
    error "check_setup is not clean"
}

# PORT BUFFERS
# Every port that switches meets a buffer first, so the port's load and drive are the buffer's.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
write_db $out/place.odb
write_def $out/place.def

# TIMING
# Setup at the slow corner and hold at the fast one, in the functional mode as signed off, with
# its derates and uncertainties, on placement parasitics.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::teeFileBegin $out/place_timing.txt
utl::report "SETUP, SLOW CORNER"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
utl::report "HOLD, FAST CORNER"
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3
utl::report "SUMMARY"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
