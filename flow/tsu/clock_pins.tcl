# Register clock pins far from their leaf buffer, moved to a nearer leaf net of the same clock gate
# The arrivals come from the extracted parasitics that the stage has read. Drawing only the changed clock nets
# again, with every other wire kept, stopped three times on pins without access point (DRT-1231) on untouched
# scan enables and left 9 shorts after 64 iterations, so the moves are routed with the stage's other changes.
set parasitics_update {}
sync_arrivals

source [file join [file dirname [info script]] clock_leaves.tcl]
set leaves [leaf_nets]

# Moves
# A slow pin joins the nearest leaf net of its own gate whose arrival at SS lies within 10 ps of the pin's, so
# that its paths keep their clock to within a few picoseconds. Its old leaf wire is long, which sizing its
# driver up did not cure.
set moved 0
foreach pin [slow_clock_pins typical 57.0] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set gate [gate_above $net]
    set arrival [late_arrival $pin]
    lassign [iterm_xy $iterm] x y
    lassign [iterm_xy [net_driver $net]] driver_x driver_y
    set best ""
    set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$gate ne "" && [dict exists $leaves $gate]} {
        foreach leaf [dict get $leaves $gate] {
            lassign $leaf leaf_net leaf_xy places leaf_arrival
            set distance [expr {abs($x - [lindex $leaf_xy 0]) + abs($y - [lindex $leaf_xy 1])}]
            if {$leaf_net ne $net && $distance < $best_distance && abs($leaf_arrival - $arrival) <= 10.0} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        puts "$name: [get_full_name $pin] on [$net getName] has no nearer leaf net of $gate"
        continue
    }
    lassign $best leaf_net leaf_xy places leaf_arrival
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "%s: %s from %s to %s, %.1f um from its driver, arrival %.1f ps against %.1f ps" \
        $name [get_full_name $pin] [$net getName] [$leaf_net getName] $best_distance $leaf_arrival $arrival]
    incr moved
}
puts "$name: $moved clock pins moved"
