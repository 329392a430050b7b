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

The picture is the final block of the clean-checkout run of 944154d
(runs/clean-run.rst),
drawn from its DEF by `make picture`. The sixteen macros stand in three columns (slate blue),
with the two banks back to back in the middle one, and the 25 um channels
between the columns hold the banks' own logic (white). Cells are coloured by
unit: intake purple, rename orange, scoreboard yellow, issue queue red,
completion magenta, load buffer blue, store buffer cyan, operand stage
green, `pmc_` port pink, and buffers of no unit take the unit of their
neighbours. M6 and M7 are drawn as a faint white tint.

## Status

The RTL is frozen at 9d97a39. Its bench, coverage, mutants, assertions,
power-up check and the early sign-off of its placed block pass (5d9a0fa),
but its layout is not signed off in either revision. The one run of it, a
clean checkout of 00e118a brought to 194af14 for patch round 2, routed
patch round 2 of the base without a marker, but with hold at -64.0 ps at
FF and 122 clock pins over 57 ps at TT, so that database is not used and
patch round 2 must run again with the present clock-driver placement
(runs/reset-rename.rst). No 800 MHz round and no hand-off view of this RTL
exist yet.

The last signed-off release is 1.0, commit 944154d, whose RTL is the one
before 9d97a39. One `make signoff RELEASE=1` on a clean checkout of
944154d built both revisions from synthesis and gave SIGNOFF PASS for both
under the release bars, with every own check passing (runs/clean-run.rst,
"Sign-off of the clean checkout"). The table gives that run's figures, so
it describes release 1.0 and not the present RTL. Figures repeat at a
fixed thread count on one machine but not across machines.

