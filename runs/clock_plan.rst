Partition clock plan
====================

The top's registers and the SRAMs' partitions are clocked by separate
trees. The tree builder builds the top's own tree from the clock port with
the partitions' clock pins taken off the net. Each partition then gets a
trunk of its own from the port, whose last buffer drives the partition's
clock pin. The trunk is padded so that the partition's registers, behind
the mean insertion of its timing view, are clocked with the top's
registers at both corners. The figures below come from the project's flat
clock check (``make checks-clocks-hvar_fru``) on routed and extracted
layouts of every level, with the final partitions of 410a863.

The check
---------

The clock check now judges by the revised plan of the specification:
insertion and core skew on the late arrival (5% derate at every sink) at
the slow corner, each partition's mean against the top's mean (sign-off's,
the mid arrival at the top's own flops of ``clk``) within 15 ps, the port
registers within sign-off's window of that mean (5% of the period,
42.65 ps), and facing pairs within 20 ps, the last three at both corners.
It also lists every SRAM clock pin and fails unless it finds all 28. It was
seen to fail on the final top of 83574a2 (commit 0ecf96f):

.. code-block:: text

   FAIL  clk: skew 119.5 ps over all levels, from u_bank1/u_coverage_ram.u_sram to u_context/u_write_buffer.g_entry[0].stored_data[159]$_DFF_P_, limit 100.0
   FAIL  u_context  mean mid arrival +67.7 ps against the top's, over 15.0
   FAIL  u_bank3    mean mid arrival +53.3 ps against the top's, over 15.0
   FAIL  u_bank3    1423 of 1423 facing pairs over 20 ps, the worst -71.8 ps, from u_bank3/cmd_credit$_DFF_P_ to u_steer.credit_pulse[3]$_DFF_P_
   CLOCKS FAIL: hvar_fru (build, stage 6_final), slow corner, 9 failures

Trunks
------

On 83574a2 the far trunks (``u_context`` to the west, ``u_bank3`` to the
east) were too slow to be padded at all: BUFx12f every 60 um took the
context pin to 201 ps after extraction against a target of 133 ps.
The target is the top's mean less the view's insertion (261.6 ps for a bank,
272.3 ps for the context partition at the slow corner). Routed trunks are
set mostly by their buffers, about 25 ps a stage, and the port's own driver
was slowed by five trunks whose first buffers stood 60 um away.

The trunks now start with a buffer beside the port and then run with an
SLVT BUFx16f every 150 um on wires of twice the width and spacing. Each
pin is padded, ahead of the trunk's last buffer, by the pad count and size
that leave the larger of its slow and fast offsets nearest zero, since a
trunk's wires do not speed up with its cells at the fast corner. The top's
mean is now taken over its registers of ``clk`` alone: the 764 registers of
``ring_clk`` had pulled it down by about 7 ps. The tree's estimate came out
9 ps (slow) and 4 ps (fast) under the extracted mean in the trials, so the
pins aim that much later. The tree stage of debc4fd reports:

.. code-block:: text

   Partition clocks: top registers of clk at 384.9 ps mean, 230.2 fast, taps left out
   Partition clocks: u_bank0 pin -4.9 ps from its target, +8.4 fast (-22.0, -1.3 unpadded), 1 pads
   Partition clocks: u_bank3 pin -4.2 ps from its target, +13.3 fast (-4.2, +13.3 unpadded), 0 pads
   Partition clocks: u_context pin +10.7 ps from its target, +18.3 fast (+10.7, +18.3 unpadded), 0 pads

After extraction the far trunks come out 15 to 29 ps later than this
estimate, the more the longer their stages, while the trunks of
``u_bank1`` and ``u_bank2`` come out within a few ps. ``u_context`` and
``u_bank3`` therefore stay late, and ``u_bank0``, ``u_bank3`` and
``u_context`` are later still at the fast corner.

Trials
------

