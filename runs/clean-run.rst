Clean-checkout run of make signoff
==================================

Release 1.0 needs one ``make signoff`` from a clean checkout that rebuilds
both revisions and signs them off. The run started in the previous session
at 47d2379 did not survive: its cache folder was gone when this session
began, so a new clean clone started again from synthesis. Each clone has its
own build folder in a cache folder, and ``make signoff RELEASE=1`` runs the
sign-off command with its release bars.

Fourteen routing threads
------------------------

With the routed stages running one after another, the first run of this
session (a clone of ddce018) gave the detailed routes fourteen threads on
cores 1 to 14 instead of ten on cores 5 to 14. Synthesis, floorplan and
placement took 21 minutes, the clock tree 32 minutes. The route stage took
77 minutes (global route 412 s, repair at global route 875 s, detailed route
3,101 s), about as long as the 70 minutes of earlier passes on ten threads.
Its router went from 25,145 markers after the first iteration to none after
the twelfth, at about 9.7 busy cores of the 14::

    [INFO DRT-0267] cpu time = 07:17:22, elapsed time = 00:45:00, memory = 14984.66 (MB), peak = 17765.80 (MB)
    route: detailed route took 3101 s

Repair round 1 read the route stage's extraction at -40.5 ps of setup
(TNS -1,803.2 ps) and -111.0 ps of hold (TNS -44,605.6 ps), and its repairs
(361 s) estimated +5.5 and +5.0 ps. It touched 10,812 nets, the incremental
global route ended without congestion, and the wires of all 68,917 signal
nets were destroyed with the guides kept. That redraw did not converge::

    iteration  elapsed    markers after
    0          21 min     64,922
    1          23 min     38,686
    2          19 min     36,752
    3          31 min     34,169 at 70% of the block

The route stage's own router had needed 12, 12, 9 and 4 minutes for the same
iterations and stood at 153 markers after the fourth. The run was stopped at
14:38, 105 minutes into round 1's detailed route. The clean clone of 47d2379
in the previous session, on ten threads and another machine, had finished
all of round 1 in 39 minutes.

As far as it was compared, the redraw's markers did not depend on the
thread count: the same redraw from the same guides
(``post_route_1_grt.odb``) on four threads read the same 15,918 markers at
30% of its first iteration as on fourteen. The databases do differ between
runs: placement of the same netlist on the same four threads, in this
session's second clone, differed from the first clone's in one cell
(``load_buffer.arrival_data[344]_reg``). So the flow repeats closely but
not exactly, and the redraw inside the kept guides finished in 39 minutes on
one clean clone and had not converged after 105 minutes on this one.
Routing is back on ten threads (fdbc644), the count of the signed-off
passes. On this machine fourteen threads did help the route stage: its
detailed route took 3,101 s on fourteen and 3,573 s on ten in the next clone.

A fresh global route of the same repaired netlist, for a whole-block
detailed route after it, was run on five threads. It did not end: after 55
of its 100 extra iterations and two hours it was still removing overflow,
where the route stage's global route of the unrepaired netlist had needed 10
(412 s). The repaired netlist, with the hold buffers and the 10,812 touched
nets of round 1, is far more crowded than the routed one, and a fresh global
route is no quicker way to route it.

Clean clone of fdbc644
----------------------

The second clone ran on ten routing threads from 14:39. Synthesis to
placement took 22 minutes and the clock tree 32. The route stage's
detailed route took 3,573 s with no marker, and it ended with 74,871 cells.
Repair round 1 then read -48.7 ps of setup (TNS -3,015.3 ps) and -111.2 ps of
hold (TNS -30,928.4 ps) and estimated +5.1 and +5.0 ps after its repairs
(347 s), with 8,791 nets touched. The stop ends it in round 1's detailed
route. Its saved stages (to ``route.odb``) stay in the cache folder.

Clock-pin move in the second patch round
----------------------------------------

