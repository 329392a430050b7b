Chartreuse-TSU implementation plan
==================================

The TSU schedules tile micro-ops and holds the tile register file of one
core's matrix extension. It sits between rename and the dot-product array,
renames eight architectural tiles onto sixteen physical tiles, tracks which
rows have been written, and issues one row operation per cycle to the tile
storage. Read rows go east to the array as operands or north to the L1 as
store rows. Written rows come from the L1 as load rows or from the array as
results. There is one instance in each core of a 64-core server processor.

The block is built in ASAP7 and closed at 775 MHz (1.290 ns), the frozen base
revision. The 800 MHz revision (1.250 ns) is made from the routed base by
timing ECO rounds only. Everything seen at the ports is specified in the
interface document. This plan covers how the block is built: units,
pipeline, memories, clocks, floorplan, and the main sizes and margins.

Design freeze and size
----------------------

The RTL is frozen as it stands at commit 9d97a39, with ``QUEUE_DEPTH`` at 24.
From then on, a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test. The commit message names that reason, and so
does the run record of the first run that follows it. The outline is frozen
with the RTL (die 131.868 by 211.680 um, 27,914 um2), as are the macro places
and the pins.

The specification estimates about 48,000 placed cells. That figure cannot be
met inside the accepted range of queue depths (24 to 48), because the flops
alone are about 14,500, and scan, port buffers and placement repair come on
top. Synthesis at depth 32 gave 66,600 cells, and depth 24, the smallest
accepted, gave 62,209 placed cells in the second pass. Deeper queues only add
to that, since the age matrix grows with the square of the depth. The
planned size is therefore about 62,000 placed cells at depth 24, before the
clock tree and hold repair, which added about 18,600 cells in the second
pass (80,833 routed). The cell ceiling stays at 96,000.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``tsu_intake``
     - ``uop_`` port registers, two-slot skid buffer, decode, configuration
       beats and checks, drain control, in-flight count
   * - ``tsu_rename``
     - map table (8 x 4 bits), free list of 16, reference counts,
       home-bank allocation, shape table
   * - ``tsu_scoreboard``
     - 256 ready bits and 256 written bits, set from both bank write ports
   * - ``tsu_issue_queue``
     - ``QUEUE_DEPTH`` entries, age matrix, wakeup compare, oldest-ready
       pick, grant mux, issue register
   * - ``tsu_bank`` (two)
     - eight ``tsu_regfile`` slices, read mask, read data register, write
       port arbiter, write data and mask registers, wakeup tag
   * - ``tsu_operand_stage``
     - east operand registers, bank select, holding register for a
       same-bank A/C pair, in-flight tag table
   * - ``tsu_load_buffer``
     - north input register, four-row buffer, credit return, destination
       FIFO
   * - ``tsu_store_buffer``
     - six store rows, reserved at pick, ``l1_store_ready`` backpressure
   * - ``tsu_completion``
     - pending bit for each of the 256 ROB ids, two completions per cycle
   * - ``tsu_busy_counter``, ``tsu_pmc_port``
     - busy-cycle counter and its handshake into ``pmc_clk``
   * - wrappers
     - ``tsu_regfile`` (macro), ``tsu_clock_gate`` (ICG with test enable),
       ``tsu_sync`` (two-flop synchronizer)

Rename and allocation
---------------------

The first row of every tile-writing instruction (row load, A/C row) and
every tile zero takes a new physical tile, so there are no write-after-read or
write-after-write hazards between physical rows. Each architectural tile has
a home bank. Tiles 0 to 3 live in bank 0 (physical tiles 0 to 7) and tiles 4
to 7 in bank 1 (physical tiles 8 to 15). A tile is only ever allocated in its
home bank. When the home bank has no free tile, rename stalls. This cannot
deadlock, because four architectural tiles share eight physical ones, and
every tile that is not mapped is freed as soon as the rows that still read it
have been read.

