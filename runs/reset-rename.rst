Root-gate reset and rename lanes
================================

Two RTL faults were mended at 9d97a39, so the block, signed off in two
revisions at 944154d, is laid out again from synthesis. This record covers
the faults, their tests, and the layout run of the mended RTL as far as it
went.

Faults and tests
----------------

Every root-gated region took the core reset one edge after the ungated
flops whenever its gate was closed at power-up. The enable flops are forced
on by ``enable_reset_n``, itself a register of ``rst_n``, so a closed gate
opened only in the third cycle of reset and passed the edge that ends it.
Each gate's enable is now its enable flop ORed with the inverse of
``enable_reset_n``, which opens every gate in the cycle after ``rst_n`` is
first sampled low. The power-up check (``make powerup-check``) runs 46
states, six directed and 40 seeded, with the five reset-low outputs
checked from the third cycle of reset. On 0fbb292, and on the mended RTL
with ``tests/faults/root_gate_reset_late.patch`` (``make powerup-bad``)::

    POWERUP FAIL store 6 l1_store_valid
    POWERUP FAIL all 6 l1_store_valid
    POWERUP FAIL 8 samples

and on 9d97a39::

    powerup: 46 cases, 920 cycles checked
    POWERUP PASS

Only ``l1_store_valid`` shows the fault on this RTL. ``array_valid`` reopens
the operand gate through ``operand_busy`` at the next edge, ``rob_valid``
comes from the ungated intake clock, and the banks drive no output register,
so the operand, scheduler and bank cases pass on 0fbb292 too.

Rename advanced both lanes of its register or neither, so a shortage of the
younger slot alone held the older one. Slot 0 now leaves when its own needs
are met and slot 1 waits alone in its lane. The load buffer reports room for
one and for two destinations, so a single row load renames while 15 wait.
Four segments of the bench run ``test=rename`` hold ``l1_store_ready`` low
with bank 0 full and check that the older slot completes within 16 cycles
of its acceptance while the younger waits. On 0fbb292 all four fail::

    BENCH FAIL rename: cycle 1135 (1463828): tile zero ROB id 242 in slot 0, beside a tile zero of tile 0 in slot 1 with bank 0 full and l1_store_ready low, did not complete within 16 cycles of its acceptance in cycle 1118: ...

and on 9d97a39 the run passes::

    run rename: 4 older slots completed beside a younger tile zero with no free tile, the longest 7 cycles after acceptance

The landing checks of 5d9a0fa passed: bench 16 of 16 items, coverage 100%
of lines (745) and branches (337), mutants 2 of 2 items with the same four
survivors as at 944154d, and the early sign-off and floorplan check on the
run's placed database.

Layout run
----------

A clean clone of 9d97a39 ran ``make signoff RELEASE=1 ROUTE_THREADS=14
ROUTE_CPUS=1-14`` on a 15-core machine. Synthesis took 2 minutes (12,722
um2 of cells) and placement 6 (62,306 cells, setup -5.0 ps), against
62,209 placed cells at 944154d.

The first clock stage left every root gate's enable flop on the balanced
tree::

    clock: 0 enable flops clocked with their root gates

The walk from a gate's enable to its flop followed the input that feeds the
new two-input cell alone, but after scan stitching the flop's output also
feeds the next flop's scan input. The tree stage's repair then read -120 ps
at a gate enable, and the run was stopped. The walk now follows every input
and leaves out the reset register by name (dd73ce1), and the stage found
all five (``clock: 5 enable flops clocked with their root gates``), with
setup +6.4 ps and 5,058 hold buffers at the tree stage.

The route stage had no overflow, read setup -64.7 ps and hold -40.5 ps after
its repair at global route (1,010 s), and its detailed route took 1,961 s
and ended with no marker (78,925 cells). Repair round 1 then read the
extraction at -111.8 ps of setup and -53.6 ps of hold, and its repairs
estimated +5.3 and +5.0 ps (1,661 hold buffers, 3,959 nets touched). Its
redraw of every wire did not end::

    iteration  markers after
    0          31,425
    1          8,621
    2          7,358
    3          1,252
    21         2
    27         1
    53         1, over 55 minutes in this pass alone

