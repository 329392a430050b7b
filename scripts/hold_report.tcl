# Hold buffers of a routed tsu database by the endpoints they serve and the clock branches around them
source [file join [file dirname [info script]] .. flow tsu session.tcl]

proc fail {message} {
    puts "hold-report: FAIL $message"
    exit 1
}

# Database, parasitics and constraints
set started [clock seconds]
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "fast"}]
suppress_message STA 1010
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

# Cells and hold buffers
set insts [[ord::get_db_block] getInsts]
set standard [llength [lmap inst $insts {expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? [continue] : 1}}]]
set holds [lmap inst $insts {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]

# Port registers, and the clock pins that name a branch
set port_set {}
foreach inst [concat [port_registers clk] [port_registers pmc_clk]] {
    dict set port_set [get_full_name $inst] 1
}
set branch_pins [dict create [sta::find_pin clk] ungated [sta::find_pin pmc_clk] pmc_clk]
foreach inst [get_cells -quiet * -filter "ref_name =~ ICGx4*"] {
    dict set branch_pins [sta::find_pin "[get_full_name $inst]/GCLK"] [get_full_name $inst]
}
proc branch {pins} {
    foreach pin $pins {
        if {[dict exists $::branch_pins $pin]} {
            return [dict get $::branch_pins $pin]
        }
    }
    return unknown
}

# Chains, back through buffers to their driver and forward through buffers to their loads
set head_of {}
set through_logic 0
foreach inst $holds {
    set net [[$inst findITerm A] getNet]
    while {[set driver [net_driver $net]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set head_of [$inst getName] [expr {$driver eq "NULL" ? [$net getName] : [$driver getName /]}]
    set stack [list $inst]
    while {[llength $stack]} {
        set net [[[lindex $stack end] findITerm Y] getNet]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                lappend stack [$iterm getInst]
            } elseif {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
                incr through_logic
                set stack {}
                break
            }
        }
    }
}

# Worst min path through each buffer
# One search through all of them keeps two paths an endpoint and so misses buffers whose paths lose to their
# neighbours' there. We search again through those whose path so far is better than their pin's slack. Some pins'
# slack stays a few ps below every path through them, which looks like the reconvergence credit that only paths
# get, so once the searches stall each buffer left gets a search of its own.
sta::worst_slack_cmd min
sta::find_requireds
set pin_buffer {}
set found {}
foreach inst $holds {
    set pin [sta::find_pin "[$inst getName]/Y"]
    dict set pin_buffer $pin [list [$inst getName] [get_property $pin slack_min]]
}
proc take_paths {ends} {
    global pin_buffer found port_set macro_master
    foreach end $ends {
        set slack [get_property $end slack]
        set summary {}
        foreach pin [[$end path] pins] {
            if {![dict exists $pin_buffer $pin]} {
                continue
            }
            set name [lindex [dict get $pin_buffer $pin] 0]
            if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
                continue
            }
            if {![llength $summary]} {
                set end_pin [get_property $end endpoint]
                set inst [$end_pin instance]
                set cell [expr {[$end_pin is_top_level_port] ? "" : [get_property $inst ref_name]}]
                set port [$end_pin port_name]
                set class [expr {$cell eq "" ? "output ports" : $cell eq $macro_master ? "macro pins"
                    : [string match SDFH* $cell] && $port eq "SI" ? "scan inputs"
                    : $port ne "D" ? "other: [regsub {_ASAP7.*} $cell {}]/$port"
                    : [dict exists $port_set [get_full_name $inst]] ? "port registers" : "other registers"}]
                set launch [expr {[[get_property $end startpoint] is_top_level_port] ? "input" : [branch [[$end path] pins]]}]
                set target [$end target_clk_path]
                set capture [expr {$cell eq "" ? "output" : ($target eq "NULL" ? "unknown" : [branch [$target pins]])}]
                set summary [list $class $launch $capture]
            }
            dict set found $name [list $slack {*}$summary]
        }
    }
}
set pending [dict keys $pin_buffer]
for {set search 1} {[llength $pending]} {incr search} {
    take_paths [find_timing_paths -through $pending -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 2 -unique_paths_to_endpoint]
    set left [lmap {pin entry} $pin_buffer {lassign $entry name slack
        expr {[dict exists $found $name] && [lindex [dict get $found $name] 0] - $slack < 0.01 ? [continue] : $pin}}]
    puts "hold-report: search $search, [llength $left] buffers left"
    if {[llength $left] == [llength $pending]} {
        break
    }
    set pending $left
}
foreach pin $pending {
    take_paths [find_timing_paths -through $pin -path_delay min]
}
if {[dict size $found] != [llength $holds]} {
    fail "[expr {[llength $holds] - [dict size $found]}] hold buffers without a min path"
}

# Tallies
set buffers {}
set chains {}
set slacks {}
set pairs {}
dict for {name entry} $found {
    lassign $entry slack class launch capture
    if {"unknown" in [list $launch $capture]} {
        fail "$name: no clock branch on its path ($launch to $capture)"
    }
    dict incr buffers $class
    dict set chains $class [dict get $head_of $name] 1
    dict lappend slacks $class $slack
    dict incr pairs "$launch -> $capture"
}

# Report
puts "hold-report: [file tail $design_file], corner $corner, [llength $insts] cells, $standard without well taps"
puts "hold-report: [llength $holds] hold buffers ([format %.1f [expr {100.0 * [llength $holds] / $standard}]]%)\
    in [llength [lsort -unique [dict values $head_of]]] chains, $through_logic of them feeding logic before the endpoint"
puts [format "\n%-28s %8s %8s %12s" "endpoint class" buffers chains "worst slack"]
foreach class [lsort -unique [concat {"scan inputs" "port registers" "macro pins" "output ports" "other registers"} \
        [dict keys $buffers]]] {
    if {![dict exists $buffers $class]} {
        puts [format "%-28s %8d %8d %12s" $class 0 0 -]
        continue
    }
    puts [format "%-28s %8d %8d %12.1f" $class [dict get $buffers $class] [dict size [dict get $chains $class]] \
        [tcl::mathfunc::min {*}[dict get $slacks $class]]]
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $pairs]
puts "\nlaunch -> capture branch, [dict size $pairs] pairs, top 15"
foreach {pair count} [lrange $ranked 0 29] {
    puts [format "%8d  %s" $count $pair]
}
puts [format "%8d  other pairs" [tcl::mathop::+ 0 {*}[lmap {pair count} [lrange $ranked 30 end] {set count}]]]
puts "\nhold-report: [expr {[clock seconds] - $started}] s"
puts "hold-report: [llength $holds] hold buffers"
