# Session set-up shared by the stages after placement

source [file join [file dirname [info script]] setup.tcl]

# Experiments run in a folder of their own
if {[info exists ::env(TSU_BUILD_DIR)] && $::env(TSU_BUILD_DIR) ne ""} {
    set build_dir [file normalize $::env(TSU_BUILD_DIR)]
}
set_thread_count $threads

# The platform's RVT FF library has XOR and half-adder arcs that its SS library lacks, which STA-1111 lists for every such cell.
source [file join $platform_dir liberty_suppressions.tcl]
suppress_message STA 1111

# Libraries by corner, the register file's typical view at both
proc read_corners {corners} {
    global libs vt_layout macro_lib loaded_corners
    set loaded_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $vt_layout {
            foreach lib $libs($corner,$vt) {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Constraints, with clock gates held open by a tie cell
# OpenSTA takes the gate's conditional arcs at ENA = 1, which pass only falling edges, so every register behind
# such a gate would go untimed. We mark that ENA as rising instead of constant, which lets the clock through.
proc read_constraints {sdc} {
    suppress_message STA 1521
    read_sdc $sdc
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm ENA] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
                set_case_analysis rising [sta::find_pin "[$inst getName]/ENA"]
            }
        }
    }
}

# Wire parasitics
# Clock nets are estimated on M5, where the tree is routed. M8 and M9 carry only the supply mesh and have no
# resistance in the platform, which stops any drop analysis, so they get the extraction rules' values.
proc set_wire_parasitics {} {
    global platform_dir clock_wire_layer
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cell share of SLVT, without taps, fill and macros
proc report_vt_share {stage} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts "$stage: $cells cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
}

# Output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Registers at the ports of a clock, from the paths that start or end at a port; clock gates are left out
proc port_registers {clock_name} {
    set found {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_check] && [get_property [get_property $end endpoint_clock] name] eq $clock_name} {
            dict set found [[get_property $end endpoint] instance] 1
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set clock [get_property $end startpoint_clock]
        if {![$start is_top_level_port] && $clock ne "" && [get_property $clock name] eq $clock_name} {
            dict set found [$start instance] 1
        }
    }
    return [lmap inst [dict keys $found] {expr {[string match ICG* [[$inst cell] name]] ? [continue] : $inst}}]
}

# Parasitics extracted from the routed layout, read at both corners
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
proc read_extracted {name} {
    global build_dir platform_dir loaded_corners
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $build_dir $name.spef]
    foreach corner $loaded_corners {
        read_spef -corner $corner [file join $build_dir $name.spef]
    }
}

# Repairs on a routed database
# Each cell is recorded with its master, place, orientation and the net of each pin before a repair. Every net
# of a cell that the repair adds, removes, moves or resizes counts as touched, and of a cell that stays as it
# was, the nets that its pins leave or join.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}
proc changed_nets {before after} {
    set dirty {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
            set old_pins [lindex [dict get $before $name] 3]
            set new_pins [lindex $state 3]
            foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
                set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
                set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
                if {$old_net ne $new_net} {
                    foreach net [list $old_net $new_net] {
                        if {$net ne ""} {
                            dict set dirty $net 1
                        }
                    }
                }
            }
            continue
        }
        foreach net [dict values [lindex $state 3]] {
            dict set dirty $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [dict values [lindex [dict get $before $name] 3]] {
                dict set dirty $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [dict values [lindex $state 3]] {
                dict set dirty $net 1
            }
        }
    }
    return [dict keys $dirty]
}

# Detailed placement that moves only new and resized cells, since the others are locked around it
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Late clock arrival at a pin, after sync_arrivals has brought the parasitics and arrivals up to date
# Parasitics are estimated from placement unless a stage sets parasitics_update to another source, or to nothing
# once extracted parasitics are read.
set parasitics_update {estimate_parasitics -placement}
proc sync_arrivals {} {
    global parasitics_update
    if {[llength $parasitics_update]} {
        {*}$parasitics_update
    }
    sta::worst_slack_cmd max
}
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc port_clock_pins {clock_name} {
    set pins {}
    foreach inst [port_registers $clock_name] {
        lappend pins [sta::find_pin "[[sta::sta_to_db_inst $inst] getName]/CLK"]
    }
    return $pins
}

