Chartreuse-TSU interface
========================

The TSU is the tile scheduler and tile register file of one core's matrix
extension. It takes two tile micro-ops per cycle from rename, holds the
contents of sixteen physical tiles, sends row operands east to the
dot-product array, writes result rows back, exchanges load and store rows
with the L1 to the north, and reports completions to the reorder buffer.
This document gives everything that can be seen at the ports, fully enough
to write a checking testbench from it. The implementation is described in the
plan.

Every number in this document is the one that verification uses. All ports
are synchronous to ``clk`` except the ``pmc_`` group, which is synchronous to
``pmc_clk``.

Ports
-----

Inputs and outputs of the ``uop_``, ``rob_``, ``l1_``, ``array_`` and
``pmc_`` groups are registered at the port. The one exception is
``l1_store_ready``, which advances the store output register in the cycle in
which it is sampled.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 775 MHz (base) or 800 MHz (final)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, synchronous to ``clk``, active low
   * - ``pmc_clk``
     - in
     - 1
     - south
     - power-management controller clock, 200 MHz, asynchronous
   * - ``pmc_rst_n``
     - in
     - 1
     - south
     - controller reset, synchronous to ``pmc_clk``, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs
   * - ``uop_valid``
     - in
     - 2
     - west
     - slot valid, slot 0 in bit 0
   * - ``uop_data``
     - in
     - 128
     - west
     - slot 0 in bits 63:0, slot 1 in bits 127:64
   * - ``uop_ready``
     - out
     - 1
     - west
     - both slots are accepted in this cycle
   * - ``rob_valid``
     - out
     - 2
     - west
     - completion valid, lane 0 in bit 0
   * - ``rob_id``
     - out
     - 16
     - west
     - ROB id of each lane, lane 0 in bits 7:0
   * - ``rob_fault``
     - out
     - 2
     - west
     - the micro-op of that lane was refused
   * - ``l1_load_valid``
     - in
     - 1
     - north
     - a load row is on ``l1_load_data``
   * - ``l1_load_data``
     - in
     - 512
     - north
     - load row, byte 0 in bits 7:0
   * - ``l1_load_credit``
     - out
     - 1
     - north
     - returns one load-row credit to the L1
   * - ``l1_store_valid``
     - out
     - 1
     - north
     - a store row is on ``l1_store_data``
   * - ``l1_store_data``
     - out
     - 512
     - north
     - store row
   * - ``l1_store_id``
     - out
     - 8
     - north
     - ROB id of the row-store micro-op
   * - ``l1_store_ready``
     - in
     - 1
     - north
     - the L1 takes the store row in this cycle
   * - ``array_valid``
     - out
     - 1
     - east
     - an operand transfer is on the ``array_`` outputs
   * - ``array_kind``
     - out
     - 3
     - east
     - 1 for a B row, 2 for an A/C row
   * - ``array_format``
     - out
     - 1
     - east
     - 0 for INT8, 1 for BF16
   * - ``array_tag``
     - out
     - 8
     - east
     - B row: its row in bits 3:0. A/C row: an in-flight slot, 0 to 31.
       Other bits are zero
   * - ``array_a_data``
     - out
     - 512
     - east
     - the B row or the A row
   * - ``array_c_data``
     - out
     - 512
     - east
     - the C row (A/C rows only)
   * - ``array_result_valid``
     - in
     - 1
     - east
     - a result row is on ``array_result_data``
   * - ``array_result_tag``
     - in
     - 8
     - east
     - the tag that was sent with the A/C row
   * - ``array_result_data``
     - in
     - 512
     - east
     - result row
   * - ``pmc_req``
     - in
     - 1
     - south
     - busy-count read request
   * - ``pmc_ack``
     - out
     - 1
     - south
     - busy-count read acknowledge
   * - ``pmc_busy_count``
     - out
     - 32
     - south
     - busy-cycle count, valid while ``pmc_ack`` is high

