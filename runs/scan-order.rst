Scan chains ordered by clock-gate domain
========================================

The first clock tree stopped in hold repair on scan-input misses
(``clock-tree-first.rst``). We changed ``stitch_chains`` in
``flow/tsu/scan.tcl`` and compared the two stitchings from one global
placement of the depth-24 netlist, each taken through the same
``flow/tsu/clock.tcl``.

Within each of the eight stripes the flops are now grouped by the net at
their clock pin, and each group is chained in one serpentine run. A group
whose flops lie more than 20 um apart in y is split into runs, because long
hops load the flop's output and slow its functional path. A chain starts next
to its ``scan_in`` pin, takes the nearest run next, and ends near its
``scan_out`` pin. Chain lengths, the lockup latch into ``pmc_clk`` and the
rule that no chain ends on a synchronizer's first stage are as before.

Hold counts are at the flow's 10 ps margin, with the count below 0 ps in
brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - by location
     - by clock-gate domain
   * - clock-net changes along the chains
     - 8,663
     - 399
   * - scan wire, pin to pin
     - 19,451 um
     - 41,197 um
   * - setup after placement, WNS / TNS
     - -13.6 / -147.2 ps
     - -28.1 / -901.9 ps
   * - hold endpoints before repair
     - 9,174 (3,697)
     - 2,647 (1,466)
   * - of which scan inputs
     - 7,308 (2,350)
     - 803 (140)
   * - hold buffers inserted
     - 15,135
     - 5,930
   * - hold repair
     - stopped (RSZ-0064), 564 endpoints left, worst -49.0 ps
     - completed
   * - setup / hold WNS after repair
     - +10.4 / -49.0 ps
     - +11.8 / +4.9 ps
   * - cells, area
     - 81,618, 16,058 um2
     - 72,427, 15,388 um2

The new order costs twice the scan wire and 14 ps of setup at placement,
which setup repair after the tree recovers. About 1,844 functional hold
misses remain before repair in both, and repair handles them. The 5,930 hold
buffers still add 9% to the cell count, so the spread of leaf arrivals is the
next thing to reduce.

Port registers stayed 48 ps from their mean at the slow corner, against the
30 ps that sign-off allows on ASAP7. Not run: global and detailed routing,
the fast-corner hold after routing, and sign-off timing.
