Port registers on the routed block
==================================

Repair round 1 at 3803168 moved late port registers up onto tree nets and
left hold at -122.8 ps after its redraw (routed-clock-hold.rst). This
record finds why the port registers are late on the routed block, changes
the routed rounds' balancing, and follows the clean clone of 3803168 from
its kept route stage.

Where the late port registers are
---------------------------------

``make port-clock-nets`` (``scripts/port_clock_nets.tcl``) lists the clock
nets of the port registers with their arrivals at SS, latest first. On the
route stage's database at 3803168 with its extraction, 50 port registers lie
outside sign-off's window of 64.5 ps around the mean of every register, all
on one net of the operand gate ``_102552_``, which clocks
``array_c_data``::

    port-clock-nets: 2764 port registers 455.4 to 590.6 ps at slow, mean of every register 501.1 ps, window 64.5 ps, 50 outside
    port-clock-nets: net                                gate                       driver                 out ps  regs ports    first     last   dx um   dy um
    port-clock-nets: clknet_3_7__leaf__055799_          _102552_                   BUFx12_ASAP7_75t_L      527.0   102   102    528.6    590.6    12.8    38.6
    port-clock-nets: port_clock_route_2_1816324         _102519_                   BUFx4_ASAP7_75t_L       549.4     6     6    550.8    554.4    37.2    18.1
    port-clock-nets: clknet_3_6__leaf__055799_          _102552_                   BUFx12_ASAP7_75t_L      529.5    76    76    534.4    553.5    12.8    21.3
    port-clock-nets: clknet_3_4__leaf__055799_          _102552_                   BUFx12_ASAP7_75t_L      517.4    51    51    527.3    551.3    39.4    19.7
    port-clock-nets: clknet_3_5__leaf__055799_          _102552_                   BUFx12_ASAP7_75t_L      521.8    66    66    532.8    548.9    11.1    43.5

The same database with the route stage's global-route parasitics puts every
port register inside the window::

    port-clock-nets: 2764 port registers 460.0 to 544.9 ps at slow, mean of every register 488.1 ps, window 64.5 ps, 0 outside
    port-clock-nets: clknet_3_7__leaf__055799_          _102552_                   BUFx12_ASAP7_75t_L      488.0   102   102    491.5    544.9    12.8    38.6

Two things add up on these nets. The gate stands at (101.4, 80.3) um, west
of the east macro column (x = 104.1 to 112.4 um), and a third of the
``array_c_data`` registers stand west of it too, so the gate's first tree
net crosses the column; extracted, its drivers at level 2 switch 38 ps
later than at global route (474.8 against 436.1 ps). And the level-3 nets
are crowded: the balancing after the tree moved late registers up from
their leaf buffers to these nets, which now drive 51 to 102 registers each,
and the wire of the largest adds 63.6 ps from its driver to its farthest
register. On the whole block 55 leaf buffers under the two operand gates
were left driving only one of the tree builder's dummy loads
(``clkload*``). They serve no register and load the crowded nets. The delay buffer ``port_clock_route_2_1816324`` shows a third fault:
the route stage grouped early registers by height alone, and its six
registers span 37.2 um across the same column.

Change to the routed rounds
---------------------------

The routed rounds now balance with ``balance_routed_port_registers``
(``flow/tsu/clock_leaves.tcl``) instead of the placed block's rounds:

- A late register joins only a leaf net of its own gate that has a register
  within 10 um of it and an arrival within 20 ps of the mean, at most four
  to a net, so that its new wire is short and its arrival that of registers
  already drawn.
- A register that finds none, on a net of more than 24 registers, moves with
  the far half of that net to a copy of the net's driver beside it, on the
  same input net.
- Early registers go behind delay buffers as before, grouped first by the
  gap between macro columns that they stand in.
- A leaf buffer that drives only a dummy load goes, with the load.
- Each round makes one set of edits. With a second one, in the first trial,
  34 registers moved onto the new split nets, which read early only because
  they had no wires yet.