# Port registers to one depth
# Sign-off measures each port register against the mean clock arrival over every register of the clock, macros
# included, and allows 5% of the period either side. Late arrivals at the slow corner stand in for it here, since
# both scale with the same derate. Early port registers move behind a small buffer of their own on their leaf net,
# and late ones up to the input of their leaf buffer, until all lie within the window of that mean. A late
# register stays where it is when its leaf buffer's input is itself early, since on the routed block one such move
# took a register from 589 to 370 ps.
# A BUFx2 at the leaf driver with eight registers spread over 20 um gave 174 ps of clock slew at SS and a 100 ps
# hold miss behind it, so each delay buffer is a BUFx4 at the middle of at most six registers.
proc clock_pin_mean {clock_name} {
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
        if {[string match ICG* [[[$pin instance] cell] name]]} {
            continue
        }
        set time [late_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [mean $times]
}
proc pin_centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}
proc compare_pin_y {first second} {
    lassign [[sta::sta_to_db_pin $first] getAvgXY] found x first_y
    lassign [[sta::sta_to_db_pin $second] getAvgXY] found x second_y
    return [expr {$first_y < $second_y ? -1 : ($first_y > $second_y)}]
}
proc balance_port_registers {prefix rounds} {
    global vt_primary
    set pins [port_clock_pins clk]
    set delay_buffer BUFx4_ASAP7_75t_$vt_primary
    set delay_buffer_loads 6
    set window 25.0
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
                lappend late [sta::sta_to_db_pin $pin]
            }
        }
        puts [format "%s: round %d, port registers %.1f to %.1f ps, mean %.1f, all registers %.1f, %d leaf nets early, %d registers late" \
            $prefix $round [lindex $sorted 0] [lindex $sorted end] [mean $times] $target [array size early] [llength $late]]
        if {$round == $rounds || (![array size early] && ![llength $late])} {
            break
        }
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
        set emptied {}
        foreach iterm $late {
            set leaf [[net_driver [$iterm getNet]] getInst]
            set leaf_input [sta::find_pin "[$leaf getName]/A"]
            if {[string match BUF* [[$leaf getMaster] getName]] && [late_arrival $leaf_input] > $target - $window} {
                set upper [[$leaf findITerm A] getNet]
                $iterm disconnect
                $iterm connect $upper
                dict set emptied $leaf 1
            }
        }

        # A leaf buffer left with no load goes, with its net
        foreach leaf [dict keys $emptied] {
            set net [[$leaf findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $net
            }
        }
    }
}

