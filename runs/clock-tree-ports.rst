Clock tree: port registers, enable flops and macro clocks
=========================================================

After the scan order change (``scan-order.rst``) the tree and its repairs
completed, but three faults remained in ``flow/tsu/clock.tcl``. Both runs
below start from the same placement (commit 380e334, the same as the
placement of ``make place`` at 6d8772e), on six threads.

Port registers. The old balancing moved early port registers behind a
buffer and late ones up one stage, both around the mean. Each late move
loaded the upper net and made its other registers later, so the spread grew
again from round 2 on::

    clock: round 1, port registers 405.9 to 521.9 ps around 444.1, 85 leaf nets early, 192 registers late
    clock: round 2, port registers 425.6 to 488.7 ps around 452.5, 39 leaf nets early, 21 registers late
    clock: round 3, port registers 418.9 to 490.6 ps around 455.9, 24 leaf nets early, 71 registers late
    clock: round 4, port registers 426.4 to 506.5 ps around 457.5, 9 leaf nets early, 108 registers late

We compared two variants on the same tree, without repair. Aiming at 12 ps
below the 95th percentile with no late moves left the latest registers
42.3 ps from the mean. Aiming at 15 ps below the 98th percentile, with late
moves in the first round only, left 21.5 ps, and that is what the script
now does::

    clock: round 1, port registers 401.7 to 551.5 ps, mean 444.5, target 481.3, 275 leaf nets early, 3 registers late
    clock: round 5, port registers 466.4 to 516.9 ps, mean 478.8, target 481.3, 0 leaf nets early, 0 registers late

Enable flops. The script looked for each root gate's enable flop at the
gate's ``ENA`` pin, but synthesis puts an inverter behind the flop's ``QN``
output, so no flop was found and only the gates were moved to the clock
entry. The enable nets then crossed the block (624 ps slew at
``store_gate.gate/ENA``). The flops are now found through the inverter,
placed beside their gates, taken off the tree builder and clocked from
their gate's clock net. They are clocked at 85 ps at SS, where the
registers around them are clocked at about 470 ps.

Macro clocks. One ``BUFx12`` drove the four clock pins of two macros,
100 fF, and gave 126 ps of slew at the pins at SS. Sign-off allows 60 ps at
typical. Each macro now has its own buffer. The buffer's net also had the
buffer's name, which the written netlist declares twice, so the scan and
power simulations could not compile the post-tree netlist.

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair
     - 380e334 script
     - 078e105 script
   * - port registers from their mean, SS late / FF early
     - 48.3 / 32.2 ps
     - 24.0 / 23.9 ps
   * - port register arrival at SS
     - 427.9 to 508.8 ps
     - 464.1 to 508.7 ps
   * - register file arrival at SS
     - 367.8 to 400.5 ps
     - 354.7 to 405.2 ps
   * - hold endpoints before repair (10 ps margin)
     - 2,647
     - 3,323
   * - hold buffers
     - 5,930
     - 10,215
   * - setup / hold WNS after repair (placement parasitics)
     - +11.8 / +4.9 ps
     - +13.1 / +5.8 ps
   * - cells
     - 72,427
     - 77,035

The port registers now sit 20 to 80 ps later than before, so paths into
them, scan inputs among them, need more hold delay. Hold buffers grew from
5,930 to 10,215, 13% of the cells. The worst hold miss before repair,
-228 ps at ``issue_queue.tag_busy[26]_reg/SI``, follows the enable flop
``clock_control.bank_enable[1]_reg`` in its chain, and 16 hold buffers now
stand between them. The scan shift, four-state, chain balance, SLVT and idle power
checks all pass on the post-tree netlist of the new script (idle 8.2% of
full load, 0.61% SLVT).