On the route stage's database with placement estimates, splitting
``clknet_3_7__leaf__055799_`` in two moved its latest register from 459.7
to 435.8 ps. With extracted parasitics, the balancing of repair round 1
reads::

    port_clock_post1: round 1, port registers 455.4 to 590.6 ps, mean 509.3, all registers 501.1, 21 leaf nets early, 435 registers late
    port_clock_post1: round 1, 32 late registers moved to 8 leaf nets, 403 with no leaf net in reach
    port_clock_post1: clknet_3_4__leaf__055799_ split, 24 of its 47 registers, 32.2 to 44.0 um from the driver, moved to port_clock_post1_1_split_1
    port_clock_post1: clknet_3_7__leaf__055799_ split, 51 of its 102 registers, 14.2 to 32.8 um from the driver, moved to port_clock_post1_1_split_2
    port_clock_post1: clknet_3_5__leaf__055799_ split, 33 of its 66 registers, 14.6 to 26.1 um from the driver, moved to port_clock_post1_1_split_3
    port_clock_post1: clknet_3_6__leaf__055799_ split, 38 of its 76 registers, 10.6 to 24.2 um from the driver, moved to port_clock_post1_1_split_4
    port_clock_post1: round 2, port registers 478.0 to 554.4 ps, mean 506.9, all registers 500.6, 0 leaf nets early, 254 registers late

The second line's figures are read with the split nets unrouted.

Repair round 1 at c9b10b1
-------------------------

The clean clone of 3803168 kept its route stage, so ``make signoff
RELEASE=1`` (14 routing threads on cores 1 to 14, set on the command line)
went on from repair round 1. The balancing above also removed 26 leaf
buffers that drove only a dummy load. The round then read::

    [INFO RSZ-0046] Found 564 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 693 hold buffers.
    post_route_1: repairs took 433 s
    post_route_1: 2278 nets touched

Its redraw went from 26,798 markers after the first iteration to 4,677,
3,603, 150, 8 and none (2,716 s). After it::

    post_route_1: after repair
    worst slack max -31.9
    tns max -1293.4
    worst slack min -38.9
    tns min -333.8
    clock: clk slow late port registers           2764 registers, arrival  476.9 to  552.4 ps, mean  504.9, farthest from mean  47.5 ps
    clock: clk slow late all registers           14199 registers, arrival   84.1 to  638.2 ps, mean  498.5, farthest from mean 414.4 ps

.. list-table::
   :header-rows: 1

   * - repair round 1
     - 3803168 (moves onto tree nets)
     - c9b10b1 (leaf nets, splits)
   * - hold endpoints, hold buffers inserted
     - 443, 513
     - 564, 693
   * - nets touched
     - 1,906
     - 2,278
   * - redraw
     - 2,360 s
     - 2,716 s
   * - setup WNS / TNS after the round
     - -26.2 / -701.0 ps
     - -31.9 / -1,293.4 ps
   * - hold WNS / TNS after the round
     - -122.8 / -22,028.1 ps
     - -38.9 / -333.8 ps
   * - latest port register against the mean of every register, SS
     - not reported
     - +53.9 ps (552.4 against 498.5 ps)

These figures are not final, because repair round 2's reading of the same
extraction printed over a thousand warnings of this kind::

    [WARNING STA-1652] /var/cache/tsu-release/clone/build/tsu/post_route_2_before.spef line 196595, pin port_clock_post1_1_split_3:440 not found.

The split driver's cell and its net had one name, so the SPEF reader took
the net's internal nodes for pins of the cell and dropped their parasitics.
The balancing gave the net a name of its own (208d1b5), and round 1 runs
again from the route stage.

Repair round 1 at 208d1b5
-------------------------

The same clone ran round 1 again from its route stage with the renamed
net. Balancing, repairs and the nets touched came out as before (564 hold
endpoints, 693 hold buffers, 2,278 nets), the redraw went from 27,109
markers to 4,494, 3,394, 113, 4, 9 and none (2,941 s), and extraction read
no STA-1652 warning::

    post_route_1: after repair
    worst slack max -25.3
    tns max -634.4
    worst slack min -38.9
    tns min -430.7
    clock: clk slow late port registers           2764 registers, arrival  477.2 to  556.0 ps, mean  506.3, farthest from mean  49.7 ps
    clock: clk slow late all registers           14199 registers, arrival   84.0 to  637.4 ps, mean  498.9, farthest from mean 414.9 ps
    clock: clk fast early port registers          2764 registers, arrival  248.4 to  324.2 ps, mean  275.5, farthest from mean  48.7 ps
    clock: clk fast early all registers          14199 registers, arrival   42.9 to  341.7 ps, mean  267.8, farthest from mean 224.9 ps

