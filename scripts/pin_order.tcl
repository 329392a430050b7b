# Pin order of a tsu database: edge, layer, position and name of every pin
set design_file $::env(CHECK_DESIGN)
set output $::env(PIN_ORDER)
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pins by edge
# A pin belongs to the die edge that its box touches. Along the south and north edges the order runs west to
# east, along the west and east edges south to north. Supply pins are straps over the whole block.
set rows {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "pin-order: [$bterm getName] has no pin shape"
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set edge area
            set position $x
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position $y
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position $x
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set position $x
        } else {
            error "pin-order: [$bterm getName] does not touch the die edge"
        }
        lappend rows [list $edge $position $layer [format %.3f $x] [format %.3f $y] [$bterm getName] [$bterm getIoType]]
    }
}

# One line a pin
set file [open $output w]
puts $file "# pin order of [file tail $design_file], written by scripts/pin_order.tcl"
puts $file "edge\tlayer\tx_um\ty_um\tdirection\tname"
set counts {}
foreach edge {south east north west area} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge position layer x y name direction
        puts $file "$edge\t$layer\t$x\t$y\t[string tolower $direction]\t$name"
        dict incr counts $edge
    }
}
close $file
puts "pin-order: [llength $rows] pins, $counts, written to $output"
