# Chartreuse-TSU at 775 MHz, the frozen base revision
include = "signoff/tsu.limits.toml"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# A core reset must not clear the held busy count (review case R2-4).
[[fault]]
patch = "tests/faults/pmc_held_count_reset.patch"
fails = "bench"
