# Synthesis of tsu to ASAP7 LVT and RVT cells, macros kept as black boxes
source [file join [file dirname [info script]] setup.tcl]
yosys -import
file mkdir $build_dir

# Cells and macros as black boxes
foreach vt $vt_synth {
    foreach lib $libs(slow,$vt) {
        read_liberty -lib $lib
    }
}
read_liberty -lib $macro_lib

# RTL
set rtl_files $::env(TSU_RTL)
read_slang --top $design --ignore-assertions --blackboxed-module $macro_master {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis, flat
# The internal ABC pass is skipped so that the Liberty mapping below sees the whole logic.
synth -top $design -flatten -noabc -extra-map $carry_map
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Leaf clock gates
# Enables shared by fewer flops stay as muxes, since the ICG is larger than the muxes it replaces.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops and logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $libs(slow,$vt_primary) end] {*}$dont_use_args
opt

set constraints [file join $build_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach vt $vt_synth {
    foreach lib $libs(slow,$vt) {
        lappend liberty_args -liberty $lib
    }
}
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports and netlist
tee -o [file join $build_dir synth_stat.txt] stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir synth.v]
