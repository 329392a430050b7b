First full pass
===============

This is the first run of the full-size block from placement through the
clock tree, routing, fill, GDS and the whole sign-off, at 775 MHz. It starts
from the placement of commit 380e334, which ``make place`` reproduces at
every later commit, and takes it through ``flow/tsu/clock.tcl`` (078e105),
``flow/tsu/route.tcl`` (1888042) and ``make signoff`` (f4813b5 for the
sign-off configuration, 9666f47 for the final stage). The tree and the
route stage ran in folders of their own with copies of those scripts, on six
and ten threads as the Makefile runs them, and their databases were then
copied into ``build/tsu``, where ``make signoff`` ran the final stage, GDS,
views and picture, the sign-off command and the own checks in 64 minutes.

Routing stage
-------------

Three attempts at the route stage failed before one reached detailed
routing.

The first repaired timing after global routing with global-route
parasitics, as the stock flow does. Setup repair finished, but hold repair
had not ended after 35 minutes. A stack sample showed why: every inserted
hold buffer reroutes its nets at once::

    #0 grt::FastRouteCore::getOverflow3D()
    #1 grt::FastRouteCore::run()
    #3 grt::GlobalRouter::updateDirtyRoutes(bool)
    #4 est::EstimateParasitics::updateParasitics()
    #5 rsz::RepairHold::makeHoldDelay(...)

The second made the repairs with placement parasitics and then started the
incremental route for detailed placement. The router had not seen the
repair's new nets and crashed::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)

The third started the incremental route ahead of the repairs and reached
detailed routing, which stopped at once::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The stage that ran (``build/tsu/route.log``) repairs with placement
parasitics under an incremental route, then repairs setup once more with
global-route parasitics, which took five minutes, and leaves hold to the
routed database.

.. list-table::
   :header-rows: 1

   * - step of the route stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - after the tree, placement parasitics
     - +13.1 / 0
     - +5.8 / 0
   * - after global routing, global-route parasitics
     - -186.7 / -7,779
     - -104.0 / -46,808
   * - after repairs with placement parasitics
     - -121.6 / -5,272
     - -106.6 / -19,677
   * - after setup repair with global-route parasitics
     - -1.3 / -1.3
     - -106.6 / -19,677

Global routing left no overflow, before and after the repairs. After them
M3 is the fullest layer at 58.2% of its resources and M2 at 47.3%, with
927,660 um of wire. The first global route took 7 minutes. The congestion
map is ``build/tsu/grt_congestion.png``.

Clock arrivals after global routing
-----------------------------------

Global routing spread the clock arrivals far beyond what the tree was built
for. At SS the port registers moved from 464 to 509 ps (24.0 ps from their
mean) to 470 to 646 ps (97.5 ps), and at FF from 23.9 to 67.9 ps from their
mean. The worst hold path after global routing shows the cause. Its capture
clock passes ``clkbuf_1_0_0_busy_counter.clock``, whose net runs from the
west band at (26.8, 56.0) um to a leaf gate in bank 1's channel at
(91.2, 90.0) um, 98 um apart. The router took it south to the core's bottom
edge on M5, east along the south strip on M4, and north again on M7, about
258 um of guides. The macros block M1 to M4, so a horizontal crossing of a
bank must use M6, and the router chose the detour instead. The tree was
built and balanced with straight wires estimated on M5, which cannot show
such a detour.

Detailed routing
----------------

Detailed routing took 51 minutes on ten threads. Its violations went from
26,138 after the first pass to 4,430, 3,399, 152, 11, 1 and 0. It left
789,410 um of wire and 869,198 vias, and no marker.

Sign-off
--------

