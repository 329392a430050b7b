# tsu functional mode, in ps and fF

# Core clock
# The 800 MHz revision sets TSU_CLK_PERIOD to 1250 and keeps the base's setup uncertainty.
set clk_period 1290
if {[info exists ::env(TSU_CLK_PERIOD)]} {
    set clk_period $::env(TSU_CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Power-management controller clock
create_clock -name pmc_clk -period 5000 [get_ports pmc_clk]
set_clock_uncertainty -setup 150 [get_clocks pmc_clk]
set_clock_uncertainty -hold 8 [get_clocks pmc_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# Case analysis: scan_en is held low, so every scan flop captures its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets from the clock pin of the register nearest the mean clock arrival, over every register of the clock
# with the macros left out
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set pmc_side [at_mean_arrival pmc_clk]

# West: micro-ops from rename, completions to the reorder buffer
set_input_delay {*}$core_side -max 560 [get_ports {uop_valid* uop_data*}]
set_input_delay {*}$core_side -min 0 [get_ports {uop_valid* uop_data*}]
set_output_delay {*}$core_side -max 680 [get_ports {uop_ready rob_*}]
set_output_delay {*}$core_side -min 0 [get_ports {uop_ready rob_*}]

# North: L1 load and store rows
set_input_delay {*}$core_side -max 625 [get_ports {l1_load_valid l1_load_data* l1_store_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {l1_load_valid l1_load_data* l1_store_ready}]
set_output_delay {*}$core_side -max 625 [get_ports {l1_load_credit l1_store_valid l1_store_data* l1_store_id*}]
set_output_delay {*}$core_side -min 0 [get_ports {l1_load_credit l1_store_valid l1_store_data* l1_store_id*}]

# East: operands to the dot-product array, results from it
set_input_delay {*}$core_side -max 500 [get_ports {array_result_*}]
set_input_delay {*}$core_side -min 0 [get_ports {array_result_*}]
set_output_delay {*}$core_side -max 500 [get_ports {array_valid array_kind* array_format array_tag* array_a_data* array_c_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {array_valid array_kind* array_format array_tag* array_a_data* array_c_data*}]

# South: reset and scan at the tightest functional budgets
set_input_delay {*}$core_side -max 625 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_side -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core_side -max 680 [get_ports {scan_out*}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out*}]

# South: power-management controller port on its own clock
set_input_delay {*}$pmc_side -max 2000 [get_ports {pmc_rst_n pmc_req}]
set_input_delay {*}$pmc_side -min 0 [get_ports {pmc_rst_n pmc_req}]
set_output_delay {*}$pmc_side -max 2000 [get_ports {pmc_ack pmc_busy_count*}]
set_output_delay {*}$pmc_side -min 0 [get_ports {pmc_ack pmc_busy_count*}]

# Crossings between clk and pmc_clk
# Request and acknowledge cross through two-flop synchronizers, and the held count is stable while it is sampled.
# We bound each direction to one core period of the 800 MHz revision, which holds at both revisions.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pmc_clk]
# Same bound from pmc_clk into clk.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pmc_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across the crossing is not checked. Setup stays bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pmc_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks pmc_clk] -to [get_clocks clk]
