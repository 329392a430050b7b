Runs
====

One line for each run of the flow that decided something. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 38.7 ps setup uncertainty,
ideal clocks before the clock tree. Cells exclude taps and end caps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - trial at depth 32
     - before 3ffcc99
     - global placement
     - -1831.7
     - -7,830,472
     - not run
     - not run
     - not run
     - 67,538
     - 10,366
   * - trial at depth 24
     - 3ffcc99
     - global placement
     - -13.6
     - -147.2
     - not run
     - not run
     - not run
     - 62,466
     - 9,644
   * - first clock tree
     - cf03c97
     - clock tree, stopped in hold repair
     - +4.0 after setup repair
     - not reported
     - -78.7 after 7,195 buffers
     - not run
     - not run
     - not reported
     - not reported

   * - scan order by clock-gate domain
     - 380e334
     - clock tree with setup and hold repair
     - +11.8
     - not reported
     - +4.9
     - not run
     - not run
     - 72,427
     - 15,388

Records: ``trial-placement.rst``, ``clock-tree-first.rst``, ``scan-order.rst``.