Each trial rebuilt the top at 4 layout threads from floorplan to the
routed hold stage, on the final partitions' views, with the working tree
between commits bf51d0c and debc4fd. Offsets are the partitions' mean
arrival against the top's, slow and fast, after extraction. Trials A to C
were judged on the filled layout ahead of the routed hold stage, D to F on
the final layout. Hold share is the flow's count over all repairs (limit
10%). The layout of trial D was built again from commit debc4fd and gave
the same figures. Trial A stopped at the gate of global route, and was routed on from
there with a scratch copy of that stage that skips the gate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew, slow (ps)
     - u_context
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
     - Hold share
   * - A: 150 um, wide wires timed at 8 ohm a micron, taps on all facing groups at their partition's mean
     - 100.9
     - +43.9 / +49.3
     - -5.5 / +13.4
     - -18.8 / -7.1
     - -16.8 / -1.3
     - +18.3 / +34.6
     - 11.0% at global route, fails
   * - B: 75 um, plain wires, taps
     - 114.2
     - +57.3 / +50.7
     - +7.5 / +19.6
     - -17.0 / -6.4
     - -16.8 / +2.9
     - +50.5 / +52.1
     - 11.8% at the routed hold stage, fails
   * - C: as A, timed on the flow's wire values, taps within 5 ps of the top, tree growth allowed for
     - 83.3
     - +37.5 / +43.3
     - +14.4 / +22.5
     - -0.5 / +2.8
     - -2.6 / +7.0
     - +14.7 / +31.3
     - 11.4% at the routed hold stage, fails
   * - D: as C without taps (debc4fd)
     - 76.9
     - +38.5 / +46.2
     - +10.7 / +22.3
     - +0.1 / +6.4
     - +1.4 / +12.1
     - +17.7 / +35.4
     - 9.17%
   * - E: as D, wires of three times the width
     - 79.5
     - +44.2 / +50.4
     - +23.2 / +31.2
     - +3.0 / +8.6
     - +6.2 / +14.7
     - +23.4 / +40.0
     - 9.59%
   * - F: as D, padded on plain wires and widened after
     - 97.6
     - +42.3 / +49.0
     - -3.1 / +16.5
     - +0.9 / +6.8
     - -16.6 / +1.5
     - +17.4 / +34.9
     - 9.88%

Trial A timed the trunks with wires of 8 ohm and 0.17 fF a micron; its
port registers on the context tap came out up to 46 ps from the mean, 127
of them outside sign-off's window. The wider wires of trial E were not
faster when routed. Trial D is the committed state.

Taps
----

The flow can hang the top's registers that face a partition on a tap of
that partition's trunk, next to its pin, on a tree of their own, padded
toward the partition's mean but no further than 5 ps from the top's.
With the command bus's last stage, the merge stage under each bank and the
lookup and result registers under ``u_context`` on taps (trial C), the
facing pairs of ``u_bank1`` stayed within 20 ps at both corners and those
of ``u_bank3`` at the slow corner (9 of 1,423 over). But the short paths
and scan links between the tap trees and the top's tree needed hold cells
of 11.4% of the cell area, over the limit, and the build stops at the
routed hold stage. Behind the tree the extra cells sit mostly at
``u_merge.g_join`` and ``u_merge.g_channel`` (data and scan inputs) and at
the steer's command registers.

A last trial (G) tapped the command bus's last stage and the lookup and
result registers alone. The tree builder then made the top's own tree
about 20 ps longer (373 to 399 ps became 398 to 417 ps at the tree), so
that even ``u_context`` was padded, and global route added no hold cell.
But the detailed route still had 235 violations after 7 minutes, in its
13th pass, where trial D finishes in about one, and it was stopped. Its
clocks were not judged. The tap list is therefore empty in debc4fd.

Wide trunks
-----------

The far trunks' lateness after extraction was traced on the release
layout of the top (built again from e594644). Timed at each trunk buffer,
the placement estimate and the extracted wires agree within 3 ps up to the
first long run along the lane; the runs of about 146 um that follow come
out 16 to 25 ps later than estimated. The router's log says why:

.. code-block:: text

   Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
   written as taper, without the rule's spacing, since the cuts under them
   have to be as wide as the metal, or the layer's table of widths lacks theirs.
   1036 um of the wire of nets with a non-default rule are written as TAPER.

Twice the least width is in no layer's width table (M6 and M7 list 0.032
and 0.16 um, M4 and M5 0.024 and 0.12 um), so the trunks were routed at
the least width, while the estimate at the tree timed them at twice the
width. With the rule taken off, the estimate equalled the extracted
latencies at the partitions' pins within 5 ps. Trials at the tree stage
with that honest estimate found shorter stages slower (the context pin
16 ps later at 75 um, 43 ps at 50 um) and a BUFx24 trunk slower too
(12 ps), so the step and the buffer stay.