The clock stage drew every wire again for one moved register clock pin in
the fifth pass. The move now runs in the second patch round, before its
long-net and hold edits, and is routed with them (1e06367), which saves one
full detailed route. The moved code was run on this session's route stage
database under placement parasitics, where it moved 68 of the 980 register
clock pins over 57 ps at TT and reported the rest as having no nearer leaf
net of their gate within 10 ps. That run checks the script, not closure. No
database of the changed flow has been routed or signed off yet.

Side-by-side sign-offs
----------------------

``make signoff`` now runs the revision's sign-off beside the base's when
memory and swap together reach 64 GB, since the two need about 58 GB, and
one after the other otherwise. This machine has 47 GB and no swap as it
comes. With a 48 GB swap file added by hand the two would run side by
side. Neither order has been timed in this session.

Resumed from the route stage
----------------------------

The cache folder survived into the next session, and the fdbc644 clone went
on from its route stage. Repair round 1 repeated its figures exactly, and
its redraw stood at 10,119 markers in its fifth iteration after 80 minutes,
so it was stopped. The hold misses behind its 4,668 hold buffers were
traced to clock nets that detour round the macro columns, and the route
stage now repairs hold on global-route parasitics (runs/routed-clock-hold.rst).
The clone pulled that change (3803168) and rebuilt from the route stage,
with synthesis, floorplan, placement and the clock tree kept, since their
inputs did not change. Routing ran on fourteen threads on cores 1 to 14
(``make signoff RELEASE=1 ROUTE_THREADS=14 ROUTE_CPUS=1-14``).

Clean clone of 5b09b04 on a new machine
---------------------------------------

The cache folder did not survive into this session, since the machine was
replaced, so a clean clone of 5b09b04 started from synthesis, with routing
on fourteen threads on cores 1 to 14 (``make signoff RELEASE=1
ROUTE_THREADS=14 ROUTE_CPUS=1-14``). This machine is about three times as
fast as the last one. Synthesis to placement took 9 minutes, the clock
tree 11, and the route stage 25, with a detailed route of 965 s and no
marker. Each routed round took 26 to 32 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - nets touched
     - detailed route (s)
     - setup after (ps)
     - hold after (ps)
   * - route stage
     - all
     - 965
     - -47.9 (extracted)
     - -37.8 at FF
   * - repair round 1
     - 3,471
     - 1,098
     - -34.5
     - -13.5
   * - repair round 2
     - 9,083
     - 1,430
     - -6.9
     - -1.0
   * - patch round 1
     - 568
     - 1,380
     - +0.2
     - -0.7 at FF
   * - patch round 2
     - 146
     - 1,200
     - +0.1
     - +8.6 at FF

Every redraw ended with no marker. The patch rounds of this clone ran with
the change below (08f83e5), which was pulled into the clone during repair
round 2, before either patch round had started.

Patch rounds on placement parasitics
------------------------------------

In the clean run of 3b6c639 hold at FF came out 34 ps short of the second
patch round's estimate (+10.1 ps estimated, -23.8 ps routed), behind the
round's own slew buffers. A net that an edit splits keeps what is left of
its extracted wires in STA, and its new nets have none. Tried on a small
routed block, the driver of a net split by a buffer read 6.85 fF and a
13.4 ps edge on the remnant of its extraction, and 2.15 fF and 6.9 ps once
that net was estimated from placement, so the buffered driver looked slower
than it is. The patch round now sizes its clock drivers on their
extraction, then sets the parasitics source to placement, so that every net
that a slew or hold buffer splits is estimated from placement while the
other nets keep their extraction (08f83e5).

A first try that also estimated every net of a resized cell from placement,
the clock nets of the upsized clock drivers among them, put 217 ps of skew
on one bank write path and read hold -56.0 ps at SS. It was run only as a
probe, on the route stage database without routing, and was not kept.

On this clone the estimate now tracks the routed result::

    post_route_patch_1: estimate after the edits
    worst slack min at fast 4.0
    post_route_patch_1: after
    worst slack min at fast -0.7
    post_route_patch_2: estimate after the edits
    worst slack min at fast 10.0
    post_route_patch_2: after
    worst slack min at fast 8.6