``signoff run signoff/tsu.toml`` passed 26 checks and failed three::

    FAIL  slack        26 of 36 items passed
        fail setup/func/SS: -0.091433 ns (at least 0), clock_control.reset_reg/QN to clock_control.operand_enable_reg/D; 244 of 30948 endpoints miss, by 4.967 ns in all
        fail hold/func/FF: -0.077574 ns (at least 0), l1_load_data[296] to load_buffer.arrival_data[296]_reg/D; 1655 of 30947 endpoints miss, by 31.22 ns in all
        fail hold/shift/SS: -0.30995 ns (at least 0), pmc_port.request_reg/QN to pmc_port.request_sync.capture_reg/D; 147 of 30948 endpoints miss, by 2.164 ns in all
        fail output_hold/shift/SS: -0.29283 ns (at least 0), pmc_port.pmc_busy_count[23]_reg/QN to pmc_busy_count[23]; 34 of 1616 endpoints miss, by 9.785 ns in all
    FAIL  clocks       8 of 13 items passed
        fail port_skew/func/SS/clk: 0.11682 ns (at most 0.0645), load_buffer.arrival_data[310]_reg/CLK at 0.5984, mean 0.4816; 552 of 2762 port registers over
        fail slew/func/TT: 127.54 ps (at most 60), operand_stage.result_data[427]_reg/CLK; 8 of 14236 pins over
    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 909 pins over; worst operand_stage.array_a_data[196]_reg/D 0.5779 ns (at most 0.32)
        fail capacitance/func/SS: 9 pins over; worst _069078_/Y 29.8 fF (at most 23.04)

Routing, DRC (no marker beyond the stock markers), LVS, the grid, IR drop,
power, equivalence, the RTL match, gate simulation, crossings, structure,
the bench, coverage, mutants and the fault all passed. Every miss stands in
``signoff/pending``.

The worst setup path starts at the internal reset flop, whose net reaches
every unit through chains of ``BUFx5`` cells with 214 to 320 ps of slew,
and ends at an enable flop, which is clocked at 74 ps, 435 ps before the
reset flop::

     3    9.6  128.2  110.1  619.4 ^ clock_control.reset_reg/QN (SDFHx1_ASAP7_75t_L)
     5   55.4  192.4   85.4  769.9 ^ place5422/Y (BUFx5_ASAP7_75t_R)
    71   61.6  214.1  196.3  966.2 ^ place5421/Y (BUFx5_ASAP7_75t_R)
     1    7.3   94.9  229.0 1195.1 ^ _102713_/Y (AND4x1_ASAP7_75t_SL)
               262.7   44.7 1378.3 v clock_control.operand_enable_reg/D (SDFHx1_ASAP7_75t_L)
                             -91.4   slack (VIOLATED)

The worst functional hold path at FF is an input port register whose clock
arrives 123 ps after the port registers' mean, through a leaf net of 45 fF
that is now routed with a detour (``clkbuf_3_1_0__055934_``, 95 ps to its
leaf buffer). The shift-mode hold misses are functional paths between the
``clk`` and ``pmc_clk`` flops. Shift mode drives both ports with one tester
clock, and ``pmc_clk``'s tree is about 420 ps shorter.

The own checks passed on the final database: scan shift through all eight
chains, chain balance (1,779 to 1,780 flops), the four-state check of the
final netlist, SLVT share 0.7%, utilization, and idle power at 9.3% of full
load (1.759 mW against 19.006 mW, standard cells, extracted parasitics).
The four-state check of the RTL and its bad case failed to compile: Icarus
cannot parse the ``|->`` of the held-count assertion. The assertion now uses
the plain form of the others, and both checks pass on the RTL of the
following commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (placed, without taps and fill)
     - 77,171
   * - cell area / macro area
     - 11,083 / 4,494 um2
   * - core / die
     - 129.168 x 207.360 / 131.868 x 211.680 um
   * - utilization (cells, taps and macros over the core)
     - 58.8%
   * - setup WNS at SS / TT / FF (func)
     - -91.4 / +226.6 / +324.8 ps
   * - hold WNS at SS / TT / FF (func)
     - -92.5 / -81.8 / -77.6 ps
   * - clock insertion at SS, mean at the port registers
     - 481.6 ps
   * - power, all (macros at 1.2 mW each included)
     - 110.7 mW
   * - static IR drop
     - 1.98% (13.8 mV)

Next
----

The three failing checks share two causes, and both are for the flow and
the RTL, not for a later ECO.

- The tree is balanced with estimated wires, and routed clock nets that
  cross a bank detour. The tree's branches should stay on one side of each
  bank, or the balancing should run again on global-route parasitics of the
  clock nets alone.
- The internal reset is one flop for 14,235 registers. A reset register in
  each unit, fed from the first, would take the long net out of every path,
  and the reset rules of the interface must then allow for the extra cycle.

Hold and electrical repair on the routed database, as a stage of its own
before fill, then mends what remains.