The one marker was an M3 spacing between ``array_c_data[438]`` and ``VDD``
at (125.98, 125.57) um, and from the 43rd iteration on the router's
stubborn-tile passes kept trying it. The run was stopped 95 minutes after
the marker count reached one. Each routed round now stops its router at 41
iterations, destroys the wires of the signal nets named in the markers left
and routes again, up to three times (7850d89). Since that changes the
session's routing proc, the clock stage and everything after it are built
again.

The second step was tried on a copy of the route stage's database, with the
wires of ``array_c_data[438]`` destroyed and a report naming it and
``VDD``, on four threads beside the running flow. The router drew the net
among the finished wires, met three markers in its first pass and none in
its second::

    trial: marker nets {array_c_data[438]}
    trial: routed again in 1394 s, 0 violations left

Of the 1,394 s, pin access took 540 s and the first pass 418 s.

Second build to patch round 2
-----------------------------

The same checkout, pulled to 7850d89, kept its synthesis, floorplan and
placement, whose inputs had not changed, built the clock stage again
(setup +6.4 ps, 5,058 hold buffers, as in its build before) and routed it
again with no overflow and no marker. This build of the route stage did not
repeat the first: after its repair at global route it read setup -131.8 ps
(TNS -15,008.7 ps) and hold -15.9 ps, against -64.7 ps (TNS -169.1 ps) and
-40.5 ps, with 79,406 cells against 78,925. Why the two builds differ was
not traced. The repair and patch rounds then ran on 14 threads, and every
redraw up to patch round 1 ended with no marker:

.. list-table::
   :header-rows: 1

   * - stage
     - nets touched
     - hold buffers added
     - detailed route (s)
     - setup after (ps)
     - hold after (ps)
     - cells
   * - route stage
     - all
     - 5,499
     - 1,580
     - -131.8 (global route)
     - -15.9 (global route)
     - 79,406
   * - repair round 1
     - 3,203
     - 1,178
     - 1,875
     - -42.6
     - -30.8
     - 80,646
   * - repair round 2
     - 8,283
     - 4,191
     - 1,938
     - -0.8
     - -13.7
     - 84,857
   * - patch round 1
     - 659
     - 183
     - 2,276
     - +11.7
     - SS +8.2, TT -14.4, FF -42.2 (TNS -430.0)
     - 85,224

Against the clean-checkout run of 944154d, the repair rounds start further
off (round 1 read -178.9 ps of setup before its repairs) and add far more
hold buffers (4,191 in round 2), and patch round 1 ends 46 ps worse at FF
(+3.9 ps there), so patch round 2 has more to mend. Its estimate after the
edits was setup +11.7 ps and hold at FF +9.8 ps, with 402 hold buffers and
64 slew buffers.

The port registers' balancing of the routed rounds left a wider spread than
in the release runs. Its last estimate, on nets without wires, was::

    port_clock_post2: round 2, port registers 439.5 to 561.1 ps, mean 492.4, all registers 485.2, 3 leaf nets early, 571 registers late

so the late end lies 68.7 ps from the mean, beyond the 64.5 ps of the base,
on an estimate that sign-off's extraction has not yet checked.

Patch round 2: placement of the moved drivers
---------------------------------------------

