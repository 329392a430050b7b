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

The picture is the final block of the third pass (runs/third-pass.rst),
drawn from its DEF. The sixteen macros stand in three columns (slate blue),
with the two banks back to back in the middle one, and the 25 um channels
between the columns hold the banks' own logic (white). Cells are coloured by
unit: intake purple, rename orange, scoreboard yellow, issue queue red,
completion magenta, load buffer blue, store buffer cyan, operand stage
green, `pmc_` port pink, and buffers of no unit take the unit of their
neighbours. M6 and M7 are drawn as a faint white tint.

## Status

The block is not signed off. Figures below come from the third pass
(runs/third-pass.rst): the placement of the second pass, then the clock
tree, route stage, two routed repair rounds and a Vt-only round, the final
stage, GDS, views and the whole sign-off (`scripts/signoff.sh tsu`) with the
scripts of commit 5632878, run stage by stage rather than by one `make
signoff` from a clean checkout. The base passed 26 sign-off checks and every
own check. Sign-off failed in slack and clocks only where a pending row had
gone stale (setup and port skew now pass), and left open hold on one
endpoint (-2.6 ps at FF), one clock pin's slew at TT, 303 slew and 2
capacitance pins, and record. The 800 MHz revision is one ECO round of 168
Vt swaps on that base (`scripts/signoff.sh tsu_800` with the scripts of
commit 9cf805d). Its sign-off passed 25 checks, frozen and the revision's goals
among them, and every own check including the ECO limits, with setup met
at 1.250 ns. Power and IR failed in that run because the workload ran at
1.29 ns; with the bench given the revision's period (`[power]` in
`signoff/tsu_800.toml`) a run of power and ir alone passed both. The rest
is the base's hold, clock-slew and electrical misses, and record, which has
no row for the revision yet. Release 1.0 is not named, since no `make
signoff` from a clean checkout has run both revisions.

