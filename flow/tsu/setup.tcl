# Flow settings for the tsu block, grouped by stage

# Design and paths
set design tsu
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $design]
set sdc_func [file join $root constraints tsu_func.sdc]
set sdc_shift [file join $root constraints tsu_shift.sdc]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set threads 4
if {[info exists ::env(TSU_THREADS)] && $::env(TSU_THREADS) ne ""} {
    set threads $::env(TSU_THREADS)
}

# Vt plan
# LVT is named first, so flops, clock buffers, taps and ties are LVT. Synthesis maps logic to LVT and RVT.
# SLVT is loaded from placement on and kept for repair of the paths that need it, with 25% of cells as the aim.
set vt_primary L
set vt_synth {L R}
set vt_layout {L R SL}
set slvt_share_target 0.25

# Libraries by corner: slow is SS at 0.63 V and 100 C, typical is TT, fast is FF
foreach vt {L R SL} {
    foreach {corner tag} {slow SS typical TT fast FF} {
        set libs($corner,$vt) [list \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
    }
    set cell_lef($vt) $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# The register file has one typical view, used at every corner
set macro_master fakeregfile_128x64
set macro_lib $lib_dir/$macro_master.lib
set macro_lef $lef_dir/$macro_master.lef

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN, which scan.tcl swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# Synthesis
set clock_period_ps 1290
set abc_script [file join $::env(FLOW_HOME) scripts abc_speed.script]
set carry_map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set utilization 0.52
set aspect 1.6
set core_margin_x 1.35
set core_margin_y [expr {$aspect * $core_margin_x}]
set bank_channel 25.0
set south_strip 12.0
set macro_halo 2.0
set east_row_min 16.0
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set tap_distance 25
set pin_depth 0.5
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}

# Scan
set scan_chains 8
set scan_balance 0.10
set lockup_cell DLLx1_ASAP7_75t_L

# Placement and routing layers
# M1 is left to cell pins, and M8 and M9 carry only the supply mesh.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5
set place_density 0.60
