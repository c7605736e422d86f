Runs
====

The first three rows are placement runs at the slow corner with placed-wire
parasitics and ideal clocks. The routed rows give the flow's final stage,
with extracted parasitics and the built tree: setup at the slow corner and
hold at the fast one. Overflow is counted against every track of a layer,
and in brackets the gcell edges that took part of the global router's
reserve. DRC is the router's own check of the final database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 744d357
     - fru_bank
     - detailed placement
     - -51.8
     - -5,930
     - +4.4
     - 0 (tightest 119%)
     - not run
     - 13,162
     - 77,658
   * - 744d357
     - fru_context
     - detailed placement
     - +90.0
     - 0
     - +20.2
     - 0 (tightest 119%)
     - not run
     - 3,101
     - 20,871
   * - 744d357
     - hvar_fru
     - detailed placement
     - +45.5
     - 0
     - +11.5
     - 0 (tightest 120%)
     - not run
     - 9,727
     - 59,629
   * - d350fcc
     - fru_context
     - GDS
     - +56.5
     - 0
     - +7.6
     - 0 (10)
     - 0
     - 3,339
     - 23,830
   * - d350fcc
     - fru_bank
     - GDS
     - -95.8
     - -81,123
     - +3.7
     - 0 (16)
     - 0
     - 14,744
     - 98,481
   * - d350fcc
     - hvar_fru
     - GDS
     - -226.3
     - -16,064
     - +3.9
     - 0 (3,896)
     - 40
     - 13,656
     - 108,016
   * - 1b67841
     - hvar_fru
     - GDS
     - -187.2
     - -9,437
     - +6.0
     - 0 (2,092)
     - 0
     - 13,393
     - 104,557

   * - 9fb8237
     - fru_context
     - detailed placement
     - +90.0
     - 0
     - +20.2
     - 0 (tightest 119%)
     - not run
     - 3,101
     - 20,871
   * - 9fb8237
     - hvar_fru
     - detailed placement
     - +36.2
     - 0
     - +11.6
     - 0 (tightest 119%)
     - not run
     - 9,395
     - 58,310

   * - 7e7676a
     - hvar_fru
     - detailed placement
     - +46.1
     - 0
     - +11.6
     - 0 (tightest 120%)
     - not run
     - 9,407
     - 58,525

   * - adc0df3
     - hvar_fru
     - detailed placement
     - +20.8
     - 0
     - +8.4
     - 0 (tightest 121%)
     - not run
     - 9,336
     - 55,521

   * - a8fe2bc
     - fru_bank
     - GDS
     - -128.5
     - -201,324
     - +5.2
     - 0 (17)
     - 0
     - 14,966
     - 101,372
   * - a8fe2bc
     - hvar_fru
     - global route
     - -257.3
     - -24,247
     - +7.6
     - 0 (1,116)
     - not run
     - 13,199
     - 101,452
   * - 5fb9d26
     - hvar_fru
     - global route
     - -20.0
     - -25
     - +6.2
     - 0 (3,197)
     - not run
     - 13,211
     - 104,117
   * - 0f893b6
     - hvar_fru
     - GDS
     - +24.7
     - 0
     - -9.8
     - 0 (2,282)
     - 0
     - 12,508
     - 92,964
   * - 6d54daf
     - hvar_fru
     - GDS
     - +9.3
     - 0
     - -3.7
     - 0 (3,138)
     - 0
     - 12,488
     - 91,173
   * - 87b776d
     - hvar_fru
     - GDS
     - +9.5
     - 0
     - +5.7
     - 0 (3,138)
     - 0
     - 12,744
     - 95,575
   * - e5932f3
     - fru_context
     - GDS
     - +56.5
     - 0
     - +7.6
     - 0
     - 0
     - 3,302
     - 83,284 with fill
   * - 738f410
     - fru_bank
     - GDS
     - -13.6
     - -946
     - +4.7
     - 0
     - 0
     - 14,658
     - 164,179 with fill
   * - e5932f3
     - hvar_fru
     - GDS
     - +7.9
     - 0
     - +7.4
     - 0
     - 2
     - 12,841
     - 233,272 with fill
   * - 0ce6fd3
     - fru_context
     - GDS
     - +51.4
     - 0
     - +7.0
     - 0
     - 0
     - 3,302
     - 83,284 with fill
   * - 0ce6fd3
     - fru_bank
     - GDS
     - +20.2
     - 0
     - +9.0
     - 0
     - 0
     - 14,980
     - 164,135 with fill
   * - 83574a2
     - hvar_fru
     - GDS
     - +21.5
     - 0
     - +8.1
     - 0
     - 0
     - 12,769
     - 234,272 with fill
   * - 7152f4f
     - hvar_fru
     - GDS
     - +25.5
     - 0
     - +8.2
     - 0 (2,561)
     - 0
     - 11,928
     - 218,872 with fill
   * - 9318648
     - hvar_fru
     - GDS
     - +1.2
     - 0
     - +9.4
     - 0 (3,326)
     - 0
     - 11,925
     - 218,943 with fill
   * - debc4fd
     - hvar_fru
     - final stage
     - +25.3
     - 0
     - +7.5
     - 0
     - 0
     - 12,706
     - 233,235 with fill
   * - ce6123c
     - fru_bank
     - GDS
     - +29.0
     - 0
     - +8.3
     - 0
     - 0
     - 14,852
     - 163,756 with fill
   * - ce6123c
     - fru_context
     - GDS
     - +65.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,336
     - 83,699 with fill
   * - ce6123c
     - hvar_fru
     - global route (stopped)
     - -263.6
     - -33,426
     - -2.7
     - 0 (12,137)
     - 
     - 12,752
     - 90,816
   * - 81c8ba7
     - hvar_fru
     - GDS
     - +14.4
     - 0
     - +5.7
     - 0 (1,656)
     - 0
     - 11,943
     - 219,433 with fill
   * - 9e7d3b8
     - hvar_fru
     - GDS
     - +7.8
     - 0
     - +9.3
     - 0 (2,850)
     - 0
     - 12,068
     - 220,369 with fill
   * - 2ee858b
     - hvar_fru
     - GDS
     - +16.0
     - 0
     - +9.3
     - 0 (2,850)
     - 0
     - 12,068
     - 220,369 with fill
   * - d97e421
     - hvar_fru
     - GDS
     - +21.3
     - 0
     - +9.3
     - 0 (2,850)
     - 0
     - 12,067
     - 220,361 with fill
   * - 8ffe1f0
     - hvar_fru
     - GDS
     - +44.9
     - 0
     - +9.3
     - 0 (2,850)
     - 0
     - 12,067
     - 220,370 with fill
   * - edd1bf0
     - hvar_fru
     - ring frame ECO, GDS
     - +44.9
     - 0
     - +9.3
     - not run (19 nets routed again)
     - 0
     - 12,068
     - 220,379 with fill

