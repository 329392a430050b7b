Fifth pass: the last slew pins and the slow clock pin
=====================================================

The fourth pass left each revision open on 5 pins over the 320 ps slew limit
at SS and one register clock pin at 72.9 ps of slew at TT, against 60 ps.
This pass keeps the fourth pass's database up to the second patch round
(``build/tsu/post_route_patch_2.odb`` and its extraction) and adds two
steps: a clock stage that moves the slow clock pin to a nearer leaf net
(``flow/tsu/post_route_clock.tcl``), and SLVT drivers for the nets still
over the slew limit at the start of the Vt round. Routing ran on ten threads
and the other stages on six, as the Makefile runs them, with the scripts of
commit 59f2e7a.

The slow clock pin
------------------

``operand_stage.result_data[407]_reg`` stands 40 um from its leaf buffer,
at (114.9, 110.2) um against (100.8, 84.2) um, and shares that leaf net
with two registers and a dummy load beside the buffer. The net carries
19.3 fF of wire, and the pin reads 72.3 ps at TT while the other loads read
15 ps. A larger driver (the fourth pass sized it up twice, to ``BUFx16f``)
cannot sharpen an edge that the wire itself slows. Five leaf nets of the
same clock gate (``_102519_``) have their buffers within 15 um of the
register, with their registers' arrivals 5 to 7 ps after its own at SS.

The clock stage moves each register clock pin that is over 57 ps at TT to
the nearest leaf net of its own gate whose mean arrival at SS lies within
10 ps of the pin's::

    post_route_clock: operand_stage.result_data[407]_reg/CLK from clknet_leaf_41__055766_ to clknet_leaf_32__055766_, 4.5 um from its driver, arrival 498.4 ps against 491.9 ps

Drawing only the two changed nets again, with every other wire kept, was
tried first. The router stopped twice on scan enables of untouched
registers without an access point, and after the retry's destroyed wires it
left 9 markers (shorts and end-of-line keep-outs beside one of those
registers) through 64 iterations::

    [ERROR DRT-1231] Pin store_buffer.l1_store_data\[218\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin load_buffer.arrival_data\[487\]_reg/SE does not have access point
    post_route_clock: detailed route took 1890 s, 9 violations left

The stage therefore draws every wire again inside the kept guides, as the
patch rounds do (2,621 s, no marker). The move cost 0.5 ps of setup and
1.4 ps of hold at FF, since every net was drawn again::

    post_route_clock: detailed route took 2621 s, 0 violations left
    post_route_clock: after
    worst slack max -4.3
    worst slack min at fast -2.0
    post_route_clock: 0 clock pins over 57 ps at TT

The slew pins
-------------

The 5 pins sit on short nets behind weak drivers (``AND2x2``, ``AO32x1``,
an x1 flop output) and at the input of a patch buffer legalized away from
its driver. The Vt round now first gives each net over 315 ps at SS an SLVT
driver, which needs no new wire; hold swaps leave those drivers alone. On
this pass's extraction 5 nets were over 315 ps::

    post_route_vt: _000493_ over the slew limit, _073828_ from AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL
    post_route_vt: _033920_ over the slew limit, _072722_ from AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL
    post_route_vt: _000491_ over the slew limit, _096929_ from AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL
    post_route_vt: _009170_ over the slew limit, operand_stage.result_data\[116\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    post_route_vt: _033738_ over the slew limit, _072462_ from AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL

In a trial on the fourth pass's patch database, with the swaps made after
the resizer's setup repair as first written, the session read -1,353 ps of
setup although the swapped copy, read alone, gave +6.6 ps. The swaps now come before the incremental global route and the
repair, and the session's figures then agree with the copy's.

The Vt round then swapped 8 cells to a faster Vt for setup and one to RVT
for hold, 14 cells in all, and the final stage read +5.1 ps of setup and
+1.7 ps of hold at FF.

Sign-off
--------

The first sign-off of the base (``scripts/signoff.sh tsu``, with
``--record``) passed every own check and every item but the pending rows
for slew, clock slew and record, which nothing failed under any more, and
wrote the figures to ``runs/signoff.csv``. The second runs of both
revisions, started a minute apart, overran the machine's 47 GB of memory in
their timing checks (two Python processes of 11.8 and 13.8 GB and a dozen
STA sessions of about 2.8 GB), and the kernel killed the base's::

    Out of memory: Killed process 18409 (python3) total-vm:14145920kB, anon-rss:9345132kB

``make signoff`` therefore runs the two sign-offs one after the other, with
the base's beside the views and the revision's build. Run again alone, with
the rows removed, the base gave SIGNOFF PASS::

    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - item
     - fourth pass
     - fifth pass
   * - setup at SS (func)
     - +6.6 ps
     - +5.1 ps
   * - hold at SS / TT / FF (func)
     - +11.3 / +16.3 / +3.2 ps
     - +12.4 / +17.1 / +1.7 ps
   * - hold at SS / TT / FF (shift)
     - +11.3 / +8.8 / +3.2 ps
     - +12.4 / +8.8 / +1.7 ps
   * - slew pins over 320 ps at SS
     - 5 (worst 376 ps)
     - 0 (worst 314.6 ps)
   * - clock-pin slew at TT
     - 72.9 ps (1 pin over 60 ps)
     - 54.7 ps (none over)
   * - port skew at SS / TT / FF (clk)
     - 34.9 ps at SS
     - 34.3 / 25.1 / 19.9 ps
   * - cells / cell area
     - 85,136 / 11,690 um2
     - 85,136 / 11,690 um2
   * - wire length
     - 784,067 um
     - 783,904 um
   * - IR drop, power
     - 1.98%, 111.9 mW
     - 1.98%, 111.9 mW
   * - SLVT, idle power
     - 1.05%, 7.5%
     - 1.00%, 7.5%

The worst setup path runs from ``banks[1].tile_bank.write_address[3]_reg``
to ``issue_queue.waiting[2][21]_reg`` (a write port's wakeup), and the worst
hold path at FF from ``banks[0].tile_bank.read_data[339]_reg`` to
``operand_stage.array_c_data[339]_reg``.

800 MHz revision
----------------

The ECO round ran again on this base. At 1.250 ns the base reads -34.9 ps,
with a TNS of -2,400.3 ps over 166 endpoints (fourth pass: -33.4 ps,
-1,492.6 ps, 141). The round swapped 123 cells to a faster Vt, 0.14% of the
base's 85,136 cells, moved none, and left SLVT at 1.14%::

    eco: round 1, 123 cells resized, swapped or added (0.14% of the base), 0 moved (0.00%), SLVT 1.1%
    eco: after round 1
    worst slack max 5.4
    worst slack min 1.7

Sign-off of the revision (``scripts/signoff.sh tsu_800``) failed first only
on its three stale pending rows, and with them removed gave SIGNOFF PASS,
with every own check including the ECO's limits::

    SIGNOFF PASS tsu_800: 31 passed; not applicable: antenna, rebuilt, levels

It gave +5.4 ps of setup at 1.250 ns, the base's hold, 2.02% of IR drop (14.2 mV) at 114.8 mW, and 7.6%
idle power (2.035 mW idle against 26.930 mW on the workload).

What was not run
----------------

One ``make signoff`` from a clean checkout; it was started at 47d2379 and
had not finished. Hold at FF keeps only 1.7 ps, so the revision cannot add
hold buffers, and the rebuilt tree, the fresh global route before detailed
routing and a cut in the hold buffers were not tried in this pass.
