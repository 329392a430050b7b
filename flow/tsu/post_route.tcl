# Repair of the routed tsu with extracted parasitics, then detailed routing of what changed
source [file join [file dirname [info script]] session.tcl]

read_corners {slow fast}
read_db [file join $build_dir route.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Extracted parasitics
define_process_corner -ext_model_index 0 X
read_extracted post_route_before
puts "post_route: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir post_route_electrical_before.rpt]

# Cells and their nets before repair
set before [cell_states]

# Repairs
# Slew and capacitance first, then setup, then hold at both corners with hold buffers in LVT and RVT only.
# Scan enable is released for electrical repair only, as at global route.
set repair_start [clock seconds]

# Port registers on extracted parasitics
# New buffers and the nets they split have no extracted parasitics until the end of the stage, so these rounds
# see their wires as ideal. They are short.
# The buffer insertion legalizes each new cell, which needs the detailed placer set up first.
# The placement is legal, so nothing moves.
detailed_placement
set parasitics_update {}
balance_port_registers port_clock_post 3
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 500
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

# Legalization of the new and resized cells only
legalize_changed $before
check_placement -verbose
puts "post_route: repairs took [expr {[clock seconds] - $repair_start}] s"

# Routing again
set dirty [changed_nets $before [cell_states]]
puts "post_route: [llength $dirty] nets touched by the repairs"
route_again post_route
write_db [file join $build_dir post_route.odb]

# Timing after repair
read_extracted post_route_after
puts "post_route: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_vt_share post_route
source [file join [file dirname [info script]] report_clock.tcl]
