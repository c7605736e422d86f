Top level routing
=================

The top was routed with the four banks and the context partition as
hardened blocks, from the views that each partition writes from its own
routed database.

Pin access
----------

The first detailed route of the top stopped before its first pass:

.. code-block:: text

   DRT-0073 No access point for u_bank3/dgram_data[3] (fru_bank). 3641 pins have none

The partitions' pins lie on their own M3 and M5 tracks (pitches 0.036 and
0.048 um), and the row placed each partition on the 0.054 um site grid,
so most of their pins fell between the top's tracks. The partitions now
stand on a 0.432 um grid, a multiple of the site and of both pitches. The
channels between them are 9.8 to 9.9 um wide instead of 10 um, since the
row fills the core to 0.1 um. Every pin then had access.

GDS
---

The partitions' abstracts name no drawing, so the stream took their LEF
shapes and left the blocks empty. A level with partitions now takes every
cell's drawing from the GDS files, each partition's from its own, and
joins the copies of the kit's cells that come in with them.

Supply strap on the partition edge
----------------------------------

The whole sign-off run of commit d350fcc found 15 shorts on M6, all along
the context partition's south edge:

.. code-block:: text

   shorts: 15 shorts: VSS to _21890_ on M6 at 44.560 44.880 um, VSS to _20836_ on M6 at 44.718 44.816 um, ...

The top's M6 straps, at a pitch of 10.8 um and an offset of 0.513 um,
put one VSS strap from y = 44.649 to 44.937 um, on the partitions' edge
at 44.82 um, right over the context partition's pins. The straps now sit
half a pitch further (offset 5.913 um), 5.4 um clear of that edge. That
also leaves four M6 straps in the strip instead of five. The router's
violations went from 40 to 0 (commit 1b67841).

Timing and hold
---------------

The tree builder balances the top's registers to the latency that the
partitions' views give (about 250 ps inside a bank), so the top's
registers are clocked late: 459 ps on average at the slow corner, and the
partitions' clock pins at 206 to 242 ps. The specification's plan puts the
top's port registers at 300 ps and every sink within 300 to 400 ps, which
this tree misses. The worst setup paths run on the command bus, from
``u_steer`` to ``u_bank3`` at the east end of the strip, through eight to
ten buffers, and from ``alert_ready`` into the enable of the alert queue's
clock gates, which the tree clocks about 200 ps ahead of the registers.

.. code-block:: text

   setup/func/SS: -0.2373 ns, u_steer.cmd_total_length[7]$_DFF_P_/QN to u_bank3/cmd_total_length[7]; 231 of 38735 endpoints miss
   setup/func/TT: -0.027883 ns, alert_ready to u_alerts.g_hold[0].u_gate.u_icg/ENA
   hold/func/FF: -0.000863 ns, u_ingress.key_low_q[17]$_DFFE_PP_/QN to u_alerts.g_hold[0].held[17]$_DFF_P_/D

These lines are from the run on commit d350fcc. On commit 1b67841 the
alert queue's enables came first (-199.9 ps), and hold passed.

Hold repair took 909 um2 behind the tree (8.3% of the cell area) and
782 um2 more on the global routes, 12.4% of the final cell area together,
over the specification's 10%. In commit 1b67841 it took 724 and 785 um2,
11.3% together. On the global routes, 1,441 ends were
within 5 ps of a hold miss at the fast corner: 760 scan inputs between
registers behind different clock gates, 446 paths from a partition's
outputs into the top, 228 inside the top and 7 from ports. The cell area
grew from 9,727 um2 at placement to 13,656 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cell area (um2)
     - Other
   * - detailed placement (ideal clock)
     - +45.5
     - +11.5
     - 9,727
     -
   * - repair behind the tree
     - -213.5
     - -18.3
     - 10,897
     - hold repair left 3 ingress ends
   * - global route
     - -328.8
     - +5.1
     - 13,656
     - 3,896 edges over the reserve, 0 over the tracks
   * - final, extracted
     - -226.3
     - +3.9
     - 13,656
     - 40 router violations (19 shorts)
   * - sign-off (whole run)
     - -237.3
     - -0.9
     -
     - see ``signoff_runs.rst``
   * - final, commit 1b67841
     - -187.2
     - +6.0
     - 13,393
     - 0 router violations, register latency 470 ps mean
   * - sign-off, commit 1b67841
     - -199.9
     - +4.2
     -
     - routing, drc and lvs pass

Figures are from commit d350fcc, but for the last row, and from the whole
sign-off runs on their DEF and GDS. No ECO was run. The command bus and the clock plan need a decision on the RTL (a
register stage under each bank) or on the tree (port registers at 300 ps
with the partitions' trees shortened to match), which this pass did not
take.

Router markers at u_bank3
-------------------------

The whole run of e5932f3 failed LVS on two shorts (``net13208`` to
``net47505`` on M2, ``net43312`` to ``net47084`` on M6), where the hold
stage's route had left two markers. The first detailed route of that top
had left 47, all within 14 um of the south-west corner of ``u_bank3``:

.. code-block:: text

   Violations left: 11 Short on M2, 8 Lef58EolKeepOut on M2, 5 Lef58EolKeepOut on M4, 5 Lef58SpacingEndOfLine on M2, 5 Short on M6, ...
     6 at ( 476.42 43.68 ) - ( 477.10 44.38 ): more nets than tracks
     5 at ( 476.13 42.16 ) - ( 476.49 42.48 ): more nets than tracks

The strip below the west part of ``u_bank3`` is the most crowded place of
the top's global route (the reserve report of e5932f3 has over 100 gcell
edges over their share there). Over 2,200 nets have wires there, most of
them segments of the repair's buffer chains that carry the command bus and
the merge chain east. The hold stage's route, which takes up the wires of
every net that its new cells cut, closed 45 of the 47 markers.

Detailed route and the hold stage now route again around the markers that
they leave, in up to three rounds (``flow/route_repair.tcl``): each round
takes up the wires of every signal net whose global route passes within
0.5 um of a marker, routes them again globally and then in detail. Taking
up every net whose wire's bounding box came within 1 um took 1,437 to
2,524 nets a round, mostly long nets that pass elsewhere, and left 62, 63
and then 26 markers.

.. list-table:: Top rebuilt from the netlist and partitions of e5932f3, 4 layout threads
   :header-rows: 1

   * - Stage
     - e5932f3
     - 918717c
   * - first detailed route
     - 47 markers
     - 47 markers
   * - after the route repair
     -
     - 0 (one round, 891 nets)
   * - hold stage's route
     - 2 markers
     - 0
   * - final: router DRC, wiring faults
     - 2, 0
     - 0, 0
   * - final: setup WNS slow, hold WNS fast (ps)
     - +7.9, +7.4
     - +6.3, +7.4
   * - hold cells, all repairs
     - 8.77%
     - 8.77%
   * - sign-off lvs
     - 2 shorts
     - pass

Up to global route both builds are the same to the picosecond. The repair
round took 160 s at 4 threads.

Hard placement blockages over the channels between the partitions, to keep
the repairs' buffers out of their mouths (37 cells stood in the mouth west
of ``u_bank3``), were tried and not kept: with them the global route's hold
repair added 7,456 cells and the stage stopped at its gate (10.2% of the
cell area), as the tree's first level took a 117 um wire that the global
route made 100 ps long at the fast corner.

A sign-off run limited to lvs (``--only lvs``) on the GDS of 918717c passed
all seven items of the check, the two partitions traced to their pins and
not inside; the run failed only on the open row for the two shorts, which
is now removed.
