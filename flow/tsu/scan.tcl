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

# Serpentine through a column: bands of rows, alternating in x, upward or downward
proc snake {flops upward band} {
    set keyed {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend keyed [list [expr {$y / $band}] $x $flop]
    }
    set ordered {}
    set bands [lsort -integer -increasing -unique [lmap item $keyed {lindex $item 0}]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set eastward 1
    foreach band_index $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band_index]
        set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        foreach member $members {
            lappend ordered [lindex $member 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc stitch_chains {chain_count lockup_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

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
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set stripe [lmap item [lrange $by_x $start [expr {$start + [lindex $sizes $chain] - 1}]] {lindex $item 1}]
        incr start [lindex $sizes $chain]

        # Up the west half, down the east half, so both ends lie at the south edge
        set half [expr {[llength $stripe] / 2}]
        set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1 $band] [snake [lrange $stripe $half end] 0 $band]]

        # Lockup latch into pmc_clk
        if {$chain == $pmc_chain} {
            set last [lindex $order end]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            lassign [inst_center $last] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend order $latch {*}[snake $pmc_flops 1 $band]
        }

        # No chain ends on a synchronizer's first stage
        set tail [lindex $order end]
        if {[is_scan_flop $tail] && [is_first_stage $tail]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                set other [lindex $order $index]
                if {[is_scan_flop $other] && ![is_first_stage $other] && [flop_domain $other] eq [flop_domain $tail]} {
                    set order [lreplace [lreplace $order $index $index $tail] end end $other]
                    break
                }
            }
        }

        # Shift path from scan_in through every flop to scan_out
        set previous [port_net "scan_in\[$chain\]"]
        set flops 0
        foreach inst $order {
            if {[is_scan_flop $inst]} {
                set input SI
                set output QN
                incr flops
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
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && $old ne $previous} {
            prune $old
        }
        lappend lengths $flops
    }
    puts "scan: chain lengths $lengths, pmc_clk flops close chain $pmc_chain"
    return $lengths
}
