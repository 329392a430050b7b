# Clock arrival at the port registers and at every register, late at the slow corner and early at the fast one

proc report_spread {label times} {
    if {![llength $times]} {
        puts [format "clock: %-36s no registers" $label]
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts [format "clock: %-36s %6d registers, arrival %6.1f to %6.1f ps, mean %6.1f, farthest from mean %5.1f ps" \
        $label [llength $times] $low $high $mean $off]
}

proc clock_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Late arrivals come from the slow corner and early ones from the fast, unless a session of one corner says otherwise
if {![info exists clock_report_sides]} {
    set clock_report_sides {max slow min fast}
}
sta::worst_slack_cmd max
foreach clock_name {clk pmc_clk} {
    set port_set {}
    foreach inst [port_registers $clock_name] {
        dict set port_set $inst 1
    }

    foreach {side corner} $clock_report_sides {
        set port_times {}
        set times {}
        set macro_times {}
        foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
            set time [clock_arrival $pin $side]
            set cell [[[$pin instance] cell] name]
            if {$time eq "" || [string match ICG* $cell]} {
                continue
            }
            if {$cell eq $macro_master} {
                lappend macro_times $time
                continue
            }
            lappend times $time
            if {[dict exists $port_set [$pin instance]]} {
                lappend port_times $time
            }
        }
        set label "$clock_name $corner [expr {$side eq "max" ? "late" : "early"}]"
        report_spread "$label port registers" $port_times
        report_spread "$label all registers" $times
        if {[llength $macro_times]} {
            report_spread "$label register files" $macro_times
        }
    }
}