.. list-table::
   :header-rows: 1

   * - round
     - hold buffers
     - hold at FF, estimate (ps)
     - hold at FF, routed (ps)
   * - patch round 1 at 208d1b5
     - not reported
     - -3.6
     - -31.8
   * - patch round 2 at 3b6c639
     - 151
     - +10.1
     - -23.8
   * - patch round 1 at 08f83e5
     - 73
     - +4.0
     - -0.7
   * - patch round 2 at 08f83e5
     - 21
     - +10.0
     - +8.6

The Vt round then made four slow-net drivers SLVT and swapped no cell for
hold, and the final stage read setup +10.5 ps and hold +8.6 ps with 84,677
cells and 1.1% SLVT. At 1.250 ns the same database reads setup -29.5 ps
(TNS -1,027.1 ps) on 123 endpoints, which the 800 MHz round's 78 Vt swaps
took to +5.1 ps.

Slow registers on a tree net
----------------------------

Both patch rounds of this clone left 47 to 49 register clock pins over
57 ps at TT, all on one level-3 clock net of the operand gate::

    post_route_patch_2: operand_stage.result_data[256]_reg/CLK on clknet_3_2_0__055766_ has no nearer leaf net of _102519_
    upsize_driver: clkbuf_3_2_0__055766_ on clknet_3_2_0__055766_ from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    post_route_patch_2: 47 clock pins over 57 ps at TT

The net carries 52 register clock pins, nearly all of result registers,
within 14 by 13 um at the east edge (x 115 to 129 um, y 35 to 48 um), four
leaf buffers and one dummy load of the tree builder. The placed block's balancing had put the registers there.
Its extraction holds 21.6 fF of wire, and the path from the driver to the
far register pins has up to 1.7 kOhm, to one leaf buffer's input
2.3 kOhm, so their edges read 59 to 97 ps at TT, and the driver four sizes
up did not change them. The clone of 3b6c639 had no such net, since its
placement differed.

The second patch round now splits the slow registers that no nearer leaf
net takes, when at least eight of them share a tree net, into groups of at
most 24 by position, each behind a copy of the driver at the group's
middle on the driver's own input net (75f6f5a).

Release run at 944154d
----------------------

A second clone, of 944154d, took the first clone's databases up to patch
round 1 and ran ``make signoff RELEASE=1 ROUTE_THREADS=14 ROUTE_CPUS=1-14``
from there, so that make rebuilt patch round 2, the Vt round, the final
stage, GDS, views, the 800 MHz revision and both sign-offs. Between
5b09b04 and 944154d only the patch script (08f83e5, pulled into the first
clone before its patch rounds), the tree-net split (75f6f5a, read in patch
round 2 only), the pending list and the records changed, so the stages
through patch round 1 were built from the same file contents as 944154d.

Patch round 2 split the 47 slow registers into two groups behind copies
of the driver, moved two other clock pins, buffered 51 nets and added 235
hold buffers, and its redraw ended clean in 1,090 s::

    post_route_patch_2: 24 slow registers of clknet_3_2_0__055766_ moved to post_route_patch_2_split_1 at (121.8, 40.5)
    post_route_patch_2: 23 slow registers of clknet_3_2_0__055766_ moved to post_route_patch_2_split_2 at (121.6, 41.0)
    post_route_patch_2: estimate after the edits
    worst slack min at fast 10.0
    post_route_patch_2: after
    worst slack max -2.4
    worst slack min at fast 5.3
    post_route_patch_2: 0 clock pins over 57 ps at TT

