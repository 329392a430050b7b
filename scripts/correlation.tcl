# Setup correlation of placement, global-route and extracted parasitics on a routed tsu
source [file join [file dirname [info script]] .. flow tsu session.tcl]
set_thread_count 2
# Every search warns that clk and pmc_clk share no period, which the constraints intend.
suppress_message STA 1010

set design_file $::env(CHECK_DESIGN)
set spef_file $::env(CHECK_SPEF)
set sources {placement global_route extracted}
set endpoint_count 100
set net_count 20
set path_candidates 50
set start_time [clock seconds]

proc fail {message} {
    puts "correlation: FAIL $message"
    exit 1
}
proc ps {time} {
    return [sta::time_sta_ui $time]
}
proc path_signature {end} {
    return [lmap point [get_property $end points] {list [get_full_name [$point pin]] [$point edge]}]
}
proc report_source {source searches} {
    puts [format "correlation: %-12s worst slack %7.1f ps, total negative slack %9.1f ps, %d paths searched by pin" \
        $source [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] $searches]
}

# Stages of a pin sequence
# A stage is a net with its driver's cell arc, from the driver's input to the load. Nets before the launch count
# belong to the launch clock, and a negative count marks the capture clock.
proc stages {pins times launch_count} {
    set found {}
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        lassign [lrange $pins $index $index+1] from to
        if {[$from is_driver] && [$to is_load]} {
            set kind [expr {$launch_count < 0 ? "capture" : ($index < $launch_count ? "launch" : "data")}]
            set delay [expr {[lindex $times $index+1] - [lindex $times [expr {max($index - 1, 0)}]]}]
            lappend found [list [expr {[$to net] ne "NULL" ? [$to net] : [$from net]}] $kind $delay $from]
        }
    }
    return $found
}

# Path times by source
# Clock pins are taken late on the launch side and early on the capture side, both at the rising edge since the
# tree has no inverters. The capture side is checked against its path.
proc clock_arrival {pin min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path eq "NULL"} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [ps [$path arrival]]
}
proc record {source name end} {
    global paths own fixed required launch_time capture_time stage_delays
    set path [dict get $paths $name]
    if {![info exists own($source,$name)]} {
        fail "$source: no path to $name"
    }
    set fixed($source,$name) [ps [$end slack]]
    set required($source,$name) [ps [expr {[$end data_required_time] + [$end margin]}]]
    set launch [lmap pin [dict get $path launch] {clock_arrival $pin max}]
    set data [lmap point [get_property $end points] {ps [$point arrival]}]
    set capture [lmap pin [dict get $path capture] {clock_arrival $pin min}]
    set launch_time($source,$name) [expr {[llength $launch] ? [lindex $launch end] : [lindex $data 0]}]
    set capture_time($source,$name) [expr {[llength $capture] ? [lindex $capture end] : "-"}]
    if {[llength $capture] && abs([ps [[$end target_clk_path] arrival]] - $capture_time($source,$name)) > 0.01} {
        fail "$source: the capture clock arrival of $name differs between its path and its clock pin"
    }
    set stage_delays($source,$name) [concat \
        [stages [concat [dict get $path launch] [dict get $path pins]] [concat $launch $data] [llength $launch]] \
        [stages [dict get $path capture] $capture -1]]
}

# Session
read_corners {slow}
read_db $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Extracted parasitics, worst endpoints
# The SPEF goes first, into a session without estimates, as sign-off reads it; each estimate after it replaces
# the parasitics of every net. A path object dies with the next search, so we keep pins and numbers only.
read_spef $spef_file
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap {line pin} [regexp -all -inline -line {^ (\S+)$} $annotation] {set pin}]
set paths {}
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict size $paths] == $endpoint_count || [dict exists $paths $name]} {
        continue
    }
    set points [get_property $end points]
    set capture [expr {[$end target_clk_path] eq "NULL" ? {} : [lreverse [[$end target_clk_path] pins]]}]
    dict set paths $name [dict create pins [lmap point $points {$point pin}] signature [path_signature $end] \
        launch [lrange [lreverse [[$end path] pins]] 0 end-[llength $points]] capture $capture]
    set own(extracted,$name) [ps [$end slack]]
    record extracted $name $end
}
if {[dict size $paths] < $endpoint_count} {
    fail "[dict size $paths] endpoints with setup paths, $endpoint_count wanted"
}
report_source extracted 0

