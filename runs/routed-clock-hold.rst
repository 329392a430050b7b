Hold repair against the routed clock
====================================

Repair round 1 of the clean clone of fdbc644 read -111.2 ps of hold on the
route stage's extraction and inserted 4,668 hold buffers, and the redraw of
its 8,791 touched nets inside the kept guides did not converge. This record
follows the hold misses to their cause and moves their repair to the route
stage, before detailed routing.

The resumed repair round
------------------------

The clone's saved stages survived the machine change, so ``make signoff
RELEASE=1`` went on from the route stage at 17:40 (the clone pulled
611e6ec first, which changes only documents and a Makefile comment). Repair
round 1 repeated the previous session's figures exactly::

    post_route_1: before repair
    worst slack max -48.7
    tns max -3015.3
    worst slack min -111.2
    tns min -30928.4
    [INFO RSZ-0046] Found 1650 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4668 hold buffers.
    post_route_1: 8791 nets touched
    post_route_1: wires of 70652 nets destroyed, guides kept

The redraw then stood at 41,991, 17,378, 14,955 and 10,252 markers after
its first four iterations and at 10,119 at 40% of the fifth, about 80
minutes in, where the route stage's own router had gone from 24,930 to 202
in as many iterations. It was stopped at 19:34.

Where the hold misses come from
-------------------------------

On the route stage's database at the fast corner, hold reads -1.4 ps with
placement parasitics and -111.2 ps extracted (TNS -32,114.2 ps), and
-100.7 ps (TNS -22,029.1 ps) with global-route parasitics on ``grt.odb``.
The worst path runs from ``banks[0].tile_bank.read_data[188]_reg`` to
``operand_stage.hold_data[188]_reg``, and its capture clock takes 152.4 ps
through one leaf buffer::

    25.1  251.0 ^ clkbuf_2_2_0__055801_/Y (BUFx12_ASAP7_75t_L)
   152.4  403.4 ^ clkbuf_leaf_13__055801_/Y (BUFx8_ASAP7_75t_L)
     0.6  404.0 ^ operand_stage.hold_data[188]_reg/CLK (SDFHx1_ASAP7_75t_L)

``clkbuf_2_2_0__055801_`` stands in the east strip at (115, 107) um, while
its 13 leaf buffers sit in bank 1's channel at x = 91 to 96 um, on the other
side of the east macro column (x = 104.1 to 112.4 um). M6 is the only
horizontal layer over a column and carries the 512-bit buses there, so the
net went round the column. ``make clock-wires`` (``scripts/clock_wires.tcl``)
on the route stage's database and extraction::

    clock-wires: hold with placement parasitics -1.4 ps
    clock-wires: hold extracted -111.2 ps
    clock-wires: 830 failing register-to-register hold paths, capture less launch clock arrival grew by 39.3 ps at the median and 115.5 ps at the 90th percentile, by more than 20 ps on 742
    clock-wires: 2983 clock nets, 63 cross a macro column; wire delay grew by 630 ps summed over the crossing nets and 1134 ps over the others
    clock-wires: net                                  placement extracted  growth across loads  span um  wire um  wire by layer
    clock-wires: clknet_2_2_0__055801_                     14.0     114.0   100.0    yes    14     71.9    204.4  M2:0.5,M3:2.5,M4:69.3,M5:120.9,M6:2.1,M7:9.0
    clock-wires: clknet_3_3_0__055766_                      9.5      63.9    54.5    yes    21     61.8    181.0  M2:33.0,M3:136.8,M4:11.1
    clock-wires: clknet_1_1__leaf_operand_clock            17.1      56.7    39.7    yes     6    101.8    160.4  M2:0.3,M3:0.5,M4:37.3,M5:99.4,M6:8.7,M7:14.2

Sixteen of the twenty nets whose wire delay grew most cross a column, and
the 63 crossing nets (2% of the clock nets) hold a third of the summed
growth. So the hold misses on the routed block are clock skew that the
routing added, mostly on the nets that cross a column. The figures from
global-route parasitics and the trial below come from scripts run beside
this record on the fdbc644 clone's databases.

The route stage repaired hold with placement parasitics, which do not see
the detours, and left the misses to repair round 1 on the routed database,
where their 4,668 buffers crowd the redraw.

First change: clock nets from global route
------------------------------------------

The first version of the change (de633ab) repaired hold after the route
stage's global-route setup repair, with the clock nets' global-route
parasitics joined to placement parasitics on every other net, one SPEF file
for each corner. A trial on ``grt.odb`` of the fdbc644 clone read -104.9 ps
in the joined view, and its repair (4,976 buffers at a 10 ps margin) left
+10.0 ps both in the session and in a fresh joined estimate made afterwards,
so the resizer keeps the parasitics read from SPEF and re-estimates only the
nets that it changes.

In the route stage of the clone, now at de633ab on fourteen routing threads,
the joined view read -102.5 ps and the repair inserted 4,561 hold buffers.
Read afterwards with global-route parasitics, hold was nearly met but setup
had lost 118 ps::

    worst slack min -102.5
    tns min -19594.5
    [INFO RSZ-0046] Found 1855 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4561 hold buffers.
    route: repair at global route took 1232 s
    worst slack max -118.9
    tns max -5133.5
    worst slack min -4.0
    tns min -40.3