Each trial below rebuilt the top at 8 layout threads from its floorplan to
GDS on the final partitions' views, and was judged by the flat clock check
on the routed and extracted layout. Offsets are the partitions' mean
arrival against the top's, slow / fast, in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - u_context
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
     - Skew, slow (ps)
     - Facing pairs over 20 ps, slow / fast
   * - H1: no rule
     - +20.3 / +33.7
     - +4.9 / +17.8
     - +6.9 / +8.7
     - +7.0 / +18.1
     - +6.4 / +29.2
     - 57.5
     - 373 / 3,642
   * - H2: the tables' widths (M4, M5 0.12 um; M6, M7 0.16 um; spacing
       0.072 um)
     - -5.3 / +4.4
     - -4.0 / +6.5
     - +2.7 / +5.2
     - -9.9 / +1.2
     - -17.4 / +1.6
     - 59.9
     - 1,325 / 0
   * - H3: five times every width, three times the spacing
     - +22.6 / +19.1
     - +18.9 / +19.6
     - +4.4 / +6.1
     - +20.7 / +17.9
     - +22.1 / +21.9
     - 64.6
     - 1,605 / 2,975
   * - H4: as H3 at the least spacing, pins aimed by H3's growth
     - +12.2 / +19.6
     - -8.7 / +4.1
     - +2.4 / +5.6
     - -2.5 / +3.7
     - +11.0 / +19.9
     - 57.7
     - 350 / 1,132
   * - H5: as H2, pins aimed by H2's growth (9e7d3b8)
     - -3.8 / +5.2
     - -5.3 / +4.9
     - +1.5 / +5.0
     - -4.9 / +5.7
     - +0.5 / +10.4
     - 47.4
     - 1 / 1
   * - H6: as H5, SLVT sizes among the last pad's choices
     - -3.8 / +4.7
     - -3.6 / +6.2
     - +1.0 / +5.4
     - -2.0 / +5.6
     - +3.4 / +14.4
     - 43.8
     - 0 / 136

With the tables' widths (H2) the router keeps the rule on all but about
7 um of the trunks, which run on M6 with short M7 jogs, and the far
partitions' pins come 17 to 26 ps earlier than the estimate, which times
a rule of given widths as plain wires. A rule given as a multiple of the
widths (H3, H4) is timed as wide by the estimate, but then too wide: all
pins but u_bank1's came 8 to 21 ps later than it foretold. H5 keeps H2's rule and aims
each pin earlier or later by the difference that H2 measured between the
tree's estimate and extraction (``partition_pin_growth``). The
partitions' means then land within 5 ps of where the tree foretold them. H6
gave the last pad a finer choice of sizes; the pad that it took moved
u_bank3's routed trunk by another 5 ps at the fast corner, so H5 stands.

H5 is committed as 9e7d3b8 and builds the same layout twice. Its flat
clock check fails on two facing pairs alone:

.. code-block:: text

   FAIL  u_bank2    1 of 1423 facing pairs over 20 ps, the worst -20.4 ps, from u_command_relay.data_out[482]$_DFF_P_ to u_bank2/cmd_data_q[482]$_DFF_P_
   CLOCKS FAIL: hvar_fru (build, stage 6_final), slow corner, 1 failures
   FAIL  u_bank3    1 of 1423 facing pairs over 20 ps, the worst +22.3 ps, from u_command_relay.key_out[70]$_DFF_P_ to u_bank3/cmd_key_q[70]$_DFF_P_
   CLOCKS FAIL: hvar_fru (build, stage 6_final), fast corner, 1 failures

Both are registers of the command relay's last stage, on leaves of the
top's own tree. Taps, which would clock them from the banks' trunks, stay
off (section Taps).

The project's flat timing check then failed setup by 3.7 ps at the slow
corner, on ``alert_data[0]``, while the flow's final report read +7.8 ps.
The alert outputs' budget counts from the mean clock arrival, which the
flat check takes over every level: with the partitions no longer 15 to
40 ps behind the top, that mean came 16.4 ps earlier, and so did the
outputs' required time (786.2 ps against 802.6 ps on the release layout).
Commit 2ee858b gives the top the routed repair of setup and hold that the
bank has, 15 ps past the limit: the flow reads +16.0 ps, the flat check
+4.5 ps (``alert_data[41]``), with hold +4.8 ps at the fast corner, and
the clocks stay as in H5 but for 0.1 ps.