# Timing of an estimate
# Each endpoint gets its own worst slack, and its extracted worst path is timed again. A search through every pin
# takes about 1.7 s, so we first look for the path among the worst ones from its start.
proc measure {source} {
    global paths own path_candidates
    set ends [lmap name [dict keys $paths] {lindex [dict get $paths $name pins] end}]
    foreach end [find_timing_paths -path_delay max -to $ends -group_path_count [llength $ends] -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [ps [$end slack]]
        set own($source,$name) [expr {[info exists own($source,$name)] ? min($slack, $own($source,$name)) : $slack}]
    }
    set starts {}
    dict for {name path} $paths {
        dict lappend starts [lindex [dict get $path pins] 0] $name
    }
    set found {}
    dict for {start names} $starts {
        set candidates [find_timing_paths -path_delay max -from $start -endpoint_path_count $path_candidates \
            -to [lmap name $names {lindex [dict get $paths $name pins] end}] \
            -group_path_count [expr {$path_candidates * [llength $names]}]]
        foreach end [lreverse $candidates] {
            dict set found [path_signature $end] $end
        }
        foreach name $names {
            if {[dict exists $found [dict get $paths $name signature]]} {
                record $source $name [dict get $found [dict get $paths $name signature]]
            }
        }
    }
    set searches 0
    dict for {name path} $paths {
        if {![dict exists $found [dict get $path signature]]} {
            incr searches
            set pins [dict get $path pins]
            set through {}
            foreach pin [lrange $pins 1 end-1] point [lrange [dict get $path signature] 1 end-1] {
                lappend through -[expr {[lindex $point 1] eq "^" ? "rise" : "fall"}]_through $pin
            }
            set end [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end]]
            if {[llength $end] != 1 || [path_signature $end] ne [dict get $path signature]} {
                fail "$source: the extracted worst path to $name is not found"
            }
            record $source $name $end
        }
    }
    report_source $source $searches
}

# Placement estimate
estimate_parasitics -placement
measure placement

# Global route of the flow
# The router skips every net that has wires, so on a routed database it routes nothing. We detach the routed
# wires for the route, attach them again after it and check that each came back whole.
set wires {}
foreach net [$block getNets] {
    if {[set wire [$net getWire]] ne "NULL"} {
        lappend wires $net $wire [$wire length]
        $wire detach
    }
}
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_start [clock seconds]
global_route -congestion_iterations 100 -allow_congestion
puts "correlation: global route took [expr {[clock seconds] - $route_start}] s"
foreach {net wire size} $wires {
    $wire attach $net
    if {[$net getWire] ne $wire || [$wire length] != $size} {
        fail "the routed wire of [$net getName] changed in global route"
    }
}
puts "correlation: [expr {[llength $wires] / 3}] routed wires detached and attached again unchanged"
estimate_parasitics -global_routing
measure global_route

# Table columns of a net
# Lengths are in um by layer, of the routed wire and of the guides; a guide counts its long side less its short.
proc net_row {stage} {
    global dbu
    lassign $stage net kind routed_delay extracted_delay gap
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] eq "NULL"} {
        fail "[get_full_name $net] has no routed wire"
    }
    set wire_lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$db_net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                set length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                dict incr wire_lengths [[$decoder getLayer] getName] $length
            }
            set previous [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        }
    }
    set guide_lengths {}
    foreach guide [$db_net getGuides] {
        dict incr guide_lengths [[$guide getLayer] getName] [expr {abs([[$guide getBox] dx] - [[$guide getBox] dy])}]
    }
    set layers [lmap lengths [list $wire_lengths $guide_lengths] {join [lmap layer [lsort [dict keys $lengths]] {
        format %s:%.1f $layer [expr {[dict get $lengths $layer] / double($dbu)}]}] ,}]
    return [format "%-32s %-7s %7.1f %7.1f %7.1f %6d %7.1f  %s / %s" [get_full_name $net] $kind \
        $routed_delay $extracted_delay $gap [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}] \
        [expr {[tcl::mathop::+ 0 {*}[dict values $wire_lengths]] / double($dbu)}] {*}$layers]
}

# Endpoint table
# Each endpoint shows the net of its largest stage gap between global route and extracted. A stage keeps its net,
# side, global-route and extracted delays, their gap and the gap from placement to extracted.
set net_columns "%-32s %-7s %7s %7s %7s %6s %7s  %s"
puts [format "correlation: %-48s %9s %9s %9s  $net_columns" endpoint placement global extracted \
    "net of largest stage gap" side global extracted gap fanout length "wire layers / guide layers"]
