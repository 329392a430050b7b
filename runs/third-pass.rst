Third pass: repair rounds on the routed block
=============================================

This pass kept the second pass's placement (the RTL is frozen at fc1a98c)
and built the clock tree, the route stage and two repair rounds on the
routed database again, with the port registers aimed at sign-off's mean
over every register of ``clk``. The tree ran on six threads, routing and the
repair rounds on ten, as the Makefile runs them. The route stage is commit
66a9dff's with the port delay buffers of fcc30a6, and round 1 of the repair
stage ran before the guard against overshooting late registers (fcc30a6)
was added, so a clean rebuild of round 1 can differ from the figures below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - cells
     - notes
   * - after the tree and its repairs (placement parasitics)
     - +12.6 / 0
     - +5.0 / 0
     - 73,715
     - 7,513 hold buffers (8,628 in the second pass)
   * - global route, before repair (global-route parasitics)
     - -122.5 / -16,867
     - -91.4 / -44,210
     - 73,715
     - no overflow, 115 clock nets over twice their pins' half perimeter
   * - global route, after repairs
     - +0.7 / 0
     - -99.4 / -17,124
     - 74,637
     - the hold repair used placement parasitics
   * - detailed route, extracted
     - -51.6 / -1,188
     - -116.3 / -32,309
     - 74,637
     - 0 violations after 2,441 s
   * - repair round 1, estimate
     - +5.4 / 0
     - +5.0 / 0
     -
     - 104 buffers and 41 resized for slew, 5,356 hold buffers, 14,144 nets touched
   * - repair round 1, routed and extracted
     - -31.6 / -1,234
     - -35.7 / -436
     - 80,129
     - 0 violations after 2,289 s; sign-off gave the same figures
   * - repair round 2, estimate (15 ps margin)
     - +15.2 / 0
     - +15.0 / 0
     -
     - 9 buffers and 8 resized for slew, 4,717 hold buffers, 17,440 nets touched
   * - repair round 2, routed and extracted
     - -5.4 / -25
     - -9.2 / -9
     - 84,889
     - 0 violations after 2,797 s; port registers 467.6 to 530.4 ps (late, SS)
   * - Vt round on round 2's extraction
     - +5.7 / 0
     - -2.6 / -3
     - 84,889
     - 8 cells to faster Vt for setup, one launching flop to RVT for hold
   * - final stage, extracted again
     - +5.7 / 0
     - -2.6 / -3
     - 84,889
     - fill, GDS and views; sign-off below

Repair on the routed database
-----------------------------

The stage reads the routed database, extracts it, starts an incremental
global route, balances the port registers, repairs slew, capacitance, setup
and hold, legalizes only the new and resized cells, and ends the incremental
global route, which routes the changed nets among the others' guides.

Keeping the wires of the untouched nets did not work. On the second pass's
routed database, with the wires of the 12,194 changed nets destroyed, the
first pass of the detailed router ran through 2.3 million markers by 80%
and was stopped (the same attempt in the second pass crashed)::

    Completing 60% with 1715652 violations.
    Completing 80% with 2323177 violations.

A fresh route of the whole block finds about 5,000 markers at the same
point. The stage therefore destroys every signal wire after the incremental
global route and routes the block again inside the kept guides. On the same
database that took 3,854 s on eight contended threads and ended with no
marker, at -32.1 ps of setup and -18.1 ps of hold against the repairs' own
estimate of +6.3 and +5.0 ps. On this pass's database round 1 came out 37 ps
short of its estimate in setup and 41 ps in hold. The repairs see the nets
that they add without wires, since the resizer refuses an estimate under
extracted parasitics (``EST-0104 inconsistent parasitics state``), so the
second round repairs on round 1's extraction with a 15 ps margin.

Estimates against extraction
----------------------------

``scripts/correlation.tcl`` times the second pass's routed database under
three sources on the same netlist and placement, over the 100 worst
endpoints by extracted slack::

    correlation: slack gap placement - extracted over 100 endpoints: mean 90.9, largest 283.7, smallest 38.4 ps
    correlation: placement - extracted on the extracted worst paths, mean: slack 183.2 = clock 59.3 + data 123.9
    correlation: slack gap global_route - extracted over 100 endpoints: mean 11.1, largest 144.2, smallest -77.4 ps
    correlation: global_route - extracted on the extracted worst paths, mean: slack 51.2 = clock 6.6 + data 44.6

.. list-table::
   :header-rows: 1

   * - source
     - worst setup (ps)
     - mean gap to extraction (ps)
   * - placement estimate
     - +13.8
     - 90.9 optimistic
   * - fresh global route of the routed netlist
     - -98.7
     - 11.1 optimistic
   * - the flow's stored guides after the global-route repairs
     - +1.4
     - not measured (over 1,000 ``EST-0026`` missing routes to new pins)
   * - extraction
     - -51.4
     -

The placement estimate misses the clock: routed clock nets between the
banks detour round the macro columns, and the launch clocks of the worst
paths read 60 ps later extracted. The route stage's setup figure at global
route (+1.0 ps in the second pass, +0.7 ps here) came from the incremental
guides, which leave new pins unrouted. The worst nets by stage delay are
two-pin nets of the repairs whose stored guides, and so their wires, run
three to six times their pins' spread on M2 to M5, where a fresh global
route takes them straight across on M6::

    correlation:  _020020_  data  81.1  216.8  -135.6  1  126.6  M2:12.6,M3:31.8,M4:34.2,M5:48.0 / M1:0.0,M2:0.0,M3:0.0,M4:1.1,M5:0.6,M6:33.1

A fresh global route of the repaired netlist before detailed routing is the
next change to the route stage. It was started in this pass and stopped
before its detailed route to free the cores for the second repair round.

Clocks and hold
---------------

