# Clock tree of tsu, then timing repair against the built tree
source [file join [file dirname [info script]] session.tcl]

read_corners {slow fast}
read_db [file join $build_dir place.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints $sdc_func
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Clock gate sizes
# Synthesis leaves every gate at ICGx1, which is slow on a trunk. Root gates drive a trunk across the block
# and take ICGx4, leaf gates take ICGx2, both in the clock Vt.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[[$inst findITerm CLK] getNet] getName] eq "clk"} {
        replace_cell [$inst getName] ICGx4_ASAP7_75t_$vt_primary
    } else {
        replace_cell [$inst getName] ICGx2_ASAP7_75t_$vt_primary
    }
}

# Root gates and their enable flops at the clock entry
# The root gates hang directly on clk. Each is driven by its enable flop through a gate that also opens it while
# the reset is asserted, and through any inverter that the flop's QN output needs. We cluster gates, logic and
# flops just north of the clock pin and fix them there, so that every gated trunk starts at the clock entry.
# The walk back from a gate's enable leaves out the reset register, which feeds every root gate.
proc enable_path {net {depth 0}} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $depth > 3} {
        return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        if {[string match *enable_reset_n* [$inst getName]]} {
            return {}
        }
        return [list $inst]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set path [enable_path [$iterm getNet] [expr {$depth + 1}]]
        if {[llength $path]} {
            return [list $inst {*}$path]
        }
    }
    return {}
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set root_cells {}
set enable_flops {}
foreach iterm [[$block findNet clk] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    lappend root_cells $gate
    set path [enable_path [[$gate findITerm ENA] getNet]]
    if {![llength $path]} {
        continue
    }
    lappend root_cells {*}$path
    lappend enable_flops $gate [lindex $path end]
}
set row 1
set x $entry_x
foreach inst $root_cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $entry_x + round(8.0 * $dbu)} {
        incr row
        set x $entry_x
    }
    $inst setLocation [expr {$x - round(4.0 * $dbu)}] [expr {[$core yMin] + $row * $row_step}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
}
detailed_placement
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}
puts "clock: [llength $root_cells] root gates, inverters and enable flops at the clock entry"

# Enable flops off the tree builder
# A root gate's enable is timed against the gate's early clock. On the balanced tree its flop would be clocked
# about 300 ps later, which the enable path loses, so each flop is clocked from its own gate's clock net instead.
set enable_clocks {}
foreach {gate flop} $enable_flops {
    set iterm [$flop findITerm CLK]
    lappend enable_clocks $gate $iterm
    $iterm disconnect
}

# Register-file clock pins off the tree builder
# The builder would put the macros on a tree of their own, clocked well ahead of the registers around them.
# We take them off now and hang them on their bank gate's tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# Tree
# Non-default rules on the tree's nets make global routing stop with GRT-0183 during repair, so we leave them off.
# The builder balances the gated branches by the insertion delay below each gate.
set clock_buffers [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary BUFx12_ASAP7_75t_$vt_primary]
set tree_start [clock seconds]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12_ASAP7_75t_$vt_primary \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none
puts "clock: tree built in [expr {[clock seconds] - $tree_start}] s"

# Enable flops on their gates' clock nets
foreach {gate iterm} $enable_clocks {
    $iterm connect [[$gate findITerm CLK] getNet]
}
puts "clock: [expr {[llength $enable_clocks] / 2}] enable flops clocked with their root gates"

