# A patch round resumed from the database that its marker attempts left
source [file join [file dirname [info script]] session.tcl]

set round $::env(TSU_PATCH_ROUND)
set name post_route_patch_$round
read_corners {slow typical fast}
read_db [file join $build_dir ${name}_markers.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Routing from the second marker attempt on
# The marker report is the one that the round left beside its markers database.
detailed_route_stage $name 2

# Timing after the patch
define_process_corner -ext_model_index 0 X
read_extracted ${name}_after
puts "$name: after"
report_patch_timing
puts "$name: [llength [slow_clock_pins typical 57.0]] clock pins over 57 ps at TT"
foreach scene {slow typical fast} {
    report_check_types -scenes $scene -max_slew -max_capacitance -violators -no_line_splits
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_vt_share $name