Rename holds two slots. Slot 0 leaves as soon as its own needs are met: a
free tile of its home bank, issue queue entries and a load destination. Slot
1 leaves only with slot 0 or after it, when the needs of both are met, and
otherwise waits alone in its lane while intake takes nothing new. So a
shortage of the younger slot never holds the older one, and the slots still
leave in program order.

A physical tile is free when it is not mapped and its reference count is
zero. Rename adds one reference for every source row that a micro-op will
read, and the bank drops it when the macro has read that row. The tile that
an allocating A/C instruction replaces keeps one extra reference from the
rename of the first row to the rename of the last, because later rows of the
same instruction still read the old C.

We keep C in tiles 0 to 3 and A and B in tiles 4 to 7 in the sustained
workload, so every A/C pair reads one row from each bank in one cycle. A tile
never takes a physical tile of the other bank, and rename stalls instead,
because spilling lets five products in flight fill bank 0 with a 48-entry
queue and move a C tile next to A, which halves the product rate.

Scoreboard and issue
--------------------

Each physical row has a ready bit and a written bit. Allocation clears both
for rows inside the tile's configured rows and sets ready for rows outside.
A tile zero sets every ready bit and clears every written bit. A write port
sets both bits of its row. A read of a row that is not written returns zero,
which is how tile zero and configuration clear a tile without writing the
macros.

Row stores, B rows and A/C rows wait in the issue queue. Row loads do not:
their destinations go to the load buffer's FIFO in order. Each cycle the
queue picks the oldest entry whose source rows are ready, whose bank read
ports are free, which is not a store behind an older waiting store, which
does not cross the B/AC phase order, and for which a store-buffer entry or an
A/C tag is free.

Pipeline
--------

The wakeup-to-select loop is one cycle. The registered write-port tags are
compared with each entry's source rows, the ready term is formed, the age
matrix picks the oldest ready entry, and the grant mux loads the issue
register. All other pick conditions are computed a cycle ahead and
registered. The same tags are also compared with the micro-ops being written
into the queue in that cycle, since their scoreboard lookup does not yet see
the write.

.. list-table:: Row operation, selection in cycle 0
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - wakeup, pick, grant mux; issue register loads at the end
   * - 1
     - issue register drives the macro read address; the macro captures it
       at the end
   * - 2
     - read data leaves the macro; the bank read register loads at the end
   * - 3
     - mask and bank select; the east operand register loads at the end
   * - 4
     - operands on the ``array_`` port

A same-bank A/C pair reads A in cycle 1 and C in cycle 2 and leaves in
cycle 5, which is the latest the array allows. In the cycle after such a pair
is selected, only a store from the other bank can be picked, because any
other row would meet the pair at the operand register. Two RTL assertions
check that no row takes more than five cycles from selection to the port,
and that the operand register takes at most one row per cycle.

A write port's tag wakes its dependants in the cycle in which the macro
captures the write, so a dependant's read address reaches the macro one
cycle after the write, never in the same cycle. Results take their bank's
write port ahead of load rows, which wait in the load buffer.

Memories
--------

Each bank is eight ``fakeregfile_128x64`` macros, two-clock 1R1W with a bit
mask, both clocks on ``clk``. Slice k of a bank holds bytes 8k to 8k+7 of
every row, and its address is the physical tile's low three bits followed by
the row. The macro is 8.36 by 33.6 um with every signal pin on M4 along its
west edge in R0. Its Liberty view is typical only, so it is timed with a 10%
derate: 240 ps from clock to read data and 55 ps of setup. The platform's
simulation model of the macro has other ports, so the project keeps its own
model in the testbench folder.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup / hold)
     - notes
   * - ``clk``
     - 1.290 ns, 1.250 ns after the ECO
     - 38.7 ps / 8 ps
     - setup uncertainty is 3% of the base period, kept for both revisions
   * - ``pmc_clk``
     - 5.0 ns
     - 150 ps / 8 ps
     - asynchronous to ``clk``
   * - both, scan shift
     - 10 ns
     - 300 ps / 8 ps
     - one tester clock on both clock ports

