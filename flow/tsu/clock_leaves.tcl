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

# Gap between macro columns that an x lies in, counted from the west edge
proc column_gap {x} {
    global macro_centers
    if {![info exists macro_centers]} {
        set macro_centers {}
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macro_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        set macro_centers [lsort -real -unique $macro_centers]
    }
    set gap 0
    foreach center $macro_centers {
        if {$x > $center} {
            incr gap
        }
    }
    return $gap
}

# Port registers to one depth on a routed block
# The placed block's balancing moves a late register up to its leaf buffer's input, a tree net. On the routed
# block that new wire joins a net that spans tens of microns, and after the redraw one such register came out
# 157 ps later than its estimate. Here a late register joins only a leaf net of its own clock gate whose
# register pins lie within 10 um of it and whose arrival lies inside the window, so that the new wire is short
# and its arrival that of registers already drawn. A leaf net takes at most four such registers a round.
# Early registers move behind a delay buffer of their own, as on the placed block.
# The register pins and arrivals are read before the edits of a round, and the new nets have no wires until the
# round's routing, so each round works from the figures of the one before.
proc balance_routed_port_registers {prefix rounds} {
    global vt_primary
    set pins [port_clock_pins clk]
    set delay_buffer BUFx4_ASAP7_75t_$vt_primary
    set delay_buffer_loads 6
    set window 25.0
    set reach 10.0
    set joins_per_leaf 4
    set crowded_registers 24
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
        set stayed {}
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
                lappend stayed $iterm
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
        puts "$prefix: round $round, [expr {[llength $late] - [llength $stayed]}] late registers moved to [dict size $joined] leaf nets, [llength $stayed] with no leaf net in reach"

        # Late registers on a crowded net, behind a second driver
        # A net of many registers is late at its far end through its own wire. Its registers beyond the median
        # distance from the driver move to a copy of the driver beside it, on the same input net, so that each
        # of the two nets carries half the load. On one such net of 102 registers, placement estimates put the
        # latest register 24 ps earlier after the split.
        set crowded {}
        foreach iterm $stayed {
            dict set crowded [$iterm getNet] 1
        }
        set index 0
        foreach net [dict keys $crowded] {
            set driver [net_driver $net]
            set registers [register_clock_pins $net]
            if {[llength $registers] <= $crowded_registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [iterm_xy $driver] driver_x driver_y
            set order {}
            foreach pin $registers {
                lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
                lappend order [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin]
            }
            set far [lrange [lsort -real -index 0 $order] [expr {[llength $order] / 2}] end]
            set inst [$driver getInst]
            set name ${prefix}_${round}_split_[incr index]
            # A net named as a cell makes the SPEF reader take the net's nodes for that cell's pins (STA-1652).
            set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
            set copy_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            lassign [$inst getLocation] x y
            $copy setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            $copy setPlacementStatus PLACED
            foreach entry $far {
                set iterm [sta::sta_to_db_pin [lindex $entry 1]]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts [format "%s: %s split, %d of its %d registers, %.1f to %.1f um from the driver, moved to %s" \
                $prefix [$net getName] [llength $far] [llength $registers] [lindex $far 0 0] [lindex $far end 0] $name]
        }

        # A leaf buffer left with no load, or with only a dummy load of the tree builder, goes with its net
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"
                || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    set load [$iterm getInst]
                }
            }
            set output [$load findITerm Y]
            if {$output ne "NULL" && [$output getNet] eq "NULL" && [string match BUF* [[$load getMaster] getName]]} {
                puts "$prefix: [[$driver getInst] getName] drives only the dummy load [$load getName], both removed"
                dict set emptied [$driver getInst] 1
                odb::dbInst_destroy $load
            }
        }
        foreach leaf [dict keys $emptied] {
            set net [[$leaf findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                puts "$prefix: [$leaf getName] has no load left and is removed"
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $net
            }
        }

        # Early registers, behind delay buffers
        # The registers of one leaf net can stand on both sides of a macro column, and a delay buffer of the
        # route stage took six of them spread over 37 um across one. Here they are grouped by the gap between
        # macro columns that they stand in first, and by height within a gap.
        set index 0
        foreach net [array names early] {
            set bands {}
            foreach pin $early($net) {
                lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
                dict lappend bands [column_gap $x] $pin
            }
            foreach band [dict keys $bands] {
                set group_pins [lsort -command compare_pin_y [dict get $bands $band]]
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
}
