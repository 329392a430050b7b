# Register clock pins far from their leaf buffer, moved to a nearer leaf net of the same clock gate
# The arrivals come from the extracted parasitics that the stage has read. Drawing only the changed clock nets
# again, with every other wire kept, stopped three times on pins without access point (DRT-1231) on untouched
# scan enables and left 9 shorts after 64 iterations, so the moves are routed with the stage's other changes.
set parasitics_update {}
sync_arrivals

source [file join [file dirname [info script]] clock_leaves.tcl]
set leaves [leaf_nets]

# Nearest free place on a row for a cell of a given width, within thirty rows, snapped to the site grid
# Rows are cut at the macro halos, so a gap counts only inside its own row segment. Counting the cells of the
# next segment put a copy in the halo beside a bank 1 macro (DPL-0004).
# Only the row segments that hold the point itself count. With the east strip full near its registers, the
# search took gaps west of bank 1's macro column for registers 25 to 30 um east of it, and their clock wires
# crossed the column, where M6 is full of bus wires, with edges of 116 to 162 ps at TT. An empty result means
# no gap, and the caller then leaves the net as it was.
proc free_place {x y width self} {
    set block [ord::get_db_block]
    set middle [expr {$x + $width / 2}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) <= 30 * [$box dy] && [$box xMin] <= $middle && $middle < [$box xMax]} {
            dict set rows $row {}
        }
    }
    set low [expr {$y - 31 * [[[lindex [$block getRows] 0] getBBox] dy]}]
    set high [expr {$y + 32 * [[[lindex [$block getRows] 0] getBBox] dy]}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$inst eq $self || [$box yMax] < $low || [$box yMin] > $high
            || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        dict for {row taken} $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
                && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
                dict lappend rows $row [list [$box xMin] [$box xMax]]
            }
        }
    }
    set best ""
    dict for {row taken} $rows {
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set start [$row_box xMin]
        foreach span [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
            lassign $span taken_min taken_max
            if {$taken_min - $start >= $width} {
                set place [expr {min(max($x, $start), $taken_min - $width)}]
                set place [expr {[$row_box xMin] + (($place - [$row_box xMin]) / $site_width) * $site_width}]
                if {$place < $start} {
                    incr place $site_width
                }
                if {$place + $width <= $taken_min} {
                    set cost [expr {abs($place - $x) + abs([$row_box yMin] - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $place [$row_box yMin] [$row getOrient]]
                    }
                }
            }
            set start [expr {max($start, $taken_max)}]
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [lrange $best 1 end]
}

# Split leaf drivers
# A repair round places the copy of a split leaf driver beside the original, so the far registers that it
# takes lie 30 to 45 um away. On one such net of 22 port registers their edges reached 63 to 73 ps at TT, and
# 71 ps with the driver two sizes up, since the wire sets them. A copy with a slow pin moves to the middle of
# its registers and keeps them all. Moving its pins instead put 21 of them on one level-3 net, whose edges then
# reached 151 ps and whose registers missed hold by 35 ps at FF.
set slow_pins [slow_clock_pins typical 57.0]
set relocated {}
set unplaced {}
foreach pin $slow_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [net_driver $net]
    if {[dict exists $relocated $net] || [dict exists $unplaced $net] || $driver eq "NULL"
        || ![string match *_split_* [[$driver getInst] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set registers [register_clock_pins $net]
    foreach register $registers {
        lassign [iterm_xy [sta::sta_to_db_pin $register]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set inst [$driver getInst]
    lassign [iterm_xy $driver] old_x old_y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($sum_x / [llength $registers] * $dbu) - [[$inst getMaster] getWidth] / 2}]
    set y [expr {round($sum_y / [llength $registers] * $dbu)}]

    # The copy takes the free row gap nearest that point. The round's legalizer locks every cell that keeps its
    # master, and with its neighbours locked the legalizer put the copy 73 um away, though gaps lay within a few rows.
    set place [free_place $x $y [[$inst getMaster] getWidth] $inst]
    if {![llength $place]} {
        puts [format "%s: no free place for %s in the row segments of its registers' middle, (%.1f, %.1f)" \
            $name [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict set unplaced $net 1
        continue
    }
    lassign $place x y orient
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    dict set relocated $net [$inst getName]

    # The round's legalizer locks every cell that keeps its master, so a moved copy is taken off the list of
    # kept cells and may still shift. Locked at their gaps, two copies were reported overlapping (DPL-0005).
    dict unset before [$inst getName]
    puts [format "%s: %s moved from (%.1f, %.1f) to the middle of its %d registers at (%.1f, %.1f)" \
        $name [$inst getName] $old_x $old_y [llength $registers] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Moves
# A slow pin joins the nearest leaf net of its own gate whose arrival at SS lies within 10 ps of the pin's, so
# that its paths keep their clock to within a few picoseconds. Its old leaf wire is long, which sizing its
# driver up did not cure. A leaf net takes at most four pins, since the moves are judged on its old load.
set moved 0
set joined {}
set stayed {}
foreach pin $slow_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[dict exists $relocated $net]} {
        continue
    }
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
            if {$leaf_net ne $net && $distance < $best_distance && abs($leaf_arrival - $arrival) <= 10.0
                && (![dict exists $joined $leaf_net] || [dict get $joined $leaf_net] < 4)} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        puts "$name: [get_full_name $pin] on [$net getName] has no nearer leaf net of $gate"
        dict lappend stayed $net $pin
        continue
    }
    lassign $best leaf_net leaf_xy places leaf_arrival
    $iterm disconnect
    $iterm connect $leaf_net
    dict incr joined $leaf_net
    puts [format "%s: %s from %s to %s, %.1f um from its driver, arrival %.1f ps against %.1f ps" \
        $name [get_full_name $pin] [$net getName] [$leaf_net getName] $best_distance $leaf_arrival $arrival]
    incr moved
}
puts "$name: $moved clock pins moved"

# Slow registers on a tree net
# The placed block's balancing can leave tens of port registers on a tree net, whose wires then run on the
# lower metals. On one such net 47 registers within 14 by 13 um read 59 to 97 ps at TT, with up to 2.3 kOhm
# of wire from the driver, and its driver four sizes up did not help, since the wire sets them. Such registers
# are split by position into groups of at most 24, each behind a copy of the driver at the group's middle on
# the driver's own input net, so that each new wire is short.
set split_index 0
dict for {net pins} $stayed {
    set driver [net_driver $net]
    if {[llength $pins] < 8 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set inst [$driver getInst]
    set places {}
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
        lappend places [list $x $y $pin]
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $places]
    set groups [expr {int(ceil([llength $sorted] / 24.0))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {round([mean [lmap place $group {lindex $place 0}]] * $dbu) - [[$inst getMaster] getWidth] / 2}]
        set y [expr {round([mean [lmap place $group {lindex $place 1}]] * $dbu)}]
        set free [free_place $x $y [[$inst getMaster] getWidth] NULL]
        if {![llength $free]} {
            puts [format "%s: no free place for a copy of %s in the row segments of %d registers' middle, (%.1f, %.1f)" \
                $name [$inst getName] [llength $group] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        lassign $free x y orient
        set copy_name ${name}_split_[incr split_index]
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        $copy setLocation $x $y
        $copy setOrient $orient
        $copy setPlacementStatus PLACED
        foreach place $group {
            set iterm [sta::sta_to_db_pin [lindex $place 2]]
            $iterm disconnect
            $iterm connect $copy_net
        }
        dict set relocated $net $copy_name
        dict set relocated $copy_net $copy_name
        puts [format "%s: %d slow registers of %s moved to %s at (%.1f, %.1f)" $name [llength $group] [$net getName] \
            $copy_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
