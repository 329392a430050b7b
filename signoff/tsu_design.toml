# Design entries shared by both revisions of tsu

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

# Four-phase busy-count read: request into pmc_clk, acknowledge back into clk, each through two flops
[[crossing]]
scheme = "synchroniser"
from = ["pmc_port.core_acknowledge_reg", "pmc_port.request_reg"]
reason = "request and acknowledge of the pmc_ handshake"

# The held count is stable from before the acknowledge rises until the request drops
[[crossing]]
scheme = "qualified"
from = ["pmc_port.held_count[*]_reg"]
to = ["pmc_port.pmc_busy_count[*]_reg"]
reason = "loaded on the synchronized acknowledge while the core side holds it"

# Chain 1 ends on a pmc_clk flop, which placement picks, and scan_out carries no data outside shift mode
[[crossing]]
scheme = "other"
from = ["pmc_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan output, read only in shift mode, where both clock ports carry the one tester clock"

[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "lockup latch where scan chain 1 passes from clk flops to pmc_clk flops"

[[allow]]
what = "constant_output"
names = ["array_kind[2]", "array_tag[5]", "array_tag[6]", "array_tag[7]", "rob_id[0]"]
reason = "fixed by the interface: array_kind is 1 or 2, array_tag bits 7:5 are zero, and lane 0 returns even ROB ids"

[[allow]]
what = "unread_input"
names = ["array_result_tag[5]", "array_result_tag[6]", "array_result_tag[7]"]
reason = "result tags echo array_tag, whose bits 7:5 are zero"