Facing clock ECO
----------------

The two facing pairs that H5 left over the 20 ps bound, and the 87 top
registers whose pairs came within 3 ps of it, are closed by a clock ECO on
the routed top (stage ``5_3_facing``, ``flow/facing_clock.tcl``), between
the fill and the routed setup and hold repair.

Method
~~~~~~

Each partition pin has a register of the top on one side and registers of
the partition on the other. The stage pairs them across every pin,
estimates the late clock arrival on both sides at the slow and the fast
corner, and changes the clock of each top register whose pairs differ by
more than the bound. It tries threshold-voltage swaps first, which keep
every wire, and then a move to another leaf. A new route moves the arrival
at the other registers of the leaves that it touches, so the stage runs in
a few rounds, each judged on the routed and extracted wires of the round
before. Within a round every arrival is read before the first move, so that
no move is judged on wires that another move has already opened (trial M1
below). The routed setup and hold repair follows in the next stage.

Estimate. Each partition's view stage now writes, for every corner, the
late clock arrival at the registers behind its ports, counted from its
clock pin. The stage adds that table to the late arrival at the partition's
pin in the top. On the release layout the flat check's arrival at every such
register equals that table plus one offset per partition instance, with no
spread (1,427 bank and 439 context registers). The offset is the arrival at
the partition's pin. The flat check reads it 2.8 to 3.8 ps later than the
top's own timing on the views at the slow corner and 1.6 to 2.2 ps later at
the fast one, and the stage adds 3.2 and 1.8 ps, which the top's settings
give as ``facing_clock_pin_offset``. Its estimate of each pair then lies
within 0.6 ps of the flat check's.

Mechanisms, in the order that the stage applies them:

* A partition whose registers come later than the top's by more than the
  bound has a buffer of its own trunk, between the first shared net and its
  pin, swapped to its SLVT twin (same footprint, pins and wires), if its
  earliest pair stays within 6 ps past the bound for the top's swaps to
  close.
* The clock cells up to three levels above each top register over the
  bound (leaf buffers, branch buffers, clock gates) may swap to their SLVT
  twin. Each swap is timed in place on the extracted wires and kept only
  if no more registers below the cell end over the bound and the worst of
  them gains 0.3 ps.
* A register still over the bound moves to another leaf of its own clock
  source with a sink within 10 um, the one that brings its pairs closest;
  a leaf takes one such register a round. The two leaf nets are routed
  again, and the next round is judged on the new wires. The last round
  swaps alone.

ECO trials
~~~~~~~~~~

Trials, each a session of the stage on the fill database of the release
layout, judged by the stage's estimate after its last route (registers
with a pair over 18 / 19 / 20 ps; 34 / 6 / 2 before):

.. list-table::
   :header-rows: 1

   * - Trial
     - Over 18 / 19 / 20 ps
     - Finding
   * - M1: moves alone, bound 16, reach 30 um, arrivals read as the moves
       went
     - 62 pairs over 20 ps in the flat check
     - An opened net keeps no extracted wires, so each later move was
       judged on wrong arrivals; 76 registers moved, most of them the wrong
       way.
   * - M2: moves alone, arrivals read before any move, bound 18, reach
       10 um, one register a leaf
     - 40 / 6 / 1
     - The moved registers closed (22.4 to 13.1 ps), but a leaf routed
       again moves its other sinks by up to 5 ps.
   * - M3: M2 in three rounds
     - 47 / 8 / 2
     - Rounds chase the sinks that each new route moves.
   * - S1: leaf buffers sized, then moves
     - 112 after the first round
     - A new size changes the parent's load and moves the sibling leaves
       by about 5 ps; a new footprint also needs a new route of the parent.
   * - V1: SLVT swaps of the clock cells, then moves (three rounds)
     - 12 / 3 / 1
     - Swaps keep every wire and time exactly; they close every pair whose
       top register comes late (the merge stage under u_bank0, the relay
       into u_bank2). The command relay's registers on one leaf stay up to
       20.5 ps early against u_bank3 at the fast corner, which a swap
       cannot close.
   * - V2: V1 with the partition trunk swap (committed)
     - 1 / 0 / 0, worst 18.3 ps
     - One buffer of u_bank3's trunk swapped brings u_bank3 2.2 ps
       earlier; its pairs with the merge stage then open to -23.6 ps, and
       the top's swaps close them.