The latest port register now lies 57.1 ps after the mean of every register
at SS and 56.4 ps at FF, inside sign-off's 64.5 ps, where the route stage's
extraction had it 89.5 ps after. The worst setup path ends at a bank's
clock-gate enable (``_102473_``, from ``banks[1].tile_bank.write_address[6]_reg``).
363 pins are over the slew limit, against 556 after the 3803168 round;
they are left to the second round and the patch.

Repair round 2 at 208d1b5
-------------------------

Round 2 balanced on round 1's extraction. It split the crowded nets again,
among them two of round 1's split nets::

    port_clock_post2: round 1, port registers 477.2 to 556.0 ps, mean 506.3, all registers 498.8, 0 leaf nets early, 481 registers late
    port_clock_post2: round 1, 30 late registers moved to 10 leaf nets, 451 with no leaf net in reach
    port_clock_post2: round 2, port registers 477.2 to 550.5 ps, mean 504.4, all registers 498.4, 0 leaf nets early, 318 registers late

Repairing with its 15 ps margin, it inserted 3,475 hold buffers for 3,118
endpoints and touched 7,147 nets (7,464 and 13,343 in the 3803168 round 2).
The redraw converged: 27,417 markers after the first iteration, then
4,646, 3,865, 172, 2, 1 and none (2,794 s). After it::

    post_route_2: estimate after repair
    worst slack max 15.3
    worst slack min 15.0
    post_route_2: after repair
    worst slack max -56.8
    tns max -3404.2
    worst slack min -0.3
    tns min -0.3
    clock: clk slow late port registers           2764 registers, arrival  478.4 to  553.5 ps, mean  505.9, farthest from mean  47.5 ps
    clock: clk slow late all registers           14199 registers, arrival   84.2 to  638.3 ps, mean  498.9, farthest from mean 414.8 ps
    clock: clk fast early port registers          2764 registers, arrival  249.0 to  314.1 ps, mean  275.2, farthest from mean  38.9 ps
    clock: clk fast early all registers          14199 registers, arrival   42.9 to  342.3 ps, mean  267.8, farthest from mean 224.8 ps

Hold is met to within 0.3 ps, and the latest port register lies 54.6 ps
after the mean at SS and 46.3 ps at FF, inside the 64.5 ps window. Setup
is now the miss. The worst path runs from a bank's write-port address
register, clocked at 573.9 ps, to an issue-queue wakeup register clocked at
401.2 ps, and one net of the round's own setup repair takes 148.3 ps::

     4    7.4   37.8  148.3  816.3 v clone22497/Y (BUFx4_ASAP7_75t_R)

The repair timed the new net of ``clone22497`` without wire, so the
estimate gave +15.3 ps where extraction gives -56.8 ps. The Vt round that
follows the patch repairs setup by Vt swaps alone. As a trial outside the
flow, its setup step (``repair_timing -setup -sequence vt_swap
-setup_margin 5``) was run by hand on round 2's database and extraction::

    final |       0 |       9 |        0 |      0 |     0 |    +0.0% |    5.563 |    -4278.9 |        0.0 |      0 | banks\[1\].tile_bank.write_mask\[38\]_reg/D
    worst slack max 5.6
    tns max 0.0
    worst slack min -0.3

Nine swaps, with no wire changed, would close setup on that database. The
flow's own Vt round works on the second patch round's extraction instead,
which had not been reached when this record was written. Shift-mode hold read
-22.5 ps at FF on round 2's extraction, with 489 endpoints within 4 ps,
which the first patch round buffers (501 hold buffers, 171 nets buffered
for slew, 2 clock drivers sized up).

Patch round 1 at 208d1b5
------------------------