Output data that goes with a valid (``rob_id``, ``rob_fault``,
``l1_store_data``, ``l1_store_id``, ``array_kind``, ``array_format``,
``array_tag``, ``array_a_data`` and ``array_c_data``) holds its last value
while its valid is low. ``array_c_data`` is loaded only by A/C rows and holds
through B rows. ``rob_id`` and ``rob_fault`` of a lane hold while that lane's
valid is low. From the first cycle in which ``rst_n`` is high, all of them
read zero until first loaded.

Micro-op format
---------------

A slot carries one 64-bit micro-op. Slot 0 is older than slot 1 in the same
cycle. ``uop_valid`` of 2'b10 is not allowed. A slot is accepted in a cycle in
which it is valid and ``uop_ready`` is high, and rename keeps presenting a slot
until it is accepted. ``uop_ready`` is a registered output, so it can only fall
a cycle after the block decides to stall. A two-slot skid buffer behind the
port registers takes what arrives in that cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``kind``
     - 0 row load, 1 row store, 2 tile zero, 3 dot-product B row,
       4 dot-product A/C row, 5 configuration, 6 and 7 reserved
   * - 10:3
     - ``rob_id``
     - ROB id, returned on ``rob_id`` and ``l1_store_id``
   * - 13:11
     - ``tile``
     - architectural tile: load or zero destination, store source, B source,
       or the accumulator C of an A/C row (read and written)
   * - 16:14
     - ``tile_a``
     - architectural tile of A (A/C rows only)
   * - 20:17
     - ``row``
     - row within the tile
   * - 21
     - ``first``
     - first row of the tile instruction
   * - 22
     - ``last``
     - last row of the tile instruction
   * - 23
     - ``format``
     - 0 INT8, 1 BF16 (dot-product rows only, else ignored)
   * - 31:24
     - ``palette``
     - configuration only
   * - 63:32
     - reserved
     - ignored, except in a configuration where it must be zero

The rows of one tile instruction arrive in consecutive slots, in row order,
and cover every row from 0 to R-1 of the tile (of C for an A/C
instruction). The first
carries ``first`` and the last carries ``last`` (a one-row tile carries both).
Rows of two instructions never
interleave. One phase of B rows never carries the same row twice. A tile zero
ignores ``row``, ``first`` and ``last``, and a B row's ``format`` is sent on
``array_format`` with it. Rename guarantees this, and the
block does not check it. ROB ids are unique among the micro-ops between
intake and completion.

Configuration
-------------

A configuration is a 64-byte packet in eight consecutive accepted slots,
which may span lane and cycle boundaries and may have idle cycles between
slots. Slot 0 is an ordinary micro-op with ``kind`` 5, its ROB id and
``palette``. The next seven accepted slots are raw data and are not decoded
as micro-ops.

.. list-table::
   :header-rows: 1

   * - packet slot
     - contents
   * - 0
     - ``kind`` 5, ``rob_id``, ``palette`` (must be 1), bits 63:32 zero.
       Bits 23:11 are ignored
   * - 1
     - byte t (bits 8t+7:8t) gives the rows of architectural tile t, 1 to 16
   * - 2
     - byte t gives the bytes per row of architectural tile t, 1 to 64
   * - 3 to 7
     - reserved, must be zero

A configuration stops intake after its last slot until every older micro-op
has completed (its completion has been sent on ``rob_``). Because
``uop_ready`` is registered, up to four more slots can be accepted in the
cycles after the last slot. They wait in the skid buffer and are processed
after the configuration. It then applies the
shape, zeroes every tile, resets the rename map, and completes. Micro-ops
after the configuration see the new shape and all-zero tiles. A packet with a
palette other than 1, a row count outside 1 to 16, a byte count outside 1 to
64 or a non-zero reserved bit still waits for older micro-ops, and then
completes with ``rob_fault`` set and changes nothing.

After ``rst_n``, every tile has 16 rows of 64 bytes and reads as zero.

Tiles and shape
---------------

Each architectural tile has a shape, rows R (1 to 16) by bytes B (1 to 64).
Reads of bytes at or beyond B, and of A rows at or beyond R of A's tile,
return zero. A tile that has been zeroed, or configured, reads zero
everywhere until written. A row load, or the result of an A/C row, writes one
whole row: bytes below B take the new data, and the row's bytes at or beyond
B stay zero.