The rows of ce6123c and 81c8ba7 join the new grid, the scan order by clock
leaf and the matched trunks in one flow, at 8 threads. On ce6123c the
partitions carried minimum port delays of 5 ps, and their rebuilt views
clocked the banks' registers 34 ps later than before (305.7 ps against
272.4 ps at the slow corner behind the tree). The top's trunks, already
at their fastest, left u_bank0 and u_bank3 28.7 and 46.4 ps behind the
top's registers, and the global route missed setup by 263.6 ps on
``u_command_relay.key_out[22]`` into ``u_bank3/cmd_key[22]`` with 12,137
gcell edges in the reserve. Detailed routing was stopped at 65,476
violations after its second pass. The same top flow on the final
partitions' views (81c8ba7, minimum delays of 15 ps) reached the global
route at -26.2 ps with no overflow and routed at +14.4 ps and +5.7 ps with
no router violation, so the partitions keep 15 ps in this release
(``doc/constraints.rst``, Partition budgets). On that layout the project's
flat checks pass setup and hold in both modes (slow corner setup +9.6 ps,
fast corner hold +4.1 ps) and measure a core skew of 65.9 ps at the slow
corner.

The release build (``make signoff`` of adf8320 in a fresh clone, 8 threads)
reproduced the 81c8ba7 row of the top and the final partitions of 0ce6fd3
exactly: the same summaries, and the project's checks give the same
figures (``checks.rst``, Release build).

