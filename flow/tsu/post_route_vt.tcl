# Last repairs of the routed tsu by Vt swap alone, on the patch's extraction
source [file join [file dirname [info script]] session.tcl]

read_corners {slow fast}
read_db [file join $build_dir post_route_patch_2.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir post_route_patch_2_after.spef]
}
puts "post_route_vt: before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Nets over the slew limit
# The patch rounds buffer long nets, and the few that stay over the limit are short nets behind a weak driver
# or a buffer legalized away from it. An SLVT driver sharpens their edges with no new wire. Hold swaps leave
# these drivers as they are. The swaps come before the incremental global route: made after the resizer's
# repair, the session then read -1,353 ps of setup, where the swapped copy read alone gave +6.6 ps.
set before [cell_states]
set_max_transition 315 [current_design]
set slew_drivers {}
foreach net [violator_nets slow] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set faster [vt_master $master SL]
    if {$faster eq "" || $faster eq $master} {
        puts "post_route_vt: [$net getName] over the slew limit, its driver [$inst getName] ($master) has no faster Vt"
        continue
    }
    replace_cell [$inst getName] $faster
    lappend slew_drivers [$inst getName]
    puts "post_route_vt: [$net getName] over the slew limit, [$inst getName] from $master to $faster"
}
puts "post_route_vt: [llength $slew_drivers] drivers of slow nets swapped to SLVT"
report_check_types -max_slew -max_capacitance -violators -no_line_splits

# Setup by faster Vt, then hold by slower Vt
# The global router runs incrementally on the stored guides, since the resizer's swaps crash it otherwise.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -max_iterations 1000

puts "post_route_vt: [hold_vt_swaps 20.0 1 $slew_drivers] cells swapped to RVT for hold"

# Timing after the swaps, on the same parasitics
# This is read before the swaps are carried over: once the copy was loaded, the timer gave -1,260 ps of setup.
puts "post_route_vt: after, on the patch's parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_vt_share post_route_vt
apply_vt_swaps post_route_vt $before [file join $build_dir post_route_patch_2.odb] [file join $build_dir post_route.odb]
