# SLVT share of the standard cells, against the specification's limit of 35%
set design_file $::env(CHECK_DESIGN)
set limit 35.0
read_db $design_file

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "slvt-check: FAIL $design_file holds no standard cells"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts "slvt-check: $design_file"
puts "slvt-check: $slvt SLVT of $cells cells, [format %.2f $share]% (limit [format %.0f $limit]%)"
if {$share > $limit} {
    puts "slvt-check: FAIL"
    exit 1
}
puts "slvt-check: PASS"