Timing is signed off at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, with 5% OCV on cells and nets. Port budgets count from the clock
arrival at one reference register, the register whose arrival lies nearest
the mean over every register of the clock with the macros left out
(``at_mean_arrival``), and stay in picoseconds at 800 MHz.

Every input and output of the ``uop_``, ``rob_``, ``l1_``, ``array_`` and
``pmc_`` groups is registered at the port. ``l1_store_ready`` is the
exception. It drives the advance of the store output register directly,
because a registered ready would send a row twice or lose one. Its 625 ps
budget leaves about 600 ps for that fan-out at 775 MHz.

The crossing into ``pmc_clk`` is a four-phase request and acknowledge, each
through a two-flop synchronizer. The held count is stable from before the
acknowledge is raised until after the request has dropped, so the count
crosses as qualified data. The held count is not reset, and ``rst_n`` is
held for at least four ``pmc_clk`` cycles, so a core reset during a read
cannot change the count while the ``pmc_clk`` side loads it.

Clock gating
------------

Clock gating is in two levels. Root gates, one per region (intake and
arrival ports, scheduler, bank 0, bank 1, operand stage, load buffer, store
buffer), sit next to the clock entry. Each is driven directly by an enable
flop beside it, on an early branch of the tree. The enables are computed a
cycle ahead from the intake and from counts of results in flight, load rows
expected or buffered, and stores pending, so that a late result or load row
always finds its region clocked. The intake region's gate is enabled
throughout functional operation, which keeps the intake port registers at
the same tree depth as the others. Leaf gates, inferred in synthesis, serve
each register group with a common enable.

The load buffer has no root gate of its own. It is clocked from the intake
and arrival-port gate, whose leaf gates under it still close when no load
row is expected or buffered. On the third pass's first repair round, its
2,459 cells drew 0.885 mW of the 25.6 mW of standard-cell power on
sign-off's workload (3.5%, sign-off's ``power/instances.tsv``) and 0.033 mW
of the 2.024 mW idle (1.6%, ``make power-check``). A root gate would save at
most the part of the intake trunk that feeds those leaf gates, and would
change the frozen RTL, so it is not built.

While a reset is asserted, every root gate is held open from the first
cycle of the internal reset and the enable flops reset to one, so the
synchronous reset reaches every flop on the same edge, whatever the gates
held at power-up. The enable flops alone would open a gate one cycle late,
so each gate's enable is the flop's output ORed with the reset register
beside the gates. When
idle, only the intake and arrival-port valid registers, the enable flops,
the busy counter's input and the ``pmc_clk`` domain toggle.

Clock tree
----------

The tree is built by OpenROAD from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``
cells, with clock wires estimated on M5 where they are routed. The six root
gates, their enable flops and the cells between each flop's ``QN`` output
and its gate are placed in a cluster just north of the clock pin before the tree is
built. The builder then sees only the gates. Each enable flop is clocked
from its own gate's clock net, so the gate's enable check compares two
clocks of the same depth (about 150 ps at SS). On the balanced tree the flop
would be clocked about 300 ps after its gate, and the enable path would lose
that time.

The sixteen macros are also taken off the builder, which would put them on a
tree of their own well ahead of the registers. Each macro gets a ``BUFx12``
in its bank channel, tapped from the bank gate's tree where the clock
arrives about 100 ps before the bank's registers. The two clock pins of a
macro load 50 fF, so one buffer for two macros gave 126 ps of clock slew at
SS. The macros' inputs
then need few hold buffers, and their read data, about 240 ps after the
clock, still arrives after the hold time of the read registers.

Sign-off measures each port register against the mean clock arrival over
every register of the clock, and allows 5% of the period either side. After the tree, the port registers are brought within 25 ps of
that mean, taken on late arrivals at SS. Registers that arrive early move
behind a ``BUFx4`` placed among them, at most six to a buffer, and one that
arrives late moves up to the input of its leaf buffer, unless that input is
itself early, in repeated rounds. A leaf buffer left with no load is
removed. Routed clock wires do not run as the tree's
estimate had them, so the same rounds run again at global routing with
global-route parasitics.

