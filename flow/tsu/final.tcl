# Fill, final checks, the final database and the hand-off views of tsu
source [file join [file dirname [info script]] session.tcl]

set views_dir [file join $build_dir views]
file mkdir $views_dir

read_corners {slow fast}
set final_source [file join $build_dir post_route.odb]
if {[info exists ::env(TSU_FINAL_SOURCE)] && $::env(TSU_FINAL_SOURCE) ne ""} {
    set final_source $::env(TSU_FINAL_SOURCE)
}
read_db $final_source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics

# Fill
# Every row is filled with plain fill, since decap cells added after routing can break spacing to the wires.
# The placer matches each gap's Vt implant, so it gets fill cells of every Vt.
set fill_cells {}
foreach vt $vt_layout {
    foreach name {FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final checks
set faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid of $net: $message"
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend faults "$unrouted signal nets have no wires"
}
report_vt_share final

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells [list TAPCELL* DECAP* FILLER*] [file join $build_dir final.v]
write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}

# Timing by corner
foreach corner {slow fast} {
    set report [file join $build_dir final_timing_$corner.rpt]
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
source [file join [file dirname [info script]] report_clock.tcl]
report_design_area

if {[llength $faults]} {
    foreach fault $faults {
        puts "final: FAULT $fault"
    }
    exit 1
}