The first patch round buffered 171 nets over the slew limits, sized up 2
clock drivers and put 501 hold buffers at endpoints within 4 ps of hold in
either mode. It touched 1,342 nets, and its redraw went from 27,174 markers
to 4,570, 3,787, 122, 1 and none (2,561 s). After it::

    post_route_patch_1: after
    worst slack max -47.3
    tns max -2153.1
    worst slack min at slow -30.3
    worst slack min at typical -26.2
    worst slack min at fast -31.8
    tns min -290.5
    post_route_patch_1: 22 clock pins over 57 ps at TT
    post_route_patch_1: 84085 cells, SLVT 0.9%

The hold misses are those that the patch is built to leave for its second
round: a new slew buffer sharpens an edge that had met hold only through
its slow slew. The worst runs from ``banks[0].tile_bank.read_data[345]_reg``
through ``patch1_slew_8026052`` to ``operand_stage.array_c_data[345]_reg``
and misses by 31.8 ps at FF. 26 pins remain over 315 ps at SS, most of them
at the inputs of the round's own new buffers. Setup keeps its worst path
from round 2. The second patch round and the Vt round had not run when this
record was written; they start again from this database.

Patch round 2, Vt round and sign-off at 208d1b5
-----------------------------------------------

The second patch round (resumed at 6b59c33, whose changes since 208d1b5
touch no stage) moved 21 slow register clock pins, buffered 18 nets, sized
up one clock driver and added 87 hold buffers. Its estimate gave hold
+4.3 ps at FF. The redraw ended clean in 2,920 s, and after it::

    post_route_patch_2: after
    worst slack max -49.5
    tns max -2653.2
    worst slack min at slow 11.3
    worst slack min at typical -6.5
    worst slack min at fast -35.5
    tns min -800.2
    post_route_patch_2: 42 clock pins over 57 ps at TT

The clock-pin move caused it. The 21 pins were port registers of
``port_clock_post1_1_split_1_net``, the far half of a net that repair
round 1 split, whose copied driver (``BUFx16f``) stands beside the
original, 30 to 45 um from them. Their edges read 63 to 73 ps at TT. The
move put them all on ``clknet_3_4__leaf__055799_``, one level-3 net of
the same gate within 10 ps of their arrival, which went from 27 to 48 pins.
After the redraw the edges on that net read 130 to 151 ps at TT, its
registers were clocked later, and the worst hold path, from
``banks[1].tile_bank.read_data[143]_reg`` to
``operand_stage.array_c_data[143]_reg``, had 110 ps of skew at FF. Of the
126 endpoints within 5 ps of hold at FF, 50 were on that net. Away from it
the worst was -9.4 ps (``load_buffer.arrival_data[60]_reg``). Sizing the
copied driver up does not help: with the extracted wires of patch round 1,
its pins read 73.1 ps with ``BUFx16f``, 72.0 ps with ``BUFx24`` and 71.3 ps
with an SLVT ``BUFx24``, so the wire sets the edge.