Patch round 2 stopped in its legalization::

    [WARNING DPL-0004] Placed in rows check failed (1).
     port_clock_post1_1_split_12
    [WARNING DPL-0005] Overlap check failed (3).
     port_clock_post1_1_split_10 (BUFx16f_ASAP7_75t_L) overlaps hold22499 (BUFx2_ASAP7_75t_R)
     port_clock_post2_1_split_6 (BUFx16f_ASAP7_75t_L) overlaps _085143_ (NAND2x1_ASAP7_75t_R)
     store_buffer.queue_data\[2\]\[318\]_reg (SDFHx1_ASAP7_75t_L) overlaps port_clock_post2_1_split_8 (BUFx16f_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The round moves a split clock driver with a slow pin to the free row gap
nearest the middle of its registers. Rows are cut at the macro halos, and
the search counted every cell at a row's height, those of the next row
segment too, so it found a gap in the halo east of bank 1's R0 column,
outside every row (``split_12`` at (113.3, 140.1) um, in a segment that
ends at 102.06 um). The moved drivers also kept their master, so the
round's legalizer locked them where they stood. The search now counts a
gap only inside its own row segment, and a moved driver is left out of the
locked cells (e41186b). ``clock_pins.tcl`` is sourced in patch round 2 only,
so patch round 1, whose make rule names the file, was not built again: its
database's date was brought forward instead. The round then legalized
without a fault, but ``split_12`` now stands at (98.1, 139.6) um, west of
the bank 1 macro column, while its 45 registers lie around (113.3, 140.1)
um to the east of it, and the round's four new copies took places between
97.3 and 100.5 um for registers of the same leaf nets. Their clock wires
cross the column, which this round's figures must show. Two of the new
copies were reported at the same place, (100.5, 123.4) um, so the search
did not see the first when it placed the second. The legalizer passed
them, and why the search missed the first was not traced.

Patch round 2: a marker that stayed
-----------------------------------

The router ended its 41 iterations with one marker, and all three attempts
that drew the two nets named in it again ended with it, the last with
three markers of the same pair::

    post_route_patch_2: 1 markers left, wires of net8765, net14284 destroyed
    post_route_patch_2: 1 markers left, wires of net8765, net14284 destroyed
    post_route_patch_2: 2 markers left, wires of net8765, net14284 destroyed
    violation type: Short
    	srcs: net:net8765 net:net14284
    	bbox = (120.7030, 142.4700) - (120.7850, 142.4880) on Layer M2

Each attempt took about 25 minutes on 14 threads, and the stage stopped
after the third, two hours after it started. The nets join four hold
buffers of the route stage (``hold14495``, ``hold8775``, ``hold8716``,
``hold14294``) in a cluster of about thirty hold buffers beside the store
buffer's registers in the east strip. ``net8765`` runs from ``hold8775``
in the row above to ``hold14495``, past the input pin of ``hold8716``,
and with every other wire kept the router found no way round. Patch round
1 had routed the same nets without a marker, although the cells within
about 1.5 um of the marker, their places and these two nets' pins are the
same in both rounds' databases. The nets of every
cell within 1.5 um of a marker are now drawn again with the marker's own
(8d140d4, from the first attempt on in 19dfbc8), 184 nets for this marker
on patch round 1's database. This run had started before that change, so
the change has not yet run. No stage built so far entered the retry loop,
so the dates of the clock, route, repair and patch round 1 databases were
brought forward rather than built again.

Patch round 2: a swap at the marker
-----------------------------------

With 8d140d4, 19dfbc8 and d808c81 the round ran again from patch round 1's
database. The full detailed route took 67 minutes on 14 threads and ended
with the same M2 short at the same place, and the three attempts that drew
its nets and the 90 nets of the cells around it again (61, 46 and 41
minutes) all ended with it, beside one M3 spacing marker to ``VDD``::

    violation type: Short
    	srcs: net:net8765 net:net14284
    	bbox = (120.7570, 142.4700) - (120.8030, 142.4880) on Layer M2

The marker lies on the input pin of ``hold8716`` (120.762 to 120.817 um),
in a row of nine abutted ``BUFx2`` hold buffers, and ``net8765`` must run
from ``hold8775`` in the row above at 121.4 um to ``hold14495`` at 120.2 um,
across that pin. Drawing wires again did not change this, so from the
second attempt on a cell of the crossing net now changes place with a cell
of the same master and orientation in its own row, the swap that takes the
net's pins off the marker with the least added wire. The round had stopped before the
change, so its markers database was taken up by ``make resume-patch-2``,
which ran the swap as the loop's fourth attempt (the loop of 1027907, which
swapped from the fourth attempt on)::

    post_route_patch_2: hold14495 of net8765 and hold12639 change places to take it off the marker at (120.7570, 142.4700), -2.36 um of wire
    post_route_patch_2: attempt 4 left 0 markers
    post_route_patch_2: detailed route took 2628 s, 0 violations left

