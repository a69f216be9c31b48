# SRAM PIN CELLS
# Every cell that belongs to one SRAM pin is placed in the rows in front of that pin before global
# placement: the flop that captures a read bit, and the cell that drives an input. An input net
# that other macros or other logic share gets a buffer of its own in front of each macro. These
# cells stay fixed while the placer arranges the rest of the logic around them.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set front_halo 20.0
set front_reach 10.0
set dbu [$block getDbUnitsPerMicron]

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Rows in front of a macro's pin edge, nearest first, as {y orientation} pairs.
proc front_rows {macro} {
    set box [$macro getBBox]
    set limit [expr {round($::front_halo * $::dbu)}]
    set rows {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "R0"} {
            set distance [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            set distance [expr {[$row_box yMin] - [$box yMax]}]
        }
        if {$distance < $limit} continue
        lappend rows [list $distance [$row_box yMin] [$row getOrient]]
    }
    set nearest {}
    foreach row [lsort -integer -index 0 -unique $rows] {
        lappend nearest [lrange $row 1 2]
    }
    return $nearest
}

proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

set held {}
set placed {}
set buffered 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_name [$macro getName]

    # CELLS OF EACH PIN
    # Row 0 and 1 take the capture flops, alternating by bit, row 2 the input drivers and other
    # loads of the read data, and row 3 the tie cells. A cell that finds no room moves two rows
    # out, and a cell that two macros share stays in front of the first.
    set entries {}
    set shared {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin eq "A_CLK" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            regexp {\[(\d+)\]} $pin -> bit
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set inst [$load getInst]
                set row [expr {[[$inst getMaster] isSequential] ? $bit % 2 : 2}]
                lappend entries [list $row [pin_x $iterm] $inst]
            }
            continue
        }
        set driver ""
        set foreign 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other getInst] ne $macro} {
                set foreign 1
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        if {[llength [$net getBTerms]]} {
            set foreign 1
        }
        if {!$foreign} {
            set inst [$driver getInst]
            lappend entries [list [expr {[is_tie $inst] ? 3 : 2}] [pin_x $iterm] $inst]
        } else {
            dict lappend shared [$net getName] $iterm
        }
    }

    # A shared input net gets one buffer for this macro's pins on it.
    dict for {net_name iterms} $shared {
        set x 0
        foreach iterm $iterms {
            incr x [pin_x $iterm]
        }
        set x [expr {$x / [llength $iterms]}]
        set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$buffered"]
        set branch [odb::dbNet_create $block "sram_input_$buffered"]
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm X] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        incr buffered
        lappend entries [list 2 $x $buffer]
    }

    # PACKING
    # Cells keep the order of their pins, each as near its pin as the cells before it allow.
    set rows [front_rows $macro]
    set box [$macro getBBox]
    set reach [expr {round($front_reach * $dbu)}]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set site [expr {round(0.48 * $dbu)}]
    set cursor [lrepeat [llength $rows] $x_min]
    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry row x inst
        if {[dict exists $placed $inst]} continue
        dict set placed $inst 1
        set width [[$inst getMaster] getWidth]
        set wanted [expr {$x - $width / 2}]
        while {1} {
            if {$row >= [llength $rows]} {
                error "macro_pins: no room in front of $macro_name for [$inst getName]"
            }
            set left [expr {max($wanted, [lindex $cursor $row])}]
            set left [expr {(($left + $site - 1) / $site) * $site}]
            if {$left + $width <= $x_max} break
            incr row 2
        }
        lassign [lindex $rows $row] y orientation
        $inst setOrient $orientation
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        lset cursor $row [expr {$left + $width}]
        lappend held $inst
    }
}
puts "macro_pins: [llength $held] cells in front of the SRAM pins, $buffered input buffers"