Physical tiles
--------------

The eight architectural tiles are renamed onto sixteen physical tiles, eight
in each bank. Tiles 0 to 3 live in bank 0 and tiles 4 to 7 in bank 1, and a
tile is never given a physical tile of the other bank. The first row of a row
load or A/C instruction, and every tile zero, takes a new physical tile of the
home bank. A physical tile is free again once it is no longer mapped and no
micro-op in flight reads it. An allocation stalls intake only when its home
bank has no free tile, so with four architectural tiles in a bank, four tiles
whose old copies are still read by waiting micro-ops can be replaced without
a stall. The older slot of a cycle never waits for a shortage that only the
younger one has.

Micro-ops
---------

.. list-table::
   :header-rows: 1

   * - kind
     - effect
     - completion (on ``rob_``)
   * - row load
     - the next load row from the L1 is written into ``row`` of ``tile``
     - after the row is written
   * - row store
     - ``row`` of ``tile`` is sent on ``l1_store_data`` with ``l1_store_id``
     - after the L1 takes it
   * - tile zero
     - every row of ``tile`` reads zero
     - after rename
   * - B row
     - ``row`` of ``tile`` is sent to the array with ``array_kind`` 1
     - in or after the cycle in which it is on the port
   * - A/C row
     - ``row`` of ``tile_a`` and ``row`` of ``tile`` are sent with
       ``array_kind`` 2; the result row returned for its tag becomes ``row``
       of ``tile``
     - after the result is written
   * - configuration
     - see above
     - after it is applied
   * - reserved kind
     - none
     - at most 7 cycles after it is accepted, when intake is not stalled
       and no other completion waits for its lane, with ``rob_fault`` set

An A/C row whose ``tile_a`` equals ``tile`` is refused the same way: it
completes with ``rob_fault`` set and has no other effect.

The result of a tile instruction is the one that program order gives. A
store or an array operand always carries the row as it stands after every
older micro-op that writes it and before every younger one.

Each completion is sent exactly once. Lane 0 carries the even ROB ids and
lane 1 the odd ones, so bit 0 of each lane's ``rob_id`` is fixed. The order of
completions on ``rob_`` is free. Two completions can be sent in one cycle,
and nothing is lost when more become ready in a cycle than the two lanes
carry, because the block keeps a pending bit for each of the 256 ROB ids.

Ordering
--------

- Store rows leave on ``l1_store_`` in program order.
- Load rows are matched with row-load micro-ops in order: the n-th load row
  after reset goes to the n-th accepted row-load micro-op after reset. A load
  row can arrive before its micro-op has been accepted, and then waits in the
  block.
- Dot-product rows keep their phases in program order: an A/C row is not sent
  while an older B row waits, and a B row is not sent while an older A/C row
  waits. Within a phase rows can be sent in any order. A configuration
  ends a phase, and a refused A/C row belongs to none.
- Everything else may be reordered, subject to the data rule above.

L1 load port
------------

The L1 may drive ``l1_load_valid`` only while it holds a credit, and each row
uses one. A credit returned in cycle t can be used from cycle t+1. After reset
the L1 holds no credits, and the block returns four, one per cycle on
``l1_load_credit``, starting within twelve cycles after ``rst_n`` rises. It returns one more each time a row leaves
its load buffer. The L1 never holds more than four. Load rows arriving while
``rst_n`` is low, or in the cycle after it rises, are dropped, and the L1 must
clear its credits with the same reset.

L1 store port
-------------

``l1_store_valid`` and its data stay unchanged until a cycle in which
``l1_store_ready`` is high. In that cycle the row is taken, and a following
row, if there is one, is on the port in the next cycle. Store rows are sent
back to back, one per cycle while ``l1_store_ready`` stays high.

Array port
----------