On the routed database the balancing works differently, because a new wire
there has no parasitics until the round is routed again, and a register
moved up onto a tree net came out 157 ps later than its estimate. A late
register joins only a leaf net of its own gate that has a register within
10 um and an arrival within 20 ps of the mean, at most four to a net. Where
none is in reach and the register's net drives more than 24 registers, the
net's registers beyond the median distance from its driver move to a copy
of the driver placed beside it. Early registers go behind delay buffers grouped
by the gap between macro columns that they stand in, so that no buffer takes
registers on both sides of a column. A leaf buffer whose registers have all
moved away, and which drives only a dummy load of the tree builder, is
removed with that load. Each repair round makes one such set of edits, ahead of its repairs.

Scan shift drives ``clk`` and ``pmc_clk`` from one tester clock, so the
paths between the two domains are timed in shift mode. The ``pmc_clk`` tree
serves only about forty registers and would reach them about 400 ps before
``clk`` reaches its port registers. A chain of ``BUFx4`` cells at the
``pmc_clk`` entry delays that tree to the mean arrival at ``clk``'s port
registers, within one stage.

Reset
-----

Both resets are synchronous and active low. ``rst_n`` is registered once
before it fans out, in two registers. One drives the synchronous reset of
every unit. The other, beside the root gates, forces their enables on, since
the enable flops are clocked early with their gates and a reset taken from
the block-wide net lost the tree's insertion delay on a long buffered path.
The second register holds the opposite polarity, so that synthesis keeps it
apart from the first. A reset of one domain returns that domain's side of the
``pmc_`` handshake to idle, and the other side completes as the interface
document states. No port accepts a transfer while its domain is in reset.

Scan
----

Scan is full. Every flop becomes an ``SDFHx*`` cell by a database script
after the floorplan. Eight chains of equal length, within 10%, are stitched
after global placement, one to each stripe of the core from west to east,
with a lockup latch where a chain crosses from one clock to the other. Within
a stripe the flops are grouped by the leaf clock that drives them, so that
consecutive flops of a chain share a clock branch. Stitched by location
alone, the chains crossed between gated branches over 8,000 times, and the
arrival differences of up to 130 ps left thousands of scan inputs short of
hold. ``scan_en`` drives every clock gate's
test enable. ``SDFHx1`` has only an inverted output, so the chains invert at
every stage, which the shift test allows for.

Floorplan
---------

The core is 1.6 times as tall as it is wide, so the east edge is the long
one, and its size comes from the synthesized cell area at 52% starting
utilization. Flops count at the area of their scan twins, which replace them
right after the floorplan. At the first synthesis (61,201 cells, 9,378 um2
with scan flops, 4,494 um2 of macros) this gives a core of 129.168 by
207.360 um and a die of 131.868 by 211.680 um.

.. code-block:: text

    north: l1_ load rows on M5, store rows on M7, over the banks
   +--------------------------------------------------------------+
   |          |  load and store buffers (60 um)           |        |
   | schedul- |-------------------------------------------| east   |
   | er band  | [B0 MY] chan0 [B0 R0][B1 MY] chan1 [B1 R0] | strip  |
   | 27.6 um  |  8.36   25 um  8.36   8.36  25 um  8.36    | 18.1 um|
   |          |-------------------------------------------|        |
   |          |  clock entry, root gates, pmc (13 um)     |        |
   +--------------------------------------------------------------+
    west: uop_ on M4, rob_ on M6   south: clk, pmc_, scan   east: array_

Each bank is a column of four macros in MY (pins east), a 25 um channel, and
a column of four in R0 (pins west). The columns are 134.4 um tall and stand
on a south strip 13 um tall. Bank 0 stands west of bank 1, back to back. The
channel width comes from the bank's mouth, which passes 512 load wires in
and 512 store wires out, and it keeps the channel rows over 14 um long, below
which no taps are placed. The north region, 60 um tall (7,750 um2), holds the
load and store buffers, and was 48.5% full in the first placement. The east strip holds the operand and result registers. It is 18.08 um
wide, so that its rows are 16 um long after the 2 um macro halo and every
row segment there receives a tap. The scheduler band on the west takes the
remaining width.