# Global routing resources: the share of each layer's tracks kept back
set global_route_adjustments {M2 0.50 M3 0.30 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Repairs on a routed database
# The global router follows the edits from start_repair_routing on and routes the changed nets again, while every
# other net keeps its guides. Every signal wire is then drawn again inside those guides: with the wires of the
# changed nets alone destroyed, the detailed router met 1.7 million markers in its first pass on this block and
# did not converge. The repairs see the nets that they change without wires, since the resizer refuses to
# estimate nets over extracted parasitics (EST-0104).
proc start_repair_routing {name} {
    global build_dir global_route_adjustments
    define_process_corner -ext_model_index 0 X
    read_extracted $name
    foreach {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    # The buffer insertion legalizes each new cell, which needs the detailed placer set up first.
    # The placement is legal, so nothing moves.
    detailed_placement
}

proc finish_repair_routing {name before} {
    global build_dir
    set block [ord::get_db_block]
    legalize_changed $before
    check_placement -verbose
    set dirty [changed_nets $before [cell_states]]
    puts "$name: [llength $dirty] nets touched"
    # The incremental route prints no congestion table. Without -allow_congestion it stops on overflow, and it
    # writes the congestion report only where there is some.
    set report [file join $build_dir ${name}_congestion.rpt]
    file delete $report
    global_route -end_incremental -congestion_report_file $report
    if {[file exists $report]} {
        error "$name: global route left congestion, see $report"
    }
    puts "$name: global route ended without congestion"
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "$name: wires of $destroyed nets destroyed, guides kept"
    global_connect
    write_db [file join $build_dir ${name}_grt.odb]
    detailed_route_stage $name
}

# Detailed routing of a repair, saved as the stage's database
# The router's passes from iteration 42 on work on stubborn tiles, and can spend an hour on a single marker
# without clearing it. We stop at 41 iterations instead, destroy the wires of the signal nets named in the
# markers left, and route again, which draws those nets alone among the finished wires, up to three times.
# Before its second attempt a round writes ${name}_markers.odb, from which resume_patch.tcl can go on with the
# same work that this loop does next.
proc detailed_route_stage {name {first_attempt 1}} {
    global build_dir
    set block [ord::get_db_block]
    set start [clock seconds]
    set report [file join $build_dir ${name}_drc.rpt]
    if {$first_attempt == 1} {
        route_with_access_retries $name $report
    }
    for {set attempt $first_attempt} {$attempt == $first_attempt && $first_attempt > 1
        || [drt::detailed_route_num_drvs] > 0} {incr attempt} {
        if {$attempt == 2 && $first_attempt < 2} {
            write_db [file join $build_dir ${name}_markers.odb]
        }
        if {$attempt > 3} {
            write_db [file join $build_dir ${name}_markers.odb]
            error "$name: the detailed route left violations, see $report and ${name}_markers.odb"
        }
        set nets [marker_nets $report]
        if {![llength $nets]} {
            error "$name: the markers in $report name no signal net"
        }

        # A marker can sit among pins too close for a way round with every other wire kept, as one M2 short
        # between two hold buffers' nets did in patch round 2 through three attempts that drew only those two
        # nets again. The nets of every cell within 1.5 um of a marker are drawn again too.
        set nets [concat $nets [marker_neighbour_nets $report 1.5]]

        # One M2 short in patch round 2 stayed through three attempts with the 90 nets around it drawn again.
        # One net ran along a packed row of buffers across the other's input pin, so from the second attempt
        # on a cell of the crossing net changes place with a cell of the same master in its row.
        if {$attempt > 1} {
            set nets [concat $nets [swap_marker_cells $name $report]]
        }
        set nets [lsort -unique $nets]
        puts "$name: attempt $attempt, wires of [join [lmap net $nets {$net getName}] {, }] destroyed"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        route_with_access_retries $name $report
        puts "$name: attempt $attempt left [drt::detailed_route_num_drvs] markers"
    }
    write_db [file join $build_dir $name.odb]
    puts "$name: detailed route took [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations left"
}

# One detailed route, run again where it stopped on a pin without access point
# The router can stop on a pin that has no access point (DRT-1231), on a net whose wires it did not have to
# draw. The wires of that pin's cell are then destroyed too, and the route runs again.
proc route_with_access_retries {name report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        # The router's messages are kept as well as shown, since the log file lags the error.
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $report \
                -droute_end_iter 41 \
                -drc_report_iter_step 5 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set blocked [blocked_pins $output]
        puts "$name: detailed route stopped with \"$message\", [llength $blocked] pins without access point"
        if {![string match *DRT-1231* $message] || $attempt == 4 || ![llength $blocked]} {
            error $message
        }
        set destroyed 0
        foreach pin_name $blocked {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "$name: no cell for the blocked pin $pin_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr destroyed
                }
            }
        }
        puts "$name: no access point on [join $blocked {, }], wires of $destroyed more nets destroyed"
    }
}

# Signal nets named in the router's marker report
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $net_name]]
            }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    close $file
    return [dict values $nets]
}

# Signal nets of the cells within a margin of any marker in a router's report, clock nets left out
proc marker_neighbour_nets {report margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
                expr {round($value * $dbu)}
            }]
        }
    }
    close $file
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}