The round then routed without a marker, but its timing from the extracted
layout is far from the estimate after its edits:

.. list-table::
   :header-rows: 1

   * - patch round 2
     - setup at SS (ps)
     - hold SS / TT / FF (ps)
     - hold TNS (ps)
     - clock pins over 57 ps at TT
     - cells
   * - estimate after the edits
     - +11.7
     - +16.0 / +19.8 / +9.8
     - 0.0
     - not estimated
     - 85,696
   * - extracted, after routing
     - +12.4
     - -32.7 / -39.9 / -64.0
     - -2,571.4
     - 122, up to 161.5 ps
     - 85,696

The worst hold paths end at east operand registers
(``operand_stage.array_c_data[226]_reg`` -64.0 ps at FF, ``[221]`` -49.7
ps), and 21 pins read over the slew limits. The cause is the clock-driver
placement of this round. ``port_clock_post1_1_split_12`` went to (98.1,
139.6) um and the new copies ``post_route_patch_2_split_1`` and ``_2`` to
about (100, 116 to 123) um, west of bank 1's R0 macro column, while their
registers sit at 123 to 128 um, east of it. Their clock wires cross the
column, over which M6 is full of bus wires, and the registers' clock edges
read 116 to 162 ps at TT (``array_c_data[464]`` to ``[478]``, 49 registers
on ``split_12``'s net). The free-gap search took any row segment within ten
rows, and the east strip had no gap near these registers. It now takes only
the row segments that contain the registers' middle, within thirty rows,
and a driver or copy with no such gap stays as it was. The round's edits
were run again with it on patch round 1's database, in a folder of their
own, up to the estimate. ``split_12`` then stays where it was, the other
five moved drivers take the same places as before, and of six new copies
three found a gap, all in the row segment of their registers::

    post_route_patch_2: no free place for port_clock_post1_1_split_12 in the row segments of its registers' middle, (124.6, 140.0)
    post_route_patch_2: no free place for a copy of clkbuf_3_7__f__055798_ in the row segments of 18 registers' middle, (124.8, 122.6)
    post_route_patch_2: 22 slow registers of port_clock_post1_1_split_12_net moved to post_route_patch_2_split_2 at (113.1, 152.0)
    post_route_patch_2: 412 hold buffers

The estimate after the edits was the same as before (setup +11.7 ps, hold
+9.8 ps at FF). The registers left on their old leaf nets keep the edges
that they had after patch round 1, where 238 clock pins read over 57 ps at
TT, so the clock-pin slew limit of 60 ps at TT is at risk in the next run.
The database routed in this run is not used further, the Vt round that had
started on it was stopped, and patch round 2 must run again.

State at the stop
-----------------

The checkout holds every stage up to patch round 1 and a patch round 2
that is not used. Patch round 2 runs again with the new search and, if a
marker stays, with the swap from its second attempt. At this run's rates
that is about two to three hours, and the Vt round, final stage, GDS, the
800 MHz round, the views and both sign-offs about two and a quarter more.
So the mended RTL has not been signed off in either revision, its 800 MHz
round has not run, and no hand-off view of it exists. The figures of the
released 944154d do not describe the mended RTL. The east strip near the
operand registers is full because of the hold buffers that the repair
rounds added (5,369), which no stage has yet reduced.
