# Floorplan of tsu from the synthesized netlist
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

# Libraries and netlist
read_lef $tech_lef
foreach vt $vt_layout {
    read_lef $cell_lef($vt)
}
read_lef $macro_lef
source [file join $platform_dir liberty_suppressions.tcl]
foreach vt $vt_layout {
    foreach lib $libs(slow,$vt) {
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_verilog [file join $build_dir synth.v]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Cell and macro area
# Flops count at the area of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $macros] != 16} {
    error "floorplan: found [llength $macros] $macro_master macros, expected 16"
}

# Core outline, 1.6 times as tall as wide
# Widths snap to 0.432 um (sites and M5 tracks) and heights to 2.16 um (rows and M4 tracks).
set x_grid 0.432
set y_grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect)}] $x_grid]
set core_height [snap [expr {$aspect * $core_width}] $y_grid]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

# Regions across the core
# Each bank is a column of four macros in MY, a channel and a column of four in R0, pins facing the channel.
# Bank 0 stands west of bank 1, back to back, so the two inner columns abut.
# The east strip is as wide as its rows need to keep taps after the halo.
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set bank_width [expr {2 * $macro_width + $bank_channel}]
set east_strip [expr {$east_row_min + $macro_halo}]
set west_band [expr {$core_width - 2 * $bank_width - $east_strip}]
set bank_x [expr {$core_margin_x + [snap $west_band $x_grid]}]
set bank_y [snap [expr {$core_margin_y + $south_strip}] $y_grid]
set bank_top [expr {$bank_y + 4 * $macro_height}]
set north_region [expr {$core_margin_y + $core_height - $bank_top}]
if {$west_band - $macro_halo < $east_row_min || $north_region < 20.0} {
    error "floorplan: core of $core_width x $core_height um leaves a west band of $west_band um and a north region of $north_region um"
}

puts "floorplan: cell area [format %.1f $cell_area] um2 (flops as scan flops), macro area [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at [format %.1f [expr {100 * $utilization}]]%, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "floorplan: west band [format %.2f [expr {$bank_x - $core_margin_x}]] um, banks [format %.2f [expr {2 * $bank_width}]] um with [format %.2f $bank_channel] um channels, east strip [format %.2f [expr {$core_margin_x + $core_width - $bank_x - 2 * $bank_width}]] um"
puts "floorplan: south strip [format %.2f [expr {$bank_y - $core_margin_y}]] um, macro columns [format %.2f [expr {4 * $macro_height}]] um, north region [format %.2f $north_region] um"

# Macro columns
# The bank and slice come from the instance name. Slices 0 to 3 stand in the west column, from south to north.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {slice[^0-9]*([0-9]+)} $name -> slice]} {
        error "floorplan: cannot tell the bank and slice of $name"
    }
    if {$slice < 4} {
        set x [expr {$bank_x + $bank * $bank_width}]
        set orientation MY
    } else {
        set x [expr {$bank_x + $bank * $bank_width + $macro_width + $bank_channel}]
        set orientation R0
    }
    set y [expr {$bank_y + ($slice % 4) * $macro_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Scan flops
replace_flops

# Tie cells
# Synthesis leaves a single tie cell of each kind for the whole block, so every constant load gets its own,
# which placement then puts beside it.
repair_tie_fanout [get_lib_pins */[join $tie_low /]]
repair_tie_fanout [get_lib_pins */[join $tie_high /]]

# Rows, halos and taps
# The halo keeps cells off the macro edges and leaves the rows in each channel 21 um long.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
# Pins go on free tracks of their layer, away from the supply straps, spread evenly over a span of the edge.
proc ports {base {first 0} {last 100000}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list 0 $name]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> bit] && $bit >= $first && $bit <= $last} {
            lappend found [list $bit $name]
        }
    }
    if {![llength $found]} {
        error "floorplan: no port matches $base"
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc place_edge_pins {edge layer_name names low high} {
    global pin_depth
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {$edge in {west east}}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keep [expr {2 * [$layer getPitch]}]

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
                } else {
                    lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
                }
            }
        }
    }

    set low [expr {round($low * [$block getDbUnitsPerMicron])}]
    set high [expr {round($high * [$block getDbUnitsPerMicron])}]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        set clear 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    if {[llength $free] < [llength $names]} {
        error "floorplan: [llength $names] pins need more than the [llength $free] free $layer_name tracks on the $edge edge"
    }

    set die [$block getDieArea]
    set width [um [$layer getWidth]]
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
        set track [um [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]]
        set inset [expr {$pin_depth / 2}]
        switch $edge {
            west {set location [list [expr {[um [$die xMin]] + $inset}] $track]; set size [list $pin_depth $width]}
            east {set location [list [expr {[um [$die xMax]] - $inset}] $track]; set size [list $pin_depth $width]}
            south {set location [list $track [expr {[um [$die yMin]] + $inset}]]; set size [list $width $pin_depth]}
            north {set location [list $track [expr {[um [$die yMax]] - $inset}]]; set size [list $width $pin_depth]}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size -placed_status
    }
}