Port registers. A ``BUFx2`` delay buffer at the leaf driver with eight
registers spread over 20 um gave 174 ps of clock slew at SS and caused the
second pass's worst hold miss (-92.8 ps). The delay buffers are now
``BUFx4`` cells at the middle of at most six registers. After the tree the
port registers lay at 433.8 to 482.8 ps against 467.8 ps over every
register. On the routed database one move of a late register up to its
leaf buffer's input took it from 589 to 370 ps, so a late register now
stays where it is when that input is itself early.

Clock layers. Routing the clock on M5 to M7 only, at global route from the
same tree, left 112 detoured clock nets against 115 and moved setup from
-122.5 to -172.3 ps, so the clock stays on M4 to M7::

    xG: clock layers M5-M7, 112 clock nets over twice their half perimeter, clock guide length 64477 um
    xG: clock layers M4-M7, 115 clock nets over twice their half perimeter, clock guide length 64273 um

Hold buffers (``scripts/hold_report.tcl``, fast corner). The count hardly
moved, but its make-up did. The port registers take fewer, and the paths
between the bank branches and the intake and operand branches take more:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - second pass
     - this pass, round 1
   * - port registers
     - 9,817
     - 6,034
   * - other registers
     - 2,214
     - 5,999
   * - scan inputs
     - 1,518
     - 1,456
   * - all hold buffers
     - 13,549
     - 13,489

.. list-table::
   :header-rows: 1

   * - launch branch to capture branch
     - second pass
     - this pass, round 1
   * - input ports to intake
     - 6,536
     - 4,860
   * - intake to bank 0 and bank 1
     - 1,865
     - 3,737
   * - bank 0 and bank 1 to operand
     - 2,257
     - 2,877
   * - operand to operand
     - 1,531
     - 442

Insertion by level (``scripts/clock_levels.tcl``, SS, late, round 1). Every
branch has five to eight ``clkbuf`` stages, and the balancing delay buffers
at the root add 60 to 158 ps to the shallower branches to match the intake
and scheduler trunks below their gates (205 and 239 ps). The bank branches
arrive about 65 ps after the intake branch, which is where the hold buffers
between them come from::

    bank_gates[0].gate.gate      1116   1112    533.4   157.5 ( 6.0)    60.1 ( 1.0)   102.1 ( 2.1)    44.8 ( 1.0)   168.8 ( 4.0)
    intake_gate.gate             4176   3439    469.6    60.2 ( 2.0)    62.5 ( 1.0)   205.3 ( 5.1)    18.1 ( 0.8)   123.4 ( 3.0)
    operand_gate.gate            2370   2357    515.0    83.7 ( 3.0)    86.6 ( 1.0)   195.3 ( 4.6)    20.6 ( 1.0)   128.8 ( 3.1)
    scheduler_gate.gate          2277   1154    486.2   157.8 ( 6.0)    46.7 ( 1.0)   239.3 ( 6.8)    10.9 ( 0.5)    31.4 ( 1.0)

The columns are registers, registers behind a leaf gate, mean arrival, and
the root buffers, root gate, trunk, leaf gate and leaf tree in ps with their
stages. Cutting the trunks of the intake and scheduler branches would take
the balancing delays out of every other branch. That needs the tree built
again and was not tried in this pass.

Idle power check
----------------

The check extracted the routed database but never handed the result to the
timer, so its nets carried pin loads only and its full-load figure was
19.8 mW of standard cells where sign-off gives 26.3 mW on the same database
(sign-off's 112.2 mW also holds 85.9 mW of macros: 66.7 mW by their Liberty
and 16 times the 1.2 mW that the limits add). Written out and read back as
SPEF, the check gives 26.8 mW against 26.3 mW on the second pass's database,
and 2.059 mW idle (7.7%). The remaining 0.5 mW comes from the workloads,
since the check's bench runs its own 600-cycle window. The clock-pin
activity of about 0.24 of the VCD's rate could not be reproduced: the
check reads 1.55 GHz of toggles on ``clk`` and on the flops' clock pins,
the VCD's own rate. On round 1's final database the check gives 2.024 mW
idle against 26.513 mW (7.6%), and the load buffer's 2,459 cells take
0.033 mW of the idle figure.

Vt round
--------

Round 2 left setup at -5.4 ps on three paths from a bank's write address to
the issue queue's wake-up registers, and hold at -9.2 ps at FF on one path
from a bank's read data register to an operand register, whose data cells
were already RVT. ASAP7's three flavours share footprint and pins, so the
last round swaps Vt alone and keeps every wire. The resizer's swaps crash
the global router when it has no routes of its own (``addDirtyNet``), and
with the router started on the stored guides they removed the wires of 38
nets, which the final stage caught (``final: FAULT 38 signal nets have no
wires``). The round therefore chooses the swaps in its session and applies
them by odb to a fresh copy of the routed database. Eight cells took a
faster Vt for setup and the launching flop took RVT for hold, which left
-2.6 ps, and the final stage's extraction gave the same figures as the
round's estimate to the tenth of a picosecond.

800 MHz revision
----------------

The first ECO round swaps Vt alone on the base's final database, with the
flops, clock gates, clock tree and macros held. At 1.250 ns the base read
-34.3 ps, with a TNS of -2,816 ps over 176 endpoints. The round swapped 168 cells, 0.20% of the base's
84,889 cells, moved none, and left SLVT at 1.2%, for an estimate of +6.0 ps
in setup; hold is the base's (-2.6 ps). One cell that the resizer also sized
kept its size and took only the new Vt. Its final stage and sign-off
follow in the table of runs.

What was not run
----------------

The fresh global route before detailed routing, a rebuilt tree with
shallower trunks, and the 800 MHz rounds on this pass's base (see the
table of runs for what ran later).
