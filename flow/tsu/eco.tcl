# Timing ECO round of tsu at 800 MHz on the routed base
# Each round reads the base's final database, or the previous round's, resizes, swaps Vt and adds buffers
# under the revision's limits, and routes the block again.
source [file join [file dirname [info script]] session.tcl]

set base_dir $build_dir
set build_dir [file normalize [file join $root build ${design}_800]]
if {[info exists ::env(TSU_ECO_DIR)] && $::env(TSU_ECO_DIR) ne ""} {
    set build_dir [file normalize $::env(TSU_ECO_DIR)]
}
file mkdir $build_dir
set round $::env(TSU_ECO_ROUND)
set start [expr {$round == 1 ? [file join $base_dir final.odb] : [file join $build_dir round[expr {$round - 1}].odb]}]

# Revision limits, as counts of the base's standard cells
set eco_change_share 0.03
set eco_move_share 0.02
set slvt_cap 0.35

read_corners {slow fast}
read_db $start

# Standard cells of the base, recorded by the first round
proc standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}]
}
set base_file [file join $build_dir base_cells.txt]
if {$round == 1} {
    set base_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[standard_cell $inst]} {
            dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    set file [open $base_file w]
    puts $file $base_cells
    close $file
}
set file [open $base_file]
set base_cells [read $file]
close $file
set base_count [dict size $base_cells]
set block [ord::get_db_block]
set ::env(TSU_CLK_PERIOD) 1250
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
puts "eco: round $round from $start, base of $base_count standard cells"

# Frozen cells
# Macros, taps, clock gates and the clock tree's buffers are held by dont_touch. Flops, latches and clock gates
# keep their masters because every other master of their kind is barred, while their outputs stay open to
# buffering.
set_dont_use [concat $dont_use DLL*]
set frozen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_driver 1
        }
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || $clock_driver} {
        set_dont_touch [sta::find_instance [$inst getName]]
        incr frozen
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [sta::find_net [$net getName]]
    }
}
puts "eco: $frozen cells frozen"

# Extracted parasitics
# The first round swaps Vt alone, which keeps every wire, so it reads the parasitics of the base. Later rounds also size cells and add hold buffers, and route the block again.
remove_fillers
set vt_only [expr {$round == 1}]
if {$vt_only} {
    set parasitics [file join $base_dir final.spef]
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics
    }
} else {
    start_repair_routing round${round}_before
}
puts "eco: before round $round"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repairs
# Setup by Vt swaps first, then sizing, then hold with LVT and RVT buffers. The buffer share is that of the
# whole revision. Rebuffering for setup reads the routes of the loaded guides, which miss some pins, and
# stopped the first trial round (RSZ-0074), so setup takes no buffers.
set before [cell_states]
set repair_start [clock seconds]
if {$vt_only} {
    # The global router runs incrementally on the stored guides, since the resizer's swaps crash it otherwise,
    # and the swaps are carried over to a copy of the base that keeps every wire.
    foreach {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -sequence vt_swap
    puts "eco: [hold_vt_swaps 20.0 0] cells swapped to RVT for hold"
} else {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -sequence vt_swap,sizeup
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [concat $dont_use DLL*]
}
puts "eco: repairs took [expr {[clock seconds] - $repair_start}] s"

# Routing of the changed nets
if {!$vt_only} {
    finish_repair_routing round$round $before
}

# Changes against the base
set changed 0
set moved 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {![standard_cell $inst]} {
        continue
    }
    set master [$inst getMaster]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr changed
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {$base_master ne [$master getName]} {
        incr changed
    }
    if {$base_location ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "eco: round %d, %d cells resized, swapped or added (%.2f%% of the base), %d moved (%.2f%%), SLVT %.1f%%" \
    $round $changed [expr {100.0 * $changed / $base_count}] $moved [expr {100.0 * $moved / $base_count}] \
    [expr {100.0 * $slvt / $cells}]]
if {$vt_only} {
    apply_vt_swaps eco $before $start [file join $build_dir round$round.odb]
} else {
    write_db [file join $build_dir round$round.odb]
}
if {$changed > $eco_change_share * $base_count || $moved > $eco_move_share * $base_count || $slvt > $slvt_cap * $cells} {
    puts "eco: round $round is over the revision's limits"
    exit 1
}

# Timing after the round
# A Vt swap changes no wire, so the parasitics that the round read still hold and are kept for the next round.
if {$vt_only} {
    file copy -force $parasitics [file join $build_dir round${round}_after.spef]
} else {
    read_extracted round${round}_after
}
puts "eco: after round $round"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