Three more sessions of V1 with bound 17 or 19, reach 5 um or two rounds
ended with the same registers over 19 ps and decided nothing.

The committed stage makes 13 changes on the release layout: the trunk
buffer; ten clock cells of the top to SLVT, five under the clock gate of
the merge stage under u_bank0, three under that of the merge stage under
u_bank3, and the command relay's leaf into u_bank2 with a branch buffer
above it; and two relay registers moved to a later leaf. The flat clock check then passes at both
corners: no facing pair over 20 ps, the worst +18.5 ps (u_bank3, fast) and
-18.4 ps (u_context, fast); every partition's mean within 8.7 ps of the
top's; core skew 45.1 ps slow, 41.1 ps fast; insertion at most 468.0 ps;
port registers within -16.0 to +14.5 ps of the mean.

Output budgets against the flat reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build with the stage
(routed repair 15 ps past the limit, as before) failed the flat timing
check at the slow corner: ``alert_data[0]`` -15.1 ps, eleven alert outputs
under zero, while the flow read +21.3 ps. The arrival at the outputs was
unchanged; the required time was 11.4 ps earlier, because the flat
reference, the register nearest the mean arrival over every level at both
corners, moved from ``u_bank0/u_pool.u_write_buffer.g_half[18].high_q[16]``
to ``u_bank2/u_pool.g_out[5].beat[260]`` when the top's mean moved by
under 1 ps. The alert outputs run about 260 um from the south strip to
their ports on the north edge through a string of small buffers. The
routed repair was then aimed past the limit by 50 ps (the routed ECO left
42 routing violations), 40 ps (flat +2.9 ps at ``alert_data[55]``) and
45 ps (flat +13.1 ps, on ``u_bank2/u_coverage_ram.u_sram/wd_in[114]``;
every alert output +13 ps or more). 45 ps is committed.

The alert outputs are long because the alert queue's registers are not
where the floorplan puts the queue. Its region at the north end of the
channel between ``u_bank1`` and ``u_bank2`` holds only the queue's six clock
gates: the scan swap makes every flop anew, and the new cells joined no
group. A build that kept them in the group (and the repair at 45 ps)
stopped at global route, with 20% of the die over capacity and demand up to
1117% of the tracks near the region, and hold at -265.8 ps after the tree.
The scan swap stays as it is, and the floorplan and the specification now
say that the region binds the gates alone.

Command relay into the far banks
--------------------------------

On debc4fd the worst setup path from ``u_command_relay`` into ``u_bank3``
has 60.9 ps of slack at the slow corner, with ``u_bank3`` clocked 17.7 ps
after the top on average, and into ``u_bank2`` 207.7 ps. The relay's paths
therefore do not rely on the bank's later clock, and neither a region
beside the bank nor another relay stage was needed. The trial on e5932f3
that missed by 406 ps delayed the whole top instead.

Minimum delays of the partitions
--------------------------------

The partitions' minimum port delays follow from the 20 ps bound on facing
registers, 5 ps in place of 15 (commit bf51d0c; the derivation is in the
constraints guide, Partition budgets). On the final partitions' routed
netlists and extracted wires, timed alone at the fast corner with these
constraints by ``scripts/flat_timing.tcl``, the bank holds with 3.3 ps to
spare (``cmd_alert_q[3]``), and the context partition misses hold by 2.5 ps
(TNS -5.9 ps) at ``lookup_key_q[20]/SI``, behind a scan input. The
partitions were not rebuilt against the new budgets.

Before and after
----------------

