# Hold in scan shift on the routed tsu ahead of the patch, which buffers the endpoints listed here
source [file join [file dirname [info script]] session.tcl]

set round $::env(TSU_PATCH_ROUND)
set name post_route_patch_$round
set source [expr {$round == 1 ? "post_route_2.odb" : "post_route_patch_[expr {$round - 1}].odb"}]
read_corners {slow typical fast}
read_db [file join $build_dir $source]
set ::clock_tree_built 1
set_wire_parasitics
define_process_corner -ext_model_index 0 X

# Shift constraints
# scan_en holds every clock gate open through its test enable, and OpenSTA then passes no rising edge through
# the gate, as for a tied enable. Both enables of each gate are marked rising instead, which lets the clock
# through.
read_sdc $sdc_shift
suppress_message STA 1521
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach enable {ENA SE} {
            set_case_analysis rising [sta::find_pin "[$inst getName]/$enable"]
        }
    }
}
read_extracted ${name}_before
report_patch_timing

# Endpoints within the margin, by corner
set margin 4.0
set endpoints {}
foreach corner $loaded_corners {
    foreach end [find_timing_paths -scenes $corner -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        puts [format "%s: shift hold %.1f ps at %s, %s to %s" $name [get_property $end slack] $corner \
            [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
        if {![$pin is_top_level_port]} {
            dict set endpoints [get_full_name $pin] 1
        }
    }
}
set list_file [open [file join $build_dir ${name}_shift_hold.txt] w]
foreach pin_name [dict keys $endpoints] {
    puts $list_file $pin_name
}
close $list_file
puts "$name: [dict size $endpoints] shift endpoints within $margin ps of hold"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
