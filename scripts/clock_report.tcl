# Clock insertion delay and skew of the final tsu database with its extracted parasitics, one corner at a time
source [file join [file dirname [info script]] .. flow tsu session.tcl]

set corner $::env(CHECK_CORNER)
read_corners [list $corner]
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
set clock_report_sides [list max $corner min $corner]
source [file join $root flow tsu report_clock.tcl]
report_clock_skew
