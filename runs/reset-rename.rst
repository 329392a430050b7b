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

Not done
--------

The same checkout, pulled to 7850d89, kept its synthesis, floorplan and
placement, whose inputs had not changed, built the clock stage again at
21:02 (setup +6.4 ps, and 5,058 hold buffers as in its build before),
and routed it again by 21:52 with no overflow and no marker. This build
of the route stage did not repeat the first: after its repair at global
route it read setup -131.8 ps (TNS -15,008.7 ps) and hold -15.9 ps, against
-64.7 ps (TNS -169.1 ps) and -40.5 ps, with 79,406 cells against 78,925
and a detailed route of 1,580 s. Why the two builds differ was not traced.
Repair round 1 had just started when this record was written, so
the mended RTL has not yet been signed off in either revision, its 800 MHz
round has not run, and no hand-off view of it exists. The figures of the
released 944154d do not describe the mended RTL.
