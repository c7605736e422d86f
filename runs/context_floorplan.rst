Context partition floorplan
===========================

The first context floorplan put the two context RAMs as a facing pair at
y = 64.8 um and the policy RAMs on the north edge. Placement gathered the
lookup logic between the pairs and missed setup by 84 ps. The worst paths
were the set compare into the way decision (14 gates) and the lookup queue
count into the policy RAM address, 174 um away at the north edge.

With the outline taken from the first synthesis (85.212 x 229.5 um), the
policy RAMs moved to the south corners and the context RAMs stayed a facing
pair with a 17.6 um channel. Timing passed, but the global route overflowed
at the sides of that channel, because the two 64x256 macros bring 1,046 pins
into a channel only 46.8 um long.

The context RAMs now stand in a column on the west edge, mirrored so that
their pins face east, and the policy RAMs in a column on the east edge with
their pins facing west. Both columns face one 34.16 um channel that holds
the lookup pipeline, which halves the pin density per micrometre of channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Hottest GCell
   * - 3
     - context pair at y = 64.8, policy RAMs north
     - -84.1
     - -2,628
     - not read
     -
   * - 8
     - policy RAMs south, context pair with 17.6 um channel
     - +77.2
     - 0
     - 1,454
     - 238%
   * - 9
     - two columns facing one 34.16 um channel
     - +91.3
     - 0
     - 0
     - 113%

Figures are from detailed placement at the slow corner with placed-wire
parasitics, on the RTL of that hour, before it was committed. No routing was
run.
