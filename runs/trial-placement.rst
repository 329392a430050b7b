Trial netlist through global placement
======================================

These runs took the full-size RTL, with all sixteen macros, through synthesis,
floorplan, scan replacement and timing-driven global placement
(``make place check-floorplan``). They decided the queue depth and the
floorplan, and showed where the first timing work lies.

Queue depth
-----------

The first synthesis, at the planned 32 queue entries, gave 66,616 cells and
14,745 flops. The plan asks for the depth within 24 to 48 that comes nearest
48,000 placed cells, so we set it to 24, which gave 61,201 cells and 14,235
flops at synthesis and 62,466 placed cells. The block stays above the plan's
cell estimate, well under the ceiling of 96,000. Most of the excess is
inverters after the flops (ASAP7's scan flop has only an inverted output) and
the read multiplexers of the load and store buffers. The sustained workload
still gives ``FIGURE product_cycles 16`` at depth 24.

Outline
-------

From the synthesized cell area, counting flops at the area of their scan
twins, the floorplan script derives the core at 52% starting utilization::

  floorplan: cell area 9378.1 um2 (flops as scan flops), macro area 4494.3 um2
  floorplan: core 129.168 x 207.360 um at 52.0%, die 131.868 x 211.680 um
  floorplan: west band 27.65 um, banks 83.44 um with 25.00 um channels, east strip 18.08 um
  floorplan: south strip 12.96 um, macro columns 134.40 um, north region 60.00 um

The east strip is 18.08 um rather than the plan's 11 um, so that its rows
stay 16 um long after the 2 um macro halo and receive taps. The floorplan
check confirms the regions and the chains::

  check: utilization 53.3% of a 129.2 x 207.4 um core
  check: east strip 2430 um2 at 43.8%
  check: channel 0 3360 um2 at 46.0%
  check: channel 1 3360 um2 at 46.5%
  check: scan chains of 1779 1780 1779 1780 1779 1779 1780 1779 flops
  check: floorplan and scan targets met

First placement
---------------

The first placement at depth 32 failed its own checks. The intake root gate
has its enable tied high, and OpenSTA passes no rising edge through an ICG
whose enable is constant, so 6,221 registers behind it were untimed::

  place: FAULT check_setup:
  Warning: There are 6221 unconstrained endpoints.

The sign-off command times such registers itself. In the flow,
``place.tcl`` now marks that enable as rising so that the registers are
timed, and the check of unconstrained endpoints stays on for everything else.

Placement at depth 24
---------------------

Timing-driven global placement with one repair pass gave::

  worst slack max -13.6
  place: 62466 cells, 9644.0 um2 of cells, SLVT 0.0% (aim 25%)

The worst path, 14 ps short, starts at bank 0's registered write tag, goes
through the wakeup compare and the pick, and ends at a queue entry's count of
the older entries it waits for (``issue_queue.waiting``)::

  0.0   banks[0].tile_bank.write_address[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
  158.3 place5021/Y (BUFx6f_ASAP7_75t_R)          fanout 26
  469.9 _058113_/Y (AOI21x1_ASAP7_75t_L)          wakeup compare
  828.3 _060658_/Y (OR4x1_ASAP7_75t_L)            pick
  1242.1 issue_queue.waiting[1][3]_reg/D          required 1228.4

That count is updated from the grant of the same cycle, which adds a
subtraction behind the one-cycle loop that the plan budgets. It is 1% of the
period, and no SLVT cell has been used yet, so we leave it to timing repair
after the clock tree. If repair does not close it, the order checks should
come from the age matrix and registered valid bits instead of a count.
Scan shift has 4.7 ns of slack at 100 MHz, with ``scan_en`` built as a chain
of about 45 buffers by ``repair_design``.

Not run here: clock tree, hold, the fast corner and routing.
