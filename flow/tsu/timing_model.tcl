# Liberty view of tsu at one corner, in a session of its own
# With several corners loaded, the fast view would take the slow corner's clock-to-output.
source [file join [file dirname [info script]] session.tcl]

set corner $::env(TSU_CORNER)
set views_dir [file join $build_dir views]

read_corners [list $corner]
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]

# The view's own constraints
# write_timing_model counts the clock port's driving cell into every arc, so the view is written from a copy of
# the functional constraints without set_driving_cell.
set source [open $sdc_func]
set model_sdc [file join $views_dir ${design}_model.sdc]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views_dir ${design}_$corner.lib]
