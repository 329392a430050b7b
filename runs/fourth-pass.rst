Fourth pass: a patch of the last nets on the routed block
=========================================================

The third pass left the base with setup met and a few misses that no repair
round could reach: 303 pins over the 320 ps slew limit, 2 over the
capacitance limit, one clock pin at 77.4 ps of slew at TT, one endpoint
2.6 ps short of hold at FF and one crossing endpoint short of hold in scan
shift. This pass keeps the third pass's clock tree, route stage and two
repair rounds (``build/tsu/post_route_2.odb``) and adds a patch stage between
them and the Vt round (``flow/tsu/post_route_patch.tcl``, with
``post_route_shift.tcl`` for the shift mode). Routing ran on ten threads and
the other stages on six, as the Makefile runs them.

Cause of the slew misses
------------------------

Read on the third pass's final database, the 303 pins sit on 147 nets. Most
are single-load nets of x1 drivers into the operand registers, whose wires
ran about three times their pins' spread (``_001815_``: 35.7 um between its
pins and 20.3 fF of wire and pin capacitance in the SPEF), and flop outputs
with two or three loads 36 to 46 um apart. Eight were driven by buffers of the
repairs, and one was the clock net ``clknet_2_2_0__055801_``, a ``BUFx12``
driving 14 leaf buffers over 72 um, which had detoured round a macro column
and put 350 ps of slew on the leaf buffers' inputs at FF:

.. list-table::
   :header-rows: 1

   * - driver
     - nets over 320 ps
   * - ``OAI22x1`` (operand select)
     - 50
   * - ``SDFHx1`` (flop output)
     - 43
   * - ``AND2x2``
     - 21
   * - ``AO32x1``, ``AO32x2``, ``AO21x1``, ``NOR2x1``
     - 24
   * - ``BUFx2`` to ``BUFx24``, clock ``BUFx12``
     - 9

The repair rounds could not rebuffer them, since the resizer stops with
``RSZ-0075 makeBufferedNet failed`` on the routes loaded from the guides.

The patch
---------

The patch reads the routed database with its extraction, and in a session of
its own the shift mode, whose hold the sign-off SDC helpers read one mode a
session. Sign-off's shift-mode miss showed there only once both enables of
every clock gate were marked rising (``set_case_analysis rising``), since a
gate held open by a constant passes no rising edge in OpenSTA. It then
gives each net over 315 ps at SS, TT or FF an LVT buffer beside a weak
driver, or one buffer for each group of loads within 30 um behind a strong
one, sizes up the driver of a clock net over the limit or with a register
clock pin over 57 ps at TT, and puts an RVT ``BUFx2`` before every endpoint
within 4 ps of hold whose setup slack is at least 40 ps.

Keeping the untouched wires was tried first, on the Vt round's database
(396 nets touched). The detailed router stopped twice on a pin of an
untouched cell without an access point, and then could not clear the
markers between the new wires and the kept ones::

    [ERROR DRT-1231] Pin store_buffer.l1_store_data\[218\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin load_buffer.queue_data\[2\]\[319\]_reg/D does not have access point
        Completing 100% with 4357 violations.
        Completing 100% with 575 violations.
        Completing 100% with 270 violations.
        Completing 100% with 252 violations.
    post_route_patch: detailed route took 2288 s, 252 violations left

The 252 were end-of-line keep-outs (98), shorts (79), spacing (47) and cut
spacing (28), mostly between a new buffer's nets and kept wires. The patch
therefore draws every wire again inside the kept guides, as the repair
rounds do, and the Vt round moves after it, so that its swaps are judged on
the patch's own extraction. The router's messages are now kept in the
session (``utl::teeStringBegin``), since the log file lagged the error by
more than two seconds and a first retry found no pin in it.

Round 1
-------

Round 1 buffered 163 nets, sized up two clock drivers and added 31 hold
buffers (26 of them for shift-mode crossings into ``pmc_busy_count``). Its
estimate had hold at +4.3 ps at FF, but the routed block came out at
-37.6 ps::

    post_route_patch: detailed route took 2891 s, 0 violations left
    worst slack min at fast -37.6
    tns min -126.6

The worst paths run from ``operand_stage.result_data`` registers to a
bank's write data registers. Their clocks hardly moved (on
``result_data[434]``, 273.1 to 271.4 ps at the launch and 401.7 to 396.3 ps
at the capture, at FF), so the 130 ps between them was there before: the
capture's leaf buffer takes 112.5 ps behind a slow input. What changed is the
data. The launching register's output net, three loads over 29.5 um, was
one of the buffered nets, and its slow slew had held the path's hold slack
at +29.2 ps. The estimate could not see this, since it timed the changed
nets without wires. A second round therefore repairs hold on round 1's
extraction.

Round 2
-------

