set_thread_count $::env(THREADS)
set out $::env(FLOW_DIR)

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
source $::env(FLOW_SCRIPTS)/corners.tcl
read_verilog $out/synth.v
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source $::env(CELLS_DIR)/dont_use.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# SYNTHESIS BUFFERS
# No clock tree exists yet, so every buffer here came from synthesis. They come out before
# anything is placed, and repair_design sizes those nets by location.
remove_buffers

# SCAN REPLACEMENT
# Every flop becomes its scan twin before the grid is built. Scan enable and scan data stay open
# until the chains are stitched by location after global placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
if {[llength $plain_flops]} {
    error "flops left without a scan twin: [lrange $plain_flops 0 9]"
}
puts "Scan flops: $scan_flops"

# OUTLINE
# The die and core are fixed at RTL freeze. The starting utilization is measured here: standard
# cells of the netlist as it enters, scan flops in place, before any repair buffer, tie split or
# tree, plus the macros, over the core.
set die_width 1872.48
set die_height 1258.74
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set site_width 0.48
set row_height 3.78

set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    error "expected ten macros, found [llength $macros]"
}
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's cell pins sit on a 0.48 um grid across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
# TopMetal1 carries supply straps only; its tracks give the grid a place to snap them to.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5, and Metal1 is left to the rails and pin access.
# The setting is kept in the database for every later stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
# The lattice macros stand in two rows of four along the north and south core edges, N in the
# north row and FS in the south row, so every pin edge faces the open core and no channel lies
# between macros. Each macro's capture flops and input drivers sit in the rows in front of its
# pins, and the read data, write data and addresses leave vertically over the whole macro width.
# The two rows leave one gap at the middle of the north and south edges for the ports there.
set sram [[lindex $macros 0] getMaster]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set halo 20.0
set macro_spacing $halo

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

proc place_at {name x y orientation} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    set x [expr {round($x * $::dbu / 5) * 5}]
    set y [expr {round($y * $::dbu / 5) * 5}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set column_x [list $core_x0 \
    [expr {$core_x0 + $macro_width + $macro_spacing}] \
    [expr {$core_x1 - 2 * $macro_width - $macro_spacing}] \
    [expr {$core_x1 - $macro_width}]]
set port_gap_x0 [expr {[lindex $column_x 1] + $macro_width}]
set port_gap_x1 [lindex $column_x 2]
for {set index 0} {$index < 4} {incr index} {
    place_at u_color_mapper/u_lattice$index/u_macro [lindex $column_x $index] \
        [expr {$core_y1 - $macro_height}] R0
    place_at u_color_mapper/u_lattice[expr {$index + 4}]/u_macro [lindex $column_x $index] $core_y0 MX
}

# Glyph macros G0 (N) above G1 (FS) face each other across their own channel, centred on the
# core height and flush with the west core edge, so the west logic routes past them on one side
# only. The channel opens east, next to the hit test.
set glyph_channel 100.0
set glyph_x $core_x0
set glyph_y [expr {($core_y0 + $core_y1) / 2 - $glyph_channel / 2 - $macro_height}]
place_at u_compositor/u_glyph0/u_macro $glyph_x [expr {$glyph_y + $macro_height + $glyph_channel}] R0
place_at u_compositor/u_glyph1/u_macro $glyph_x $glyph_y MX
puts [format "Lattice rows at x %s um, port gap %.2f to %.2f um, glyph pair at x %.2f um" \
    [join $column_x ", "] $port_gap_x0 $port_gap_x1 $glyph_x]

# KEEP-OUTS
# Rows under every macro and its halo are removed, so no cell can sit in a halo at any stage.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pixel input on the west edge between the glyph pair and the north row, pixel output on the
# east edge between the macro rows.
# Register port, sensors, clocks and resets take the north gap between the lattice macros, with
# the clocks at its middle over the core centre; test ports take the south gap. Both layers that
# run across an edge carry pins, so the north gap holds all of its ports.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set band_y0 [expr {$core_y0 + $macro_height + $halo}]
set band_y1 [expr {$core_y1 - $macro_height - $halo}]
set gap_x0 [expr {$port_gap_x0 + 4}]
set gap_x1 [expr {$port_gap_x1 - 4}]
set gap_middle [expr {($gap_x0 + $gap_x1) / 2}]
set glyph_y1 [expr {$glyph_y + 2 * $macro_height + $glyph_channel + $halo}]
set_io_pin_constraint -region left:$glyph_y1-$band_y1 -pin_names [port_names {in_valid in_sof in_sol in_data[*] in_ready}]
set_io_pin_constraint -region right:$band_y0-$band_y1 -pin_names [port_names {out_valid out_sof out_sol out_data[*] out_ready}]
set_io_pin_constraint -region top:$gap_x0-[expr {$gap_middle - 6}] \
    -pin_names [port_names {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set_io_pin_constraint -region top:[expr {$gap_middle - 6}]-[expr {$gap_middle + 6}] -group -order \
    -pin_names [port_names {reg_clk reg_rst_n rst_n clk}]
set_io_pin_constraint -region top:[expr {$gap_middle + 6}]-$gap_x1 \
    -pin_names [port_names {sensor_ambient_valid sensor_ambient[*] sensor_temp_valid sensor_temp[*]}]
set_io_pin_constraint -region bottom:$gap_x0-$gap_x1 -group -order \
    -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96 -corner_avoidance 20

# POWER GRID
# Metal1 rails under the rows and TopMetal1 straps over everything, which are the block's supply
# pins. Metal1 and Metal5 both run east-west, so the rails reach the straps through via stacks
# at every crossing. Over the SRAMs, Metal5 stripes cross the macros' Metal4 supply pins and meet
# the same straps. TopMetal2 stays free.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# A VDD stripe every 30 um lands on both the periphery (VDD!) and the array (VDDARRAY!) pins,
# whose spans are 38.8 and 73.3 um tall.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
if {[catch {pdngen} message]} {
    write_db $out/floorplan_failed.odb
    error $message
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# CHECKPOINT
set handle [open $out/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_width_um %.2f" $core_width]
puts $handle [format "core_height_um %.2f" $core_height]
puts $handle [format "die_width_um %.2f" $die_width]
puts $handle [format "die_height_um %.2f" $die_height]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "port_gap_um %.2f %.2f" $port_gap_x0 $port_gap_x1]
puts $handle [format "glyph_x_um %.2f" $glyph_x]
puts $handle "scan_flops $scan_flops"
close $handle

write_db $out/floorplan.odb
