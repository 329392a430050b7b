Chartreuse-TSU design review
============================

The design review of the plan worked concrete cases through it against the
block implementation specification and reported the faults that it could
show. A second review of the plan added cases R2-1 to R2-4. Each row gives
the failing case, its severity, the fix that the plan now contains, and the
test or run that covers it. Bench runs are named by their plusargs.
Every bench run, assertion and sign-off check named below passed in the
clean-checkout run of commit 944154d (``runs/clean-run.rst``), where one
``make signoff`` built both revisions from synthesis, both gave SIGNOFF
PASS and every own check passed. That run's port skew was 61.3 ps at SS
against 64.5 ps (DR-10) and its global route had no overflow (DR-11). On
the frozen RTL of 9d97a39 the bench runs and assertions pass (5d9a0fa) and
its route stage had no overflow, but the sign-off checks of its layout
have not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A rows land before B. The A/C rows wake and issue before any B row,
       so the array multiplies by the previous B. In a loop, the next B
       replaces the array's B halfway through a product.
     - high
     - Phase order: no A/C row is picked while an older B row waits, and no
       B row while an older A/C row waits.
     - bench ``phases`` (array B rows checked against program order at every A/C transfer)
   * - DR-2
     - ``l1_store_ready`` registered at the pin. The block learns of a
       transfer a cycle late and sends a row twice, loses one, or halves the
       store rate.
     - high
     - ``l1_store_ready`` drives the store output register's advance
       directly.
     - bench ``backpressure`` (store order and hold under random ready); routed timing of ``l1_store_ready`` (sign-off ``slack``)
   * - DR-3
     - A same-bank A/C pair selected in cycle 0 leaves in cycle 5. A B row
       of the other bank selected in cycle 1 reaches the operand register for
       the same cycle, and one of them is lost.
     - high
     - In the cycle after a same-bank pair is selected, only a store from
       the other bank can be picked.
     - bench ``bank_pairs`` (operand data of each pair); RTL assertion on one row per cycle, run by ``make assert-check``
   * - DR-4
     - Root gates enabled only from the intake. A result returning long after
       the last micro-op, or a load row from an idle L1, finds its registers
       gated and is lost.
     - high
     - Load and result valid flops are never gated, their data registers load
       on the valid pins, and root enables count results in flight, load rows
       expected or buffered, and stores pending.
     - bench ``latency_long`` (results 40 to 70 cycles late, L1 rows after idle gaps)
   * - DR-5
     - A bank read-address register after the issue register adds a cycle,
       so operands leave in cycle 5, or 6 for a same-bank pair.
     - medium
     - The issue register holds a read address and enable for each bank and
       drives the macro pins directly.
     - RTL assertion on five cycles from selection to port, run by ``make assert-check``; routed timing of the issue-to-macro path (sign-off ``slack`` in ``make signoff``)
   * - DR-6
     - A product's first row frees the old C when its count reaches zero,
       before rows 1 to 15 are renamed. A tile zero reuses the tile, and the
       later rows read zeros.
     - high
     - The replaced tile keeps one extra reference from the first row's
       rename to the last row's.
     - bench ``rename`` (pause inside a product, then tile zeros that need a free tile)
   * - DR-7
     - Synchronous reset behind closed clock gates. At power-up the enable
       flops are 0 or X, so gated registers never see an edge during reset.
     - high
     - Every enable of a domain is forced on during its reset, enable flops
       reset to one, and each reset lasts at least four cycles.
     - four-state Icarus reset check (``make xcheck``); gate simulation from random starts
   * - DR-8
     - A header plus eight beats is 72 bytes. The required 64-byte packet
       in eight slots makes the next row load a beat, and every later load
       lands one destination late.
     - medium
     - A configuration is exactly eight slots, slot 0 holding kind, ROB id
       and palette.
     - bench ``config`` (every slot alignment, gaps, invalid packets)
   * - DR-9
     - The first floorplan's widths exceed the core, and a 20 um north strip
       cannot hold the load and store buffer flops.
     - high
     - Banks stand above a south strip with a north region of about 50 um,
       and widths are derived again from the first synthesis.
     - floorplan check (``make check-floorplan``), utilization and regions
   * - DR-10
     - Intake port registers on the ungated root net arrive 150 to 300 ps
       ahead of gated port registers, outside the port-skew window.
     - medium
     - Every port register sits one root gate below the clock entry, and the
       intake's gate is enabled throughout functional operation.
     - sign-off ``clocks`` check (port registers near their mean) in ``make signoff``; ``make clock-report`` gives the port-register and block-wide arrivals at each corner
   * - DR-11
     - Each bank mouth passes 512 load wires and 512 store wires. With 15 um
       channels 87% of the vertical tracks are used before straps.
     - medium
     - Channels about 25 um wide, checked on the global-route congestion map.
     - global-route overflow and congestion map of the route stage (``runs/first-full-pass.rst``)
   * - DR-12
     - An A/C row renamed in the cycle in which its A row is written reads
       the scoreboard before the write lands, enters the queue not ready,
       and never wakes.
     - medium
     - Write-port tags are also compared with the micro-ops being written
       into the queue.
     - bench ``phases`` and ``rename`` (rows renamed while their source is being written)
   * - DR-13
     - A one-row store buffer reserved at issue frees five or six cycles after
       the pick, so 64 store rows take about 190 cycles.
     - medium
     - Six store-buffer entries, the distance from pick to acceptance.
     - bench ``backpressure`` (64 store rows back to back) and ``workload`` (C stores in the loop)
   * - R2-1
     - With a long array latency, results, load rows, B sends and stores
       complete at up to six per cycle against two completion lanes. A small
       completion queue overflows and a completion is lost.
     - high
     - A pending bit for each of the 256 ROB ids replaces the queue, so no
       completion can be lost, and two leave per cycle.
     - bench ``latency_random`` and ``latency_long`` (more than two completions per cycle); ``config`` faults every ROB id in both slots
   * - R2-2
     - The east register strip, about 11 um wide beside bank 1's macro
       column, has rows too short to receive taps, so the operand and result
       registers' wells are untied.
     - medium
     - The east strip is widened so its rows are well over 14 um after the
       halos, and the floorplan check requires a tap in every row segment
       that holds cells.
     - floorplan check (a tap in every row segment that holds cells); early sign-off tap rule
   * - R2-3
     - A tile that spills into the other bank puts C beside A, and products
       take about 32 cycles instead of 16.
     - medium
     - Rename never allocates outside the home bank and stalls instead.
       Source references drop when the row is read.
     - bench ``rename`` (every physical tile of each bank needed while stores hold the old tiles, and a product with both banks full)
   * - R2-4
     - A core reset during a busy-count read clears the held count near the
       ``pmc_clk`` edge that loads it, and a mixture of old and cleared bits
       is delivered as valid.
     - medium
     - The held count is not reset, and ``rst_n`` is held for at least four
       ``pmc_clk`` cycles.
     - core-side held count without reset; reset length rule in the interface; bench ``reset_core`` reads during core reset. No zero-delay simulation can show a mixed count