| target (specification) | 775 MHz base | 800 MHz revision | run |
| --- | --- | --- | --- |
| setup met at SS, 5% OCV | +5.7 ps at 1.290 ns (TT +196, FF +271) | met at 1.250 ns (+6.0 ps in the flow's extraction) | third pass, sign-off; `tsu_800` sign-off |
| hold met at SS, TT and FF | SS +15.9, TT +19.5, FF -2.6 ps (1 endpoint); shift -0.8 at SS, -2.3 at TT | the base's | third pass, sign-off |
| port registers within 5% of the period of the mean clock arrival | passes at SS, TT and FF (was 125.0 ps at SS) | the base's tree | third pass, sign-off (clocks) |
| clock-pin slew at most 60 ps at TT | 77.4 ps at one of 14,237 pins (was 135.2 ps at 15) | the base's | third pass, sign-off (clocks) |
| slew and capacitance | 303 slew pins over 320 ps at SS, 2 capacitance pins | the base's | third pass, sign-off (electrical) |
| SLVT at most 35% of cells | 0.99% of 84,889 cells | 1.2% | third pass (slvt-check); `tsu_800` round 1 |
| idle standard-cell power at most 15% of full load | 7.5% (2.028 mW idle, 26.955 mW on the workload) | 7.6% (2.036 mW idle, 26.967 mW) | third pass (power-check); `tsu_800` round 1 (power-check) |
| static IR drop at most 2.5% per rail | 1.98% (13.8 mV) at 111.9 mW | 2.02% (14.2 mV) at 114.8 mW, workload at 1.250 ns | third pass, sign-off (ir); `tsu_800` sign-off (power, ir) |
| outline at most 27,914 um2 | 27,914 um2 (131.868 by 211.680 um), utilization 60.9% routed | the base's | third pass, sign-off (size, placement) |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain, all eight shift in the final netlist | frozen | third pass (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | the same RTL | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,209 placed, 84,889 routed (13,489 hold buffers after round 1) | 84,889 | second and third passes |
| ECO changes at most 3% of cells, moves at most 2% | | 168 swapped (0.20%), none moved | `tsu_800` round 1 |
| bench, coverage, mutants, equivalence, LVS, DRC | pass | pass in the revision's sign-off run | third pass, sign-off |

Closed: the specification and interface, the review table, the RTL with all
sixteen macros (frozen at fc1a98c), the bench and its model, the RTL
assertions in a bench build of their own (`make assert-check`), constraints
for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
the clock tree with the `pmc_clk` delay, global and detailed routing with no
overflow and no marker, the repair stage on the routed database in two
routed rounds and a Vt-only round, fill, GDS, LVS, DRC, IR drop, power,
equivalence, the hand-off views of both revisions and the base's hand-off
folder (`make handoff`; the revision's waits for a sign-off run with IR
drop), and the own checks for scan
shift, four-state reset, assertions, SLVT share, utilization, chain
balance, idle power, clock insertion and the ECO's limits.

Open (each in `signoff/pending` where sign-off measures it):
- Hold at FF on one endpoint (-2.6 ps, a bank's read data into an operand
  register) and in shift mode on one crossing endpoint (-0.8 ps at SS,
  -2.3 ps at TT). The data cells are RVT already, so the next routed repair
  round has to add a buffer.
- Slew (303 pins at SS) and capacitance (2 pins). The repair rounds could not
  rebuffer these nets on the routes loaded from the guides (RSZ-0075), and
  one is the scan enable of a leaf clock gate.
- One clock pin at 77.4 ps of slew at TT, behind a port delay buffer in the
  operand strip.
- Record: runs/signoff.csv still holds the first pass, and is written again
  only for a database that passes.
- The repair rounds draw every wire again, about 50 minutes a round, since
  keeping the untouched wires gave millions of markers. Each round came out
  20 to 40 ps short of its own estimate, because the repairs see their new
  nets without wires.
- A fresh global route of the repaired netlist before detailed routing, to
  end the detoured guides that the correlation report found, was written
  and stopped unrun, and is the next change to the route stage.
- Clock insertion is about 495 ps at SS. The balancing delays at the root
  (60 to 158 ps) follow from the deep intake and scheduler trunks, and the
  bank branches arrive about 65 ps after the intake branch. Those paths and
  the input ports, whose minimum delay is zero, take most of the 13,500 hold
  buffers that the report counts. The tree has not been rebuilt to cut them.
- The 800 MHz revision's hand-off folder, which needs a whole sign-off run
  with the corrected workload period, a routed second ECO round for the
  hold and electrical misses, and release 1.0 with one `make signoff` from
  a clean checkout of both revisions. The base does not yet leave hold met
  at FF with margin for the revision's buffers.
- The routed cell count is 77% above the specification's estimate.
- Mutant survivors with no port-visible effect or out of a short bench's
  reach: a bank clock enable stuck on (power only), bit 16 of the busy
  counter (needs 65,536 busy cycles), and the reset value of the first
  request synchronizer flop. The result registers' enable stuck on also
  survives the sign-off mutants, whose bench builds without assertions; the
  `result_held` assertion of `make assert-check` catches it.

## Documents

## Documents

| document | contents |
| --- | --- |
| `doc/plan.rst` | the specification of the implementation: units, pipeline, memories, clocks, gating, scan, floorplan, sizes |
| `doc/interface.rst` | ports, micro-op format, ordering, resets, and the outcome where requests meet |
| `doc/integration.rst` | what the core's integration needs beyond the views: outline and neighbours, clocks and their insertion, port budgets, resets, scan, supply and drop, rebuilding |
| `doc/design_review.rst` | review findings with their fixes and the test or run that covers each |
| `runs/` | the table of runs and a record of each run that decided something |

## Using it

The tools are those installed on the machine: Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and which the project needs. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,coverage,mutants` and the assertion run beside `make place`, then `signoff run --early` on the placed database and the floorplan check with its bad case. From a clean clone at commit fe6b34a the steps took 1,049 s for placement, 102 s for the early sign-off and 27 s for the floorplan checks, with the sources (327 s) and assertions (147 s) beside placement, about 21 minutes in all; placement alone is most of it |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make cts route post-route final gds views picture` | clock tree, routing, the repair stage (two routed rounds and a Vt-only round), fill and final database with SPEF and netlist, GDS, the Liberty views at SS, TT and FF with the SDCs and the pin order, and the layout picture |
| `make eco eco-gds eco-views` | the 800 MHz revision in `build/tsu_800`: an ECO round of Vt swaps on the base's final database (`ECO_ROUNDS=2` adds a routed round of sizing and hold buffers), then fill, GDS and views |
| `make eco-limits eco-limits-bad` | the revision's cells changed and moved, frozen cells and SLVT share against the base, and the same check failing on a revision with a moved macro, a resized flop and 4% of cells swapped |
| `make hold-report clock-levels correlation` | hold buffers by endpoint class and clock branches, clock insertion by tree level, and setup under placement, global-route and extracted parasitics, on a routed database |
| `make handoff` | one folder for each revision under `build/handoff` with GDS, LEF, Liberty, netlist, SPEF, SDCs, pin order, sign-off's IR and power reports and the run records |
| `make signoff` | rebuilds both revisions up to GDS and runs `signoff run` on `signoff/tsu.toml` and `signoff/tsu_800.toml` with the own checks beside each (`scripts/signoff.sh`) |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and the netlist, the RTL assertions, SLVT share, utilization, chain balance, idle power and clock insertion |
| `make check-floorplan` | the floorplan and scan targets on the placed design |

The sign-off command is the installed `signoff`; the project writes no check
of its own where that command measures. Placement runs on `THREADS`
threads (4 by default), the clock tree and final stages on six pinned
threads, and routing and the repair stage on ten. The route stage takes
about 70 minutes, most of it in detailed routing, and each routed repair
round about 50 minutes, since it draws every wire again.

`build/` is where every stage writes. It can be a link to a cache folder.
