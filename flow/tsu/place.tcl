# Timing-driven global placement of tsu, scan stitching, electrical repair and legalization
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

# Libraries and floorplan
# Placement is timed at the slow corner alone. The fast corner joins with the clock tree, where hold is repaired.
source [file join $platform_dir liberty_suppressions.tcl]
foreach vt $vt_layout {
    foreach lib $libs(slow,$vt) {
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db [file join $build_dir floorplan.odb]
set block [ord::get_db_block]

# Constraints
# Every message that reading the SDC prints is a fault, such as a name that matches nothing.
tee -variable sdc_messages -quiet [list read_sdc $sdc_func]

# Clock gates held open by a tie cell
# OpenSTA takes the gate's conditional arcs at ENA = 1, which pass only falling edges, so every register behind
# such a gate would go untimed. In the flow we mark that ENA as rising instead of constant, which lets the clock
# through. Its enable check is then left without data, and is not counted as unconstrained below.
suppress_message STA 1521
set held_open {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            lappend held_open "[$inst getName]/ENA"
            set_case_analysis rising [sta::find_pin "[$inst getName]/ENA"]
        }
    }
}

# Parasitics and layers
# Clock nets are estimated on M5, where the tree is routed, in place of the platform's average clock wire.
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Cells for repair
# SLVT stays out of buffering here, so that it is spent only where timing repair needs it later.
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Global placement
# Each timing-driven pass rebuffers the whole design, about ten minutes at this size, so we take one, at 30% overflow.
global_placement -timing_driven -routability_driven -density $place_density -timing_driven_net_reweight_overflow {30}

# Scan chains by location
set chain_lengths [stitch_chains $scan_chains $lockup_cell]
global_connect

# Port buffers and electrical repair
# Buffering and repair skip nets held by case analysis, so scan_en is released for them to build its tree
# (timed by the shift mode at 100 MHz) and held low again for functional timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cell counts and Vt
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "place: $cells cells, [format %.1f $area] um2 of cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% (aim [expr {round(100 * $slvt_share_target)}]%)"
puts "place: scan chains of $chain_lengths flops"

# Landing checks
set faults {}

if {[string trim $sdc_messages] ne ""} {
    lappend faults "reading the SDC printed:\n$sdc_messages"
}
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_lines {}
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ni [concat {{}} $held_open] && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        lappend setup_lines $line
    }
}
if {[llength $setup_lines]} {
    lappend faults "check_setup:\n[join [lrange $setup_lines 0 20] \n]"
}
foreach {from to} {clk pmc_clk pmc_clk clk} {
    if {![llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]]} {
        lappend faults "the crossing bound from $from to $to matches no path"
    }
}

# Macros must lie inside the core on the manufacturing grid, fixed, in R0 or MY, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name stands in [$inst getOrient]"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on its supply net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid of $net: $message"
    }
}

if {[llength $faults]} {
    write_db [file join $build_dir place.failed.odb]
    foreach fault $faults {
        puts "place: FAULT $fault"
    }
    exit 1
}
write_db [file join $build_dir place.odb]
