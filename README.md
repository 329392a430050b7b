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

![placed tsu](runs/tsu_placed.png)

The picture is the placed database of the trial run (runs/trial-placement.rst).
The two banks stand in the middle, each a pair of macro columns facing a
25 um channel, with the scheduler band to the west, the operand and result
strip to the east and the load and store buffers to the north.

## Status

The block is not signed off. The RTL, the bench, constraints for both
modes and the flow through global placement are in place and run in CI. The
clock tree, routing, GDS, the full sign-off run and the 800 MHz ECO are open.
Figures below come from commit 3ffcc99 (flow and RTL) unless a row says
otherwise. The runs are recorded in `runs/`.

| target (specification) | measured | run |
| --- | --- | --- |
| setup met at 800 MHz, SS, 5% OCV | not yet run; at 775 MHz after global placement, ideal clocks: WNS -13.6 ps, TNS -147.2 ps at 3ffcc99, and -28.1 ps, -901.9 ps with the chains ordered by clock-gate domain at 380e334 | `make place`, runs/trial-placement.rst, runs/scan-order.rst |
| hold met at SS and FF | not yet run | |
| SLVT at most 35% of cells | 0.0% of 62,466 placed cells (no timing repair has used SLVT yet) | `make place` |
| idle standard-cell power at most 15% of full load | 2.0% (0.278 mW idle, 14.0 mW workload), an estimate before the clock tree with placement parasitics, on an earlier placement of the same netlist (62,349 cells) | `make power-check` |
| static IR drop at most 2.5% per rail | not yet run | |
| utilization 52% at RTL freeze | 52.0% from the synthesized area; 53.3% placed with buffers and taps | `make place check-floorplan` |
| eight scan chains within 10% | 1,779 to 1,780 flops per chain | `make check-floorplan` |
| a 16-row product in 16 cycles | `FIGURE product_cycles 16` | bench run `test=workload` |
| about 48,000 placed cells (ceiling 96,000) | 62,466 at `QUEUE_DEPTH` 24, the smallest accepted depth | `make place` |
| bench, coverage, mutants | all twelve runs pass; coverage and mutants pass; three survivors are listed below | `signoff run --only lock,design,bench,coverage,mutants` |

Closed: the specification and interface, the review table, the RTL with all
sixteen macros, the bench and its model, constraints for `func` and `shift`,
synthesis, floorplan, power grid, scan replacement and stitching, global
placement, and the own checks for scan shift, four-state reset, SLVT share,
utilization, chain balance and idle power.

Open:
- Clock tree, routing, fill, GDS, hand-off views, the full sign-off in both
  modes and corners, IR drop, and the 800 MHz ECO rounds. The scripts for
  the clock tree, routing, the final database, GDS and timing views are
  written. The first clock tree stopped in hold repair on scan-input
  misses (runs/clock-tree-first.rst). With the chains ordered by clock-gate
  domain, setup and hold repair after the tree complete (+11.8 ps setup,
  +4.9 ps hold at the slow corner, 72,427 cells, runs/scan-order.rst), but
  no routed database exists yet, and the port registers are still 48 ps
  from their mean arrival against the 30 ps that sign-off allows.
- The placed cell count is 30% above the plan's estimate.
- Mutant survivors with no port-visible effect or out of a short bench's
  reach: a bank clock enable stuck on (power only), bit 16 of the busy
  counter (needs 65,536 busy cycles), and the reset value of the first
  request synchronizer flop (answered within the rules for a read that
  meets a core reset).
- The worst placed path runs from a bank's write tag through the pick into
  the queue's order counts, outside the one-cycle loop that the plan
  budgets.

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
| `.ci/run` | the landing checks (the test command): `signoff run --only lock,design,bench,mutants`, `make place`, `signoff run --early` on the placed database, and the floorplan check with its bad case. About 37 minutes on 4 threads |
| `make synth floorplan place` | flow stages, each saving `build/tsu/STAGE` |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `signoff run signoff/tsu.toml --only lock,design,bench` | the bench against the RTL |

`build/` is where every stage writes. It can be a link to a cache folder.
