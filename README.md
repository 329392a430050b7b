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

The picture is the final block of the fourth pass (runs/fourth-pass.rst),
drawn from its DEF. The sixteen macros stand in three columns (slate blue),
with the two banks back to back in the middle one, and the 25 um channels
between the columns hold the banks' own logic (white). Cells are coloured by
unit: intake purple, rename orange, scoreboard yellow, issue queue red,
completion magenta, load buffer blue, store buffer cyan, operand stage
green, `pmc_` port pink, and buffers of no unit take the unit of their
neighbours. M6 and M7 are drawn as a faint white tint.

## Status

The block is not signed off. Figures below come from the fourth pass
(runs/fourth-pass.rst): the third pass's clock tree, route stage and two
routed repair rounds, then two routed rounds of the patch stage, the Vt
round, the final stage, GDS, views and the whole sign-off of each revision
(`scripts/signoff.sh tsu` and `scripts/signoff.sh tsu_800`) with the
scripts of commit 7c12cf4 (patch round 1 ran at 7eb182b), run stage by stage
rather than by one `make signoff` from a clean checkout.

Setup and hold now pass in both modes at SS, TT and FF in both revisions,
and so do port skew, capacitance, IR drop, power, DRC, LVS, equivalence and
every own check. Each revision misses on three items: 5 pins over the
320 ps slew limit at SS (the worst at 376 ps, the rest under 323 ps), one
clock pin at 72.9 ps of slew at TT against 60 ps, and record. The
base's verdict was SIGNOFF FAIL only because its pending rows for hold and
capacitance had gone stale (those now pass and the rows are removed), and
the revision's for the same reason on hold. Both runs wrote their figures
with `--record`, and `runs/signoff.csv` was put back afterwards, since it is
written only for a database that passes. Release 1.0 is not named.

| target (specification) | 775 MHz base | 800 MHz revision | run |
| --- | --- | --- | --- |
| setup met at SS, 5% OCV | +6.6 ps at 1.290 ns (TT +203.6, FF +278.0) | +5.2 ps at 1.250 ns | fourth pass, sign-off of each revision |
| hold met at SS, TT and FF | SS +11.3, TT +16.3, FF +3.2 ps; shift SS +11.3, TT +8.8, FF +3.2 ps | the base's (met) | fourth pass, sign-off of each revision |
| port registers within 5% of the period of the mean clock arrival | 34.9 ps at SS against 64.5 ps, passes at TT and FF | the base's tree | fourth pass, sign-off (clocks) |
| clock-pin slew at most 60 ps at TT | 72.9 ps at one of 14,237 pins | the base's | fourth pass, sign-off (clocks) |
| slew and capacitance | 5 slew pins over 320 ps at SS (303 in the third pass), no capacitance pin | the base's | fourth pass, sign-off (electrical) |
| SLVT at most 35% of cells | 1.05% of 85,136 cells | 1.2% | fourth pass (slvt-check of each revision) |
| idle standard-cell power at most 15% of full load | 7.5% (2.028 mW idle, 26.927 mW on the workload) | 7.6% (2.036 mW idle, 26.937 mW) | fourth pass (power-check of each revision) |
| static IR drop at most 2.5% per rail | 1.98% (13.8 mV) at 111.9 mW | 2.02% (14.2 mV) at 114.8 mW, workload at 1.250 ns | fourth pass, sign-off (ir) of each revision |
| outline at most 27,914 um2 | 27,914 um2 (131.868 by 211.680 um), utilization 61.0% routed | the base's | fourth pass, sign-off (size, placement) |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain, all eight shift in the final netlist | frozen | fourth pass (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | the same RTL | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,209 placed, 85,136 routed | 85,136 | second to fourth passes |
| ECO changes at most 3% of cells, moves at most 2% | | 112 swapped (0.13%), none moved | `tsu_800` round 1 on the fourth pass (eco-limits) |
| bench, coverage, mutants, equivalence, LVS, DRC | pass | pass | fourth pass, sign-off of each revision |

Closed: the specification and interface, the review table, the RTL with all
sixteen macros (frozen at fc1a98c), the bench and its model, the RTL
assertions in a bench build of their own (`make assert-check`), constraints
for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
the clock tree with the `pmc_clk` delay, global and detailed routing with no
overflow and no marker, the repair stage on the routed database (two routed
repair rounds, two routed patch rounds and a Vt-only round), setup and hold
in both modes at every corner in both revisions, port skew, capacitance,
fill, GDS, LVS, DRC, IR drop, power, equivalence, the hand-off views of both
revisions, and the own checks for scan shift, four-state reset, assertions,
SLVT share, utilization, chain balance, idle power, clock insertion and the
ECO's limits.

Open (each in `signoff/pending`):
- Slew: 5 pins over 320 ps at SS. The worst (376 ps) is the input of a
  buffer that the second patch round added and the legalizer placed away
  from its driver; the other four are under 323 ps. A probe that swapped the
  four drivers to SLVT on the final database cleared all five at SS
  (runs/fourth-pass.rst); it is not in the flow yet.
- One clock pin at 72.9 ps of slew at TT (`operand_stage.result_data[407]`).
  Sizing up its leaf driver twice took it from 77.4 ps only to 72.9 ps,
  since its own wire is long: it needs a clock buffer of its own.
- Record: `runs/signoff.csv` still holds the first pass, and is written again
  only for a database that passes.
- Each routed round draws every wire again, about 45 minutes, since keeping
  the untouched wires left the router with markers it could not clear (252
  in the patch, millions in the repair rounds). The routed result moves by
  up to 40 ps from a round's estimate, because the edited nets are timed
  without wires.
- A fresh global route of the repaired netlist before detailed routing, to
  end the detoured guides that the correlation report found, is written up
  in runs/third-pass.rst and has not been run. Detoured clock nets also
  leave leaf buffers with 110 to 150 ps of delay behind a slow input.
- Clock insertion is about 498 ps at SS. The balancing delays at the root
  (60 to 158 ps) follow from the deep intake and scheduler trunks, and the
  bank branches arrive about 65 ps after the intake branch. Those paths and
  the input ports, whose minimum delay is zero, take most of the 13,500 hold
  buffers. The tree has not been rebuilt to cut them, and hold at FF is met
  with 3.2 ps, not with room for the revision's buffers.
- Release 1.0, with one `make signoff` from a clean checkout of both
  revisions. The hand-off folders of both revisions are built
  (`make handoff`) from this pass.
- The routed cell count is 77% above the specification's estimate.
- Mutant survivors with no port-visible effect or out of a short bench's
  reach: a bank clock enable stuck on (power only), bit 16 of the busy
  counter (needs 65,536 busy cycles), and the reset value of the first
  request synchronizer flop. The result registers' enable stuck on also
  survives the sign-off mutants, whose bench builds without assertions; the
  `result_held` assertion of `make assert-check` catches it.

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
| `make cts route post-route final gds views picture` | clock tree, routing, the repair stage (two routed repair rounds, two routed rounds of a patch for slew and the last hold misses, and a Vt-only round), fill and final database with SPEF and netlist, GDS, the Liberty views at SS, TT and FF with the SDCs and the pin order, and the layout picture |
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
about 70 minutes, most of it in detailed routing, and each routed repair or
patch round about 50 minutes, since it draws every wire again.

`build/` is where every stage writes. It can be a link to a cache folder.
