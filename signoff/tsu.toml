# Chartreuse-TSU at 775 MHz, the frozen base revision
include = ["signoff/tsu.limits.toml", "signoff/tsu_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/final.odb"
gds = "build/tsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]
