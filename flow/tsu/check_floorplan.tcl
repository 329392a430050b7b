# Placed tsu and its flow settings against the floorplan and scan targets
source [file join [file dirname [info script]] setup.tcl]

set design_file [file join $build_dir place.odb]
if {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne ""} {
    set design_file $::env(CHECK_DESIGN)
}
if {[file extension $design_file] eq ".def"} {
    read_lef $tech_lef
    foreach vt $vt_layout {
        read_lef $cell_lef($vt)
    }
    read_lef $macro_lef
    read_def $design_file
} else {
    read_db $design_file
}
puts "check: $design_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {message} {
    global faults
    lappend faults $message
    puts "check: FAIL $message"
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Flow settings
if {abs($utilization - 0.52) > 1e-6} {
    fault "the flow sizes the core for [expr {100 * $utilization}]% utilization, not 52%"
}
if {abs($aspect - 1.6) > 1e-6} {
    fault "the flow shapes the core at $aspect to 1, not 1.6 to 1"
}
if {$scan_chains != 8} {
    fault "the flow stitches $scan_chains scan chains, not 8"
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign $range bottom top
    if {[lsearch $layer_order $bottom] < 0 || [lsearch $layer_order $top] > [lsearch $layer_order M7] || $top ne "M7"} {
        fault "$kind nets route on $bottom to $top, which must end at M7 within M1 to M7"
    }
}
foreach edge {west east north south} allowed {{M4 M6} {M4 M6} {M5 M7} {M5 M7}} {
    foreach layer $pin_layers($edge) {
        if {$layer ni $allowed} {
            fault "the flow puts $edge pins on $layer"
        }
    }
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {abs($core_height / $core_width - 1.6) > 0.02} {
    fault "the core is [format %.2f $core_width] x [format %.2f $core_height] um, not 1.6 to 1 with the east edge long"
}
if {abs([um [$die dy]] / [um [$die dx]] - 1.6) > 0.02} {
    fault "the die is [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, not 1.6 to 1 with the east edge long"
}

# Utilization
# Placement adds port and repair buffers to the 52% of the floorplan, and six points cover them.
set used 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [area_um2 $master]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
set placed_utilization [expr {$used / $core_area}]
puts "check: utilization [format %.1f [expr {100 * $placed_utilization}]]% of a [format %.1f $core_width] x [format %.1f $core_height] um core"
if {$placed_utilization < 0.51 || $placed_utilization > 0.58} {
    fault "utilization is [format %.1f [expr {100 * $placed_utilization}]]%, outside 51% to 58%"
}

# Macro columns
# Each bank is a column of four in MY, a channel of about 25 um and a column of four in R0, and bank 0 is west of bank 1.
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
if {[llength $macros] != 16} {
    fault "[llength $macros] macros, not 16"
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
    fault "the macros stand in [llength $column_xs] columns, not 4"
}
set expected_orient {MY R0 MY R0}
set bank_box {}
foreach x $column_xs orient $expected_orient index {0 1 2 3} {
    if {$x eq ""} {
        break
    }
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    if {[llength $members] != 4} {
        fault "column $index holds [llength $members] macros, not 4"
    }
    set previous_top ""
    foreach inst $members {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fault "macro [$inst getName] stands in [$inst getOrient], not $orient as column $index needs"
        }
        if {$previous_top ne "" && [$box yMin] != $previous_top} {
            fault "macro [$inst getName] does not abut the macro below it"
        }
        set previous_top [$box yMax]
        if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank] || $bank != $index / 2} {
            fault "macro [$inst getName] is not in bank [expr {$index / 2}], which column $index holds"
        }
        if {[regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> slice] && ($slice / 4 != $index % 2 || [lsearch $members $inst] != $slice % 4)} {
            fault "macro [$inst getName] stands out of slice order"
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set regions {}
if {[llength $column_xs] == 4} {
    set widths {}
    foreach x $column_xs {
        lappend widths [[[lindex [dict get $columns $x] 0] getBBox] getDX]
    }
    set channels [list [expr {[lindex $column_xs 1] - [lindex $column_xs 0] - [lindex $widths 0]}] \
                       [expr {[lindex $column_xs 3] - [lindex $column_xs 2] - [lindex $widths 2]}]]
    foreach channel $channels bank {0 1} {
        if {[um $channel] < 22.0 || [um $channel] > 28.0} {
            fault "the channel of bank $bank is [format %.2f [um $channel]] um wide, not about 25 um"
        }
    }
    if {[lindex $column_xs 2] != [lindex $column_xs 1] + [lindex $widths 1]} {
        fault "bank 0 and bank 1 do not stand back to back"
    }
    set bottom [[[lindex [dict get $columns [lindex $column_xs 0]] 0] getBBox] yMin]
    set top [expr {$bottom + 4 * [[[lindex [dict get $columns [lindex $column_xs 0]] 0] getBBox] getDY]}]
    set left [lindex $column_xs 0]
    set right [expr {[lindex $column_xs 3] + [lindex $widths 3]}]
    set south [um [expr {$bottom - [$core yMin]}]]
    set north [um [expr {[$core yMax] - $top}]]
    set west [um [expr {$left - [$core xMin]}]]
    set east [um [expr {[$core xMax] - $right}]]
    puts "check: west band [format %.1f $west] um, east strip [format %.1f $east] um, south strip [format %.1f $south] um, north region [format %.1f $north] um"
    if {$south < 10.0 || $south > 16.0} {
        fault "the south strip is [format %.1f $south] um tall, not about 12 um"
    }
    if {$north < 30.0} {
        fault "the north region is only [format %.1f $north] um tall"
    }

    # Rows beside the macros must be long enough for taps after the halo
    foreach {name width} [list "west band" $west "east strip" $east] {
        if {$width - $macro_halo <= 14.0} {
            fault "rows in the $name are [format %.1f [expr {$width - $macro_halo}]] um long after the halo, too short for taps"
        }
    }

    set regions [list \
        "west band" [list [$core xMin] $bottom $left $top] \
        "east strip" [list $right $bottom [$core xMax] $top] \
        "south strip" [list [$core xMin] [$core yMin] [$core xMax] $bottom] \
        "north region" [list [$core xMin] $top [$core xMax] [$core yMax]] \
        "channel 0" [list [expr {[lindex $column_xs 0] + [lindex $widths 0]}] $bottom [lindex $column_xs 1] $top] \
        "channel 1" [list [expr {[lindex $column_xs 2] + [lindex $widths 2]}] $bottom [lindex $column_xs 3] $top]]
}

# Keep-outs around the macros
set intruders 0
foreach inst [concat $cells $taps] {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies in the keep-out of [$macro getName]"
            }
            break
        }
    }
}

