First clock tree on the trial placement
=======================================

This run took a placement of the depth-24 netlist through
``flow/tsu/clock.tcl``: root gates resized and clustered at the clock entry,
leaf gates to ICGx2, the register tree built with the macro clock pins
disconnected, each macro pair then hung on a BUFx12 in its bank channel, port
registers balanced by moving early leaf groups behind a buffer, then setup and
hold repair. It failed in hold repair and wrote no database. It decided the
next work on scan stitching and port-register balance.

Port registers
--------------

The balance step ran three rounds at the slow corner::

  clock: round 1, port registers 423.8 to 523.0 ps around 450.1, 97 leaf nets early
  clock: round 2, port registers 430.3 to 523.0 ps around 458.9, 93 leaf nets early
  clock: round 3, port registers 440.1 to 523.0 ps around 468.6, 71 leaf nets early

The worst register is 54 ps from the mean, inside 5% of the period (64.5 ps)
but outside the 30 ps that sign-off allows on ASAP7. On an earlier
experimental placement the same method reached 26.2 ps at the slow corner and
22.2 ps at the fast one, so the method can meet the window. The step that
moves late registers up one tree stage made the spread worse in later rounds
and will be limited or dropped.

Setup and hold
--------------

Setup was -147.7 ps after the tree, mostly on the enables of leaf clock
gates, which sit about 150 ps ahead of their registers, and +4.0 ps after
repair with SLVT allowed. Hold repair then stopped::

  [INFO RSZ-0046] Found 11538 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 7195 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Almost every miss is on a scan input. The chains are stitched by location
across gated branches whose clock arrivals differ by up to about 130 ps, so a
flop on an early branch feeds the scan input of a flop on a late branch with
no logic between. The fix is in ``flow/tsu/scan.tcl``: order each chain's
flops by clock-gate domain within its stripe, so that consecutive flops share
a leaf clock, and keep the remaining crossings few enough for hold repair.

Not reached: global and detailed routing of the real design. Global routing
of an experimental tree database closed with zero overflow after 11 extra
iterations (M2 46.2%, M3 53.8%, M4 23.7%, M5 36.7%, M6 22.2%, M7 14.2%),
with layer adjustments of 0.50 on M2, 0.30 on M3 and 0.15 above, which no
congestion map has yet justified.
