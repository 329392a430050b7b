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
    global libs vt_layout macro_lib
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
