# Repair of the routed tsu with extracted parasitics, and routing of what changed, one round a session
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

# Rounds
# The repairs see the nets that they add without wires, and the first round came out 37 ps short of its own
# estimate in setup and 41 ps in hold, so a second round repairs on the first one's extraction with a margin
# of that size.
set round $::env(TSU_REPAIR_ROUND)
set name post_route_$round
set source [expr {$round == 1 ? "route.odb" : "post_route_[expr {$round - 1}].odb"}]
set margin [expr {$round == 1 ? 5 : 15}]

read_corners {slow fast}
read_db [file join $build_dir $source]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Extracted parasitics
start_repair_routing ${name}_before
puts "$name: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir ${name}_electrical_before.rpt]
set before [cell_states]
set repair_start [clock seconds]

# Port registers, one round of edits and the figures after it
# The nets that the edits make have no wires until the round's routing, so a second round of edits would move
# registers onto split nets that look early only for want of wire.
set parasitics_update {}
balance_routed_port_registers port_clock_post$round 2

# Slew and capacitance, then setup, then hold
# Scan enable is released for electrical repair only, as at global route. Hold buffers stay in LVT and RVT.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $margin -repair_tns 100 -max_iterations 500
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
puts "$name: repairs took [expr {[clock seconds] - $repair_start}] s"

# Estimate after repair
puts "$name: estimate after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Routing of the changed nets
finish_repair_routing $name $before

# Timing after repair
read_extracted ${name}_after
puts "$name: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_vt_share $name
source [file join [file dirname [info script]] report_clock.tcl]
