# Idle standard-cell power against full load, from the activity of the power bench, at the typical corner
set design_file $::env(CHECK_DESIGN)
set idle_vcd $::env(CHECK_IDLE_VCD)
set workload_vcd $::env(CHECK_WORKLOAD_VCD)
set scope tsu_power_tb/dut
set limit 0.15
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]

# Typical libraries and the design
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*] {
            read_liberty $lib
        }
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $design_file
set block [ord::get_db_block]

# Constraints, with propagated clocks once the tree is built
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_sdc [file join [file dirname [info script]] .. constraints tsu_func.sdc]

# Routed nets are extracted, otherwise estimated from placement
source [file join $platform_dir setRC.tcl]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]

    # We write the extraction out and read it back, since extract_parasitics alone leaves the timer with pin loads only.
    set spef_file $::env(CHECK_SPEF)
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Standard-cell power: the design less its register-file macros
proc cell_power {} {
    set scene [sta::cmd_scene]
    set total [lindex [sta::design_power $scene] 3]
    set macros 0.0
    foreach inst [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
        set macros [expr {$macros + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    return [list [expr {$total - $macros}] $macros]
}

set macro_count [llength [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"]]
puts "power-check: $design_file, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}], $macro_count macros left out"
if {$macro_count != 16} {
    puts "power-check: FAIL 16 register-file macros expected"
    exit 1
}

# Idle after reset, then the sustained workload
read_vcd -scope $scope $idle_vcd
report_activity_annotation
report_power
lassign [cell_power] idle idle_macros

# Load buffer's share of idle power
# Its registers are clocked from the intake gate, which stays enabled in functional mode.
set load_buffer 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical load_buffer.*] {
    set load_buffer [expr {$load_buffer + [lindex [sta::instance_power $inst $scene] 3]}]
}
set load_buffer_cells [llength [get_cells -hierarchical load_buffer.*]]
if {!$load_buffer_cells} {
    puts "power-check: FAIL no load buffer cells found"
    exit 1
}
puts "power-check: $load_buffer_cells load buffer cells, [format %.3f [expr {1e3 * $load_buffer}]] mW of idle standard-cell power"
read_vcd -scope $scope $workload_vcd
report_activity_annotation
report_power
lassign [cell_power] full full_macros

set ratio [expr {$idle / $full}]
puts "power-check: idle [format %.3f [expr {1e3 * $idle}]] mW of standard cells (macros [format %.3f [expr {1e3 * $idle_macros}]] mW)"
puts "power-check: workload [format %.3f [expr {1e3 * $full}]] mW of standard cells (macros [format %.3f [expr {1e3 * $full_macros}]] mW)"
puts "power-check: idle is [format %.1f [expr {100 * $ratio}]]% of full load (limit [format %.0f [expr {100 * $limit}]]%)"
if {$ratio > $limit} {
    puts "power-check: FAIL"
    exit 1
}
puts "power-check: PASS"