Round 2 found 18 nets over the limits on round 1's extraction (most of them
round 1's own buffers, legalized away from their drivers), sized the clock
pin's leaf driver up once more, and added 24 hold buffers, 8 of them for
shift-mode crossings. Routed again (2,433 s, no marker), it came out 6.4 ps
short of its estimate in hold at FF and 2.0 ps better in setup::

    post_route_patch_2: estimate after the edits
    worst slack max -5.8
    worst slack min at fast 5.8
    post_route_patch_2: detailed route took 2433 s, 0 violations left
    post_route_patch_2: after
    worst slack max -3.8
    worst slack min at slow 11.3
    worst slack min at typical 16.3
    worst slack min at fast -0.6

Five pins stayed over 320 ps, the worst at the input of one of round 2's
buffers (376 ps), and the clock pin ``operand_stage.result_data[407]_reg/CLK``
read 74.1 ps at TT before round 2, against 77.5 ps before round 1: a larger
leaf driver does little for a pin whose own wire is long.


Sign-off
--------

The Vt round then took setup from -3.8 to +6.6 ps with 58 cells to a faster
Vt and hold from -0.6 to +3.2 ps with one cell to RVT, and the final stage's
extraction gave the same figures. Sign-off of the base
(``scripts/signoff.sh tsu``) passed 26 checks and every own check:

.. list-table::
   :header-rows: 1

   * - item
     - third pass
     - fourth pass
   * - setup at SS (func)
     - +5.7 ps
     - +6.6 ps
   * - hold at SS / TT / FF (func)
     - +15.9 / +19.5 / -2.6 ps
     - +11.3 / +16.3 / +3.2 ps
   * - hold at SS / TT / FF (shift)
     - -0.8 / -2.3 / -2.6 ps
     - +11.3 / +8.8 / +3.2 ps
   * - slew pins over 320 ps at SS
     - 303 (worst 545 ps)
     - 5 (worst 376 ps)
   * - capacitance pins
     - 2
     - 0
   * - clock-pin slew at TT
     - 77.4 ps (1 pin)
     - 72.9 ps (1 pin)
   * - port skew at SS (clk)
     - 35.0 ps
     - 34.9 ps
   * - cells / cell area
     - 84,889 / 11,665 um2
     - 85,136 / 11,690 um2
   * - wire length
     - 790,371 um
     - 784,067 um
   * - IR drop, power
     - 1.98%, 111.9 mW
     - 1.98%, 111.9 mW
   * - SLVT, idle power
     - 0.99%, 7.5%
     - 1.05%, 7.5%

The verdict was SIGNOFF FAIL, in slack, electrical and record only through
pending rows that had gone stale (hold and capacitance now pass, and
``--record`` rewrote the figures that the record row stood for), with the
5 slew pins and the clock pin open::

    fail slew/func/SS: 5 pins over; worst patch2_slew_227619/A 0.3764 ns (at most 0.32), operand_stage.array_a_data[145]_reg/D 0.3221 ns (at most 0.32)
    fail slew/func/TT: 72.886 ps (at most 60), operand_stage.result_data[407]_reg/CLK; 1 of 14237 pins over

``runs/signoff.csv`` was put back to the first pass's figures after the run,
since it is written only for a database that passes.


800 MHz revision
----------------

The ECO round ran again on this base, with its flops, clock gates, clock tree
and macros held. At 1.250 ns the base reads -33.4 ps, with a TNS of
-1,492.6 ps over 141 endpoints (third pass: -34.3 ps, -2,816 ps, 176). The
round swapped 112 cells to a faster Vt, 0.13% of the base's 85,136 cells,
moved none, and left SLVT at 1.2%. Its final stage reads +5.2 ps of setup
at 1.250 ns and +3.2 ps of hold, the base's. Sign-off of the revision
(``scripts/signoff.sh tsu_800``) passed 27 checks, frozen and the six goals
among them, and every own check including the ECO's limits (112 cells,
0.13%, none moved). It gave +5.2 ps of setup at 1.250 ns, the base's hold,
2.02% of IR drop at 114.8 mW and 7.6% idle power, and left open the base's
5 slew pins and clock pin, and record. Its verdict was SIGNOFF FAIL only
through its pending hold row, which had gone stale and is removed.


A probe on the base's final database and its extraction, at SS alone, swapped
the drivers of the 5 pins' four nets to SLVT (two RVT gates, an RVT ``BUFx2`` and one
flop): no pin was then over 320 ps, and setup stayed at +6.6 ps. Hold at FF
was not timed in that probe, and the swaps are not in the flow.

What was not run
----------------

A third patch round for the last 5 slew pins, a clock buffer of its own for
the slow clock pin, the fresh global route before detailed routing, a
rebuilt tree with shallower trunks, and one ``make signoff`` from a clean
checkout. Round 1 ran with the scripts of 7eb182b, which differ from 7c12cf4
only in comments, in file and cell names (a clean rebuild names round 1's
buffers ``patch1_*`` where this run named them ``patch_*``) and in code that
round 1 does not reach.