The fdbc644 route stage had ended at -0.5 ps there. The worst path runs
from ``operand_stage.port_tag[1]_reg`` to
``banks[1].tile_bank.write_data[174]_reg`` through ``place2406``, whose
detoured net takes 393.6 ps with global-route parasitics, and three hold
buffers (``hold14097``, ``hold8732``, ``hold8733``) that the write data's
short paths had asked for. With placement parasitics on that net the
repair saw setup room that the routed net does not have. The stage was
stopped at the start of its detailed route.

Second change: every net from global route
------------------------------------------

The route stage now writes the global-route parasitics of every net as
SPEF, makes placement parasitics the resizer's source, and reads the SPEF
back (3803168). The repair then sees every existing net as routed, while the
nets that it changes are estimated from placement, without a reroute at each
step.

The route stage at 3803168
--------------------------

The clone rebuilt from its route stage at 20:32. The global route again
left no overflow (516 s), and before the hold repair the global-route view
read +12.0 ps of setup and -97.6 ps of hold. The repair inserted 5,176 hold
buffers, and the incremental global route that followed gave::

    worst slack min -97.6
    tns min -19453.3
    [INFO RSZ-0046] Found 1717 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5176 hold buffers.
    route: repair at global route took 1401 s
    worst slack max -95.9
    tns max -163.4
    worst slack min -40.8
    tns min -184.4
    route: 79140 cells, SLVT 0.7%
    route: global route overflow 0

Setup and hold miss on a few endpoints only (TNS -163.4 and -184.4 ps). The
worst setup path is the same ``port_tag`` to bank write data path, where a
hold buffer (``hold18414``) drives 213.7 ps into its register after
legalization. The detailed route went from 26,405 markers after its first
iteration to 4,564, 3,686 and none, in 2,770 s on fourteen threads, as the
fdbc644 route stage had (24,930, 4,293, 3,505, none in 3,573 s on ten).

Repair round 1 then read the extraction:

.. list-table::
   :header-rows: 1

   * - repair round 1, before repair (extracted)
     - fdbc644 route stage
     - 3803168 route stage
   * - setup WNS / TNS
     - -48.7 / -3,015.3 ps
     - -114.1 / -3,630.2 ps
   * - hold WNS / TNS
     - -111.2 / -30,928.4 ps
     - -31.6 / -3,629.8 ps
   * - hold endpoints, hold buffers inserted
     - 1,650, 4,668
     - 443, 513
   * - cells at the route stage
     - 74,871
     - 79,140
   * - nets touched by the round
     - 8,791
     - 1,906

Both rounds estimated +5.0 ps of setup and hold after their repairs.

Repair round 1 drew its 78,723 nets again inside the kept guides with
26,643 markers after the first iteration, 3,258 after the third and none at
the end (2,360 s), where the fdbc644 round had stood at 10,119 after 80
minutes. Its extraction then missed its own estimate by far in hold::

    post_route_1: after repair
    worst slack max -26.2
    tns max -701.0
    worst slack min -122.8
    tns min -22028.1

The worst hold path ends at the port register
``operand_stage.array_c_data[494]_reg``, whose clock pin the round's port
balancing had moved up from its leaf net to the tree net
``clknet_2_3_0__055799_``. The round timed that new clock wire with a
placement estimate, and extracted it takes 156.8 ps at FF::

    16.4  217.3 ^ clkbuf_0__055799_/Y (BUFx12_ASAP7_75t_L)
    95.4  312.7 ^ clkbuf_2_3_0__055799_/Y (BUFx12_ASAP7_75t_L)
   156.8  469.5 ^ operand_stage.array_c_data[494]_reg/CLK (SDFHx1_ASAP7_75t_L)

Repair round 2 read the same figures, and its port balancing ended with
port registers from 476.4 to 649.3 ps against a mean of 510.5 ps at SS and
286 registers late, outside the 64.5 ps window::

    port_clock_post2: round 3, port registers 476.4 to 649.3 ps, mean 510.5, all registers 499.2, 0 leaf nets early, 286 registers late

So the hold repair at the route stage does what it was meant to, and the
next fault is in the routed rounds: a clock pin moved to another tree net
gets a wire that no estimate of the round sees, the same kind of error as
the detours above. The moves in the routed rounds must stay on nets whose
wire is already drawn near the register (as the clock-pin move of the
second patch round does, within 10 ps of the pin's arrival), or be timed
with the new wire routed. That change has not been made. Round 2, repairing
these misses with its 15 ps margin, inserted 7,464 hold buffers for 3,628
endpoints and touched 13,343 nets, more than the fdbc644 round 1 whose
redraw did not converge; its redraw was still running when this record was
written::

    [INFO RSZ-0046] Found 3628 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7464 hold buffers.
    post_route_2: repairs took 558 s
    post_route_2: 13343 nets touched