.. list-table:: Flat clock check, routed and extracted (slow / fast)
   :header-rows: 1

   * - Figure
     - 83574a2
     - debc4fd
     - 2ee858b
   * - Core skew, late arrival (ps)
     - 119.5 / 78.1
     - 76.9 / 74.3
     - 47.2 / 46.9
   * - Greatest insertion (ps)
     - 524.9 / 320.3
     - 482.3 / 311.9
     - 470.5 / 297.5
   * - SRAM clock pins, late: least, mean, greatest (ps)
     - 405.3, 454.5, 509.4
     - 407.1, 427.9, 466.9
     - 423.4, 435.2, 444.0
   * - Top's mean, mid arrival (ps)
     - 405.6 / 240.3
     - 394.5 / 234.3
     - 415.7 / 246.5
   * - u_context mean against the top's (ps)
     - +67.7 / +48.3
     - +38.5 / +46.2
     - -3.7 / +5.2
   * - u_bank0
     - +29.2 / +31.5
     - +10.7 / +22.3
     - -5.3 / +4.9
   * - u_bank1
     - -12.4 / -4.7
     - +0.1 / +6.4
     - +1.5 / +5.1
   * - u_bank2
     - +6.9 / +10.8
     - +1.4 / +12.1
     - -4.8 / +5.7
   * - u_bank3
     - +53.3 / +43.4
     - +17.7 / +35.4
     - +0.5 / +10.4
   * - Facing pairs over 20 ps, worst: u_context
     - 437, -91.4 / 437, -66.0
     - 437, -58.1 / 437, -61.8
     - 0, -15.2 / 0, -18.3
   * - u_bank0
     - 1397, +49.4 / 1423, +48.6
     - 135, +26.1 / 1349, -36.4
     - 0, +19.4 / 0, +16.7
   * - u_bank1
     - 54, -27.3 / 0, -17.8
     - 0, +15.7 / 11, -21.6
     - 0, +15.4 / 0, +17.0
   * - u_bank2
     - 1, -23.7 / 93, +26.1
     - 0, +15.4 / 205, +24.5
     - 1, -20.3 / 0, +17.6
   * - u_bank3
     - 1423, -71.8 / 1423, +60.6
     - 65, +31.9 / 1423, +49.2
     - 0, +18.3 / 1, +22.3
   * - Port registers against the top's mean (ps)
     - -15.7 to +18.7 / -13.1 to +15.8
     - -13.6 to +16.2 / -10.5 to +16.8
     - -16.8 to +13.8 / -9.0 to +10.3
   * - Flat setup, slow / hold, fast (ps)
     - +13.1 / +7.0
     - +13.1 / +7.0
     - +4.5 / +4.8
   * - Flow's final setup, slow / hold, fast (ps)
     - +21.5 / +8.1
     - +25.3 / +7.5
     - +16.0 / +9.3
   * - Hold cells, flow's count / area check
     - 9.85% / 10.30%
     - 9.17% / 9.67%
     - 5.04% / 5.20%
   * - Global route overflow, router DRC
     - 0, 0
     - 0, 0
     - 0, 0

The flat worst slacks of the first two columns lie on the same ends
(``u_bank2/u_coverage_ram.u_sram/wd_in[114]`` and
``u_context/u_lookup_queue.g_entry[4].stored[17]/SI``). The area check
passes on debc4fd (it failed on 83574a2). On 2ee858b the flat worst setup
lies on the alert outputs (``alert_data[41]``), whose budget counts from the
mean arrival over all levels, and the worst hold on ``out_data[453]``; that
column comes from ``make checks`` of the top on the layout of 2ee858b, with
the top's routed repair of setup and hold (section Wide trunks).

Sign-off of the layout
----------------------

One sign-off run limited to clocks, slack and electrical read the layout of
debc4fd. Every item passed, and the run ended SIGNOFF PARTIAL:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 911 s
   figures: period_ns=0.853 setup_slack_ns=0.033102 hold_slack_ns=0.002195

The port registers of ``clk`` lie at most 21.4, 22.5 and 22.8 ps from the
top's mean at the slow, typical and fast corners (limit 42.65 ps), against
19.5 ps in the last whole run of 83574a2. Setup improved from +27.9 to
+33.1 ps. Hold fell from +7.8 to +2.2 ps, at the fast corner from
``context_rst_n`` to ``u_context/rst_n``, a path into the partition whose
clock comes 46 ps after the top's there.

The partitions' own clock checks pass with the revised method on their
final layouts: the bank's port registers lie within 11.3 ps of its mean and
its skew is 37.0 ps, the context partition's within 10.3 ps and 29.8 ps, at
the slow corner.

Open
----

* Two facing pairs, both from the command relay's last stage, miss the
  20 ps bound on 2ee858b: ``u_command_relay.data_out[482]`` against
  ``u_bank2/cmd_data_q[482]`` at the slow corner (-20.3 ps) and
  ``u_command_relay.key_out[70]`` against ``u_bank3/cmd_key_q[70]`` at the
  fast corner (+22.3 ps). Every partition's mean, the core skew, the
  insertion and the port registers meet their bounds.
* The context partition's own hold with the 5 ps budget (-2.5 ps) and the
  shift files' minimum delays (still 15 ps) are open.
