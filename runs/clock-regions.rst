Clock tree by region
====================

On the first full pass the port registers drifted from 24 ps to 97.5 ps
from their mean between the tree and global routing, and to 116.8 ps at
sign-off (``first-full-pass.rst``). The worst case was a clock net from
the west band to bank 1's channel that the router took round the banks.
We tried to keep every clock net out of the bank rows by splitting the
gated clock nets by floorplan region before the tree was built. All runs
start from the same placement (this commit's ``make place``, 4 threads,
placed WNS +24.4 ps) and stop after the port-register rounds, before
repair. The regions are the south strip, the north region, and the west
band, the two bank channels and the east strip between the macro columns.
Before the split, 32 gated clock nets had registers in more than one
column.

Region buffers. Each such net got one ``BUFx12`` per region, in the south
strip below its column, and the builder grew a tree below each. Only 7
clock nets still had pins in two columns after the tree, but every split
added two or three buffer levels, and the builder added delay buffers to
balance them. The clock reached the port registers at 804 to 845 ps
instead of about 470 ps, and the enable flops, clocked with their root
gates at 123 ps, lost that difference::

    clock: round 3, port registers 804.2 to 844.9 ps, mean 819.9, target 818.9, 0 leaf nets early, 0 registers late
    worst slack max -484.0
    worst slack min -483.9

Gate copies. Each gate with registers in several regions got a copy for
each further region, which adds no level. No gated net then had registers
in two columns, but the builder balanced the root gates by its own estimate
of the insertion delay below each. It gave ``intake_gate`` copy for the
north region 17 delay buffers, and the port registers behind it arrived at
1022 ps while others arrived at 407 ps. ``-delay_buffer_derate 0`` gave the
same tree. With ``-no_insertion_delay`` the builder did not balance the
gates at all, and the port registers arrived at 184 to 507 ps, too far
apart for the port rounds to close::

    clock: round 1, port registers 407.0 to 1022.3 ps, mean 655.0, target 1003.1, 270 leaf nets early, 0 registers late
    clock: round 5, port registers 275.2 to 526.5 ps, mean 478.4, target 488.7, 92 leaf nets early, 0 registers late

The tree without any split, as on the first full pass, reached the port
registers at 425 to 546 ps and after the port rounds at 452 to 511 ps.
At global routing, before any repair, they spread to 452 to 593 ps (94.9 ps
from the mean at SS, 57.5 ps at FF), and 103 clock nets had route guides
more than twice their pins' half perimeter. Many of those are short nets
near the clock entry, not bank crossings.

We kept the unsplit tree. The port registers are now brought together
again at global routing, with global-route parasitics, and once more on the
routed database with extracted parasitics, by the same rounds that follow
the tree. The version of OpenROAD on this machine no longer accepts
``-balance_levels`` (CTS-0132), and the flag is gone from the script.

.. list-table::
   :header-rows: 1

   * - tree
     - port registers after the tree (ps, SS)
     - latency (ps, SS)
     - outcome
   * - unsplit, as on the first full pass
     - 452 to 511
     - about 470
     - kept
   * - region buffers
     - 804 to 845
     - about 820
     - enable paths lose 700 ps
   * - gate copies
     - 407 to 1022 before the rounds
     - up to 1022
     - delay buffers from the builder's estimate
   * - gate copies, ``-no_insertion_delay``
     - 275 to 527 after five rounds
     - about 500
     - gated branches not balanced
