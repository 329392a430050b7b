# Leaf nets of the clock tree by clock gate, and port-register balancing on a routed block

# Clock gate above a clock net, through the tree's buffers
proc gate_above {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return ""
}
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# Leaf nets by gate
# A leaf net is a clock net that a buffer drives into registers. Each entry holds the net, its driver's place,
# the places of its register pins and their mean arrival.
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pins [register_clock_pins $net]
        if {![llength $pins]} {
            continue
        }
        set places [lmap pin $pins {iterm_xy [sta::sta_to_db_pin $pin]}]
        dict lappend leaves [gate_above $net] \
            [list $net [iterm_xy $driver] $places [mean [lmap pin $pins {late_arrival $pin}]]]
    }
    return $leaves
}

# Port registers to one depth on a routed block
# The placed block's balancing moves a late register up to its leaf buffer's input, a tree net. On the routed
# block that new wire joins a net that spans tens of microns, and after the redraw one such register came out
# 157 ps later than its estimate. Here a late register joins only a leaf net of its own clock gate whose
# register pins lie within 10 um of it and whose arrival lies inside the window, so that the new wire is short
# and its arrival that of registers already drawn. A leaf net takes at most four such registers a round.
# Early registers move behind a delay buffer of their own, as on the placed block.
proc balance_routed_port_registers {prefix rounds} {
    global vt_primary
    set pins [port_clock_pins clk]
    set delay_buffer BUFx4_ASAP7_75t_$vt_primary
    set delay_buffer_loads 6
    set window 25.0
    set reach 10.0
    set joins_per_leaf 4
    for {set round 1} {$round <= $rounds} {incr round} {
        sync_arrivals
        set target [clock_pin_mean clk]
        set times {}
        foreach pin $pins {
            lappend times [late_arrival $pin]
        }
        set sorted [lsort -real $times]
        array unset early
        set late {}
        foreach pin $pins time $times {
            if {$time < $target - $window} {
                lappend early([[sta::sta_to_db_pin $pin] getNet]) $pin
            } elseif {$time > $target + $window} {
                lappend late [list [sta::sta_to_db_pin $pin] $time]
            }
        }
        puts [format "%s: round %d, port registers %.1f to %.1f ps, mean %.1f, all registers %.1f, %d leaf nets early, %d registers late" \
            $prefix $round [lindex $sorted 0] [lindex $sorted end] [mean $times] $target [array size early] [llength $late]]
        if {$round == $rounds || (![array size early] && ![llength $late])} {
            break
        }

        # Late registers, each to the nearest leaf net in reach
        set leaves [leaf_nets]
        set joined {}
        set emptied {}
        set stayed 0
        foreach entry $late {
            lassign $entry iterm time
            set net [$iterm getNet]
            set gate [gate_above $net]
            lassign [iterm_xy $iterm] x y
            set best ""
            set best_distance $reach
            if {$gate ne "" && [dict exists $leaves $gate]} {
                foreach leaf [dict get $leaves $gate] {
                    lassign $leaf leaf_net leaf_xy places arrival
                    if {$leaf_net eq $net || abs($arrival - $target) > $window - 5.0
                        || ([dict exists $joined $leaf_net] && [dict get $joined $leaf_net] >= $joins_per_leaf)} {
                        continue
                    }
                    foreach place $places {
                        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                        if {$distance < $best_distance} {
                            set best $leaf
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best eq ""} {
                incr stayed
                continue
            }
            lassign $best leaf_net leaf_xy places arrival
            dict set emptied [[net_driver $net] getInst] 1
            $iterm disconnect
            $iterm connect $leaf_net
            dict incr joined $leaf_net
            puts [format "%s: %s/%s from %s to %s, %.1f um from its nearest register, arrival %.1f ps against %.1f ps" \
                $prefix [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] \
                $best_distance $arrival $time]
        }
        puts "$prefix: round $round, [expr {[llength $late] - $stayed}] late registers moved to [dict size $joined] leaf nets, $stayed with no leaf net in reach"

        # A leaf buffer left with no load goes, with its net
        foreach leaf [dict keys $emptied] {
            set net [[$leaf findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                puts "$prefix: [$leaf getName] has no load left and is removed"
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $net
            }
        }

        # Early registers, behind delay buffers
        set index 0
        foreach net [array names early] {
            set group_pins [lsort -command compare_pin_y $early($net)]
            set groups [expr {int(ceil([llength $group_pins] / double($delay_buffer_loads)))}]
            set size [expr {int(ceil([llength $group_pins] / double($groups)))}]
            for {set first 0} {$first < [llength $group_pins]} {incr first $size} {
                set loads [lrange $group_pins $first [expr {$first + $size - 1}]]
                set name ${prefix}_${round}_[incr index]
                insert_buffer -buffer_cell $delay_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
                    -location [pin_centroid $loads] -buffer_name $name -net_name $name
            }
        }
    }
}
