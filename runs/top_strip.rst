Top strip routing
=================

The first top placement overflowed the 45 um strip by 64,455 global-route
edges, most of it at x = 378 to 389 um. The merge was then one 4-to-1 mux
into the egress register at the east end, so all four channel heads
(4 x 636 bits) and the 693-bit command bus ran east along the strip.

The merge was rewritten as a registered chain with one stage under each
bank. The overflow then sat over the banks, because the placer had put top
cells in the channels between partitions, and a cell in one channel reaches
another only through the strip. Soft placement blockages over every channel
and a region for the alert queue at the north end of the channel between
u_bank1 and u_bank2 moved the cells into the strip, where the nets crossing
each vertical cut (2,700 to 3,400 at x = 250 to 450 um) exceeded the roughly
2,790 horizontal tracks of a 45 um strip.

A trial with a 60 um strip routed, but inside a 2:1 outline at 52% it leaves
the partitions 214 um tall and the banks over 80% full, so it was not taken.
The top RTL was then reduced to one command bus with a one-hot bank select
and per-bank grants, which brought the cut counts to 1,739 to 3,101 and let
the 45 um strip route without overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Overflow
   * - 7
     - one 4-to-1 merge at the east end
     - -68.4
     - 64,455
   * - 13
     - merge chain
     - -73.8
     - 33,241
   * - 14
     - channel blockages, alert queue region
     - +40.8
     - 43,974
   * - 15
     - trial: 60 um strip, outline not 2:1
     - +33.9
     - 0
   * - 20
     - one command bus, 45 um strip
     - +41.5
     - 0

Figures are from detailed placement and global routing at the slow corner on
the RTL of that hour, before it was committed.
