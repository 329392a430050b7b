# Port-register clock arrivals by clock net, against the mean over every register of clk, on a routed database
source [file join [file dirname [info script]] .. flow tsu session.tcl]
source [file join [file dirname [info script]] .. flow tsu clock_leaves.tcl]

proc fail {message} {
    puts "port-clock-nets: FAIL $message"
    exit 1
}

# Database, parasitics and constraints
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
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
    read_spef $spef_file
} message]} {
    fail "cannot open $design_file with $spef_file: $message"
}
set parasitics_update {}
sync_arrivals

# Window of the port-skew check, 5% of the period either side of the mean
set target [clock_pin_mean clk]
set window [expr {0.05 * [get_property [get_clocks clk] period]}]
set pins [port_clock_pins clk]
if {![llength $pins]} {
    fail "no port registers of clk in $design_file"
}

# Port registers by clock net
set by_net {}
set outside 0
set times {}
foreach pin $pins {
    set time [late_arrival $pin]
    if {$time eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
    if {abs($time - $target) > $window} {
        incr outside
    }
    dict lappend by_net [[sta::sta_to_db_pin $pin] getNet] $time
}
set sorted [lsort -real $times]
puts [format "port-clock-nets: %d port registers %.1f to %.1f ps at %s, mean of every register %.1f ps, window %.1f ps, %d outside" \
    [llength $pins] [lindex $sorted 0] [lindex $sorted end] $corner $target $window $outside]

# Table, latest first
set rows {}
dict for {net arrivals} $by_net {
    set driver [net_driver $net]
    set inst [$driver getInst]
    set registers [llength [register_clock_pins $net]]
    set box [$net getTermBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend rows [list [$net getName] [gate_above $net] [[$inst getMaster] getName] \
        [late_arrival [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]] $registers [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}
puts [format "port-clock-nets: %-34s %-26s %-20s %8s %5s %5s %8s %8s %7s %7s" net gate driver "out ps" regs ports "first" "last" "dx um" "dy um"]
foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 24] {
    puts [format "port-clock-nets: %-34s %-26s %-20s %8.1f %5d %5d %8.1f %8.1f %7.1f %7.1f" {*}$row]
}
