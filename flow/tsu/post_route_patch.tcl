# Repairs of the routed tsu on a few nets: long nets over the slew limits, slow clock pins and the last hold misses
source [file join [file dirname [info script]] session.tcl]

# Rounds
# A buffered net speeds up paths that met hold only through its slow slew, which the first round's estimate
# cannot see, since it times the changed nets without wires. A second round mends the hold misses that follow.
set round $::env(TSU_PATCH_ROUND)
set name post_route_patch_$round
set source [expr {$round == 1 ? "post_route_2.odb" : "post_route_patch_[expr {$round - 1}].odb"}]
read_corners {slow typical fast}
read_db [file join $build_dir $source]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Parasitics extracted by the shift hold step
define_process_corner -ext_model_index 0 X
foreach corner $loaded_corners {
    read_spef -corner $corner [file join $build_dir ${name}_before.spef]
}
puts "$name: before"
report_patch_timing
foreach scene {slow typical fast} {
    report_check_types -scenes $scene -max_slew -max_capacitance -violators -no_line_splits \
        > [file join $build_dir ${name}_electrical_before_$scene.rpt]
}

foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
detailed_placement
set before [cell_states]
set patch_buffer_index 0
set patch_prefix patch$round

# Slow register clock pins
# A pin that the first round's driver sizing left over 57 ps at TT sits far from its leaf buffer, so the second
# round moves it to a nearer leaf net of its own clock gate. It is routed with the round's other changes.
if {$round == 2} {
    source [file join [file dirname [info script]] clock_pins.tcl]
}

# Long nets
# Nets of weak drivers that the router drew several times their spread, and the port delay buffers' leaf nets
# in the operand strip, break the slew limits once routed. The repair rounds cannot rebuffer a routed net
# (RSZ-0075), so each such net gets a buffer of its own here, or its driver one size up on a clock net. The
# other nets keep their guides, so the margins are small: 5 ps under the data limit at every corner, and
# register clock pins at 57 ps at TT against the 60 ps that sign-off allows. Capacitance limits differ by cell
# and stay the library's. The second round aims at 300 ps, since its redraw took the scan enable net of a clock
# gate, within the limit before, to 326 ps at SS.
set_max_transition [expr {$round == 2 ? 300 : 315}] [current_design]
set nets {}
foreach scene {slow typical fast} {
    foreach net [violator_nets $scene] {
        dict set nets $net 1
    }
}
foreach net [slow_clock_pin_nets typical 57.0] {
    if {![info exists relocated] || ![dict exists $relocated $net]} {
        dict set nets $net 1
    }
}
set clock_nets 0
set data_nets {}
foreach net [dict keys $nets] {
    if {[net_driver $net] eq "NULL"} {
        puts "$name: [$net getName] is driven by a port and stays as it is"
    } elseif {[$net getSigType] eq "CLOCK"} {
        incr clock_nets [upsize_driver $net]
    } else {
        lappend data_nets $net
    }
}

# A split net keeps what is left of its extracted wires and its new nets have none, so a buffered driver
# looked slower to the hold step than it is once routed. The second round's redraw thus took hold at FF from
# its estimate of +10.1 ps to -23.8 ps. From here on each net that a buffer splits is estimated from
# placement, while the others keep their extraction, and so do the clock nets above, whose wires stay.
est::set_parasitics_src placement
set buffered_nets 0
foreach net $data_nets {
    incr buffered_nets [buffer_net $net]
}
puts "$name: [dict size $nets] nets over the limits, $clock_nets clock drivers sized up, $buffered_nets nets buffered"

# Hold
# The last hold misses get a delay buffer at the endpoint, where the endpoint's setup slack leaves room, at
# every corner. The margin allows for the new wires. The shift mode's misses come from the shift step, since
# the sign-off SDC helpers take one mode a session, and get one buffer each. The second round aims 10 ps above
# hold, since every wire is drawn again after it and the first patch round's redraw moved hold at FF from its
# estimate of -3.6 ps to -31.8 ps, and the second's, away from its moved clock pins, left -9.4 ps.
set hold_buffers 0
set hold_margin [expr {$round == 2 ? 10.0 : 4.0}]
foreach scene $loaded_corners {
    incr hold_buffers [hold_buffers_at $scene $hold_margin 40.0]
}
set list_file [open [file join $build_dir ${name}_shift_hold.txt]]
foreach pin_name [split [string trim [read $list_file]] \n] {
    if {$pin_name eq ""} {
        continue
    }
    set pin [find_reported_pin $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ${patch_prefix}_hold_* [[[net_driver [$iterm getNet]] getInst] getName]]} {
        puts "$name: $pin_name has a hold buffer already"
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 40.0} {
        puts "$name: $pin_name has [format %.1f $setup] ps of setup, too little for a hold buffer"
        continue
    }
    set buffer_name ${patch_prefix}_hold_[incr patch_buffer_index]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] \
        -location [iterm_xy $iterm] -buffer_name $buffer_name -net_name $buffer_name
    puts "$name: hold buffer at $pin_name for scan shift"
    incr hold_buffers
}
close $list_file
puts "$name: $hold_buffers hold buffers"

# Estimate
# The nets that the buffers split are timed on placement parasitics until they are routed and extracted.
puts "$name: estimate after the edits"
report_patch_timing

# Routing of the changed nets
finish_repair_routing $name $before

# Timing after the patch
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