# Cell swaps at markers
# For each marker between two signal nets that sits on a pin of one of them, the other net crosses that pin.
# A cell on the crossing net within 2 um changes place with a cell of the same master and orientation in its
# own row, so that the crossing net's pins no longer span the marker. Among such swaps the one that adds the
# least half-perimeter wire to the nets of both cells is taken. The swap keeps the placement legal, and the
# router extends the kept guides to the moved pins. Returns the nets of the swapped cells.
proc net_span {net moved} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set dx 0
        if {[dict exists $moved $inst]} {
            set dx [expr {[dict get $moved $inst] - [lindex [$inst getLocation] 0]}]
        }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
proc cell_wire {inst moved} {
    set total 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lassign [net_span $net $moved] x1 x2 y1 y2
            set total [expr {$total + $x2 - $x1 + $y2 - $y1}]
        }
    }
    return $total
}
proc swap_marker_cells {name report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report]
    set text [read $file]
    close $file
    set swapped {}
    set nets {}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set marker [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        lassign $marker mx1 my1 mx2 my2
        set marker_nets {}
        foreach {net_match net_name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet [string map {\\ {}} $net_name]]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend marker_nets $net
            }
        }
        if {[llength $marker_nets] != 2} {
            continue
        }

        # The net whose pin lies under the marker, and the net that crosses it
        set crossing ""
        foreach net $marker_nets other [lreverse $marker_nets] {
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                if {[$box xMax] >= $mx1 && [$box xMin] <= $mx2 && [$box yMax] >= $my1 && [$box yMin] <= $my2} {
                    set crossing $other
                }
            }
        }
        if {$crossing eq "" || [$crossing getSigType] eq "CLOCK"} {
            puts "$name: no pin under the marker at ($x1, $y1)"
            continue
        }

        # Swaps of a crossing net's cell that take its pins off the marker
        set best ""
        set reach [expr {2 * $dbu}]
        foreach iterm [$crossing getITerms] {
            set cell [$iterm getInst]
            set cell_box [$cell getBBox]
            if {[dict exists $swapped $cell] || [$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isSequential]
                || abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - ($mx1 + $mx2) / 2) > $reach
                || abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - ($my1 + $my2) / 2) > $reach} {
                continue
            }
            foreach partner [$block getInsts] {
                set box [$partner getBBox]
                if {$partner eq $cell || [dict exists $swapped $partner] || [$partner getMaster] ne [$cell getMaster]
                    || [$partner getOrient] ne [$cell getOrient] || [$box yMin] != [$cell_box yMin]
                    || abs([$box xMin] - [$cell_box xMin]) > $reach || [$partner getPlacementStatus] ne "PLACED"} {
                    continue
                }
                set moved [dict create $cell [$box xMin] $partner [$cell_box xMin]]
                lassign [net_span $crossing $moved] span_x1 span_x2
                if {$span_x1 <= $mx2 && $span_x2 >= $mx1} {
                    continue
                }
                set cost [expr {[cell_wire $cell $moved] + [cell_wire $partner $moved]
                    - [cell_wire $cell {}] - [cell_wire $partner {}]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $cell $partner]
                }
            }
        }
        if {$best eq ""} {
            puts "$name: no swap takes [$crossing getName] off the marker at ($x1, $y1)"
            continue
        }
        lassign $best cost cell partner
        set cell_x [lindex [$cell getLocation] 0]
        set partner_x [lindex [$partner getLocation] 0]
        set y [lindex [$cell getLocation] 1]
        $cell setLocation $partner_x $y
        $partner setLocation $cell_x $y
        dict set swapped $cell 1
        dict set swapped $partner 1
        foreach inst [list $cell $partner] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
        puts [format "%s: %s of %s and %s change places to take it off the marker at (%s, %s), %+.2f um of wire" \
            $name [$cell getName] [$crossing getName] [$partner getName] $x1 $y1 [expr {double($cost) / $dbu}]]
    }
    return $nets
}

