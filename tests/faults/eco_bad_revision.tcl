# A revision that breaks the ECO limits: one macro moved, a flop resized, and 4% of the cells swapped to SLVT
read_db $::env(ECO_BASE)
set swapped 0
set cells [[ord::get_db_block] getInsts]
set standard [lsearch -all -inline -not [lmap inst $cells {expr {[[$inst getMaster] isFiller] ? "" : $inst}}] {}]
set target [expr {[llength $standard] / 25}]
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isBlock] && ![info exists moved_macro]} {
        set moved_macro [$inst getName]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1080}] $y
    } elseif {[$master isSequential] && ![info exists resized_flop] && [string match SDFHx1_* [$master getName]]} {
        set other [[ord::get_db] findMaster [string map {SDFHx1 SDFHx2} [$master getName]]]
        if {$other ne "NULL"} {
            $inst swapMaster $other
            set resized_flop [$inst getName]
        }
    } elseif {$swapped < $target && [regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
        set other [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$other ne "NULL" && ![$master isSequential]} {
            $inst swapMaster $other
            incr swapped
        }
    }
}
puts "eco-bad: moved $moved_macro, resized $resized_flop, $swapped cells to SLVT"
write_db $::env(ECO_REVISION)