The free row gaps near the group middles lay in the middle of the box, so
both copies stand within 1 um of each other, and each now drives about
half the registers. The Vt round swapped seven cells, four of them slow-net
drivers made SLVT, and the final stage read setup +9.8 ps and hold
+5.3 ps with 84,893 cells. At 1.250 ns the base reads setup -30.2 ps (TNS
-1,062.9 ps) on 118 endpoints, and the 800 MHz round's 90 Vt swaps took it
to +5.2 ps. Both sign-offs ran side by side with the release bars::

    PASS  slack        36 of 36 items passed, 327 s
    PASS  clocks       13 of 13 items passed, 1780 s
    SIGNOFF PASS tsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    own checks failed: none
    SIGNOFF PASS tsu_800: 30 passed; not applicable: lock, antenna, rebuilt, levels
    own checks failed: none

Lock is not applicable in the clone, which has no locked limits beside
it. Its ``signoff/tsu.limits.toml`` is the locked file.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first clone, 08f83e5
     - release run, 944154d
   * - setup at SS, func
     - +10.5 ps
     - +9.8 ps
   * - hold at FF, func and shift
     - +8.6 and +3.8 ps
     - +8.8 and +5.2 ps
   * - clock-pin slew at TT
     - 96.4 ps, 46 pins over 60 ps
     - 55.3 ps
   * - port-register skew at SS
     - 32.0 ps
     - 28.4 ps
   * - cells
     - 84,677
     - 84,893
   * - verdict
     - FAIL (clocks, stale pending rows)
     - PASS
   * - 800 MHz revision
     - FAIL (clocks)
     - PASS, setup +5.2 ps at 1.250 ns

The run took 9 minutes to placement, 11 for the clock tree, 25 for the
route stage, 26 to 32 for each routed round, and about 30 for each
sign-off, about 4 hours from synthesis to both sign-offs on this machine.

The same databases were then signed off again with ``SIGNOFF_RECORD=1``
(``scripts/signoff.sh`` of each revision, side by side), which wrote the
figures then kept in ``runs/signoff.csv`` (since replaced by those of the
clean-checkout run below) and passed every other check::

    SIGNOFF PASS tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS tsu_800: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Clean checkout of 944154d on a slower machine
---------------------------------------------

The cache folder was gone again at the start of the next session, since
the machine had been replaced. To close the release's caveat, a clean clone
of 944154d ran ``make signoff RELEASE=1 ROUTE_THREADS=14 ROUTE_CPUS=1-14``
from synthesis, with the same thread counts as the release run. This
machine (15 cores at 2.0 GHz, 47 GB, with a 48 GB swap file) took 1.8 to
2.5 times as long a stage as the last one: 22 minutes to placement (with
the landing checks beside it), 28 for the clock tree, 55 for the route
stage (detailed route 2,030 s against 965 s), and 40 to 52 for each routed
round. The whole flow with both sign-offs would take about seven hours
here (measured in the next section), more than the session left, so the run was stopped during the
sign-offs, as described at the end of this section.

The figures differ from the first clone's already at the route stage, the
first stage that both records give, though both ran the same file contents
with the same thread counts. Runs repeat
exactly on one machine at a fixed thread count, but not from one machine to
the next, so the release run's databases could not be reproduced here bit
for bit. The flow converged the same way:

.. list-table::
   :header-rows: 1

   * - stage
     - nets touched
     - detailed route (s)
     - setup after (ps)
     - hold at FF after (ps)
   * - route stage
     - all
     - 2,030 (965)
     - -49.0 (-47.9)
     - -35.7 (-37.8)
   * - repair round 1
     - 3,925 (3,471)
     - 2,012 (1,098)
     - -32.0 (-34.5)
     - -7.6 (-13.5)
   * - repair round 2
     - 8,573 (9,083)
     - 2,377 (1,430)
     - -10.8 (-6.9)
     - -6.1 (-1.0)
   * - patch round 1
     - 587 (568)
     - 2,412 (1,380)
     - +3.6 (+0.2)
     - +3.9 (-0.7), estimate +4.3 (+4.0)
   * - patch round 2
     - 436 (146)
     - 2,387 (1,200)
     - -1.1 (+0.1)
     - +3.1 (+8.6), estimate +10.1 (+10.0)