# Pins that the router found without an access point, from its messages
proc blocked_pins {output} {
    set pins {}
    foreach line [split $output \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# Repairs by Vt swap alone
# LVT, RVT and SLVT cells share footprint and pins, so a swap needs no legalization and no new wire, and the
# extracted parasitics stay exact. Setup takes faster cells on its worst paths. A hold miss takes the slowest
# Vt on the cells of its worst path whose own setup slack leaves room, nearest the endpoint first, and the
# launching flop too where flops may change.
proc vt_master {master vt} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
        return ""
    }
    return $stem$vt
}
proc hold_vt_swaps {setup_room allow_flops {keep {}}} {
    set swapped 0
    # Paths go stale at the first swap, so endpoints and the pins along each path are kept by name.
    set endpoints [lmap end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [get_property $end endpoint]
    }]
    foreach endpoint $endpoints {
        set end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
        set slack [get_property $end slack]
        set pin_names [lmap point [lreverse [get_property $end points]] {get_full_name [$point pin]}]
        foreach pin_name $pin_names {
            if {$slack >= 0} {
                break
            }
            if {[llength [get_ports -quiet $pin_name]]} {
                continue
            }
            set pin [get_pins $pin_name]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$pin instance]
            set master [[$inst cell] name]
            set slower [vt_master $master R]
            if {$slower eq "" || $slower eq $master || [string match ICG* $master] || [string match DLL* $master]
                || (!$allow_flops && ([string match *DFF* $master] || [string match SDF* $master]))} {
                continue
            }
            if {[get_full_name $inst] in $keep} {
                continue
            }
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack eq "" || $setup_slack < $setup_room} {
                continue
            }
            replace_cell [get_full_name $inst] $slower
            incr swapped
            set slack [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0] slack]
        }
    }
    return $swapped
}

# Vt swaps carried over to a second copy of the database
# The resizer's swaps reach the global router, which crashes without routes of its own (in addDirtyNet), and
# started on the stored guides it removes the wires of every swapped cell's nets. So the swaps chosen in the
# session are applied to a fresh copy of the source database by odb alone, which keeps every wire. Fill is
# left out of the copy, since the final stage fills again.
proc apply_vt_swaps {prefix before source target} {
    # A cell that the resizer sized as well keeps its size and takes only the new Vt.
    set swaps {}
    set sized 0
    dict for {name state} [cell_states] {
        if {![dict exists $before $name]} {
            error "$prefix: $name is new"
        }
        set old_master [lindex [dict get $before $name] 0]
        set new_master [lindex $state 0]
        if {$new_master eq $old_master} {
            continue
        }
        regexp {_ASAP7_75t_(L|R|SL)$} $new_master -> vt
        set master [vt_master $old_master $vt]
        if {$master ne $new_master} {
            incr sized
        }
        if {$master ne "" && $master ne $old_master} {
            dict set swaps $name $master
        }
    }
    if {$sized} {
        puts "$prefix: $sized sized cells keep their size and take only the new Vt"
    }
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $source
    set block [[$routed getChip] getBlock]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            odb::dbInst_destroy $inst
        }
    }
    dict for {name master} $swaps {
        set inst [$block findInst $name]
        $inst swapMaster [$routed findMaster $master]
        if {[[$inst getMaster] getName] ne $master} {
            error "$prefix: $name did not take $master"
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            error "$prefix: [$net getName] has no wires"
        }
    }
    odb::write_db $routed $target
    puts "$prefix: [dict size $swaps] cells swapped in $target, every signal net routed"
    return [dict size $swaps]
}

# Patches of a few nets on a routed database
# Timing in every loaded corner: setup, and hold by corner.
proc report_patch_timing {} {
    global loaded_corners
    report_worst_slack -max -digits 1
    report_tns -digits 1
    foreach corner $loaded_corners {
        set path [lindex [find_timing_paths -scenes $corner -path_delay min -group_path_count 1] 0]
        puts [format "worst slack min at %s %.1f" $corner [get_property $path slack]]
    }
    report_tns -min -digits 1
}

# Instance pin by the name that a report prints, with or without the escapes of the bus brackets
proc find_reported_pin {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {\[ \\\[ \] \\\]} $pin_name]]
    }
    return $pin
}

