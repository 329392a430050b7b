# tsu scan shift mode, in ps and fF

# Tester clock
# One tester clock drives both clock ports, so chains that pass from clk flops to pmc_clk flops are timed as one clock.
create_clock -name test_clk -period 10000 [get_ports {clk pmc_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# Case analysis: scan_en is held high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Budgets of 3 ns on every port, from the clock pin of the register nearest the mean clock arrival
source /opt/signoff/sdc.tcl
set tester_side [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester_side -max 3000 $inputs
set_input_delay {*}$tester_side -min 0 $inputs
set_output_delay {*}$tester_side -max 3000 [all_outputs]
set_output_delay {*}$tester_side -min 0 [all_outputs]
