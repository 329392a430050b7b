# Chartreuse-TSU at 800 MHz, the timing ECO revision on the routed base
include = ["signoff/tsu.limits.toml", "signoff/tsu_design.toml"]
name = "tsu_800"
design = "design.json"
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu_800/final.odb"
gds = "build/tsu_800/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]
vars = { TSU_CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# RTL, clock tree, clock gates, flops, scan chains, macros and pins stay as in the base
[frozen]
start = "build/tsu/final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 800 MHz revision changes only cell sizes, Vt and buffers of the routed 775 MHz base"

# The revision's own targets: the core clock at 800 MHz
[[goal]]
figure = "period_ns"
max = 1.25

# Change limits of the revision: cells resized, swapped in Vt or added at most 3% of the base's 84,889 standard
# cells, and cells moved at most 2%. The sum of the first two is held by make eco-limits.
[[goal]]
figure = "cells_resized"
max = 2546

[[goal]]
figure = "cells_added"
max = 2546

[[goal]]
figure = "cells_moved"
max = 1697

# The workload runs the revision's period
[power]
workload = "test=workload +period_ns=1.25"
