# Chartreuse-TSU

The TSU is the tile scheduler and tile register file of a server core's
matrix extension. It takes two tile micro-ops per cycle from rename, renames
eight architectural tiles onto sixteen physical tiles of 16 rows by 512 bits,
tracks which rows are written, and issues one row operation per cycle to two
banks of eight `fakeregfile_128x64` macros. Read rows go east to the
dot-product array or north to the L1, and written rows come back from the L1
and the array. The block is built in ASAP7 with the project's own Tcl flow
over Yosys and OpenROAD, closed first at 775 MHz and later raised to 800 MHz
by timing ECO rounds on the routed base.

![routed tsu, metal M3 to M7](runs/tsu_layout.png)

The picture is the routed database of the first full pass
(runs/first-full-pass.rst), drawn from the GDS with M3 to M7 only. The two
banks stand in the middle as dark columns, each a pair of macro columns
facing a 25 um channel, with the scheduler band to the west, the operand and
result strip to the east and the load and store buffers to the north. The
dense orange over the macros is M6, the only horizontal layer that can
cross a bank.

## Status

The block is not signed off. One `make signoff` run has taken the full-size
block through the clock tree, routing, fill, GDS and every check of the
sign-off in both modes at SS, TT and FF. It passed 26 checks and failed
three (slack, clocks and electrical), and each miss stands in
`signoff/pending` with its figure. The 800 MHz ECO rounds are not started.

Figures come from that run unless a row says otherwise. Its routed database
was built by `flow/tsu/clock.tcl` at 078e105 and `flow/tsu/route.tcl` at
1888042 from the placement that `make THREADS=6 place` gives at every
commit since 380e334, and the sign-off configuration is that of f4813b5.
The RTL of the run differs from 20958ac only in the syntax of one
assertion. The runs are recorded in `runs/`.

| target (specification) | measured | run |
| --- | --- | --- |
| setup met at 800 MHz, SS, 5% OCV | not yet run at 800 MHz. At 775 MHz: -91.4 ps at SS (244 endpoints, TNS -4.97 ns), +226.6 ps at TT, +324.8 ps at FF | `make signoff`, runs/first-full-pass.rst |
| hold met at SS and FF | functional: -92.5 ps at SS, -77.6 ps at FF (1,655 endpoints). Shift: -310 ps at SS | `make signoff` |
| SLVT at most 35% of cells | 0.7% of 77,171 cells | `make signoff` (slvt-check) |
| idle standard-cell power at most 15% of full load | 9.3% (1.759 mW idle, 19.006 mW on the workload), extracted parasitics | `make signoff` (power-check) |
| static IR drop at most 2.5% per rail | 1.98% (13.8 mV), each macro at 1.2 mW, 110.7 mW in all | `make signoff` (ir) |
| utilization 52% at RTL freeze | 52.0% from the synthesized area; 53.3% placed with buffers and taps; 58.8% routed | `make place check-floorplan`, `make signoff` |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain; a pattern shifts through all eight in the final netlist | `make signoff` (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 61,185 synthesized, 62,468 placed, 77,171 routed with 10,215 hold buffers | `make signoff` |
| port registers within 5% of the period of their mean | 24.0 ps after the tree (placement parasitics), 116.8 ps routed at SS | runs/clock-tree-ports.rst, `make signoff` |
| bench, coverage, mutants | all twelve runs pass, 100% of lines and branches, 90% of mutants and 100% of the control mutants | `make signoff` |

The outline at 52% starting utilization is a core of 129.168 by 207.360 um
and a die of 131.868 by 211.680 um, 1.6 to 1 with the east edge long. It
comes from 8,340 um2 of standard cells at synthesis (9,378 um2 with scan
flops) and 4,494 um2 of macros by their LEF (4,403 um2 by their Liberty).
The routed block has 11,083 um2 of cells.

Closed: the specification and interface, the review table, the RTL with all
sixteen macros, the bench and its model, constraints for `func` and `shift`,
synthesis, floorplan, power grid, scan, placement, the clock tree, global
and detailed routing with no overflow and no marker, fill, GDS, LVS, DRC,
IR drop, the hand-off views, `make signoff`, and the own checks for scan
shift, four-state reset, SLVT share, utilization, chain balance, idle power
and clock insertion.

Open (each in `signoff/pending` where sign-off measures it):
- Hold and port skew. After routing, clock nets that cross a bank detour
  around it, so the arrivals that the tree balanced on estimated wires
  spread again (port registers 24 ps from their mean before routing, 117 ps
  after). No hold repair runs on the routed database yet.
- Setup at SS. The internal reset is one flop whose net reaches every unit
  through long buffer chains (up to 320 ps of slew), and the enable flops,
  clocked with their root gates, lose 435 ps on it.
- Shift-mode hold between the `clk` and `pmc_clk` flops, whose trees differ
  by about 420 ps under the one tester clock.
- 909 slew and 10 capacitance misses after routing, and eight clock pins
  over 60 ps of slew at TT.
- The 800 MHz ECO rounds, their sign-off configuration and the hand-off of
  both revisions.
- The routed cell count is 60% above the plan's estimate, with 10,215 hold
  buffers.
- Mutant survivors with no port-visible effect or out of a short bench's
  reach: a bank clock enable stuck on (power only), bit 16 of the busy
  counter (needs 65,536 busy cycles), and the reset value of the first
  request synchronizer flop (answered within the rules for a read that
  meets a core reset).
- The plan names a root gate of its own for the load buffer. The RTL clocks
  the load buffer from the intake and arrival-port gate, which is always
  enabled in functional mode, so the load buffer is not gated when idle.

## Documents

| document | contents |
| --- | --- |
| `doc/plan.rst` | the specification of the implementation: units, pipeline, memories, clocks, gating, scan, floorplan, sizes |
| `doc/interface.rst` | ports, micro-op format, ordering, resets, and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and the test or run that covers each |
| `runs/` | the table of runs and a record of each run that decided something |

## Using it

The tools are those installed on the machine: Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and which the project needs. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,coverage,mutants`, `make place`, `signoff run --early` on the placed database, and the floorplan check with its bad case. About 32 minutes on 4 threads |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make cts route final gds views picture` | clock tree, routing, fill and final database with SPEF and netlist, GDS, the Liberty views for each corner with the SDCs, and the layout picture |
| `make signoff` | rebuilds what is out of date up to GDS and runs `signoff run signoff/tsu.toml` and the own checks beside it; about an hour once routed |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and the netlist, SLVT share, utilization, chain balance, idle power and clock insertion |
| `make check-floorplan` | the floorplan and scan targets on the placed design |

The sign-off command is the installed `signoff`; the project writes no check
of its own where that command measures. Placement runs on `THREADS`
threads (4 by default; the routed database of the full pass started from a
6-thread placement), the clock tree and final stages on six pinned threads,
and routing on ten.

`build/` is where every stage writes. It can be a link to a cache folder.