# Nets of register clock pins over a slew at one corner
# OpenSTA's slew check leaves out a -clock_path limit, so each pin's slew is read from report_slews.
proc slow_clock_pins {scene limit} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} {
            continue
        }
        sta::redirect_string_begin
        report_slews -scenes $scene -digits 2 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "slow_clock_pins: no slew in \"$text\""
        }
        if {max($rise, $fall) > $limit} {
            puts "slow_clock_pins: [get_full_name $pin] [format %.1f [expr {max($rise, $fall)}]] ps at $scene"
            lappend pins $pin
        }
    }
    return $pins
}
proc slow_clock_pin_nets {scene limit} {
    set nets {}
    foreach pin [slow_clock_pins $scene $limit] {
        dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
    return [dict keys $nets]
}

# Nets with a pin over the slew or capacitance limits at one corner
proc violator_nets {scene} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        if {[llength [get_ports -quiet $pin_name]]} {
            puts "violator_nets: port $pin_name is over a limit at $scene"
            continue
        }
        set pin [find_reported_pin $pin_name]
        if {$pin eq "NULL"} {
            error "violator_nets: no pin $pin_name"
        }
        dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
    return [dict keys $nets]
}

# The driver of a clock net one buffer size up, in its own Vt
proc upsize_driver {net} {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    set sizes {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]
        || [set index [lsearch -exact $sizes $size]] < 0 || $index == [llength $sizes] - 1} {
        puts "upsize_driver: [$inst getName] ($master) on [$net getName] has no larger size"
        return 0
    }
    set larger [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    replace_cell [$inst getName] $larger
    puts "upsize_driver: [$inst getName] on [$net getName] from $master to $larger"
    return 1
}

# A data net split by buffers
# A weak driver gets one buffer beside it for every load. Behind a strong driver, loads within about 30 um of
# each other share one buffer at their middle.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc compare_first {first second} {
    return [expr {[lindex $first 0] < [lindex $second 0] ? -1 : ([lindex $first 0] > [lindex $second 0])}]
}
proc buffer_net {net} {
    global patch_buffer_index patch_prefix
    set driver [net_driver $net]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        lassign [iterm_xy $iterm] x y
        lappend loads [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    if {![llength $loads]} {
        return 0
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x > $span_y ? 0 : 1}]
    set span [expr {max($span_x, $span_y)}]
    set groups [expr {max(int(ceil($span / 30.0)), int(ceil([llength $loads] / 16.0)))}]
    set sorted [lsort -real -index $axis $loads]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    set weak [regexp {x1_|xp[0-9]+_|x1p5_} [[[$driver getInst] getMaster] getName]]
    if {$weak} {
        set groups 1
        set size [llength $sorted]
    }
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        set pins [lmap load $group {sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
        if {$weak} {
            set location [iterm_xy $driver]
        } else {
            set location [list [mean [lmap load $group {lindex $load 0}]] [mean [lmap load $group {lindex $load 1}]]]
        }
        set cell [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set buffer_name ${patch_prefix}_slew_[incr patch_buffer_index]
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins \
            -location $location -buffer_name $buffer_name -net_name $buffer_name
    }
    puts [format "buffer_net: %s, %d loads over %.1f um, %d buffers" [$net getName] [llength $loads] $span $groups]
    return 1
}

# Hold buffers at the endpoints that miss hold at one corner by less than the margin
proc hold_buffers_at {scene margin setup_room} {
    global patch_buffer_index patch_prefix
    set added 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        # Path ends go stale at the first edit, so their pins and slacks are read first.
        set targets {}
        foreach end [find_timing_paths -scenes $scene -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
            lappend targets [list [get_property $end endpoint] [get_property $end slack]]
        }
        set inserted 0
        foreach target $targets {
            lassign $target pin hold
            if {[$pin is_top_level_port]} {
                puts "hold_buffers_at: output [get_full_name $pin] misses hold at $scene and stays"
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup < $setup_room} {
                puts "hold_buffers_at: [get_full_name $pin] has [format %.1f $setup] ps of setup, too little for a hold buffer"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set buffer_name ${patch_prefix}_hold_[incr patch_buffer_index]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] \
                -location [iterm_xy $iterm] -buffer_name $buffer_name -net_name $buffer_name
            puts [format "hold_buffers_at: %s at %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] $scene $hold $setup]
            incr inserted
        }
        incr added $inserted
        if {!$inserted} {
            break
        }
    }
    return $added
}
