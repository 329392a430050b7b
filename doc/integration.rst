Chartreuse-TSU integration
==========================

The TSU is one hard block in each core, between rename and the reorder
buffer on its west side, the L1 to the north and the dot-product array to
the east. The south edge carries the clocks, resets, scan and the
power-management port. This document gives what the core's integration
needs beyond the views: where the block sits, its clocks and budgets, its
resets and scan, its supply, and how each revision is rebuilt. The ports
themselves are described in the interface document.

Outline and neighbours
----------------------

The die is 131.868 by 211.680 um (27,914 um2), 1.6 to 1 with the east edge
long, and is placed unrotated. Pins sit 0.5 um deep on the die edge, and
the pin order file of each revision (``views/tsu_pin_order.tsv`` in its
hand-off folder) gives the edge, layer, position and name of every pin.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
     - layers
   * - west
     - rename and the reorder buffer
     - ``uop_`` (131 pins), ``rob_`` (20)
     - M4, M6
   * - north
     - L1 data cache
     - ``l1_`` load rows (514) and store rows (522), in byte order over the banks
     - M5 (load), M7 (store)
   * - east
     - dot-product array
     - ``array_`` operands (1,037) and results (521), each byte lane beside its macros
     - M4, M6
   * - south
     - core clock and reset distribution, power-management controller, scan
     - ``clk``, ``rst_n``, ``pmc_`` (36), ``scan_`` (17)
     - M5, M7

The block routes signals on M2 to M7 and covers M8 and M9 with its supply
mesh, so the level above has no signal tracks over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``clk``
     - 1.290 ns (base), 1.250 ns (800 MHz revision)
     - gated in two levels inside the block
   * - ``pmc_clk``
     - 5 ns
     - delayed by a buffer chain to ``clk``'s port registers
   * - ``test_clk``
     - 10 ns
     - scan shift, one tester clock on ``clk`` and ``pmc_clk``

Each clock's port budgets count from the clock arrival at one reference
register, the register whose arrival lies nearest the mean over every
register of that clock with the macros left out, chosen by
``at_mean_arrival`` in each corner's timing session. The level above
balances its own registers that talk to the block against that arrival,
late at SS and early at FF. ``make clock-report`` prints the reference
register of each clock and its arrival from the final database with its
extracted parasitics. The layout of the present RTL has not reached its
final database, so no arrival is given here. Both clocks are asynchronous to each
other in functional mode, and the crossings inside the block are
synchronized.

Port budgets
------------

Budgets count from each clock's reference register, as the constraints
(``views/tsu_func.sdc``) state with ``at_mean_arrival``. They
stay in picoseconds in both revisions. Every port is registered with no
logic between the pin and the flop, except ``l1_store_ready``, which steers
the store output register directly. The minimum delays are zero, so the
block holds its own inputs against the hold time of its port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input (ps after the clock)
     - output (ps before the next edge)
   * - ``uop_valid``, ``uop_data``
     - 560
     -
   * - ``uop_ready``, ``rob_``
     -
     - 680
   * - ``l1_load_valid``, ``l1_load_data``, ``l1_store_ready``
     - 625
     -
   * - ``l1_load_credit``, ``l1_store_``
     -
     - 625
   * - ``array_result_``
     - 500
     -
   * - ``array_`` operands
     -
     - 500
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 625
     -
   * - ``scan_out``
     -
     - 680
   * - ``pmc_rst_n``, ``pmc_req`` (``pmc_clk``)
     - 2000
     -
   * - ``pmc_ack``, ``pmc_busy_count`` (``pmc_clk``)
     -
     - 2000

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The
timing views were written without the driving cell, so that the level
above counts its own driver once.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk``
and ``pmc_rst_n`` to ``pmc_clk``. Each must stay low for at least four
cycles of its own clock, and ``rst_n`` also for four ``pmc_clk`` cycles
(20 ns). Either may be asserted while the other domain runs, and the
interface document gives the outcome of a busy-count read that meets a
reset. ``rst_n`` is registered once inside the block before it fans out,
so the level above needs no reset tree of its own into the block.

Scan
----

Scan is full, in eight chains of 1,779 or 1,780 flops, with ``scan_in[7:0]``
and ``scan_out[7:0]`` on the south edge and ``scan_en`` high in shift. One
tester clock drives ``clk`` and ``pmc_clk`` together at up to 100 MHz. Chain
1 passes from ``clk`` flops to ``pmc_clk`` flops through a lockup latch. The
flops are ``SDFHx*`` cells with an inverted output, so each chain inverts at
every stage. ``scan_out`` is driven by a flop in functional mode too, and
carries no data there.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, whose pins are the M9 straps
of its mesh over the whole block. The grid runs M1 and M2 rails, M5 straps
every 5.4 um that also cross the macros and reach their M4 supply bars, M6
and M7 straps, and the M8 and M9 mesh. The level above joins the M9 straps
from above. With each macro at 1.2 mW on top of its Liberty power and the
whole block fed at its M9 pins, the block's own static drop is 1.98%
(13.8 mV at 112.0 mW) in the 775 MHz base and 2.02% (14.2 mV at
114.8 mW) in the 800 MHz revision, from sign-off of the clean-checkout run
of release 1.0 (commit 944154d, the RTL before 9d97a39). The drop of the
levels above adds to it.

Rebuilding
----------

Each revision rebuilds from a clean checkout with the installed tools:

.. list-table::
   :header-rows: 1

   * - revision
     - command
     - output
   * - 775 MHz base
     - ``make gds views``
     - ``build/tsu``
   * - 800 MHz revision, timing ECO on the base's final database
     - ``make eco-gds eco-views``
     - ``build/tsu_800``
   * - both, signed off, with their hand-off folders
     - ``make signoff``
     - ``build/handoff/tsu``, ``build/handoff/tsu_800``

A hand-off folder holds the GDS, the LEF abstract, Liberty at SS, TT and FF
(each written in a session of its own), the netlist, the SPEF, the SDC of
each mode, the pin order, sign-off's IR drop and power reports and the run
records. ASAP7 has one set of extraction rules, so one SPEF serves all
three corners. The register-file macros have a typical view only, which
sign-off uses at every corner, so figures that depend on them are
estimates.
