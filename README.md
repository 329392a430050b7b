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

The picture is the final block of the fifth pass (runs/fifth-pass.rst),
drawn from its DEF by `make picture`. The sixteen macros stand in three columns (slate blue),
with the two banks back to back in the middle one, and the 25 um channels
between the columns hold the banks' own logic (white). Cells are coloured by
unit: intake purple, rename orange, scoreboard yellow, issue queue red,
completion magenta, load buffer blue, store buffer cyan, operand stage
green, `pmc_` port pink, and buffers of no unit take the unit of their
neighbours. M6 and M7 are drawn as a faint white tint.

## Status

Both revisions give SIGNOFF PASS on the databases of the fifth pass
(runs/fifth-pass.rst), built stage by stage with the scripts of commit
59f2e7a and signed off with `scripts/signoff.sh tsu` and `scripts/signoff.sh
tsu_800` at commits 47d2379 and 123c650, which change only the record, the
pending list and the order of the sign-offs in `make signoff`. Every own
check passes. Since 1e06367 the slow clock pins move in the second patch
round instead of a routed stage of their own, and since 3803168 the route
stage repairs hold on global-route parasitics, which see the clock nets that
detour round the macro columns (runs/routed-clock-hold.rst). Since 208d1b5
the routed repair rounds balance the port registers on drawn leaf nets and
split crowded clock nets instead of moving registers onto tree nets
(runs/routed-port-balancing.rst). A clean clone of that flow, resumed at
its second patch round with the scripts of 3b6c639, reached sign-off of
the base: every check passed but slack, where hold misses by 13.9 ps at FF
on 3 of 30,949 endpoints behind the round's new slew buffers (signoff/pending).
Every own check passed. Its 800 MHz revision was not built. This is not yet
the release: no `make signoff` from a clean checkout has given SIGNOFF PASS
(runs/clean-run.rst), so release 1.0 is not named.

| target (specification) | 775 MHz base | 800 MHz revision | run |
| --- | --- | --- | --- |
| setup met at SS, 5% OCV | +5.1 ps at 1.290 ns (TT +209.6, FF +285.6) | +5.4 ps at 1.250 ns | fifth pass, sign-off of each revision |
| hold met at SS, TT and FF | SS +12.4, TT +17.1, FF +1.7 ps; shift SS +12.4, TT +8.8, FF +1.7 ps | the base's (met) | fifth pass, sign-off of each revision |
| port registers within 5% of the period of the mean clock arrival | 34.3 ps at SS against 64.5 ps, 25.1 at TT, 19.9 at FF | the base's tree | fifth pass, sign-off (clocks) |
| clock-pin slew at most 60 ps at TT | 54.7 ps worst of 14,237 pins | the base's | fifth pass, sign-off (clocks) |
| slew and capacitance | no pin over, worst slew 314.6 ps at SS against 320 ps | the base's | fifth pass, sign-off (electrical) |
| SLVT at most 35% of cells | 1.00% of 85,136 cells | 1.14% | fifth pass (slvt-check of each revision) |
| idle standard-cell power at most 15% of full load | 7.5% (2.027 mW idle, 26.919 mW on the workload) | 7.6% (2.035 mW idle, 26.930 mW) | fifth pass (power-check of each revision) |
| static IR drop at most 2.5% per rail | 1.98% (13.8 mV) at 111.9 mW | 2.02% (14.2 mV) at 114.8 mW, workload at 1.250 ns | fifth pass, sign-off (ir) of each revision |
| outline at most 27,914 um2 | 27,914 um2 (131.868 by 211.680 um), utilization 61.0% routed | the base's | fifth pass, sign-off (size, placement) |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain, all eight shift in the final netlist | frozen | fifth pass (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | the same RTL | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,209 placed, 85,136 routed | 85,136 | second to fifth passes |
| ECO changes at most 3% of cells, moves at most 2% | | 123 swapped (0.14%), none moved | `tsu_800` round 1 on the fifth pass (eco-limits) |
| bench, coverage, mutants, equivalence, LVS, DRC | pass | pass | fifth pass, sign-off of each revision |

Closed: the specification and interface, the review table, the RTL with all
sixteen macros (frozen at fc1a98c), the bench and its model, the RTL
assertions in a bench build of their own (`make assert-check`), constraints
for `func` and `shift`, synthesis, floorplan, power grid, scan, placement,
the clock tree with the `pmc_clk` delay, global and detailed routing with no
overflow and no marker, the repair stage on the routed database (two routed
repair rounds, two routed patch rounds, the second with a clock-pin move, and a Vt-only
round), setup and hold in both modes at every corner in both revisions,
port skew, clock-pin slew, slew and capacitance, fill, GDS, LVS, DRC, IR
drop, power, equivalence, record, the hand-off views of both revisions, and
the own checks for scan shift, four-state reset, assertions, SLVT share,
utilization, chain balance, idle power, clock insertion and the ECO's limits.