Figures in parentheses are the first clone's (runs above). Every redraw
ended with no marker. Patch round 1 again left the result registers of
``clknet_3_2_0__055766_`` slow (52 pins over 57 ps at TT), and patch round 2
split them, this time into three groups of 17, and added 248 hold buffers
(235 in the release run)::

    post_route_patch_2: 17 slow registers of clknet_3_2_0__055766_ moved to post_route_patch_2_split_1 at (119.4, 42.4)
    post_route_patch_2: 17 slow registers of clknet_3_2_0__055766_ moved to post_route_patch_2_split_2 at (122.4, 40.0)
    post_route_patch_2: 17 slow registers of clknet_3_2_0__055766_ moved to post_route_patch_2_split_3 at (121.6, 42.1)
    post_route_patch_2: 46 nets over the limits, 0 clock drivers sized up, 46 nets buffered
    post_route_patch_2: 248 hold buffers

The routed hold at FF came out 7.0 ps below the estimate, against 1.4 ps in
the first clone, and no clock pin was left over 57 ps at TT. The Vt round
then swapped eight cells, six of them slow-net drivers made SLVT, and the
final stage read setup +5.6 ps and hold +3.1 ps with 85,092 cells and 1.1%
SLVT (release run: +9.8 and +5.3 ps, 84,893 cells)::

    post_route_vt: 6 drivers of slow nets swapped to SLVT
    post_route_vt: 0 cells swapped to RVT for hold
    final: 85092 cells, SLVT 1.1%
    worst slack max 5.6
    worst slack min 3.1

Hold buffers of the tree-net split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on this run's patch round 2 database, with its extraction at FF,
took the worst min path through each of the 248 buffers and named the clock
nets at its ends. 178 of them sit on paths launched by the split result
registers, 162 of those into bank 0's write data registers::

    probe: 248 buffers
    probe:    89 launch post_route_patch_2_split_1_net
    probe:    54 launch post_route_patch_2_split_3_net
    probe:    35 launch post_route_patch_2_split_2_net
    probe: patch2_hold_4827406 slack 70.1 from operand_stage.result_data[267]_reg/QN (post_route_patch_2_split_1_net) to banks[0].tile_bank.write_data[267]_reg/D (clknet_leaf_59__055807_)

Once routed, those 178 paths hold 45.6 to 112.3 ps at FF (median 70.5 ps)
against the round's 10 ps aim, and the other 70 buffers' paths 16.9 to
103.2 ps, so the hold step saw the split registers launch far earlier than
they do once their clock nets are routed. The split is made before the
round turns to placement parasitics, so its new clock nets were most likely
timed with no wire at the hold step. That was not checked on the round's
own session. The fix to try is to estimate the split nets from placement
before the hold step, and to count the buffers again. It needs a patch
round of its own (about an hour here) and was not run.

In the next session the round's own session was repeated up to its hold
step from the same patch round 1 database, with lines added that print
the mean early clock arrival at FF of the registers on each split net. The
shift step that feeds it wrote the same hold list and the same extraction
as the run's. The split registers stay at 210.6 ps through the switch to
placement parasitics and the long-net buffers, and the worst hold at FF
reads -50.4 ps when the hold step begins::

    probe before_src: post_route_patch_2_split_1_net early mean 210.6 over 17
    probe after_src: post_route_patch_2_split_1_net early mean 210.6 over 17
    probe after_buffering: post_route_patch_2_split_1_net early mean 210.6 over 17
    probe: worst slack min at fast -50.4

The same registers read 261.7 to 263.0 ps on the routed patch round 2
database with its own extraction, and 247.1 to 275.4 ps (mean 266.3 ps)
on their tree net before the split. So the hold step saw them launch 51 ps
early, and nothing in the round estimates a net that ``clock_pins.tcl``
makes. Two ways of estimating the split nets failed:

- ``est::estimate_parasitic_net`` ends the session with signal 11 in
  ``est::EstimateParasitics::computeAverageCutResistance`` on every net
  tried that drives register clock pins (a split net, the tree net, a leaf
  net), and passes on nets between buffers (``clknet_0_clk`` and the split
  copies' input net).
- ``estimate_parasitics -placement`` followed by the extracted SPEF again
  leaves the split nets with no parasitics, since reading the SPEF drops
  the estimates. On placement parasitics alone, the split registers read
  222.2 ps and bank 0's write data registers 259.2 ps, against 262 and
  287 ps routed, so the whole tree is too fast there.

Holding the new connections back until the hold step has run keeps each
register on its extracted clock, which lies within 15 ps of its routed one
after the split. A repeat up to the hold step with ``clock_pins.tcl``
sourced after the hold step put 25 hold buffers instead of 248::

    probe: hold step before the clock-pin edits, 25 hold buffers

A routed trial of that order follows in its own section below.

Stopped
~~~~~~~

The base's sign-off started beside the views at 01:48 and was stopped
after 18 minutes, when the time left for the session ran out. By then 22
items had passed and the clocks item and those after it were still
running::

    PASS  slack        36 of 36 items passed, 474 s
    PASS  corners      11 of 11 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 476 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  ir           2 of 2 items passed, 974 s

The own checks that had ended (scan shift and its bad case, four-state
reset of the RTL and of the netlist, and its bad case) had passed, and the
assertion run was still going. The
800 MHz round had swapped 135 cells to lower Vt and resized one (0.16% of
the base, none moved), from setup -34.4 ps (TNS -1,718.6 ps) at 1.250 ns
on this base to +5.0 ps with hold +3.1 ps, and its views were being
written. Its sign-off had not started. So this run shows that the flow
reaches the final stage from synthesis with the same outcome on another
machine, but it is not a signed-off run.

Sign-off of the clean checkout
------------------------------

The machine and its cache folder survived into the next session, so the
stopped run was started again in the same clone with the same command.
Make found every stage from synthesis to the 800 MHz views up to date and
ran only what was left, both sign-offs from the start and the hand-off::

    make[1]: Nothing to be done for 'gds'.
    make[1]: Nothing to be done for 'views'.
    make[1]: Nothing to be done for 'eco-views'.

So every database that this run signed off was built by make in this one
checkout from synthesis, and the sign-offs ran once in full. This time the
locked limits lay beside the clone, so the lock item ran too. Both
sign-offs ran side by side with the release bars, in 72 and 74 minutes
(the clocks item alone took 4,310 s), and every own check passed::

    PASS  slack        36 of 36 items passed, 999 s
    PASS  clocks       13 of 13 items passed, 4310 s
    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks failed: none
    SIGNOFF PASS tsu_800: 31 passed; not applicable: antenna, rebuilt, levels
    own checks failed: none
    handoff: tsu_800 in build/handoff/tsu_800, 32 files

The whole run took about seven hours of this machine, five and three
quarters from synthesis to the 800 MHz revision's views and one and a
quarter for the sign-offs. Its figures
stand beside those of the release run, which resumed from another clone's
databases on a faster machine:

.. list-table::
   :header-rows: 1

   * - figure (sign-off and own checks)
     - release run, 944154d
     - clean checkout, 944154d
   * - setup at SS, func
     - +9.8 ps
     - +5.6 ps
   * - hold at SS, TT and FF, func
     - +15.2, +17.4, +8.8 ps
     - +15.1, +17.4, +6.9 ps
   * - hold at SS, TT and FF, shift
     - +15.2, +11.4, +5.2 ps
     - +15.1, +5.0, +0.5 ps
   * - port-register skew at SS
     - 28.4 ps
     - 61.3 ps
   * - clock-pin slew at TT
     - 55.3 ps
     - 52.9 ps
   * - SLVT, base and 800 MHz
     - 1.12% and 1.22%
     - 1.07% and 1.23%
   * - idle share of full load, base
     - 7.6%
     - 7.5% (2.031 of 26.974 mW)
   * - static IR drop, base and 800 MHz
     - 1.98% and 2.02%
     - 1.98% and 2.02%
   * - cells
     - 84,893
     - 85,092
   * - 800 MHz round
     - 90 Vt swaps, +5.2 ps
     - 135 cells changed, none moved, +5.0 ps

The same databases were then signed off again with ``SIGNOFF_RECORD=1``,
side by side, which wrote this run's figures into ``runs/signoff.csv`` and
passed every other check::

    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS tsu_800: 30 passed; not applicable: antenna, rebuilt, levels, record

Two margins are thin in this run. The port registers' farthest clock
arrival lies 61.3 ps from their mean at SS (``operand_stage.array_c_data[143]_reg``
at 523.6 ps against a mean of 462.2 ps), within the 64.5 ps of the base
but only 1.2 ps inside the 62.5 ps of the 800 MHz revision, which keeps
the base's tree. The release run's tree gave 28.4 ps, so the placed
block's balancing, which differs from machine to machine, decides this
figure. Hold in shift mode at FF is met by 0.5 ps, from
``pmc_port.held_count[24]_reg`` to ``pmc_port.pmc_busy_count[24]_reg``,
where the one tester clock reaches the ``pmc_clk`` port register through
its delay chain (arrival 290.7 ps against 290.2 ps required).

Patch round 2 with its clock-pin connections after the hold step
----------------------------------------------------------------

A copy of the clean checkout's patch round 1 database went through patch
round 2, the Vt round and the final stage again, in a folder of its own,
with one change to the round: ``clock_pins.tcl`` chose the moves, the
split groups and the copies' places as before, but kept the new
connections in a list that the round made only after its hold step, so
that the hold step timed every register on its extracted clock. The shift
step gave the same hold list and extraction as the clean checkout's, and
the round ran with the same 14 threads. The main branch was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - patch round 2 as released
     - connections after the hold step
   * - hold buffers
     - 248
     - 28
   * - nets touched
     - 436
     - 146
   * - after the redraw, setup and hold at FF
     - -1.1 and +3.1 ps
     - -6.8 and -8.5 ps
   * - Vt round, cells swapped
     - 8
     - 32 (26 for setup, 2 to RVT for hold)
   * - final stage, setup and hold
     - +5.6 and +3.1 ps
     - +6.2 and -0.8 ps
   * - cells
     - 85,092
     - 84,872

The worst hold path after the redraw ran from a split register to the
next register of its scan chain, which stayed on the tree net, so the two
clocks no longer share the tree net's driver and the reconvergence credit
fell to 26.2 ps::

       0.0  266.0 ^ operand_stage.result_data[260]_reg/CLK (SDFHx1_ASAP7_75t_L)
       0.5  314.1 v operand_stage.result_data[264]_reg/SI (SDFHx1_ASAP7_75t_L)
     -26.2  319.4   clock reconvergence pessimism
              -8.5   slack (VIOLATED)

The Vt round mended those, and the final stage's one miss is an input of
the result port into a port register that arrives 78.5 ps after the
input's reference at FF, with five hold buffers on the path already::

       3.0  250.3 v array_result_data[336] (in)
     325.9  325.9   clock network delay (propagated)
              -0.8   slack (VIOLATED)

So timing the hold step before the clock-pin edits removes nine tenths of
the buffers but is blind to the clock paths that the split takes apart,
and the release's order stays. Both views are needed: the edits timed with
a wire on each split net. That waits on an estimate of those nets that
does not stop the session (``est::estimate_parasitic_net`` does), for
instance a SPEF of the split nets from placement read beside the
extraction.

Still open
----------

- Port skew in the clean-checkout run is 61.3 ps at SS, 1.2 ps inside the
  800 MHz revision's limit. The repair rounds left 43 late port registers
  with no leaf net in reach, and nothing after them aims at the spread.
- The hold buffers of patch round 2 follow the tree-net split, most of them
  behind the split result registers, whose nets have no wire at the hold
  step. Connecting them after the hold step left 28 buffers but a 0.8 ps
  hold miss at the final stage. Estimating the split nets during the round
  has not worked yet.
- The placed block's balancing still puts port registers on tree nets,
  which the patch round now splits after the fact.
