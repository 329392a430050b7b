# Clock insertion delay and skew of the final tsu database with its extracted parasitics, one corner at a time
source [file join [file dirname [info script]] .. flow tsu session.tcl]

set corner $::env(CHECK_CORNER)
read_corners [list $corner]
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set clock_report_sides [list max $corner min $corner]
source [file join $root flow tsu report_clock.tcl]
report_clock_skew

# Reference register of the port budgets, as the constraints chose it in this corner's session
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock_name [lindex [split $key ,] 0]
    foreach {side corner} $clock_report_sides {
        set time [clock_arrival $pin $side]
        if {$time eq ""} {
            error "clock-report: no arrival at the reference register [sta::get_full_name $pin]"
        }
        puts [format "clock: %s %s %s reference %s %.1f ps" $clock_name $corner \
            [expr {$side eq "max" ? "late" : "early"}] [sta::get_full_name $pin] $time]
    }
}