The placement rows of 9fb8237, 7e7676a and adc0df3 ran at 4 layout threads, with the
partitions' abstracts built from the bank and context RTL of 744d357, which those
commits leave unchanged. Cells of the routed rows are counted before fill, but for the last three rows, which count the fill cells too. Those three and the last three, the final layouts of the frozen RTL (``rtl_freeze.rst``), ran at 8 threads after the fix of the stage settings (``signoff_runs.rst``, Integrated runs). The final bank closes setup in its routed repair stage; the final top was built from the final partitions' views.

The hvar_fru rows of a8fe2bc and 5fb9d26 stopped at the hold gate of the
global route stage; 5fb9d26 carries the register stages of the command bus.
The hvar_fru rows of 7152f4f and 9318648 stitch the scan chains again by
clock leaf behind the tree and lay the grid over the context partition at
its pin pitch, on the final partitions' views at 8 threads; their cells
count the fill. The layout of 7152f4f drove ``ring_out[0]`` from the wrong
register after the new scan order and failed the sign-off workload;
9318648 mends that (``top_hold.rst``). Commit 0a9fcac, which rewords only
a comment in the top's settings, builds the same DEF and netlist as
9318648 (equal checksums).

The context partition's floorplan runs F to J (Context partition floorplan,
Logic north of the columns) ran at 4 threads on 297773b. Run F, the committed
floorplan, repeats the last fru_context row exactly, and sign-off's
placement, slack, routing and ir checks passed on it at +61.0 / +6.6 ps.
Runs G to J raised the macro columns, which was not committed. Run J, with
the columns against the north edge, routed at +48.9 / +4.1 ps with 248,150 um
of wire against 213,313 um, and passed the same four checks at setup +58.2 ps
and hold +6.0 ps, so the floorplan stays as it was.

The 9e7d3b8 row routes the partitions' clock trunks on the width tables'
second widths and aims each partition's pin by the growth measured in a
trial, at 8 threads on the final partitions' views (record "Partition
clock plan", Wide trunks). Against the 81c8ba7 row it gives up 6.6 ps of
the flow's setup slack and takes 1.0% more cell area, and every
partition's mean clock arrival comes within 15 ps of the top's. The
2ee858b row adds the routed repair of setup to the top's last stage, which
swaps threshold voltages in place: the cell count and area stay, and the
flow's setup slack rises to +16.0 ps.

The d97e421 row adds the facing clock ECO between the fill and the routed
repair, at 8 threads on the release build's partitions; up to the fill the
layout equals that of 2ee858b. The 8ffe1f0 row repairs routed setup 45 ps
past the limit in place of 15, for the flat check's output budgets (record
"Partition clock plan", Facing clock ECO).

The edd1bf0 row is the release 1.1 ECO on the routed top of release 1.0,
from the release build of that commit (record ``ring_eco.rst``): 8 gates
added in free sites and 2 inverters removed, with no placed cell moved;
the flow's slacks are those of the 1.0 top.

The debc4fd row ran at 4 layout threads on the final partitions' views of
410a863 and stops at the flow's final stage (no GDS); it carries the
partitions' new clock trunks. Its trials, among them the taps that stopped
at the routed hold stage's gate, are in the record "Partition clock plan".

Records: ``context_floorplan.rst``, ``top_strip.rst``, ``bank_outline.rst``,
``top_size.rst``, ``context_route.rst``, ``bank_route.rst``, ``top_route.rst``,
``top_clock.rst``, ``top_hold.rst``, ``top_ir.rst``, ``clock_plan.rst``,
``ring_eco.rst``.
Sign-off runs are summarized in ``signoff_runs.rst``.