Pins are on M4 and M6 on the east and west edges and on M5 and M7 on the
north and south edges. Each east macro row carries the operand and result
bytes of its slices, so every byte lane enters next to its macros. The load
and store rows lie in byte order over the banks.

Power
-----

The grid has M1 and M2 rails, M5 straps at a 5.4 um pitch over the whole core
that also cross every macro and land on its M4 supply bars, M6 and M7 straps,
and an M8 and M9 mesh whose top straps are the block's supply pins. The M2
rails and M6 straps run the same way, so the rails reach the upper grid
through the M5 straps. Each macro counts 1.2 mW for IR drop. The limit is the
block's own static drop with the block fed at its M9 pins, at most 2.5% of
the supply per rail.

Routing and repair
------------------

Global routing runs with fixed layer adjustments and must leave no
overflow. The port registers are brought together again, and slew,
capacitance and setup are repaired, with placement parasitics under an
incremental route; setup is then repaired once more with global-route
parasitics. Hold is repaired last, with the global-route parasitics read
back as SPEF and placement parasitics for the nets that the repair changes,
so that it sees the routed clock without rerouting at every step. Clock nets that
cross a macro column go round it, since M6 is the only horizontal layer over
the column and the buses fill it, and the registers behind them are clocked
up to 120 ps later than placement parasitics say. Detailed routing follows.

The routed block is then repaired in two rounds. Each round extracts the
block, starts an incremental global route, balances the port registers,
repairs slew, capacitance, setup and hold, legalizes only the new and
resized cells, and ends the incremental route, which routes the changed nets
among the others' guides. Every signal wire is then drawn again inside those
guides, since keeping the untouched wires left the detailed router with
millions of markers. The repairs see the nets that they add without wires,
and the first round came out about 40 ps short of its own estimate, so the
second round repairs with a 15 ps margin.

A patch then mends what the rounds leave on a few nets, and is routed in the
same way. Nets of weak drivers that the router drew several times their
spread break the 320 ps slew limit, and the rounds cannot rebuffer a routed
net. Each such net gets an LVT buffer beside a weak driver, or one buffer for
each group of loads behind a strong one, and a clock net over the limit, or
with a register clock pin over 57 ps at TT, gets its driver one size up. An
endpoint that misses hold by less than 4 ps, in either mode, gets an RVT
``BUFx2`` at its input when its setup slack is at least 40 ps. Shift-mode
hold is read in a session of its own beforehand, since the sign-off SDC
helpers take one mode a session. Keeping the untouched wires and routing
only the changed nets was tried for this patch too, and left 252 markers
between the new wires and the kept ones.

A register clock pin that stays over 57 ps at TT after the first patch
round sits far from its leaf buffer, so a larger driver does little. The
second round moves it to the nearest leaf net of the same clock gate whose
registers' arrival at SS lies within 10 ps of its own, and routes it with
its other changes.

A last round swaps Vt alone on the extraction of that stage. The driver of
each net still over 315 ps at SS takes SLVT first, then faster cells mend
setup and RVT cells, the launching flop included, mend hold. Hold swaps
leave the slew drivers alone. The three flavours share footprint and pins,
so no wire changes and the extraction still holds. Fill, the final database
and the views come last.

The 800 MHz revision starts from the base's final database. Each ECO round
holds flops, clock gates, the clock tree, macros and taps. The first round
swaps Vt alone on the base's extraction and needs no routing. A second
round, where one is needed, also sizes cells and adds hold buffers, and
routes the block again in the same way as the repair stage. The rounds count the cells that they resize, swap or add against
3% of the base's cells and the cells they move against 2%, and keep SLVT
under 35% of cells.