The Vt round then closed setup by swaps alone, and the final stage read
setup +7.3 ps and hold -27.7 ps (TNS -506.6 ps). Sign-off of that
database (``signoff run signoff/tsu.toml --release``) passed 26 checks and
failed four, slack, clocks, electrical and record (the last because the
recorded hold slack is that of the fifth pass). Every own check passed::

    FAIL  electrical   7 of 13 items passed, 629 s
            fail slew/func/SS: 1 pins over; worst _102553_/SE 0.326 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst _102553_/SE 0.3324 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 639 s
            fail hold/func/FF: -0.027664 ns (at least 0), banks[1].tile_bank.read_data[143]_reg/QN to operand_stage.array_c_data[143]_reg/D; 44 of 30949 endpoints miss, by 0.5066 ns in all
    FAIL  clocks       8 of 13 items passed, 3932 s
            fail port_skew/func/SS/clk: 0.072123 ns (at most 0.0645), operand_stage.array_c_data[131]_reg/CLK at 0.5356, mean 0.4635; 33 of 2764 port registers over
            fail slew/func/TT: 151.38 ps (at most 60), operand_stage.array_c_data[131]_reg/CLK; 42 of 14237 pins over
    SIGNOFF FAIL tsu (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels

The hold, port-skew and clock-pin slew misses all lie on the level-3 net
that took the moved pins.

The slew pin is the scan enable of clock gate ``_102553_`` on ``net8156``,
52 loads over about 25 by 69 um behind ``load_slew8166``, a ``BUFx24``
that the Vt round had already made SLVT. It was within the limit before
the second patch round and over it after its redraw.

Changes for the second patch round (d575110 to 3b6c639)
-------------------------------------------------------

- A split copy with a slow register pin moves to the middle of its
  registers and keeps them all, instead of giving them up.
- A leaf net takes at most four moved pins.
- The round inserts hold buffers up to 10 ps above hold instead of 4 ps,
  since every wire is drawn again after it: patch round 1's redraw moved
  hold at FF from its estimate of -3.6 ps to -31.8 ps.
- The round buffers nets over 300 ps instead of 315 ps, for the scan
  enable net above.

The first two tries of these changes stopped before their redraw. The moved
copy first stood off the site grid, and then, snapped to a row, on top of a
register, since the round's legalizer locks every cell whose master is
unchanged::

    [WARNING DPL-0006] Site aligned check failed (1).
     port_clock_post1_1_split_1
    [ERROR DPL-0033] detailed placement checks failed.

    [WARNING DPL-0005] Overlap check failed (1).
     port_clock_post1_1_split_1 (BUFx16f_ASAP7_75t_L) overlaps operand_stage.hold_data\[172\]_reg (SDFHx1_ASAP7_75t_L)

Run by hand with every other cell locked, or with only the cells within
8 um free, the legalizer put the copy at (128.8, 162.3) um, 73 um from its
registers. Since 3b6c639 the copy takes the nearest free gap within ten
rows of the middle of its registers, on the site grid. On patch round 1's
database the middle lies at (91.4, 89.9) um in bank 1's channel, where the
22 registers lie within 87.9 to 96.1 by 81.4 to 96.0 um, and the copy lands
at (96.6, 88.8) um (from (116.3, 76.0) um, east of the east macro column),
so its leaf wire no longer crosses the column. Round 1 runs as before, so
the clone kept its databases up to patch round 1 and started again at the
second patch round.

Patch round 2, Vt round and sign-off at 3b6c639
-----------------------------------------------

The second patch round moved the split copy, moved no clock pin, buffered
51 nets over 300 ps, sized up one clock driver and added 151 hold buffers.
It touched 366 nets, and its redraw ended clean in 2,501 s::

    post_route_patch_2: estimate after the edits
    worst slack min at fast 10.1
    post_route_patch_2: after
    worst slack max -42.4
    tns max -1721.0
    worst slack min at slow 0.2
    worst slack min at typical -5.0
    worst slack min at fast -23.8
    tns min -87.3
    post_route_patch_2: 0 clock pins over 57 ps at TT

The Vt round made 9 slow-net drivers SLVT and 16 cells RVT for hold, and
the final stage read setup +5.1 ps and hold -13.9 ps (TNS -23.3 ps), with
84,287 cells and 0.9% SLVT. Sign-off of the final database passed every
check but slack, and every own check passed::

    PASS  electrical   13 of 13 items passed, 618 s
    FAIL  slack        34 of 36 items passed, 630 s
            fail hold/func/FF: -0.013865 ns (at least 0), banks[0].tile_bank.read_data[324]_reg/QN to operand_stage.array_c_data[324]_reg/D; 3 of 30949 endpoints miss, by 0.02328 ns in all
    PASS  clocks       13 of 13 items passed, 3908 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tsu (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels

The move of the split copy cured the port-skew and clock-pin misses, and
the lower slew target the scan enable pin. The three hold misses lie behind
the round's own new slew buffers, as after patch round 1::

    33.8  285.9 ^ banks[0].tile_bank.read_data[324]_reg/QN (SDFHx1_ASAP7_75t_R)
    22.4  308.3 ^ patch2_slew_2226669/Y (BUFx4_ASAP7_75t_R)
    22.1  330.5 v _071101_/Y (OAI22x1_ASAP7_75t_R)

The round's estimate times a buffered net on the extracted wires of the
whole old net, so it sees the slow edge that the buffer removes, and the
hold margin of 10 ps did not cover it. Not yet tried: estimating the
buffered nets' parasitics from placement before the hold step, so that the
hold buffers see the sharper edge. The Vt round cannot mend these misses,
since their cells are RVT already. The 800 MHz revision of this run had not
been built when this record was written.
