# Scan insertion by database edits: flop replacement after the floorplan, chains after global placement

# DFFHQNxN has the scan twin SDFHxN, with the same inverted output
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
        return ""
    }
    return SDFHx${size}_$suffix
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing"
    }
    return [$bterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Remove a net that no longer has a load, with the tie or buffer behind it
proc prune {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        prune $input
    }
}

proc replace_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]

    # Flops to their scan twins
    set replaced 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name] || ![regexp {^DFF} $name]} {
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq ""} {
            error "scan: $name ([$inst getName]) has no scan twin"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr replaced
    }
    puts "scan: $replaced flops replaced by scan flops"

    # Test enable of every clock gate
    set gates 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net ne $scan_enable} {
            if {$net ne "NULL"} {
                $test_enable disconnect
                lappend old_nets $net
            }
            $test_enable connect $scan_enable
        }
        incr gates
    }
    foreach net [lsort -unique $old_nets] {
        prune $net
    }
    puts "scan: scan_en reaches $gates clock gates"
}

# The clock port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    set bterms [$net getBTerms]
    set driver [net_driver $net]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } elseif {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set root [clock_root [[lindex $inputs 0] getNet]]
        }
    }
    set clock_root_of($net) $root
    return $root
}

proc clock_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc flop_domain {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

# A flop whose D input logic, within three levels, samples a flop of the other clock is a synchronizer's first stage
proc is_first_stage {inst} {
    set domain [flop_domain $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[is_scan_flop $source]} {
                if {[flop_domain $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one clock net, by a serpentine across their own extent
# The band height is the flops' mean spacing, so that a sparse group is crossed in a few passes and not row by row.
proc group_path {flops upward from_x row} {
    set points [lmap flop $flops {concat [inst_center $flop] $flop}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set band [expr {max($row, int(sqrt(max($east - $west, $row) * max($north - $south, $row) / [llength $flops])))}]
    set keyed [lmap point $points {list [expr {([lindex $point 1] - $south) / $band}] [lindex $point 0] [lindex $point 2]}]
    set bands [lsort -integer -increasing -unique [lmap item $keyed {lindex $item 0}]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set eastward [expr {$from_x - $west <= $east - $from_x}]
    set ordered {}
    foreach band_index $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band_index]
        foreach member [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members] {
            lappend ordered [lindex $member 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Distance from a pin's box to the nearest of some flops
proc reach {box flops} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [tcl::mathfunc::min {*}[lmap flop $flops {
        lassign [inst_center $flop] flop_x flop_y
        expr {abs($flop_x - $x) + abs($flop_y - $y)}
    }]]
}

# A stripe in runs, each of one clock net's flops with no gap in y wider than gap
# Consecutive flops then mostly share a leaf clock, which keeps the skew between gated branches off the scan inputs.
# The first run starts next to scan_in and the last comes down to scan_out. In between, the chain takes the
# nearest run next and enters it from its nearer end.
proc stripe_path {flops row scan_in scan_out gap} {
    array set members {}
    foreach flop $flops {
        lappend members([clock_net $flop]) $flop
    }
    set groups {}
    foreach net [array names members] {
        set by_y [lsort -integer -index 1 [lmap flop $members($net) {concat [inst_center $flop] $flop}]]
        set clusters {}
        set cluster {}
        foreach point $by_y {
            if {[llength $cluster] && [lindex $point 1] - [lindex $cluster end 1] > $gap} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $point
        }
        lappend clusters $cluster
        foreach cluster $clusters {
            set xs [lmap point $cluster {lindex $point 0}]
            set center [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            lappend groups [list $center [lindex $cluster 0 1] [lindex $cluster end 1] [lmap point $cluster {lindex $point 2}]]
        }
    }
    set groups [lsort -integer -index 0 $groups]
    set first [lindex [lsort -integer -index 0 [lmap group $groups {list [reach $scan_in [lindex $group 3]] $group}]] 0 1]
    set groups [lsearch -all -inline -exact -not $groups $first]
    set last {}
    if {[llength $groups]} {
        set last [lindex [lsort -integer -index 0 [lmap group $groups {list [reach $scan_out [lindex $group 3]] $group}]] 0 1]
        set groups [lsearch -all -inline -exact -not $groups $last]
    }

    set ordered [group_path [lindex $first 3] 1 [expr {([$scan_in xMin] + [$scan_in xMax]) / 2}] $row]
    lassign [inst_center [lindex $ordered end]] x y
    while {[llength $groups]} {
        set nearest [lindex [lsort -integer -index 0 [lmap group $groups {
            lassign $group center south north
            list [expr {abs($center - $x) + min(abs($y - $south), abs($y - $north))}] $group
        }]] 0 1]
        set groups [lsearch -all -inline -exact -not $groups $nearest]
        lassign $nearest center south north
        lappend ordered {*}[group_path [lindex $nearest 3] [expr {abs($y - $south) <= abs($y - $north)}] $x $row]
        lassign [inst_center [lindex $ordered end]] x y
    }
    if {[llength $last]} {
        lappend ordered {*}[group_path [lindex $last 3] 0 $x $row]
    }
    return $ordered
}

proc stitch_chains {chain_count lockup_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]

    # Flops of one clock net more than 20 um apart in y go in separate runs, since a long scan hop loads the
    # flop's output and slows its functional path.
    set gap [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

    # Flops by clock domain
    set core_flops {}
    set pmc_flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        switch -- [flop_domain $inst] {
            clk {lappend core_flops $inst}
            pmc_clk {lappend pmc_flops $inst}
            default {error "scan: [$inst getName] is clocked by neither clk nor pmc_clk"}
        }
    }
    set total [expr {[llength $core_flops] + [llength $pmc_flops]}]
    set length [expr {int(ceil(double($total) / $chain_count))}]
    if {[llength $pmc_flops] >= $length} {
        error "scan: [llength $pmc_flops] pmc_clk flops do not fit one chain of $length"
    }

    # Stripes of equal count from west to east
    # The pmc_clk flops close the chain whose stripe holds their centroid, after a lockup latch.
    set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [inst_center $flop] 0] $flop}]]
    set pmc_x 0
    foreach flop $pmc_flops {
        set pmc_x [expr {$pmc_x + [lindex [inst_center $flop] 0]}]
    }
    set pmc_chain -1
    if {[llength $pmc_flops]} {
        set pmc_x [expr {$pmc_x / [llength $pmc_flops]}]
        set pmc_chain [expr {$chain_count - 1}]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set last [expr {min([llength $by_x], ($chain + 1) * [llength $by_x] / $chain_count) - 1}]
            if {$pmc_x <= [lindex $by_x $last 0]} {
                set pmc_chain $chain
                break
            }
        }
    }
    set sizes {}
    set share [expr {double($total) / $chain_count}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {int(round(($chain + 1) * $share)) - int(round($chain * $share))}]
        if {$chain == $pmc_chain} {
            set size [expr {$size - [llength $pmc_flops]}]
        }
        lappend sizes $size
    }

    set start 0
    set lengths {}
    set crossings 0
    set wire 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set stripe [lmap item [lrange $by_x $start [expr {$start + [lindex $sizes $chain] - 1}]] {lindex $item 1}]
        incr start [lindex $sizes $chain]

        # Runs by clock net, from scan_in to scan_out at the south edge
        set scan_in [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set scan_out [[lindex [$port getBPins] 0] getBBox]
        set order [stripe_path $stripe $row $scan_in $scan_out $gap]

        # Lockup latch into pmc_clk
        if {$chain == $pmc_chain} {
            set last [lindex $order end]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            lassign [inst_center $last] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend order $latch {*}[group_path $pmc_flops 1 $x $row]
        }

        # No chain ends on a synchronizer's first stage
        # The tail changes place with the nearest flop on its own clock net, or failing that, of its own clock.
        set tail [lindex $order end]
        if {[is_scan_flop $tail] && [is_first_stage $tail]} {
            set swapped 0
            foreach same {clock_net flop_domain} {
                for {set index [expr {[llength $order] - 2}]} {$index >= 0 && !$swapped} {incr index -1} {
                    set other [lindex $order $index]
                    if {[is_scan_flop $other] && ![is_first_stage $other] && [$same $other] eq [$same $tail]} {
                        set order [lreplace [lreplace $order $index $index $tail] end end $other]
                        set swapped 1
                    }
                }
            }
        }

        # Shift path from scan_in through every flop to scan_out
        set previous [port_net "scan_in\[$chain\]"]
        set flops 0
        set last_net ""
        lassign [list [expr {([$scan_in xMin] + [$scan_in xMax]) / 2}] [$scan_in yMin]] x y
        foreach inst $order {
            lassign [inst_center $inst] next_x next_y
            set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
            lassign [list $next_x $next_y] x y
            if {[is_scan_flop $inst]} {
                set input SI
                set output QN
                incr flops
                if {$last_net ne "" && [clock_net $inst] ne $last_net} {
                    incr crossings
                }
                set last_net [clock_net $inst]
            } else {
                set input D
                set output Q
            }
            [$inst findITerm $input] connect $previous
            set out_term [$inst findITerm $output]
            set previous [$out_term getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_net_[$inst getId]]
                $out_term connect $previous
            }
        }
        set wire [expr {$wire + abs(([$scan_out xMin] + [$scan_out xMax]) / 2 - $x) + abs([$scan_out yMax] - $y)}]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && $old ne $previous} {
            prune $old
        }
        lappend lengths $flops
    }
    puts "scan: chain lengths $lengths, pmc_clk flops close chain $pmc_chain"
    puts "scan: $crossings changes of clock net along the chains, [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]] um from pin to pin"
    return $lengths
}
