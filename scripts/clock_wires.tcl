# Clock-net wire delay under placement parasitics against extraction, and the nets that cross a macro column
source [file join [file dirname [info script]] .. flow tsu session.tcl]

proc fail {message} {
    puts "clock-wires: FAIL $message"
    exit 1
}

# Database, parasitics and constraints
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "fast"}]
suppress_message STA 1010
if {$spef_file eq ""} {
    fail "no extracted parasitics given (CHECK_SPEF)"
}
if {[catch {
    read_corners [list $corner]
    read_db $design_file
    set ::clock_tree_built 1
    read_constraints $sdc_func
    set_wire_parasitics
} message]} {
    fail "cannot open $design_file: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets with a driver and loads
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        lappend nets [list $net $driver $loads]
    }
}
if {![llength $nets]} {
    fail "no routed clock net in $design_file"
}

# Wire delay of a net: latest load arrival less the driver's output arrival
proc wire_delays {} {
    global nets
    sta::find_timing
    set delays {}
    foreach entry $nets {
        lassign $entry net driver loads
        set start [late_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        if {$start eq ""} {
            fail "no clock arrival at the driver of [$net getName]"
        }
        set delay 0.0
        foreach iterm $loads {
            set arrival [late_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$arrival ne "" && $arrival - $start > $delay} {
                set delay [expr {$arrival - $start}]
            }
        }
        lappend delays $delay
    }
    return $delays
}
# Clock skew of the failing hold paths, launch and capture arrivals at their registers' clock pins
proc early_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}
proc clock_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [sta::find_pin "[$inst getName]/CLK"]
}
proc path_skews {paths} {
    set skews {}
    foreach {launch capture} $paths {
        set late [late_arrival $capture]
        set early [early_arrival $launch]
        lappend skews [expr {$late eq "" || $early eq "" ? "" : $late - $early}]
    }
    return $skews
}

estimate_parasitics -placement
set estimated [wire_delays]
puts "clock-wires: hold with placement parasitics [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
if {[catch {read_spef $spef_file} message]} {
    fail "cannot read $spef_file: $message"
}
set extracted [wire_delays]
puts "clock-wires: hold extracted [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set hold_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -slack_max 0] {
    set launch [clock_pin [get_property [lindex [get_property $path points] 0] pin]]
    set capture [clock_pin [get_property $path endpoint]]
    if {$launch ne "" && $capture ne ""} {
        lappend hold_paths $launch $capture
    }
}
set extracted_skews [path_skews $hold_paths]
estimate_parasitics -placement
sta::find_timing
set estimated_skews [path_skews $hold_paths]
set growths [lsort -real [lmap estimate $estimated_skews extract $extracted_skews {
    expr {$estimate eq "" || $extract eq "" ? [continue] : $extract - $estimate}}]]
if {[llength $growths]} {
    set count [llength $growths]
    puts [format "clock-wires: %d failing register-to-register hold paths, capture less launch clock arrival grew by %.1f ps at the median and %.1f ps at the 90th percentile, by more than 20 ps on %d" \
        $count [lindex $growths [expr {$count / 2}]] [lindex $growths [expr {$count * 9 / 10}]] [llength [lmap growth $growths {expr {$growth > 20 ? 1 : [continue]}}]]]
}

# Routed length by layer
proc wire_lengths {net} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        }
    }
    return $lengths
}

# Macro columns cross a net when a macro lies between its driver and a load, side to side, at both their heights
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc crosses_macro {driver loads} {
    global macros
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x1 y1
        foreach box $macros {
            if {min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax]
                    && min($y0, $y1) >= [$box yMin] && max($y0, $y1) <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Table and sums
set rows {}
set growth_crossing 0.0
set growth_other 0.0
set crossing 0
foreach entry $nets estimate $estimated extract $extracted {
    lassign $entry net driver loads
    set growth [expr {$extract - $estimate}]
    set across [crosses_macro $driver $loads]
    if {$across} {
        incr crossing
        set growth_crossing [expr {$growth_crossing + $growth}]
    } else {
        set growth_other [expr {$growth_other + $growth}]
    }
    lappend rows [list $net $estimate $extract $growth $across [llength $loads]]
}
puts [format "clock-wires: %d clock nets, %d cross a macro column; wire delay grew by %.0f ps summed over the crossing nets and %.0f ps over the others" \
    [llength $nets] $crossing $growth_crossing $growth_other]
puts [format "clock-wires: %-36s %9s %9s %7s %6s %5s %8s %8s  %s" net placement extracted growth across loads "span um" "wire um" "wire by layer"]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 19] {
    lassign $row net estimate extract growth across fanout
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set lengths [wire_lengths $net]
    set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]
    set layers [join [lmap layer [lsort [dict keys $lengths]] {format %s:%.1f $layer [expr {[dict get $lengths $layer] / double($dbu)}]}] ,]
    puts [format "clock-wires: %-36s %9.1f %9.1f %7.1f %6s %5d %8.1f %8.1f  %s" [$net getName] $estimate $extract $growth \
        [expr {$across ? "yes" : "no"}] $fanout $span $total $layers]
}
