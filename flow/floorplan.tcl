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

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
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

# CORE SIZE
# The outline is fixed by the netlist as it enters here, scan flops in place, before any repair
# buffer, tie split or tree: standard cells plus macros over the core is the starting utilization.
set utilization 0.56
set aspect 1.5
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

set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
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
# Lattice macros L0 to L7 stand in two columns of four, flush with the north and south core
# edges. Each N macro sits above an FS one, so the pins of a facing pair share one channel with
# its capture flops, and the interpolator fills the band between the pairs. Glyph macros G0 (N)
# above G1 (FS) face each other across their own channel at the south of the west region, next
# to the hit test.
set sram [[lindex $macros 0] getMaster]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set halo 20.0
set pin_channel 80.0

# The two lattice columns, and the glyph pair and the lattice block, stand two halos apart. Those
# gaps are routing channels without rows, so no short row segment is left between macros to miss
# the supply straps.
set column_gap [expr {2 * $halo}]
set glyph_gap 0.0

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# Region widths follow the cells of the units placed in them, so every region starts at the same
# local density. The lattice block's width is set by its macros; the west and east regions share
# the rest in proportion to their cells.
set region_of_unit {
    u_pixel_input west u_compositor west u_registers west u_reg_front west u_reg_bridge west
    u_gain_filter west u_core_reset west u_port_reset west
    u_color_mapper lattice u_regenerator lattice
    u_dither east u_output_fifo east u_power_estimator east
}
set region_area [dict create west 0.0 lattice 0.0 east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    set region [expr {[dict exists $region_of_unit $unit] ? [dict get $region_of_unit $unit] : "west"}]
    dict set region_area $region [expr {[dict get $region_area $region] + \
        [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set lattice_width [expr {2 * $macro_width + $column_gap + 2 * $halo}]
set glyph_keepout [expr {($macro_width + 2 * $halo) * (2 * $macro_height + $pin_channel + $halo)}]
set side_free [expr {($core_width - $lattice_width) * $core_height - $glyph_keepout}]
set west_share [expr {[dict get $region_area west] / ([dict get $region_area west] + [dict get $region_area east])}]
set west_width [expr {($side_free * $west_share + $glyph_keepout) / $core_height}]
set west_minimum [expr {$macro_width + 2 * $halo + $glyph_gap}]
if {$west_width < $west_minimum} {
    set west_width $west_minimum
}
set lattice_x0 [expr {$core_x0 + [snap $west_width $site_width]}]
set lattice_x1 [expr {$lattice_x0 + $lattice_width}]
if {$lattice_x1 > $core_x1} {
    error "lattice block does not fit: ends at $lattice_x1, core at $core_x1"
}
puts [format "Regions: west %.1f um, lattice %.1f um, east %.1f um wide" \
    [expr {$lattice_x0 - $core_x0}] $lattice_width [expr {$core_x1 - $lattice_x1}]]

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

set column_x [list [snap [expr {$lattice_x0 + $halo}] $site_width] \
    [snap [expr {$lattice_x0 + $halo + $macro_width + $column_gap}] $site_width]]
set row_y [list \
    [expr {$core_y1 - $macro_height}] \
    [expr {$core_y1 - 2 * $macro_height - $pin_channel}] \
    [expr {$core_y0 + $macro_height + $pin_channel}] \
    $core_y0]
set row_orientation {R0 MX R0 MX}
for {set index 0} {$index < 8} {incr index} {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    place_at u_color_mapper/u_lattice$index/u_macro [lindex $column_x $column] [lindex $row_y $row] \
        [lindex $row_orientation $row]
}

set glyph_x [snap [expr {$lattice_x0 - $glyph_gap - $halo - $macro_width}] $site_width]
place_at u_compositor/u_glyph0/u_macro $glyph_x [expr {$core_y0 + $macro_height + $pin_channel}] R0
place_at u_compositor/u_glyph1/u_macro $glyph_x $core_y0 MX

# KEEP-OUTS
# Rows under every macro and its halo are removed, so no cell can sit in a halo at any stage.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pixel input on the west edge and pixel output on the east edge. Register port, sensors, clocks
# and resets on the north edge over the west region, which holds their logic; the lattice macros
# are flush with the north edge. Test ports on the south edge, west of the glyph macros.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set north_end [expr {$lattice_x0 - $margin_x}]
set south_end [expr {$glyph_x - $halo - $margin_x}]
set_io_pin_constraint -region left:* -pin_names [port_names {in_valid in_sof in_sol in_data[*] in_ready}]
set_io_pin_constraint -region right:* -pin_names [port_names {out_valid out_sof out_sol out_data[*] out_ready}]
set_io_pin_constraint -region top:[expr {$margin_x + 20}]-[expr {$margin_x + 0.55 * $north_end}] -group -order \
    -pin_names [port_names {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set_io_pin_constraint -region top:[expr {$margin_x + 0.6 * $north_end}]-[expr {$margin_x + 0.85 * $north_end}] -group -order \
    -pin_names [port_names {sensor_ambient_valid sensor_ambient[*] sensor_temp_valid sensor_temp[*]}]
set_io_pin_constraint -region top:[expr {$margin_x + 0.88 * $north_end}]-[expr {$margin_x + $north_end - 20}] -group -order \
    -pin_names [port_names {reg_clk reg_rst_n rst_n clk}]
set_io_pin_constraint -region bottom:[expr {$margin_x + 20}]-[expr {$margin_x + $south_end}] -group -order \
    -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 20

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
puts $handle [format "lattice_x0_um %.2f" $lattice_x0]
puts $handle [format "lattice_x1_um %.2f" $lattice_x1]
puts $handle "scan_flops $scan_flops"
close $handle

write_db $out/floorplan.odb