Open:
- Release 1.0: one `make signoff` from a clean checkout of both revisions.
  On this machine the flow takes at least eight hours from synthesis to both
  sign-offs, longer than a working session. The clean run of 47d2379 lost
  its cache folder between sessions, and repair round 1 of the clean runs of
  ddce018 and fdbc644 did not converge in its redraw (34,169 and 10,119
  markers after 105 and 80 minutes). With hold repaired at the route stage
  (3803168), the fdbc644 clone rebuilt from its route stage and routed
  clean. With the routed rounds' balancing of 208d1b5 both repair rounds
  routed clean (2,941 and 2,794 s), hold read -0.3 ps and the latest port
  register 54.6 ps after the mean after round 2, but setup read -56.8 ps
  (TNS -3,404.2 ps): a net added by round 2's own setup repair was timed
  without wire and takes 148.3 ps extracted (runs/routed-port-balancing.rst).
  Run by hand on that database, the Vt round's setup step took setup to
  +5.6 ps with nine swaps. Patch round 1 then routed clean and read setup
  -47.3 ps and hold -31.8 ps at FF, the misses behind its new slew buffers
  that its second round is built to mend. Patch round 2, the Vt round and
  the sign-offs of that clone had not run when these figures were written.
- Hold at FF is met with 1.7 ps, not with room for buffers in the 800 MHz
  revision, which therefore swaps Vt only. The hold-buffer count (about
  13,500) comes from the clock tree's depth, the bank branches arriving
  about 65 ps after the intake branch, and the clock nets that cross a macro
  column: M6, the only horizontal layer over a column, is full of bus wires,
  so 63 such nets detour round it and the worst adds 100 ps of wire delay
  (`make clock-wires`). The tree has not been rebuilt to keep its nets on
  one side of a column.
- The balancing after the clock tree still moves late port registers up
  onto tree nets, so that four of the operand gate's level-3 nets drive 51
  to 102 registers, and it leaves leaf buffers that drive only a dummy load
  of the tree builder. The routed rounds split those nets and remove such
  buffers, but the tree stage itself has not been changed.
- Each routed round draws every wire again, 40 to 60 minutes or more,
  since keeping the untouched wires left the router with markers it could
  not clear (252 in the patch, 9 in the clock stage after two DRT-1231
  stops, millions in the repair rounds). Four such rounds follow the route
  stage, and they are most of the flow's time.
- A fresh global route of the repaired netlist before detailed routing, to
  end the detoured guides that the correlation report found (runs/third-pass.rst),
  was tried once on repair round 1's netlist and was still removing overflow
  after 55 of 100 extra iterations and two hours (runs/clean-run.rst). The
  repaired netlist is crowded by its hold buffers, so cutting their number
  comes first. Detoured clock nets also leave leaf buffers with 110 to 150 ps
  of delay behind a slow input.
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
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,coverage,mutants` and the assertion run beside `make place`, then `signoff run --early` on the placed database and the floorplan check with its bad case. From a clean clone at commit 8dfeb9f, with an empty HOME, the steps took 1,012 s for placement, 89 s for the early sign-off and 23 s for the floorplan checks, with the sources (300 s) and assertions (151 s) beside placement, 18 min 44 s in all; placement alone is most of it |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make cts route post-route final gds views picture` | clock tree, routing, the repair stage (two routed repair rounds, two routed rounds of a patch for slew and the last hold misses, the second of which also moves slow register clock pins to a nearer leaf net, and a Vt-only round that also gives slow nets an SLVT driver), fill and final database with SPEF and netlist, GDS, the Liberty views at SS, TT and FF with the SDCs and the pin order, and the layout picture |
| `make eco eco-gds eco-views` | the 800 MHz revision in `build/tsu_800`: an ECO round of Vt swaps on the base's final database (`ECO_ROUNDS=2` adds a routed round of sizing and hold buffers), then fill, GDS and views |
| `make eco-limits eco-limits-bad` | the revision's cells changed and moved, frozen cells and SLVT share against the base, and the same check failing on a revision with a moved macro, a resized flop and 4% of cells swapped |
| `make hold-report clock-levels clock-wires port-clock-nets correlation` | hold buffers by endpoint class and clock branches, clock insertion by tree level, clock-net wire delay against its placement estimate with the nets that cross a macro column, port-register clock arrivals by clock net against sign-off's window, and setup under placement, global-route and extracted parasitics, on a routed database |
| `make handoff` | one folder for each revision under `build/handoff` with GDS, LEF, Liberty, netlist, SPEF, SDCs, pin order, sign-off's IR and power reports and the run records |
| `make signoff` | rebuilds both revisions up to GDS with their views, runs `signoff run` on `signoff/tsu.toml` and on `signoff/tsu_800.toml` (side by side where memory and swap reach 64 GB, else one after the other) with the own checks beside each (`scripts/signoff.sh`), and builds the hand-off folders; `RELEASE=1` adds the release bars |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and the netlist, the RTL assertions, SLVT share, utilization, chain balance, idle power and clock insertion |
| `make check-floorplan` | the floorplan and scan targets on the placed design |

The sign-off command is the installed `signoff`; the project writes no check
of its own where that command measures. Placement runs on `THREADS`
threads (4 by default), the clock tree and final stages on six pinned
threads, and routing and the repair stage on ten. The route stage takes
about 75 minutes, most of it in detailed routing, and each routed repair or
patch round 40 to 60 minutes or more, since each draws every wire again.
Synthesis and placement take about 20 minutes, the clock tree about 30, and
each revision's sign-off about 45. The two sign-offs run side by side only
where memory and swap reach 64 GB (a swap file can be added for it), so
`make signoff` takes at least eight hours on this machine (15 cores, 47 GB).
`make signoff RELEASE=1` judges both revisions by the release bars.

`build/` is where every stage writes. It can be a link to a cache folder.