# Tree walks below a gate, through buffers only or through clock gates as well
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}
proc tree_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match BUF* $master]} {
            if {[[$inst findITerm Y] getNet] ne "NULL"} {
                lappend registers {*}[tree_registers [[$inst findITerm Y] getNet]]
            }
        } elseif {[string match ICG* $master]} {
            lappend registers {*}[tree_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $registers
}
# Timing against the built tree
# The port budgets follow the tree, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Register-file clocks back on the tree
# Each macro gets a buffer of its own in the bank channel, hung on the bank gate's tree where the clock reaches
# the macros about 100 ps ahead of the bank's registers. A macro's two clock pins load 50 fF, so a buffer shared
# by two macros gave 126 ps of clock slew at SS. The macros then need few hold buffers on their inputs, and
# their read data, 240 ps after the clock, still reaches the read registers after their hold time.
# The wire from the tap to the channel is long, so we measure the arrival at the macros and move the tap twice.
set macro_lead 100.0
set macro_buffer BUFx12_ASAP7_75t_$vt_primary
proc driver_arrival {net} {
    set driver [net_driver $net]
    return [late_arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}
proc nearest_tap {net target} {
    set tap $net
    set error inf
    foreach candidate [tree_nets $net] {
        if {[string match macro_clock_* [$candidate getName]]} {
            continue
        }
        set time [driver_arrival $candidate]
        if {$time ne "" && abs($time - $target) < $error} {
            set tap $candidate
            set error [expr {abs($time - $target)}]
        }
    }
    return $tap
}
foreach {iterm net} $macro_clocks {
    regexp {slice[^0-9]*([0-9]+)} [[$iterm getInst] getName] -> slice
    set macro "[$net getName] $slice"
    lappend macro_pins($macro) $iterm
    set macro_net($macro) $net
}
sync_arrivals
foreach macro [lsort [array names macro_pins]] {
    set net $macro_net($macro)
    if {![info exists bank_mean([$net getName])]} {
        set times {}
        foreach pin [tree_registers $net] {
            if {[set time [late_arrival $pin]] ne ""} {
                lappend times $time
            }
        }
        set bank_mean([$net getName]) [mean $times]
    }
    set macro_target($macro) [expr {$bank_mean([$net getName]) - $macro_lead}]
    set tap [nearest_tap $net [expr {$macro_target($macro) - 35.0}]]

    set x 0
    set y 0
    foreach iterm $macro_pins($macro) {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $macro_pins($macro)]}]
        set y [expr {$y + $pin_y / [llength $macro_pins($macro)]}]
    }
    set name [regsub -all {[^A-Za-z0-9]+} "macro_clock_$macro" _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    # The net must not share the buffer's name, which the written Verilog cannot hold.
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $macro_pins($macro) {
        $iterm connect $buffer_net
    }
    set macro_input($macro) [$buffer findITerm A]
}
global_connect
for {set round 1} {$round <= 3} {incr round} {
    sync_arrivals
    foreach macro [lsort [array names macro_pins]] {
        set times {}
        foreach iterm $macro_pins($macro) {
            lappend times [late_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
        set error [expr {[mean $times] - $macro_target($macro)}]
        set tap [$macro_input($macro) getNet]
        puts "clock: round $round, macros $macro at [format %.1f [mean $times]] ps for [format %.1f $macro_target($macro)], tap [$tap getName]"
        if {abs($error) > 10.0 && $round < 3} {
            set better [nearest_tap $macro_net($macro) [expr {[driver_arrival $tap] - $error}]]
            $macro_input($macro) disconnect
            $macro_input($macro) connect $better
        }
    }
}

# Port registers to one depth
set port_clock_pins [port_clock_pins clk]
balance_port_registers port_clock 6

# pmc_clk insertion delay
# Scan shift drives clk and pmc_clk from one tester clock, so the paths between the two domains are timed there,
# and on the first routed run the small pmc_clk tree reached its registers about 420 ps before clk's tree reached
# the port registers. A chain of buffers at the pmc_clk entry brings the two means together. The first stage
# measures the delay of one stage, and the later rounds add what the remaining gap needs.
set pmc_clock_pins [port_clock_pins pmc_clk]
set chain_buffer BUFx4_ASAP7_75t_$vt_primary
set stages 0
set stage_delay 0.0
set last_mean ""
for {set round 1} {$round <= 5} {incr round} {
    sync_arrivals
    set clk_mean [mean [lmap pin $port_clock_pins {late_arrival $pin}]]
    set pmc_mean [mean [lmap pin $pmc_clock_pins {late_arrival $pin}]]
    if {$stages == 1} {
        set stage_delay [expr {$pmc_mean - $last_mean}]
        if {$stage_delay < 1.0} {
            error "clock: a buffer at the pmc_clk entry added [format %.1f $stage_delay] ps"
        }
    }
    set gap [expr {$clk_mean - $pmc_mean}]
    puts "clock: round $round, pmc_clk port registers at [format %.1f $pmc_mean] ps, clk port registers at [format %.1f $clk_mean], $stages stages"
    if {$gap < 10.0 || $round == 5} {
        break
    }
    set add 1
    if {$stages > 0} {
        set add [expr {max(1, int($gap / $stage_delay))}]
    }
    for {set stage 0} {$stage < $add} {incr stage} {
        incr stages
        set name pmc_clock_delay_$stages
        insert_buffer -buffer_cell $chain_buffer -net [sta::find_net pmc_clk] -buffer_name $name -net_name $name
    }
    set last_mean $pmc_mean
}

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair
# SLVT serves setup repair only, and hold buffers stay in LVT and RVT.
set repair_start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1500
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
puts "clock: repair took [expr {[clock seconds] - $repair_start}] s"

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing after the tree
estimate_parasitics -placement
report_cts
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share clock
source [file join [file dirname [info script]] report_clock.tcl]

write_db [file join $build_dir cts.odb]