# Density by region
# A region above 85% leaves no room for the buffers of clock tree and timing repair.
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set filled 0.0
    foreach inst [concat $cells $taps] {
        set ibox [$inst getBBox]
        set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set filled [expr {$filled + [area_um2 [$inst getMaster]]}]
        }
    }
    set density [expr {$area > 0 ? $filled / $area : 0}]
    puts "check: $name [format %.0f $area] um2 at [format %.1f [expr {100 * $density}]]%"
    if {$density > 0.85} {
        fault "the $name is filled to [format %.1f [expr {100 * $density}]]%"
    }
}

# Pins by edge, layer and order
set edge_of_prefix {uop_ west rob_ west l1_ north array_ east pmc_ south scan_ south clk south rst_n south}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge ""
    foreach {prefix side} $edge_of_prefix {
        if {[string match $prefix* $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        fault "port $name has no edge in the plan"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fault "port $name has no pin"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $edge {
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
            south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
            north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        }
        if {!$on_edge} {
            fault "port $name is not on the $edge edge"
        }
        if {$layer ni [dict get {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}} $edge]} {
            fault "port $name is on $layer, which the $edge edge does not use"
        }
        dict set pin_at $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# North rows in byte order from west to east, east lanes beside their macro row
foreach bus {l1_load_data l1_store_data} {
    set previous -1
    for {set bit 0} {$bit < 512} {incr bit} {
        if {![dict exists $pin_at "$bus\[$bit\]"]} {
            fault "$bus\[$bit\] has no pin"
            break
        }
        set x [lindex [dict get $pin_at "$bus\[$bit\]"] 0]
        if {$x <= $previous} {
            fault "$bus\[$bit\] is out of byte order on the north edge"
            break
        }
        set previous $x
    }
}
if {[llength $column_xs] == 4} {
    set row_height [[[lindex [dict get $columns [lindex $column_xs 0]] 0] getBBox] getDY]
    foreach bus {array_a_data array_c_data array_result_data} {
        for {set bit 0} {$bit < 512} {incr bit} {
            if {![dict exists $pin_at "$bus\[$bit\]"]} {
                fault "$bus\[$bit\] has no pin"
                break
            }
            set y [lindex [dict get $pin_at "$bus\[$bit\]"] 1]
            set row [expr {($bit / 64) % 4}]
            if {$y < $bottom + $row * $row_height || $y > $bottom + ($row + 1) * $row_height} {
                fault "$bus\[$bit\] is not beside macro row $row"
                break
            }
        }
    }
}

# Routing layers of pins and wires
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
            fault "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Taps in every row segment that holds cells
set by_row {}
foreach inst [concat $cells $taps] {
    dict lappend by_row [[$inst getBBox] yMin] $inst
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $by_row [$box yMin]]} {
        continue
    }
    set holds 0
    set tapped 0
    foreach inst [dict get $by_row [$box yMin]] {
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax]} {
            continue
        }
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set tapped 1
        } else {
            set holds 1
        }
    }
    if {$holds && !$tapped} {
        incr bare
        if {$bare <= 5} {
            fault "row segment [$row getName] from [format %.2f [um [$box xMin]]] to [format %.2f [um [$box xMax]]] um holds cells but no tap"
        }
    }
}

