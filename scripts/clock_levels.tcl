# Insertion delay of clk by tree level, late arrivals at one corner
source [file join [file dirname [info script]] .. flow tsu session.tcl]

proc fail {message} {
    puts "clock-levels: FAIL $message"
    exit 1
}

# Database, parasitics and constraints
set started [clock seconds]
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {[catch {
    read_corners [list $corner]
    read_db $design_file
    if {$spef_file ne ""} {read_spef $spef_file} else {estimate_parasitics -placement}
    set ::clock_tree_built 1
    read_constraints $sdc_func
    set_wire_parasitics
} message]} {
    fail "cannot open $design_file: $message"
}
sta::worst_slack_cmd max

# Stages above a clock net, from the port down
set block [ord::get_db_block]
set stages_of {}
proc stages {net} {
    global stages_of
    set name [$net getName]
    if {![dict exists $stages_of $name]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set port [lindex [$net getBTerms] 0]
            if {$port eq "" || [$port getName] ne "clk"} {
                fail "clock net $name starts elsewhere than the clk port"
            }
            dict set stages_of $name {}
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(ICG|BUF)} $master -> type]} {
                fail "clock net $name is driven by [$inst getName] ($master)"
            }
            set input [$inst findITerm [expr {$type eq "ICG" ? "CLK" : "A"}]]
            dict set stages_of $name [concat [stages [$input getNet]] [list [list $inst [$input getName /] [$driver getName /]]]]
        }
    }
    return [dict get $stages_of $name]
}

# Cached late arrivals and running sums
proc arrival {name} {
    global arrivals
    if {![info exists arrivals($name)]} {
        set arrivals($name) [late_arrival [sta::find_pin $name]]
        if {$arrivals($name) eq ""} {
            fail "no late clock arrival at $name"
        }
    }
    return $arrivals($name)
}
proc add {name key value} {
    upvar #0 $name sums
    set sums($key) [expr {[info exists sums($key)] ? $sums($key) + $value : $value}]
}

# Clock pins of clk
# all_registers gives only the macros' rclk, so both clock pins of each macro come from the database.
set pins {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && $cell ne $macro_master} {
        lappend pins $pin
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [sta::find_pin [$iterm getName /]]
            }
        }
    }
}

# Levels of each clock pin
# A stage counts from its input to the next stage's input, so that each level includes the wire after it. Without
# a root gate the root level runs down to the leaf gate, and without a leaf gate the trunk runs down to the pin.
set levels [list "root buffers" "root gate" trunk "leaf gate" "leaf tree"]
set port_arrival [arrival clk]
foreach pin $pins {
    set cell [get_property [$pin instance] ref_name]
    set chain [stages [[sta::sta_to_db_pin $pin] getNet]]
    set masters [lmap stage $chain {[[lindex $stage 0] getMaster] getName}]
    set root [lsearch -glob $masters ICGx4*]
    set leaf [lsearch -glob $masters ICGx2*]
    set group [expr {$cell eq $macro_master ? "macro clock pins" : "registers"}]
    set key $group,[expr {$root < 0 ? "ungated" : [string map {\\ {}} [[lindex $chain $root 0] getName]]}]
    set end [arrival [get_full_name $pin]]
    add count $key 1
    add gated $key [expr {$leaf >= 0}]
    add total $key $end
    set first [expr {[llength $chain] ? [arrival [lindex $chain 0 1]] : $end}]
    add level_sum "$key,root buffers" [expr {$first - $port_arrival}]
    for {set index 0} {$index < [llength $chain]} {incr index} {
        lassign [lindex $chain $index] inst input output
        set master [lindex $masters $index]
        set next [expr {$index + 1 < [llength $chain] ? [arrival [lindex $chain $index+1 1]] : $end}]
        set delay [expr {$next - [arrival $input]}]
        set level [lindex $levels [expr {$index == $root ? 1 : $index == $leaf ? 3 : ($leaf >= 0 && $index > $leaf) ? 4
            : ($root >= 0 && $index > $root) ? 2 : 0}]]
        add level_sum $key,$level $delay
        add level_stages $key,$level 1
        if {[string match ICG* $master]} {
            set kind [regsub {_ASAP7.*} $master {}]
        } elseif {![regexp {^([a-z]+(_clock)?)} [$inst getName] -> kind]} {
            set kind other
        } else {
            append kind *
        }
        add kind_sum $key,$kind $delay
        add kind_stages $key,$kind 1
        if {$index == $root} {
            add wire_sum $key [expr {$next - [arrival $output]}]
            set wire_max($key) [expr {max($next - [arrival $output], [info exists wire_max($key)] ? $wire_max($key) : 0)}]
        }
    }
}
if {![array size count]} {
    fail "no clock pins of clk"
}

# Report
puts "clock-levels: [file tail $design_file], corner $corner, late arrival of clk rising from the port"
puts "clock-levels: per root gate branch, mean ps and in brackets mean stages of each level for each clock pin;\
    gated counts the pins behind a leaf gate"
foreach group {registers "macro clock pins"} {
    puts [format "\n%-26s %6s %6s %8s %-15s %-15s %-15s %-15s %-15s" $group pins gated arrival {*}$levels]
    foreach key [lsort [array names count $group,*]] {
        set size $count($key)
        set row [format "%-26s %6d %6d %8.1f" [lindex [split $key ,] 1] $size $gated($key) [expr {$total($key) / $size}]]
        foreach level $levels {
            set value [expr {[info exists level_sum($key,$level)] ? $level_sum($key,$level) / $size : 0}]
            set depth [expr {[info exists level_stages($key,$level)] ? $level_stages($key,$level) / double($size) : 0}]
            append row [format " %7.1f (%4.1f)" $value $depth]
        }
        puts $row
    }
}

# Largest contributors by kind of stage
puts "\nclock-levels: mean ps and in brackets mean stages by kind of stage for each clock pin, largest first"
foreach key [concat [lsort [array names count registers,*]] [lsort [array names count macro*]]] {
    set parts {}
    foreach name [array names kind_sum] {
        set kind [lindex [split $name ,] end]
        if {"$key,$kind" ne $name} {
            continue
        }
        lappend parts [list $kind [expr {$kind_sum($name) / $count($key)}] [expr {$kind_stages($name) / double($count($key))}]]
    }
    set row [format "%-44s" [string map {, " "} $key]]
    foreach part [lsort -real -decreasing -index 1 $parts] {
        append row [format " %s %.1f (%.1f)" {*}$part]
    }
    puts $row
    if {[info exists wire_sum($key)]} {
        puts [format "%-44s wire after the root gate %.1f ps mean, %.1f ps at most" "" \
            [expr {$wire_sum($key) / $count($key)}] $wire_max($key)]
    }
}
puts "\nclock-levels: [expr {[clock seconds] - $started}] s"
puts "clock-levels: [tcl::mathop::+ {*}[lmap key [array names count] {set count($key)}]] clock pins of clk"
