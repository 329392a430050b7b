# Changes of an ECO revision against its base: cells changed and moved, frozen cells, SLVT share
set base_file $::env(ECO_BASE)
set revision_file $::env(ECO_REVISION)
set change_limit 0.03
set move_limit 0.02
set slvt_limit 0.35

proc standard_cell {master} {
    return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}]
}

# Frozen kinds: macros, flops, latches, clock gates and every cell that drives a clock net
proc frozen_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Base cells
set db [odb::dbDatabase_create]
odb::read_db $db $base_file
set base {}
set base_cells 0
foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[standard_cell $master]} {
        incr base_cells
    } elseif {![$master isBlock]} {
        continue
    }
    dict set base [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [frozen_cell $inst]]
}
odb::dbDatabase_destroy $db

# Revision against base
read_db $revision_file
set changed 0
set moved 0
set cells 0
set slvt 0
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master] && ![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[standard_cell $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {![dict exists $base $name]} {
        incr changed
        if {[frozen_cell $inst]} {
            lappend faults "new frozen cell $name ([$master getName])"
        }
        continue
    }
    lassign [dict get $base $name] base_master base_location base_orient base_frozen
    set resized [expr {$base_master ne [$master getName]}]
    set shifted [expr {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]}]
    incr changed $resized
    incr moved $shifted
    if {$base_frozen && ($resized || $shifted)} {
        lappend faults "frozen cell $name changed ($base_master at $base_location to [$master getName] at [$inst getLocation])"
    }
    dict unset base $name
}
dict for {name state} $base {
    if {[lindex $state 3]} {
        lappend faults "frozen cell $name removed"
    }
}

# Verdict
set change_share [expr {double($changed) / $base_cells}]
set move_share [expr {double($moved) / $base_cells}]
set slvt_share [expr {double($slvt) / $cells}]
puts [format "eco-limits: %d base cells, %d resized, swapped or added (%.2f%%, limit %.0f%%), %d moved (%.2f%%, limit %.0f%%), SLVT %.1f%% (limit %.0f%%)" \
    $base_cells $changed [expr {100 * $change_share}] [expr {100 * $change_limit}] $moved [expr {100 * $move_share}] \
    [expr {100 * $move_limit}] [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
foreach fault [lrange $faults 0 19] {
    puts "eco-limits: $fault"
}
if {[llength $faults]} {
    puts "eco-limits: [llength $faults] frozen cells changed"
}
if {$change_share > $change_limit || $move_share > $move_limit || $slvt_share > $slvt_limit || [llength $faults]} {
    puts "eco-limits: FAIL"
    exit 1
}
puts "eco-limits: PASS"