set core_top [expr {$core_margin_y + $core_height}]
set bank_right [expr {$bank_x + 2 * $bank_width}]

# West: micro-ops in on M4, completions out on M6, over the middle half of the edge
set west_low [expr {$core_margin_y + 0.25 * $core_height}]
set west_high [expr {$core_margin_y + 0.75 * $core_height}]
place_edge_pins west M4 [concat [ports uop_valid] [ports uop_data]] $west_low $west_high
place_edge_pins west M6 [concat [ports uop_ready] [ports rob_valid] [ports rob_id] [ports rob_fault]] $west_low $west_high

# North: load rows on M5 and store rows on M7 in byte order over the banks
place_edge_pins north M5 [concat [ports l1_load_valid] [ports l1_load_credit] [ports l1_load_data]] $bank_x $bank_right
place_edge_pins north M7 [concat [ports l1_store_valid] [ports l1_store_ready] [ports l1_store_id] [ports l1_store_data]] $bank_x $bank_right

# East: each macro row carries slices r and r+4, operands A and results on M4, operands C on M6
for {set row 0} {$row < 4} {incr row} {
    set low [expr {$bank_y + $row * $macro_height}]
    set high [expr {$low + $macro_height}]
    set lanes {}
    set c_lanes {}
    foreach bus {array_a_data array_result_data} {
        foreach slice [list $row [expr {$row + 4}]] {
            lappend lanes {*}[ports $bus [expr {64 * $slice}] [expr {64 * $slice + 63}]]
        }
    }
    foreach slice [list $row [expr {$row + 4}]] {
        lappend c_lanes {*}[ports array_c_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
    }
    place_edge_pins east M4 $lanes $low $high
    place_edge_pins east M6 $c_lanes $low $high
}
set control_high [expr {min($core_top, $bank_top + 12.0)}]
place_edge_pins east M4 [concat [ports array_valid] [ports array_kind] [ports array_format] [ports array_tag]] $bank_top $control_high
place_edge_pins east M6 [concat [ports array_result_valid] [ports array_result_tag]] $bank_top $control_high

# South: clock entry in the middle, the pmc port in the west half, one scan pair under each eighth
set middle [expr {$core_margin_x + 0.5 * $core_width}]
place_edge_pins south M5 [concat [ports clk] [ports rst_n] [ports scan_en]] [expr {$middle - 3.0}] [expr {$middle + 3.0}]
set pmc_middle [expr {$core_margin_x + 0.25 * $core_width}]
place_edge_pins south M5 [concat [ports pmc_clk] [ports pmc_rst_n] [ports pmc_req]] [expr {$pmc_middle - 3.0}] [expr {$pmc_middle + 3.0}]
place_edge_pins south M7 [concat [ports pmc_ack] [ports pmc_busy_count]] [expr {$pmc_middle - 6.0}] [expr {$pmc_middle + 6.0}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set center [expr {$core_margin_x + (2 * $chain + 1) * $core_width / (2.0 * $scan_chains)}]
    place_edge_pins south M5 [list "scan_in\[$chain\]"] [expr {$center - 3.0}] [expr {$center + 3.0}]
    place_edge_pins south M7 [list "scan_out\[$chain\]"] [expr {$center - 3.0}] [expr {$center + 3.0}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 20]"
}

# Utilization with taps
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "floorplan: utilization [format %.1f [expr {100 * $used / ($core_width * $core_height)}]]% with scan flops and taps"

write_db [file join $build_dir floorplan.odb]