The block sends at most one operand transfer per cycle. The array holds the
sixteen B rows that it has been sent, each in the position given by its
row. A B row replaces that row of the array's B. For an A/C row the array
returns one result row, at any latency and in any order, on
``array_result_valid`` with the ``array_tag`` of the transfer. Results cannot
be stalled. The block has 32 tags for A/C rows, and reuses a tag only after
its result has been returned, so at most 32 A/C rows are in the array at
once. With a longer array latency the block waits for a free tag. Results
arriving while ``rst_n`` is low, or in the cycle after it rises, are dropped,
and the array is reset with the block.

In an otherwise idle block an A/C row leaves at most 9 cycles after the
later of its acceptance and the arrival of its A and C rows on ``l1_load_``
(8 when A and C lie in different banks).

In steady state the block sends one row per cycle, so the sixteen A/C rows of
a 16-row tile product leave in 16 consecutive cycles once its B rows have
been sent, when A and C belong to architectural tiles of different home
banks (tiles 0 to 3 and 4 to 7).

Busy-cycle count
----------------

Cycle t counts as busy when some micro-op was accepted in a cycle before
t-1 and its completion is on ``rob_`` in cycle t or later. The count is 32
bits, wraps, and is cleared by ``rst_n``.

The controller reads it by a four-phase handshake on ``pmc_clk``. It raises
``pmc_req`` and keeps it high until it sees ``pmc_ack`` high. The block then
holds ``pmc_busy_count`` at a value of the count taken after ``pmc_req`` rose
and before ``pmc_ack`` rose. The controller drops ``pmc_req``, and the block
drops ``pmc_ack``. The next request may start once ``pmc_ack`` is low.
``pmc_busy_count`` holds its value between reads.

Resets
------

Each reset is synchronous to its own clock and must stay low for at least
four cycles of its clock. ``rst_n`` must also stay low for at least four
``pmc_clk`` cycles (20 ns, 16 core cycles at 800 MHz), so that a read in
progress on the ``pmc_clk`` side has finished with the old count before the
core side can load a new one.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Every micro-op in flight is dropped without completion. The tile
       shape returns to 16 by 64, every tile reads zero, credits restart,
       and the busy count clears. ``uop_ready``, ``rob_valid``,
       ``l1_load_credit``, ``l1_store_valid`` and ``array_valid`` are low
       from the third cycle of reset (``rst_n`` is registered once, then the
       outputs) until at least the cycle after ``rst_n`` rises. A read of the
       busy count that is waiting for ``pmc_ack`` is answered with one whole
       count, taken either before the reset (if the core side had already
       acknowledged) or after it. It is never a mixture of the two.
   * - ``pmc_rst_n`` alone
     - ``pmc_ack`` and ``pmc_busy_count`` are low from the third
       ``pmc_clk`` cycle of ``pmc_rst_n``. ``pmc_req`` is ignored
       while ``pmc_rst_n`` is low. The core side sees the request drop, and
       a new request after the reset is answered normally. The core side and
       the busy count are not affected.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A result and a load row for the same bank in one cycle
     - The result is written. The load row waits in the load buffer for the
       next cycle in which that bank's write port is free.
   * - A store and a dot-product row reading the same row
     - Order free. Both carry the same data, since a physical row is
       written at most once between allocations.
   * - Two micro-ops in one cycle that need the same bank's read port
     - The older is sent first.
   * - A/C row whose A and C lie in one bank
     - Sent as a pair over two cycles. It still leaves as one transfer.
   * - Completions from several sources in one cycle
     - All are kept. Two leave per cycle, in a free order.
   * - A configuration while loads are outstanding
     - The configuration waits until every older load row has arrived and
       been written, and the loads have completed.
   * - A load row arriving before its micro-op
     - It waits in the load buffer and holds its credit.
   * - ``l1_store_ready`` low
     - The store row holds. Younger stores wait, up to six in the block,
       after which the scheduler holds back further stores.
   * - A full issue queue, a full load destination queue (16 row loads
       waiting for their rows), or no free physical tile in the home bank
     - ``uop_ready`` falls and the slots wait.
   * - A tile zero or tile load whose home bank has no free tile
     - Intake stalls until a tile of the home bank is free. A tile never
       moves to the other bank.
   * - ``pmc_req`` rising during ``rst_n``
     - It is answered after ``rst_n`` rises, with a count taken after the
       reset.
