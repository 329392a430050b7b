# Global and detailed routing of tsu
source [file join [file dirname [info script]] session.tcl]

read_corners {slow fast}
read_db [file join $build_dir cts.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Routing resources
set layer_adjustments $global_route_adjustments
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
set route_start [clock seconds]
tee -variable global_route_log [list global_route \
    -congestion_iterations 100 \
    -congestion_report_file [file join $build_dir grt_congestion.rpt] \
    -allow_congestion \
    -verbose]
puts "route: global route took [expr {[clock seconds] - $route_start}] s"

# Congestion map
# The router's heat map stays empty without a display, so we count the route guides that run through each gcell
# against the layer's usable tracks there, and keep the fullest layer of each gcell for the picture. Guides of a
# single gcell are pin and via access and are left out. Guides are wider than wires, so the map overstates use:
# it shows where demand gathers, while the router's table above gives the overflow.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {[$box dx] <= $step_x && [$box dy] <= $step_y} {
            continue
        }
        for {set x [expr {([$box xMin] - $origin_x) / $step_x}]} {$x <= ([$box xMax] - 1 - $origin_x) / $step_x} {incr x} {
            for {set y [expr {([$box yMin] - $origin_y) / $step_y}]} {$y <= ([$box yMax] - 1 - $origin_y) / $step_y} {incr y} {
                incr demand($layer,$x,$y)
            }
        }
    }
}
foreach {layer adjustment} $layer_adjustments {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set span [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $step_y : $step_x}]
    set tracks($layer) [expr {(1.0 - $adjustment) * $span / [$tech_layer getPitch]}]
}
set map [open [file join $build_dir grt_congestion.csv] w]
puts $map "x,y,usage,layer"
for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set usage 0.0
        set fullest ""
        foreach layer [array names tracks] {
            if {[info exists demand($layer,$x,$y)] && $demand($layer,$x,$y) / $tracks($layer) > $usage} {
                set usage [expr {$demand($layer,$x,$y) / $tracks($layer)}]
                set fullest $layer
            }
        }
        puts $map "$x,$y,[format %.3f $usage],$fullest"
    }
}
close $map
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] congestion_picture.py] \
    [file join $build_dir grt_congestion.csv] [file join $build_dir grt_congestion.png]

# Clock detours
# A clock net whose guides run much longer than its pins' bounding box has been taken round a bank, which the
# tree was not balanced for.
set detours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box dx] > $step_x || [$box dy] > $step_y} {
            set length [expr {$length + max([$box dx], [$box dy])}]
        }
    }
    if {$span > 20 * $step_x && $length > 2 * $span} {
        lappend detours [list [$net getName] [expr {double($length) / $span}] [expr {$span / [$block getDbUnitsPerMicron]}]]
    }
}
puts "route: [llength $detours] clock nets with guides over twice their pins' half perimeter"
foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
    puts [format "route:   %s, %.1f times its %.1f um" {*}$detour]
}

# Timing at global route, before repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# Repairs are judged with placement parasitics. With global-route parasitics every inserted buffer reroutes its
# nets at once, and hold repair on the first full run had not ended after 35 minutes. The router follows the
# changes from before the first repair, since a net that it has not seen crashes it in detailed placement, and
# routes them all at the end. The timing below is read with global-route parasitics again.
# Scan enable is released for electrical repair only, since its tree is timed by the shift mode at 100 MHz.
# SLVT serves setup repair only, and hold buffers stay in LVT and RVT.
set repair_start [clock seconds]
global_route -start_incremental

# Port registers again, on global-route parasitics
# The routed clock wires do not run as the tree's estimate had them, so the port registers are brought back
# together before the repairs, with the same rounds as after the tree.
# The buffer insertion legalizes each new cell, which needs the detailed placer set up first.
# The placement is legal, so nothing moves.
detailed_placement
set parasitics_update {estimate_parasitics -global_routing}
balance_port_registers port_clock_route 4
set parasitics_update {estimate_parasitics -placement}

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 50 -max_iterations 1000
detailed_placement
tee -variable final_route_log [list global_route -end_incremental \
    -congestion_report_file [file join $build_dir grt_congestion_repair.rpt]]

# Setup repair with global-route parasitics
# Routed clock nets that cross the banks detour around them, so setup reads about 120 ps worse here than with
# placement parasitics. Setup repair with the router in the loop takes about five minutes, while hold repair
# so did not end.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_iterations 300
global_route -start_incremental
detailed_placement
tee -variable final_route_log [list global_route -end_incremental \
    -congestion_report_file [file join $build_dir grt_congestion_repair.rpt]]

# Hold repair against the routed clock
# Clock nets that cross a macro column detour round it, so their wires run two to three times their pins' span
# and the registers behind them are clocked up to 120 ps later than placement parasitics say. Hold read -1.4 ps
# with placement parasitics and -111.2 ps extracted on one routed block. Global-route parasitics see the detours
# (-100.7 ps), but with them as the source the repair reroutes every net it touches. So the global-route
# parasitics are written out and read back as SPEF, with placement parasitics as the source for the nets that
# the repair changes. With placement parasitics on the data nets as well, the repair could not see their own
# detours and left setup at -118.9 ps at global route, against -0.5 ps without it.
# The estimate writes one file per corner, named after it.
estimate_parasitics -global_routing -spef_file [file join $build_dir route_global.spef]
estimate_parasitics -placement
foreach corner $loaded_corners {
    read_spef -corner $corner [file join $build_dir route_global_$corner.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_route -start_incremental
repair_timing -hold -hold_margin 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
detailed_placement
tee -variable final_route_log [list global_route -end_incremental \
    -congestion_report_file [file join $build_dir grt_congestion_repair.rpt]]
puts "route: repair at global route took [expr {[clock seconds] - $repair_start}] s"

# Timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_share route
source [file join [file dirname [info script]] report_clock.tcl]
write_db [file join $build_dir grt.odb]

# Detailed routing only from a global route without overflow
# The overflow is the last figure of the Total line in the router's final congestion table.
set overflow -1
foreach line [split "$global_route_log\n$final_route_log" \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
puts "route: global route overflow $overflow"
if {$overflow != 0} {
    puts "route: no detailed route with overflow, see [file join $build_dir grt_congestion.rpt]"
    exit 1
}
set detail_start [clock seconds]
detailed_route \
    -output_drc [file join $build_dir route_drc.rpt] \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 \
    -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $detail_start}] s"
write_db [file join $build_dir route.odb]