# Scan chains
# Each chain runs from scan_in through SI pins, and a lockup latch where it passes into pmc_clk, to scan_out.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[regexp {^(BUF|INV|HB)} [$master getName]]}]
}
# Scan loads of a net, through buffers that repair may have added
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found [list inst $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set plain_flops 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match scan_lockup* [$inst getName]]} {
        incr plain_flops
        if {$plain_flops <= 5} {
            fault "flop [$inst getName] is a $master, not a scan flop"
        }
    }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fault "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set domain ""
    set after_latch 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on $object"
            }
            set ended 1
            break
        }
        set master [[$object getMaster] getName]
        if {[string match DLL* $master]} {
            set after_latch 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $object]} {
            fault "flop [$object getName] sits in two chains"
            break
        }
        dict set scan_flops $object 1
        set here [clock_port [[$object findITerm CLK] getNet]]
        if {$domain ne "" && $here ne $domain} {
            if {!($domain eq "clk" && $here eq "pmc_clk" && $after_latch)} {
                fault "chain $chain passes from $domain to $here at [$object getName] without a lockup latch"
            }
        }
        set domain $here
        set after_latch 0
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$ended} {
        fault "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fault "$unchained scan flops are in no chain"
}
puts "check: scan chains of $lengths flops"
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 0.10 * $longest} {
        fault "chain lengths run from $shortest to $longest, more than 10% apart"
    }
}

# Test enable of every clock gate from scan_en
set scan_enable [$block findBTerm scan_en]
foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            set net NULL
            break
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$net eq "NULL" || $scan_enable eq "NULL" || [lsearch -exact [$net getBTerms] $scan_enable] < 0} {
        fault "clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
    }
}

if {[llength $faults]} {
    puts "check: [llength $faults] faults"
    exit 1
}
puts "check: floorplan and scan targets met"
