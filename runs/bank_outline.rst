Bank outline and placed timing
==============================

After the bank moved to egress grants and an eight-entry output queue, its
synthesis grew to 64,821 cells (19,735 registers) and global placement stopped
in the old 105.84 x 229.5 um outline::

  [ERROR GPL-0301] Utilization 103.654 % exceeds 100% in region top-level.

The die was derived again from the synthesized areas (91,581 um2 at 52%, so
594.0 x 297.0 um), which gives each bank 116.64 x 251.1 um with pool channels
of 24.3 um. The bank then placed at 75.8% with no global-route overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (RTL of 06:19)
     - After (commit 744d357)
   * - fru_bank WNS
     - -220.6 ps
     - -51.8 ps
   * - fru_bank TNS
     - -362,959 ps
     - -5,930 ps

The worst remaining paths run from the pool head register into the write
buffer's link search (about 20 gates and 150 um of wire), 9 ps beyond the
-43 ps target. The floorplan check passes on this placement (starting
utilization 53.1%, 2.000:1, keep-outs, pin sides, macro orientation, four
chains of 4,971 to 4,972 flops, layers up to M6).
