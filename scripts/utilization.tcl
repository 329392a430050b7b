# Utilization at RTL freeze: the synthesized netlist, flops as scan flops, with the macros, in the placed core
# Buffers, taps and lockup latches that the layout adds are reported apart, since the target is the starting one.
set design_file $::env(CHECK_DESIGN)
set netlist_file $::env(CHECK_NETLIST)
set target 52.0
set tolerance 1.0
read_db $design_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells of the synthesized netlist by master
set handle [open $netlist_file]
set text [read $handle]
close $handle
set counts [dict create]
foreach {match master} [regexp -all -inline -line {^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(?:\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\($} $text] {
    dict incr counts $master
}
unset text

set netlist_cells 0
set netlist_area 0.0
set missing {}
dict for {name count} $counts {
    # DFFHQNxN is placed as its scan twin SDFHxN
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
        set name SDFHx${size}_$suffix
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    incr netlist_cells $count
    set netlist_area [expr {$netlist_area + $count * [area_um2 $master]}]
}
if {[llength $missing] || $netlist_cells == 0} {
    puts "utilization-check: FAIL $netlist_file has cells that $design_file does not know: [lrange $missing 0 9]"
    exit 1
}

# Placed core, macros and what the layout holds
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set placed_area [expr {$placed_area + [area_um2 $master]}]
    }
}

set utilization [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
puts "utilization-check: $netlist_file in the core of $design_file"
puts "utilization-check: core [format %.1f $core_area] um2, $netlist_cells cells of [format %.1f $netlist_area] um2, macros [format %.1f $macro_area] um2"
puts "utilization-check: as placed, with buffers and taps, [format %.1f $placed]%"
puts "utilization-check: utilization [format %.2f $utilization]% (target [format %.0f $target]% within [format %.0f $tolerance] point)"
if {abs($utilization - $target) > $tolerance} {
    puts "utilization-check: FAIL"
    exit 1
}
puts "utilization-check: PASS"