set missing {}
dict for {name path} $paths {
    set worst {}
    foreach placed $stage_delays(placement,$name) routed $stage_delays(global_route,$name) \
        extracted $stage_delays(extracted,$name) {
        lassign $extracted net kind delay driver
        set stage [list $net $kind [lindex $routed 2] $delay [expr {[lindex $routed 2] - $delay}] \
            [expr {[lindex $placed 2] - $delay}]]
        set net_name [get_full_name $net]
        if {[get_full_name $driver] in $unannotated} {
            dict set missing $net_name 1
        }
        if {![llength $worst] || abs([lindex $stage 4]) > abs([lindex $worst 4])} {
            set worst $stage
        }
        if {![info exists net_gap($net_name)] || abs([lindex $stage 4]) > abs([lindex $net_gap($net_name) 4])} {
            set net_gap($net_name) $stage
        }
    }
    puts [format "correlation: %-48s %9.1f %9.1f %9.1f  %s" $name \
        {*}[lmap source $sources {set own($source,$name)}] [net_row $worst]]
}

# Launch and capture clock arrivals
puts [format "correlation: %-48s %9s %9s %9s  %9s %9s %9s" "clock arrivals" launch global extracted \
    capture global extracted]
dict for {name path} $paths {
    puts [format "correlation: %-48s %9.1f %9.1f %9.1f  %9s %9s %9s" $name {*}[lmap source $sources {
        set launch_time($source,$name)}] {*}[lmap source $sources {
        expr {$capture_time($source,$name) eq "-" ? "-" : [format %.1f $capture_time($source,$name)]}}]]
}

# Gaps to extracted
# The clock part is the change of the required time before the setup margin, which holds the capture arrival and
# the reconvergence credit, less the change of the launch arrival. The data part is the rest of the path's change.
set names [dict keys $paths]
foreach source {global_route placement} {
    set gaps [lmap name $names {expr {$own($source,$name) - $own(extracted,$name)}}]
    set path_gaps [lmap name $names {expr {$fixed($source,$name) - $fixed(extracted,$name)}}]
    set launch_gaps [lmap name $names {expr {$launch_time($source,$name) - $launch_time(extracted,$name)}}]
    set clock_gaps [lmap name $names launch_gap $launch_gaps {
        expr {$required($source,$name) - $required(extracted,$name) - $launch_gap}}]
    set capture_gaps [lmap name $names {expr {$capture_time($source,$name) eq "-" ? [continue]
        : $capture_time($source,$name) - $capture_time(extracted,$name)}}]
    set switched [llength [lmap name $names {
        expr {abs($own($source,$name) - $fixed($source,$name)) > 0.05 ? 1 : [continue]}}]]
    puts [format "correlation: slack gap %s - extracted over %d endpoints: mean %.1f, largest %.1f, smallest %.1f ps" \
        $source [llength $names] [mean $gaps] [tcl::mathfunc::max {*}$gaps] [tcl::mathfunc::min {*}$gaps]]
    puts [format "correlation: %s - extracted on the extracted worst paths, mean: slack %.1f = clock %.1f + data %.1f" \
        $source [mean $path_gaps] [mean $clock_gaps] [expr {[mean $path_gaps] - [mean $clock_gaps]}]]
    puts [format "correlation: %s - extracted, mean: launch clock %.1f, capture clock %.1f; %d with another path" \
        $source [mean $launch_gaps] [mean $capture_gaps] $switched]
}

# Nets with the largest stage gap
puts [format "correlation: %-20s %9s  $net_columns" "nets by stage gap" "place gap" \
    net side global extracted gap fanout length "wire layers / guide layers"]
set ranked [lsort -real -decreasing -index 1 [lmap net [array names net_gap] {
    list $net [expr {abs([lindex $net_gap($net) 4])}]}]]
foreach entry [lrange $ranked 0 $net_count-1] {
    set stage $net_gap([lindex $entry 0])
    puts [format "correlation: %-20s %9.1f  %s" "" [lindex $stage 5] [net_row $stage]]
}

# Nets missing from the SPEF
if {[dict size $missing]} {
    fail "[dict size $missing] nets on the paths are not in the SPEF: [lrange [dict keys $missing] 0 9]"
}
puts "correlation: took [expr {[clock seconds] - $start_time}] s"
