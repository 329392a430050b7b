Second pass: reset, pmc_clk delay and repair of the routed block
================================================================

This pass rebuilt the block from synthesis with three changes that the
first full pass (``first-full-pass.rst``) called for: the enable flops take
their reset from a register of their own, the ``pmc_clk`` tree is delayed
to ``clk``'s, and the port registers are balanced again at global routing.
It then added a repair stage on the routed database. Placement ran on four
threads, the tree on six and routing on ten, as the Makefile runs them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - notes
   * - placement (ideal clocks)
     - +24.4 / 0
     - not timed
     - 62,209
     - 9,627.9 um2 of cells; the first pass placed at -28.1
   * - after the tree and its repairs (placement parasitics)
     - +12.6 / 0
     - +5.0
     - 74,931
     - 8,628 hold buffers
   * - global route, before repair (global-route parasitics)
     - -104.3 / -14,397
     - -54.3
     - 74,931
     - no overflow
   * - global route, after repairs
     - +1.0 / 0
     - -83.3
     - 80,833
     - 4,921 more hold buffers
   * - detailed route, extracted
     - -51.4 / -1,964
     - -92.8 at SS, -82.4 at FF
     - 80,833
     - 0 violations after 3,094 s

The extracted figures of the routed database came from OpenRCX in the flow
and were the same in sign-off (``signoff run --only slack,clocks,electrical``
on the routed database), to the tenth of a picosecond.

What the changes gained
-----------------------

The reset path no longer limits setup. The worst setup path of the routed
block is now ``operand_stage.port_tag[3]_reg`` to a bank's write data
register (-51.4 ps), where the first pass had the reset path at -91.4 ps.

Shift mode. The ``pmc_clk`` chain took 16 ``BUFx4`` stages and put the
``pmc_clk`` port registers at 479.3 ps against 471.2 ps for ``clk``'s port
registers after the tree. Sign-off's shift-mode output hold on
``pmc_busy_count`` now passes (it was -293 ps), and the shift-mode hold
misses are the functional mode's own, on bank read data into the operand
registers, not the crossing between the two clocks (-310 ps before)::

    fail hold/shift/SS: -0.092802 ns (at least 0), banks[1].tile_bank.read_data[308]_reg/QN to operand_stage.array_c_data[308]_reg/D; 175 of 30950 endpoints miss
    fail pending/output_hold/shift/*: nothing fails under the pending row tsu:slack:output_hold/shift/*: remove the row

Port registers at global routing. The rounds took the port registers from
458.3 to 602.4 ps to 499.4 to 594.0 ps at SS with global-route parasitics.

What the port-skew check measures
---------------------------------

Sign-off still found the port registers of the routed database up to
125 ps from the mean at SS::

    fail port_skew/func/SS/clk: 0.12504 ns (at most 0.0645), operand_stage.array_c_data[308]_reg/CLK at 0.5974, mean 0.4723; 402 of 2764 port registers over

Its mean, 472.3 ps, is not the port registers' own mean (557.8 ps late at SS
in the flow's report) but ``mean_clock_arrival clk``, which gives 472.31 ps
on the same database: the mean over every register of the clock, macros
included, taken halfway between the early and the late arrival. The
flow's rounds had aimed the port registers at the late end of their own
spread (15 ps below their 98th percentile), which moved them away from
that mean at every stage. The rounds now aim at the mean late arrival over
every register of ``clk`` (the same derate scales both) within 25 ps, move
late port registers up to their leaf buffer's input in every round, and
remove a leaf buffer that is left with no load. On the extracted routed
database, five rounds took the port registers from 508.8 to 636.2 ps
against a mean of 503.9 ps to 445.8 to 519.5 ps against 494.0 ps, and three
rounds to 460.0 to 555.1 ps against 496.0 ps.

Repair of the routed block
--------------------------

The first repair stage rerouted only the nets whose cells the repairs had
changed, after removing their wires. Its detailed route met about 9,400
nets whose pins the incremental guides missed, ended its first pass with
2,453,018 markers after 16 minutes and crashed::

    Error: net5120 32 pin not visited #guides = 235
        Completing 100% with 2453018 violations.
    Error: checkConnectivity break, net l1_store_data[262]
    Segmentation fault

The stage then removed every signal wire after the repairs and routed the
block again from a fresh global route. Inserting the port buffers on a
database read from disk also crashed in the detailed placer
(``dpl::Opendp::pointOffMacro``, floating point exception) until a
``detailed_placement`` had set the placer up.

That run completed: three port rounds toward the mean of every register,
27 cells resized for slew, 83 for setup, 1,388 hold buffers for 572
endpoints, no overflow, and a detailed route of 2,591 s with no violation.
But the fresh route drew every net anew, and the repairs had been judged on
the old wires::

    post_route: after repair
    worst slack max -213.8
    tns max -12103.2
    worst slack min -67.7
    clock: clk slow late port registers  2764 registers, arrival 466.7 to 621.4 ps, mean 538.2

.. list-table::
   :header-rows: 1

   * - routed database, extracted
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - port registers, late at SS (ps)
     - cells
   * - route stage
     - -51.4 / -1,964
     - -92.8 / -13,328
     - 508.8 to 636.2 (mean of all registers 503.9)
     - 80,833
   * - repair stage, routed again
     - -213.8 / -12,103
     - -67.7 / -12,340
     - 466.7 to 621.4 (503.5)
     - 81,739

Setup lost 160 ps and the port registers returned to within 7 ps of where
they were, so the final stage still takes the route stage's database. A
repair on the routed block needs an incremental route that keeps the
untouched wires, which is the next work, and the ECO rounds of the 800 MHz
revision need the same.

The new aim after the tree, on the same placement and stopped before the
repairs (commit 99ea52c's ``flow/tsu/clock.tcl``), brought the port
registers to 445.3 to 481.9 ps against a mean of 470.2 ps over every
register, 24.9 ps before and 11.7 ps after it, and touched 65 leaf nets in
the first round where the old aim touched 147::

    port_clock: round 1, port registers 425.0 to 545.5 ps, mean 453.6, all registers 468.6, 65 leaf nets early, 4 registers late
    port_clock: round 6, port registers 445.3 to 481.9 ps, mean 460.8, all registers 470.2, 0 leaf nets early, 0 registers late

Not run in this pass: the 800 MHz ECO rounds, and the route stage with the
new aim.