| target (specification) | 775 MHz base | 800 MHz revision | run |
| --- | --- | --- | --- |
| setup met at SS, 5% OCV | +5.6 ps at 1.290 ns (TT +209.1, FF +285.5) | +5.0 ps at 1.250 ns (TT +169.1, FF +245.5) | 944154d, sign-off of each revision |
| hold met at SS, TT and FF | SS +15.1, TT +17.4, FF +6.9 ps; shift SS +15.1, TT +5.0, FF +0.5 ps | the same | 944154d, sign-off of each revision |
| port registers within 5% of the period of the mean clock arrival | 61.3 ps against 64.5 ps | 61.3 ps against 62.5 ps (the base's tree) | 944154d, sign-off (clocks) |
| clock-pin slew at most 60 ps at TT | 52.9 ps worst of 14,237 pins | the base's | 944154d, sign-off (clocks) |
| slew and capacitance | no pin over | no pin over | 944154d, sign-off (electrical) |
| SLVT at most 35% of cells | 1.07% of 85,092 cells | 1.23% | 944154d (slvt-check of each revision) |
| idle standard-cell power at most 15% of full load | 7.5% (2.031 mW idle, 26.974 mW on the workload) | 7.6% (2.039 mW idle, 26.984 mW) | 944154d (power-check of each revision) |
| static IR drop at most 2.5% per rail | 1.98% (13.8 mV) at 112.0 mW | 2.02% (14.2 mV) at 114.8 mW, workload at 1.250 ns | 944154d, sign-off (ir) of each revision |
| outline at most 27,914 um2 | 27,914 um2 (131.868 by 211.680 um), utilization 61.0% routed | the base's | 944154d, sign-off (size, placement) |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain, all eight shift in the final netlist | frozen | 944154d (chain-check, scan-check) |
| a 16-row product in 16 cycles | 16 cycles | the same RTL | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,209 placed, 85,092 routed | 85,092 | 944154d |
| ECO changes at most 3% of cells, moves at most 2% | | 135 swapped or resized (0.16%), none moved, no net rerouted | 944154d, `tsu_800` round 1 (sign-off goals, eco-limits) |
| bench, coverage, mutants, equivalence, LVS, DRC | pass | pass | 944154d, sign-off of each revision |

Base at 1.250 ns before the ECO round: setup -34.4 ps, TNS -1,718.6 ps, 166
endpoints (944154d, the round's log).

Closed in release 1.0: the specification and interface, the review table,
the RTL with all sixteen macros, the bench and its model, the RTL assertions
in a bench build of their own (`make assert-check`), constraints for `func`
and `shift`, synthesis, floorplan, power grid, scan, placement, the clock
tree with the `pmc_clk` delay, global and detailed routing with no overflow
and no marker, the repair stage on the routed database (two routed repair
rounds, two routed patch rounds, the second with a clock-pin move, and a
Vt-only round), setup and hold in both modes at every corner in both
revisions, port skew, clock-pin slew, slew and capacitance, fill, GDS, LVS,
DRC, IR drop, power, equivalence, record, the hand-off views of both
revisions, and the own checks for scan shift, four-state reset,
assertions, SLVT share, utilization, chain balance, idle power, clock
insertion and the ECO's limits. The 800 MHz revision of release 1.0 is one
round of Vt swaps on the routed base (135 cells changed), with no cell
moved and no wire changed. Every ECO and patch script of release 1.0 is
still a stage of the present flow, so none has been set aside.

Open:
- The layout of the frozen RTL is not finished. Patch round 2 put split
  clock drivers west of bank 1's macro column for registers 25 to 30 um
  east of it, and once routed their registers' clock edges read 116 to
  162 ps at TT and hold missed by up to 64.0 ps at FF. The free-gap search
  now takes only the row segments of the registers' middle and leaves a
  driver with no such gap where it was, which has not yet been routed.
  Make resumes at patch round 2, about two to three hours, and the rest to
  sign-off of both revisions about two and a quarter more on this machine
  type.
- The same round kept one M2 short across a hold buffer's input pin
  through a full route and three attempts that drew the 90 nets around it
  again. From the second attempt on a cell of the crossing net now swaps
  place with a same-master cell in its row, which cleared it.
- In that run the repair rounds added 5,369 hold buffers (1,178 and
  4,191). The east strip has no free gap within thirty rows of the middle
  of `split_12`'s operand registers, (125.1, 140.0) um, and a cluster of
  about thirty of these buffers stands beside them. The
  routed rounds' last estimate of the port registers put the late end
  68.7 ps from the mean, beyond the base's 64.5 ps. Sign-off has not
  measured either.
- Mutant survivors of the frozen RTL (5d9a0fa), with no port-visible
  effect or out of a short bench's reach: a bank clock enable stuck on
  (power only), bit 16 of the busy counter (needs 65,536 busy cycles), and
  the reset value of the first request synchronizer flop. The result registers' enable stuck on also
  survives the sign-off mutants, whose bench builds without assertions; the
  `result_held` assertion of `make assert-check` catches it.

Seen in release 1.0's clean-checkout run, with the same flow apart from
the patch-round fixes above:
- Port skew has little margin: 61.3 ps at SS, only 1.2 ps inside the 800
  MHz revision's 62.5 ps. Once routed, 93 port registers arrived late, and
  the repair rounds' balancing found no nearer leaf net for 43 of them. No
  stage aims at the port registers' spread after the repair rounds.
- Hold in shift mode at FF is met by 0.5 ps, on the held busy count into
  the `pmc_clk` port register.
- The tree-net split of the second patch round added 248 hold buffers, 178
  of them on paths launched by the split result registers, which hold
  45.6 to 112.3 ps at FF once routed against a 10 ps aim, because the split
  clock nets have no wire at the round's hold step (runs/clean-run.rst).
- The balancing after the clock tree still moves late port registers up
  onto tree nets, and leaves leaf buffers that drive only a dummy load of
  the tree builder. The routed rounds split crowded nets and remove such
  buffers, and the second patch round splits slow register groups on a
  tree net, but the tree stage itself has not been changed.
- The hold-buffer count of the route stage comes from the clock tree's
  depth, the bank branches arriving after the intake branch, and the clock
  nets that detour round a macro column, since M6, the only horizontal
  layer over a column, is full of bus wires (`make clock-wires`). The tree
  has not been rebuilt to keep its nets on one side of a column.
- Each routed round draws every wire again (33 to 40 minutes of detailed
  routing in that run, 26 to 38 on 14 threads in the frozen RTL's run), since keeping the untouched wires
  left the router with markers it could not clear. Four such rounds follow
  the route stage.
- The routed cell count is 77% above the specification's estimate.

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
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,coverage,mutants` and the assertion run beside `make place`, then `signoff run --early` on the placed database and the floorplan check with its bad case. At 46c287b, from a clean clone with an empty HOME on a 15-core machine that was routing at the same time, placement took 702 s, the early sign-off 77 s and the floorplan checks 25 s, with the sources (231 s) and assertions (113 s) beside placement, 13 min 24 s in all. On a slower machine with nothing beside it (35ae82c) the same steps took 34 min 13 s, above the 20-minute aim |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make cts route post-route final gds views picture` | clock tree, routing, the repair stage (two routed repair rounds, two routed rounds of a patch for slew and the last hold misses, the second of which also moves slow register clock pins to a nearer leaf net, and a Vt-only round that also gives slow nets an SLVT driver), fill and final database with SPEF and netlist, GDS, the Liberty views at SS, TT and FF with the SDCs and the pin order, and the layout picture |
| `make resume-patch-N` | patch round N (1 or 2) after it stopped with markers, from the markers database that it wrote, at the second routing attempt |
| `make eco eco-gds eco-views` | the 800 MHz revision in `build/tsu_800`: an ECO round of Vt swaps on the base's final database (`ECO_ROUNDS=2` adds a routed round of sizing and hold buffers), then fill, GDS and views |
| `make eco-limits eco-limits-bad` | the revision's cells changed and moved, frozen cells and SLVT share against the base, and the same check failing on a revision with a moved macro, a resized flop and 4% of cells swapped |
| `make hold-report clock-levels clock-wires port-clock-nets correlation` | hold buffers by endpoint class and clock branches, clock insertion by tree level, clock-net wire delay against its placement estimate with the nets that cross a macro column, port-register clock arrivals by clock net against sign-off's window, and setup under placement, global-route and extracted parasitics, on a routed database |
| `make handoff` | one folder for each revision under `build/handoff` with GDS, LEF, Liberty, netlist, SPEF, SDCs, pin order, sign-off's IR and power reports and the run records |
| `make signoff` | rebuilds both revisions up to GDS with their views, runs `signoff run` on `signoff/tsu.toml` and on `signoff/tsu_800.toml` (side by side where memory and swap reach 64 GB, else one after the other) with the own checks beside each (`scripts/signoff.sh`), and builds the hand-off folders; `RELEASE=1` adds the release bars |
| `make checks` | the own checks: scan shift, four-state reset of the RTL and the netlist, reset from power-up states with closed root gates (`make powerup-check`, with its bad case `make powerup-bad`), the RTL assertions, SLVT share, utilization, chain balance, idle power and clock insertion |
| `make check-floorplan` | the floorplan and scan targets on the placed design |

The sign-off command is the installed `signoff`; the project writes no check
of its own where that command measures. Placement runs on `THREADS`
threads (4 by default), the clock tree and final stages on six pinned
threads, and routing and the repair stage on ten (the release run used
fourteen, `ROUTE_THREADS=14 ROUTE_CPUS=1-14`). In the release run's
clones, synthesis to placement took 9 minutes, the clock tree 11, the route
stage 25, each routed repair or patch round 26 to 32, and each revision's
sign-off about 30, so `make signoff` took about four hours on that machine
(15 cores, 47 GB). On a slower machine of the same size (2.0 GHz), the
clean-checkout run took 22 minutes to placement, 28 for the clock
tree, 55 for the route stage, 40 to 52 for each routed round and 74 for
the two sign-offs side by side, about seven hours in all. The two sign-offs run side by side only where memory and
swap reach 64 GB (a swap file of 48 GB was added for it).
`make signoff RELEASE=1` judges both revisions by the release bars.

`build/` is where every stage writes. It can be a link to a cache folder.
