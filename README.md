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

![routed tsu, cells coloured by unit](runs/tsu_layout.png)

The picture is the routed block of the second pass (runs/second-pass.rst),
drawn from its DEF. The sixteen macros stand in three columns (slate blue),
with the two banks back to back in the middle one, and the 25 um channels
between the columns hold the banks' own logic (white). Cells are coloured by
unit: intake purple, rename orange, scoreboard yellow, issue queue red,
completion magenta, load buffer blue, store buffer cyan, operand stage
green, `pmc_` port pink, and buffers of no unit take the unit of their
neighbours. M6 and M7 are drawn as a faint white tint.

## Status

The block is not signed off, and the 800 MHz revision has not been built.
Figures below come from the second pass: placement, clock tree and route
stage as the flow of commit 66a9dff builds them, then the final stage, GDS,
views and the whole sign-off (`scripts/signoff.sh tsu`) of commit 5841832
on that routed database. Sign-off passed 26 checks and failed in slack and
record (the figures moved from the first pass and were not recorded again),
with clocks and electrical open; every miss stands in `signoff/pending`.
The port-register rounds of the tree and route stages have since changed
their aim (see Open), so the next `make` of those stages differs from this
run.

| target (specification) | measured | run |
| --- | --- | --- |
| setup met at 800 MHz, SS, 5% OCV | not yet run at 800 MHz. At 775 MHz: -51.4 ps at SS (131 endpoints, TNS -1.96 ns); TT and FF met | second pass, sign-off |
| hold met at SS and FF | -92.8 ps at SS, -82.4 ps at FF (770 endpoints), bank read data into the operand registers; the shift mode misses on the same paths, and no longer across the two clocks | second pass, sign-off |
| SLVT at most 35% of cells | 0.7% of 80,833 cells | second pass (slvt-check) |
| idle standard-cell power at most 15% of full load | 9.3% (1.838 mW idle, 19.835 mW on the workload), extracted parasitics | second pass (power-check) |
| static IR drop at most 2.5% per rail | 1.97% (13.8 mV), each macro at 1.2 mW, 112.2 mW in all | second pass, sign-off (ir) |
| utilization 52% at RTL freeze | 52.0% from the synthesized area (52.4% with scan flops and taps); 59.8% routed | `make place check-floorplan`, second pass |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain; a pattern shifts through all eight in the final netlist | second pass (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,209 placed, 80,833 routed with about 13,500 hold buffers | second pass |
| port registers within 5% of the period of the mean clock arrival | 125.0 ps from the mean at SS, 89.6 ps at FF | second pass, sign-off (clocks) |
| bench, coverage, mutants | all twelve runs pass, 100% of lines and branches, mutants above both bars | second pass, sign-off |

The outline at 52% starting utilization is a core of 129.168 by 207.360 um
and a die of 131.868 by 211.680 um, 1.6 to 1 with the east edge long. It
comes from 8,340 um2 of standard cells at synthesis (9,369 um2 with scan
flops) and 4,494 um2 of macros by their LEF (4,403 um2 by their Liberty).

Closed: the specification and interface, the review table, the RTL with all
sixteen macros, the bench and its model, the RTL assertions in a bench
build of their own (`make assert-check`), constraints for `func` and
`shift`, synthesis, floorplan, power grid, scan, placement, the clock tree
with the `pmc_clk` delay, global and detailed routing with no overflow and
no marker, fill, GDS, LVS, DRC, IR drop, power, equivalence, the hand-off
views, and the own checks for scan shift, four-state reset, assertions,
SLVT share, utilization, chain balance, idle power and clock insertion.

Open (each in `signoff/pending` where sign-off measures it):
- Hold, setup, slew and capacitance on the routed block. The repair stage
  (`make post-route`) repairs them with extracted parasitics, but an
  incremental detailed route of the changed nets crashed after 2.4 million
  markers, and a route from a fresh global route lost 160 ps of setup
  (-213.8 ps), so the final stage still takes the route stage's database.
  The stage needs an incremental route that keeps the untouched wires.
- Port skew. Sign-off measures the port registers against the mean clock
  arrival over every register of `clk`, while the flow of this pass aimed
  them at the late end of their own spread. The rounds now aim at that mean
  in every stage; on the extracted routed database five rounds took the port
  registers from up to 132 ps after it to between 48 ps before and 26 ps
  after it (late arrivals at SS), and after the tree to between 25 ps before
  and 12 ps after it. No route stage has run with the new aim yet.
- Clock-pin slew at TT: 15 pins over 60 ps, worst 135.2 ps, in the operand
  strip's leaf nets.
- The 800 MHz ECO rounds (`make eco`, `signoff/tsu_800.toml`): written, not
  run, and they route the block again as the repair stage does, so they
  wait for the same incremental route. The hand-off of both revisions is
  open with them.
- The routed cell count is 68% above the plan's estimate, with about 13,500
  hold buffers.
- Mutant survivors with no port-visible effect or out of a short bench's
  reach: a bank clock enable stuck on (power only), bit 16 of the busy
  counter (needs 65,536 busy cycles), and the reset value of the first
  request synchronizer flop (answered within the rules for a read that
  meets a core reset). The result registers' enable stuck on also survives
  the sign-off mutants, whose bench builds without assertions; the
  `result_held` assertion of `make assert-check` catches it.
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
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,coverage,mutants`, the assertion run, `make place`, `signoff run --early` on the placed database, and the floorplan check with its bad case. About 35 minutes on 4 threads |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make cts route final gds views picture` | clock tree, routing, fill and final database with SPEF and netlist, GDS, the Liberty views for each corner with the SDCs, and the layout picture |
| `make post-route` | repair of the routed block with extracted parasitics, routed again; not yet taken by the final stage |
| `make eco eco-gds eco-views` | the 800 MHz revision in `build/tsu_800`: ECO rounds on the base's final database (`ECO_ROUNDS`, 2 by default), then fill, GDS and views |
| `make signoff` | rebuilds both revisions up to GDS and runs `signoff run` on `signoff/tsu.toml` and `signoff/tsu_800.toml` with the own checks beside each (`scripts/signoff.sh`) |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and the netlist, the RTL assertions, SLVT share, utilization, chain balance, idle power and clock insertion |
| `make check-floorplan` | the floorplan and scan targets on the placed design |

The sign-off command is the installed `signoff`; the project writes no check
of its own where that command measures. Placement runs on `THREADS`
threads (4 by default), the clock tree and final stages on six pinned
threads, and routing and the repair stage on ten. The route stage takes
about 70 minutes, most of it in detailed routing.

`build/` is where every stage writes. It can be a link to a cache folder.
