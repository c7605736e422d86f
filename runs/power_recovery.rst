Power and area of release 1.1
=============================

Release 1.2 recovers power and area from the RTL of release 1.1 without a
change that a port, a counter or a readable register can show. This record
measures release 1.1 as it was signed off, so that each recovery can be
weighed against it. Every figure comes from the release build of edd1bf0
(``runs/signoff_runs.rst``, Release 1.1): the sign-off power tables, the
sign-off activity of the workload run (test=workload, seed 1, 20,903 cycles
of 853 ps), the layout databases of each stage and the routed DEF files.
The top is the routed top with the ring frame ECO (sign-off configuration
hvar_fru_eco). The 1.0 top of the same build differs from it by 0.0005 mW
and 6 placed cells, and its hold figures are the same.

Power by class
--------------

Sign-off's instance table gives internal, switching and leakage power of
every cell at the typical corner on the workload. Sign-off adds a fixed
SRAM power on top (4 mW a 256x128, 3 mW a 64x256, 2 mW a 256x64, from the
levels' sign-off limits), and the top counts each partition with the
power of its own run. ``scripts/power_classes.py`` sorts every cell by its
place in the layout's netlist. A cell on the clock net between a clock port
and the sinks (buffers, inverters and ICG cells) is a clock cell. A
register is gated when an ICG stands between its clock pin and the port.
Hold cells are the cells that the repairs name ``hold`` followed by a
number and the kit's delay cells (HB), as in the area check. Every other
buffer and inverter is a data buffer. The macro clock pin row is the SRAMs'
own internal power, which comes almost whole from the clock pin's energy
(2 x 1.345 pJ a cycle, as sign-off reads the SRAM Liberty), and the SRAM output row is the
switching of their read data nets. Leakage is that of every cell and SRAM.

Each level's classes add up to its sign-off ``power_mw``. The script fails
where the sum is more than 1 ppm off, and the largest difference seen was
6e-7 mW.

.. list-table:: Power by class, mW (share of the level's power_mw)
   :header-rows: 1

   * - Class
     - fru_bank
     - fru_context
     - hvar_fru own cells
   * - Macro clock pins
     - 18.94 (30.1%)
     - 12.63 (45.4%)
     - 0
   * - SRAM outputs
     - 0.31
     - 0.04
     - 0
   * - Registers, free clock
     - 8.07 (12.8%), 5,132 cells
     - 2.38 (8.5%), 1,632 cells
     - 4.11, 3,041 cells
   * - Registers, gated clock
     - 3.22 (5.1%), 15,444 cells
     - 0.31 (1.1%), 2,615 cells
     - 13.33, 14,854 cells
   * - Clock buffers and gates
     - 4.70 (7.5%), 1,425 + 61 ICG
     - 1.41 (5.1%), 234 + 15 ICG
     - 6.76, 941 + 37 ICG
   * - Logic
     - 2.28 (3.6%)
     - 0.25 (0.9%)
     - 2.18
   * - Data buffers
     - 2.09 (3.3%), 17,042 cells
     - 0.23 (0.8%), 4,820 cells
     - 20.58, 35,440 cells
   * - Hold cells
     - 0.38 (0.6%), 20,338 cells
     - 0.02 (0.1%), 2,251 cells
     - 0.84, 8,646 cells
   * - Leakage
     - 1.03 (1.6%)
     - 0.55 (2.0%)
     - 0.12
   * - Fixed SRAM power
     - 22.00 (34.9%)
     - 10.00 (36.0%)
     - 0
   * - Partitions
     -
     -
     - 4 x 63.0057 + 27.8118 = 279.83
   * - Total, equal to sign-off's power_mw
     - 63.0057
     - 27.8118
     - 327.7627 (own cells 47.93)

The whole chip, with four banks, the context partition and the top's own
cells:

.. list-table:: Power of the chip by class
   :header-rows: 1

   * - Class
     - 4 x fru_bank
     - fru_context
     - hvar_fru own
     - Chip, mW
     - Share
   * - Fixed SRAM power
     - 88.00
     - 10.00
     - 0
     - 98.00
     - 29.9%
   * - Macro clock pins
     - 75.74
     - 12.63
     - 0
     - 88.37
     - 27.0%
   * - Registers, free clock
     - 32.27
     - 2.38
     - 4.11
     - 38.76
     - 11.8%
   * - Data buffers
     - 8.35
     - 0.23
     - 20.58
     - 29.16
     - 8.9%
   * - Clock buffers and gates
     - 18.79
     - 1.41
     - 6.76
     - 26.96
     - 8.2%
   * - Registers, gated clock
     - 12.88
     - 0.31
     - 13.33
     - 26.52
     - 8.1%
   * - Logic
     - 9.12
     - 0.25
     - 2.18
     - 11.55
     - 3.5%
   * - Leakage
     - 4.12
     - 0.55
     - 0.12
     - 4.79
     - 1.5%
   * - Hold cells
     - 1.53
     - 0.02
     - 0.84
     - 2.39
     - 0.7%
   * - SRAM outputs
     - 1.23
     - 0.04
     - 0
     - 1.27
     - 0.4%
   * - Total
     - 252.02
     - 27.81
     - 47.93
     - 327.76
     -

Apart from the fixed SRAM power, the largest class is the SRAM clock pins.
Each of the 28 SRAMs draws 3.156 mW there in every cycle, whether its chip
enable is high or not. The second is the registers on the free clock. In
the bank a free register draws 1.57 uW on average and a gated one 0.21 uW,
most of the difference being the clock pin's internal power. In the top, 20.6 mW of
its own 47.9 mW goes to data buffers (22,140 of them are the repair's
``load_slew`` buffers at 15.1 mW), which drive the long nets between the
partitions.

SRAM chip-enable duty
---------------------

The duty is the fraction of the workload's cycles in which the macro's
``ce_in`` is high. Sign-off's activity of each partition gives it as the
static probability of the pin. The bench was also run once with a counter
bound into the three SRAM wrappers, which counts the clock edges with
``macro_ce`` high in every copy. The counter's figures for u_bank0 and the
context equal sign-off's to the last digit, so sign-off's bank activity is
that of u_bank0.

.. list-table:: Chip-enable duty on the workload (20,903 cycles)
   :header-rows: 1

   * - Macro
     - Cell
     - Sign-off activity
     - u_bank0 to u_bank3, bench counter
   * - Pool, u_pool_ram0
     - fakeram_256x128
     - 35.70%
     - 35.70, 34.88, 35.19, 34.22%
   * - Pool, u_pool_ram1
     - fakeram_256x128
     - 35.52%
     - 35.52, 34.64, 34.97, 34.01%
   * - Pool, u_pool_ram2
     - fakeram_256x128
     - 35.29%
     - 35.29, 34.44, 34.78, 33.79%
   * - Pool, u_pool_ram3
     - fakeram_256x128
     - 35.05%
     - 35.05, 34.22, 34.55, 33.56%
   * - Coverage, u_coverage_ram
     - fakeram7_64x256
     - 1.67%
     - 1.67, 1.69, 1.67, 1.67%
   * - Page table, u_page_table_ram
     - fakeram7_64x256
     - 1.67%
     - 1.67, 1.69, 1.67, 1.67%
   * - Context key, u_context_ram0
     - fakeram7_64x256
     - 13.72%
     - 13.72% (2,867 cycles)
   * - Context key, u_context_ram1
     - fakeram7_64x256
     - 13.67%
     - 13.67% (2,857 cycles)
   * - Policy, u_policy_ram0
     - fakeram_256x64
     - 10.00%
     - 10.00% (2,090 cycles)
   * - Policy, u_policy_ram1
     - fakeram_256x64
     - 0.00%
     - 0.00% (never enabled)

The SRAM clock pin's power is paid in every cycle, while the pools are
enabled in about a third of the cycles, the context keys in a seventh, and
coverage and page table in one cycle of 60.

Registers on the free and the gated clock
-----------------------------------------

A unit is the first instance name below the level, and the level's own
registers stand apart. Power is internal and switching power, without
leakage. The tables below name the units and register groups above 0.3 mW.
Every group is in ``register_units.tsv`` and ``register_groups.tsv`` of the
script's output.

.. list-table:: Registers by unit
   :header-rows: 1

   * - Level, unit
     - Free
     - Gated
     - Free, mW
     - Gated, mW
   * - fru_bank, bank's own registers
     - 1,708
     - 0
     - 3.06
     - 0
   * - fru_bank, u_pool
     - 1,549
     - 8,700
     - 2.27
     - 1.71
   * - fru_bank, g_queue[0..7]
     - 0
     - 5,720
     - 0
     - 1.35
   * - fru_bank, u_job
     - 803
     - 0
     - 1.15
     - 0
   * - fru_bank, u_rows
     - 438
     - 1,024
     - 0.65
     - 0.16
   * - fru_bank, u_alerts
     - 318
     - 0
     - 0.47
     - 0
   * - fru_bank, u_free_pages
     - 316
     - 0
     - 0.46
     - 0
   * - fru_context, u_way_table
     - 1,171
     - 0
     - 1.67
     - 0
   * - fru_context, context's own registers
     - 258
     - 0
     - 0.39
     - 0
   * - fru_context, u_compare
     - 18
     - 767
     - 0.04
     - 0.19
   * - fru_context, u_ager
     - 112
     - 0
     - 0.17
     - 0
   * - fru_context, u_write_buffer, u_lookup_queue, u_decide, u_policy_port, u_release_queue, u_issue
     - 73
     - 1,848
     - 0.12
     - 0.12
   * - hvar_fru, u_merge
     - 78
     - 8,924
     - 0.14
     - 5.58
   * - hvar_fru, u_delay_line
     - 5
     - 2,740
     - 0.01
     - 5.06
   * - hvar_fru, u_command_relay
     - 694
     - 0
     - 1.53
     - 0
   * - hvar_fru, u_ingress
     - 125
     - 1,276
     - 0.20
     - 1.41
   * - hvar_fru, u_steer
     - 94
     - 1,466
     - 0.16
     - 1.28
   * - hvar_fru, u_counters
     - 504
     - 0
     - 0.75
     - 0
   * - hvar_fru, u_alerts
     - 275
     - 384
     - 0.42
     - 0.00
   * - hvar_fru, u_config_core
     - 219
     - 64
     - 0.33
     - 0
   * - hvar_fru, u_events
     - 228
     - 0
     - 0.32
     - 0
   * - hvar_fru, u_ring_node (ring_clk)
     - 760
     - 0
     - 0.19
     - 0
   * - hvar_fru, the top's own registers and the four reset synchronizers
     - 59
     - 0
     - 0.08
     - 0

.. list-table:: Largest register groups
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - mW
   * - fru_bank u_pool.u_write_buffer
     - free
     - 1,223
     - 1.80
   * - fru_bank cmd_data_q
     - free
     - 512
     - 1.18
   * - fru_bank queue_side
     - free
     - 384
     - 0.56
   * - fru_bank u_job.pages, u_job.coverage
     - free
     - 512
     - 0.73
   * - fru_bank u_free_pages.bitmap
     - free
     - 256
     - 0.37
   * - fru_bank u_alerts.records
     - free
     - 248
     - 0.37
   * - fru_bank g_queue[*].data
     - gated
     - 4,096
     - 1.23
   * - fru_bank u_pool.g_out[*]
     - gated
     - 5,088
     - 0.88
   * - fru_bank u_pool.g_access[*]
     - gated
     - 544
     - 0.53
   * - fru_context u_way_table.way_state, set_order, way_generation
     - free
     - 1,152
     - 1.63
   * - hvar_fru u_command_relay.data_out
     - free
     - 512
     - 1.25
   * - hvar_fru u_counters.value
     - free
     - 448
     - 0.66
   * - hvar_fru u_alerts.g_pin[*]
     - free
     - 248
     - 0.37
   * - hvar_fru u_delay_line.g_stage[*]
     - gated
     - 2,740
     - 5.06
   * - hvar_fru u_merge.u_egress
     - gated
     - 5,104
     - 3.00
   * - hvar_fru u_merge.g_join[*], g_channel[*]
     - gated
     - 3,820
     - 2.58
   * - hvar_fru u_ingress.i0_data, u_steer.cmd_data_n
     - gated
     - 1,024
     - 2.13

In the partitions the free registers cost most: 25% of the bank's registers
and 38% of the context's are on the free clock, and they draw 71% and 88%
of their register power. In the top most registers are gated, but the gates
of the delay line, the merge and the ingress data are open in most cycles
(u_delay_line draws 1.85 uW a register, more than a free bank register).

Hold ends behind the clock tree
-------------------------------

``scripts/hold_split.tcl`` loads a level's ``4_1_clock_tree.odb`` as the
repair behind the tree does (``flow/load_corners.tcl`` with both corners,
the level's drivers and functional constraints, propagated clocks and the
estimate from placement). It takes every end whose hold slack at the fast
corner is under the level's repair margin (5 ps at every level), with its
worst path. Each clock sink has a leaf, the cell that drives its clock pin,
and a gate, the nearest ICG above it. A path is on the same leaf where one
cell drives both clock pins, under the same gate where the leaves differ
below one ICG, across different gates where the nearest gates differ or
only one side is gated, and on a tree branch where neither side is gated. A
scan link is an end at SI whose startpoint is the flop that drives SI
through buffers. The top is also measured on ``4_1_scan_reorder.odb``,
which its repair reads.

.. list-table:: Hold ends under 5 ps at the fast corner, right after the tree
   :header-rows: 1

   * - Level
     - Ends (under 0 ps)
     - Scan input SI
     - Data input D
     - SRAM inputs
     - Partition pins
     - Scan links
   * - fru_bank
     - 11,749 (5,266)
     - 10,577
     - 634
     - 538 (wd 511, addr 24, we 2, ce 1)
     -
     - 10,577
   * - fru_context
     - 632 (303)
     - 246
     - 206
     - 180 (wd 161, addr 18, ce 1)
     -
     - 246
   * - hvar_fru
     - 8,920 (2,954)
     - 6,742
     - 2,094
     -
     - 84
     - 6,742
   * - hvar_fru, after the scan reorder
     - 2,312 (1,250)
     - 243
     - 1,990
     -
     - 79
     - 243

.. list-table:: The same ends by where the clock paths part
   :header-rows: 1

   * - Level
     - Same leaf
     - Same gate
     - Different gates (gated to gated, gated to free, free to gated)
     - Tree branch
     - From an input port
   * - fru_bank
     - 0
     - 2
     - 11,042 (9,747, 859, 436)
     - 67
     - 638
   * - fru_context
     - 0
     - 0
     - 417 (191, 192, 34)
     - 6
     - 209
   * - hvar_fru
     - 0
     - 2
     - 7,898 (7,008, 235, 655)
     - 51
     - 969
   * - hvar_fru, after the scan reorder
     - 0
     - 0
     - 1,311 (950, 60, 301)
     - 32
     - 969

Every scan end is a scan link (the port column holds the links from the
``scan_in`` ports, 4 in the bank, 3 in the context and 1 at the top). In
the bank, 10,507 of the 10,577 links join flops whose clocks part above
their gates, mostly under two different ICGs. The chains were stitched by
location before the tree, so a link often crosses from one gate's subtree
to another's, and the capture clock then arrives later than the launch
clock by more than the launch flop's clock to output delay covers. One
such link:

.. code-block:: text

   u_pool.u_write_buffer.g_half[10].high_q[3] -> g_half[17].low_q[46]/SI
   launch:  ... clkbuf_leaf_8_clk  102.11  g_half[10].u_high_gate.u_icg/GCLK 114.44  .../CLK 152.08
   capture: ... clkbuf_leaf_4_clk  123.58  g_half[17].u_low_gate.u_icg/GCLK  140.72  .../CLK 186.98
   -13.75   slack (VIOLATED)

No end fails on the same leaf. The top's reorder by clock leaf takes its
scan ends from 6,742 to 243, and the partitions have no such stage. In the
partitions every D end starts at an input port and is a port budget, and
at the top 1,126 more D ends join registers under different gates. The SRAM ends take their
50 ps hold requirement from the SRAM Liberty, with the SRAM clock pin on
the free tree and most launch flops (write data and address) gated.

The repair's own count, logged after its slew and setup repair, is close:
11,605 ends in the bank, 635 in the context and 2,225 at the top (on the
reordered layout). The counts above are taken on the tree's database
before those repairs.

Cells and hold area
-------------------

Placed cells and cell area leave out fill, decap, taps and SRAMs, as the
area check does, and the share is the hold cells' area against that cell
area. Counted in the routed DEF:

.. list-table:: Placed cells and hold cells in the routed layouts
   :header-rows: 1

   * - Level
     - Placed cells
     - Cell area, um2
     - Hold cells (behind the tree)
     - Hold area, um2
     - Hold share
   * - fru_bank
     - 96,797
     - 14,879.1
     - 20,338 (15,182)
     - 1,291.8
     - 8.68%
   * - fru_context
     - 20,467
     - 3,218.3
     - 2,251 (1,448)
     - 141.4
     - 4.39%
   * - hvar_fru (1.1, with the ECO)
     - 75,896
     - 11,786.8
     - 8,646 (4,510)
     - 611.3
     - 5.19%

These agree with the area check of the release build (20,338 and 8.68%,
2,251 and 4.39%, 8,646 and 5.19%) and with sign-off's placed cell count and
cell area. The count behind the tree is the flow's own summary of its
``4_2_repair`` stage, and the rest came from the repairs on the global
routes and on the routed layout. Four banks hold 81,352 of the chip's
92,249 hold cells. The hold cells draw little power (2.39 mW on the chip),
so their cost is area. In the bank 75% of them were added right after the
tree, where 90% of the ends to pad are the scan links above.

How the figures were made
-------------------------

The power classes, register units, SRAM duty and hold area come from
``scripts/power_classes.py``, run on each level's sign-off folder, its
routed DEF (the one sign-off exported) and its functional constraints. The
script checks that the instance table and the layout hold the same
instances, that every clock sink is a register, SRAM or partition, and that
the classes add up to ``power_mw``. For the bank:

.. code-block:: text

   python3 scripts/power_classes.py --level fru_bank --signoff BUILD/signoff/fru_bank \
     --def BUILD/fru_bank/6_final.def --sdc constraints/fru_bank.func.sdc \
     --limits signoff/fru_bank.limits.toml --out OUT/fru_bank

The top adds ``--partition fru_bank=BUILD/signoff/fru_bank`` and the same
for fru_context, the partitions' LEF files (``--block-lef``), the
partitions' class tables for the chip's table (``--partition-classes``)
and the bench log with the chip-enable counts (``--bench-log``).

``scripts/hold_split.tcl`` runs in the environment that make gives a
layout stage of the level, with ``STAGE_INPUT`` set to the tree's database,
``CLOCK_TREE_BUILT=1`` and the fast libraries, from a clone of edd1bf0 as
its working folder: ``laypnr -threads 4 -no_splash -exit
scripts/hold_split.tcl``. Each level took under 6 s and 0.8 GB. It writes
every end with its class, relation, scan link, slack and the gates of both
sides to ``hold_split_<stage>.tsv`` in the level's build folder.

The chip-enable counts come from ``make bench-workload`` on a copy of
commit 24b49e0 (the release 1.1 RTL and locked bench), with one more file
in the bench's model list. That file binds a counter of the clock edges
with ``macro_ce`` high into ``fru_sram_256x128``, ``fru_sram_64x256`` and
``fru_sram_256x64``, and prints the counts from a final block. The run
passed (ingress 955 and egress 914 beats per 1,000 cycles, verdict latency
2 cycles, as in the release). The project's working tree was not used for
this run, because it already held release 1.2 changes to the SRAM
wrappers.

Each check of the two scripts was seen to fail on a bad input. Without the
sign-off limits the bank's classes stop at 41.0057 mW against 63.0057 mW,
the 1.0 top's DEF against the ECO top's table differs in 43 instances, a
log without counts gives no duty, and the placed database before the tree
is refused for its lack of a clock tree.

Not measured
------------

- Glitch power. Sign-off's activity comes from a run without cell delays,
  so every figure here leaves it out.
- The bank's power of u_bank1 to u_bank3. Sign-off counts every bank with
  the activity of u_bank0, and the bench counts show the other banks' pools
  enabled 0.5 to 1.5 points less often.
- The SRAM power beyond the SRAM Liberty and the fixed power of the
  sign-off limits. Both are estimates, and the split of the fixed power
  between clock and access is not given.
- Hold ends at the exact point where the repair counts them (after its
  slew and setup repair), on the global routes and on the routed layout.
  Only the tree's database was split, and for the top also the reordered
  one.
- The partitions' scan links on a chain order by clock leaf. No such order
  was built for them.

Clock and hold trials of release 1.2
------------------------------------

The first release build of release 1.2 (commit 387f971, repeated on
e35074d with the same layouts) signed off its partitions, but the project's
checks failed on two targets of the release: facing registers more than
20 ps apart across the partition pins, and the top's hold cells over
release 1.1's share of its cell area. Each trial below is a private build
of every level at the flow's pinned thread count, judged by the project's
clock and area checks (``make checks-clocks-hvar_fru``,
``make checks-area-hvar_fru``) on its final layouts. A pair is a top
register and a partition register that face each other across a pin; the
counts add both corners.

.. list-table:: Trials on the facing pairs, the partition means and the top's hold share
   :header-rows: 1

   * - Trial
     - Change
     - Routed top (flow)
     - Clock check
     - Top's hold cells (area check)
   * - S1
     - on 387f971, the top's tree skew bound 25 ps instead of 40
     - not routed: global route left one gcell edge over capacity
     - not run
     - 4,890 behind the tree instead of 5,650 (flow count)
   * - T0
     - 387f971 as built (e35074d)
     - setup +42.7 ps, hold +6.8 ps, no DRC marker
     - means within 15 ps; 359 pairs over 20 ps (u_context 18 on
       ``cfg_timeout_q``, u_bank0 6, u_bank1 43, u_bank3 211 on
       ``alert_data``, u_bank2 81 on ``stat_verdict_latency_max``); skew
       63.9 ps
     - 10,333, 6.26% (over 5.19%); 36,465 in the whole design
   * - T1
     - e0cf1ca: the pin registers of T0's context and alert pairs on the
       free clock again
     - the routed setup repair left 42 routing violations, and the stage
       stopped
     - not run; the facing stage's estimate left 358 top registers over
       the bound, 207 of them facing u_context
     - 5.35% by the flow's count
   * - T2
     - T1 with each trunk aimed at the mean of the partition's port
       register table
     - setup +25.0 ps, hold +6.9 ps, no DRC marker
     - u_bank0's mean -17.5 ps (slow) and u_context's +15.7 ps (fast);
       555 pairs over 20 ps; skew 84.0 ps
     - 7,815, 4.85% (met); 27,487 in the whole design
   * - T3
     - T2 with one BUFx2 ahead of the top's tree (c9d7c58)
     - setup +31.7 ps, hold +8.2 ps, no DRC marker
     - u_bank0's mean -16.0 ps (slow); 131 pairs over 20 ps (u_bank0 2
       at -20.1 ps, slow; u_bank3 129 at up to +26.2 ps, fast, from
       ``u_command_relay.data_out`` to ``cmd_data_q``); skew 73.0 ps
     - 8,122, 5.11% (met); 27,794 in the whole design
   * - T4
     - T3 with the cuts' resistances in the routed repair's extraction and a
       buffer at the pin of a partition output over its slew limit
       (c4a8a47)
     - setup +33.2 ps, hold +8.3 ps, no DRC marker
     - u_bank0's mean -16.2 ps (slow); 129 pairs over 20 ps (u_bank3,
       fast); flat setup -8.4 ps at ``out_key[35]`` (slow), where T3's
       worst end was +4.1 ps
     - 8,122, 5.11% (met)
   * - T5
     - T4 with the routed repair timed from a SPEF that OpenROAD extracts
       as sign-off does, hold margin 1 ps (not committed)
     - setup +4.1 ps, hold +8.1 ps, no DRC marker
     - not run
     - 8,329, 5.194% (over 5.19%)
   * - T6
     - T5 with a routed hold margin of 0.5 ps (0e55e70)
     - setup +4.3 ps, hold +8.1 ps, no DRC marker
     - u_bank0's mean -16.0 ps (slow); 129 pairs over 20 ps (u_bank3,
       fast); flat setup -8.2 ps at ``out_key[35]`` (slow)
     - 8,239, 5.15% (met); 27,911 in the whole design

What each trial showed:

- T0 to T1. Behind a new clock gate a partition's pin register comes later
  than the free registers beside it, and T0's worst pairs were such
  registers: the context's configuration pin registers and the bank's
  alert output. T1 clocks them every cycle again. The context partition's
  new layout then put its port registers 30 ps after the midpoint of its
  view's earliest and latest clock paths, where T0's sat 16 ps after it
  (slow corner, from the view's clock tree arcs and the partition's table
  of port register arrivals). The trunks aimed at that midpoint, so the
  context partition came about 30 ps late.
- T1 to T2. The targets now come from the port register tables. The
  flow's estimate of each partition's offset after the tree then tracked
  the clock check's means within 4 ps, at both corners. But each trunk's
  long wires keep their delay at the fast corner while the cells speed
  up: every partition came 6 to 18 ps later against the top at the fast
  corner than at the slow one, and the context partition and bank 3 were
  late at both corners with no pad, which pads cannot take back.
- T2 to T3. With the top's tree one buffer later (20.6 ps at the slow
  corner, 11.0 ps at the fast), every trunk starts early and takes one to
  four pads that split its two corners' offsets. What is left is the
  width of that split: 17.7 to 18.5 ps for banks 0 and 3, 8.8 to 11.8 ps
  for the others. Bank 0 lands 16.0 ps early at the slow corner, and bank
  3 9.6 ps late at the fast one (the flow's estimate), where its command
  pin registers, behind the bank's command gate, sit 9 ps after its other
  port registers. The command relay's registers each face the same bit in
  all four banks, so the facing stage cannot move them to suit bank 3
  alone.
- Hold. The top's hold cells fell with the partitions' new layouts in T2
  and T3, from 10,333 to 7,815 and 8,122, with no change to the hold
  repair, its margins or the tree's settings.
- T3 to T6. Sign-off's whole run of T3's top failed hold at the fast
  corner (14 ends, the worst -1.06 ps at ``u_alerts.g_hold[2].held[1]``)
  and one slew (329 ps at ``u_context/result_key[11]``, against 320 ps).
  The flow had timed that hold end at +16.3 ps: sign-off's clock arrives
  24 ps later at the capture register, under a gated subtree whose root
  buffer drives a long net of the tree's non-default rule. T4 gave the
  flow's extraction the cuts' resistances that sign-off gives them, which
  moved that end by 0.3 ps. Sign-off's own SPEF, read into the flow's
  session of the same layout, gave -0.82 ps against sign-off's -0.78 ps,
  so the difference lay in the extraction itself. T5 and T6 time the routed
  repair from a SPEF that OpenROAD extracts from the layout as sign-off
  does; the padding that this asks cost 5.4 um2 of hold cells more at a
  margin of 1 ps than at 0.5 ps.
- Slew. The context partition's output buffer for ``result_key[11]``
  stands 146 um from its pin, so the partition's view gives the pin 34 fF
  of its own and a transition of 261 ps at its least load. A buffer at
  the pin on the top's side (T4) took the pin from 329 to 324 ps; what is
  left comes from inside the partition, whose flow places no output
  buffer at its pins.

The release build is c9d7c58's (T3) for the partitions and T6's top. What
would close the last pairs is a trunk whose delay scales with the corners
as the top's tree does (shorter steps, more cell delay) or a bank command
register on the free clock, and what would close the slew is an output
buffer at each partition pin inside the partition; none of these was
tried.

Release 1.2 against release 1.1
-------------------------------

The figures of release 1.2 come from its release build (``signoff_runs.rst``,
Release 1.2): the partitions of c9d7c58 and the top of 0e55e70, with
``scripts/power_classes.py`` run on each level's sign-off folder and routed
DEF as for release 1.1 above. Release 1.1's figures are those of the
sections above.

.. list-table:: Sign-off power by level, mW (workload run, 853 ps, typical corner)
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
     - Change
   * - fru_bank, each of four
     - 63.01
     - 38.48
     - -38.9%
   * - fru_context
     - 27.81
     - 14.57
     - -47.6%
   * - hvar_fru, own cells
     - 47.93
     - 47.31
     - -1.3%
   * - Whole design (the top's ``power_mw``)
     - 327.76
     - 215.78
     - -34.2%

.. list-table:: Power of the chip by class, mW (four banks, the context partition and the top's own cells)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
     - 1.2: 4 x fru_bank, fru_context, hvar_fru own
   * - Fixed SRAM power
     - 98.00
     - 98.00
     - 88.00, 10.00, 0
   * - Macro clock pins
     - 88.37
     - 19.53
     - 18.34, 1.19, 0
   * - Registers, free clock
     - 38.76
     - 10.30
     - 6.00, 0.35, 3.95
   * - Data buffers
     - 29.16
     - 26.78
     - 6.07, 0.29, 20.42
   * - Clock buffers and gates
     - 26.96
     - 17.16
     - 9.05, 1.42, 6.70
   * - Registers, gated clock
     - 26.52
     - 26.00
     - 12.29, 0.39, 13.32
   * - Logic
     - 11.55
     - 10.22
     - 7.86, 0.30, 2.07
   * - Leakage
     - 4.79
     - 4.68
     - 4.01, 0.55, 0.12
   * - Hold cells
     - 2.39
     - 1.93
     - 1.17, 0.02, 0.74
   * - SRAM outputs
     - 1.27
     - 1.20
     - 1.13, 0.06, 0
   * - Total
     - 327.76
     - 215.78
     - 153.91, 14.57, 47.31

The SRAM clock pins fell by 68.8 mW and the free registers by 28.5 mW; the
top's own cells changed little (47.93 to 47.31 mW): its data buffers
(20.42 mW) and gated registers (13.32 mW, most of them in ``u_merge`` and
``u_delay_line``) were gated already in release 1.1, and its command relay
stays on the free clock (``rtl_freeze.rst``, a7fb912).

.. list-table:: Placed cells, cell area and hold cells by level (the area check's counts)
   :header-rows: 1

   * - Level
     - Placed cells, 1.1 / 1.2
     - Cell area um2, 1.1 / 1.2
     - Hold cells, 1.1 / 1.2
     - Hold share, 1.1 / 1.2
   * - fru_bank
     - 96,797 / 76,809
     - 14,879.1 / 13,511.3
     - 20,338 / 4,709
     - 8.68% / 2.43%
   * - fru_context
     - 20,467 / 18,643
     - 3,218.3 / 3,120.3
     - 2,251 / 836
     - 4.39% / 1.66%
   * - hvar_fru
     - 75,896 / 74,985
     - 11,786.8 / 11,742.9
     - 8,646 / 8,239
     - 5.19% / 5.15%
   * - Whole design (four banks)
     - 483,551 / 400,864
     - 74,521.5 / 68,908.4
     - 92,249 / 27,911
     -

Placed cells and cell area leave out fill, decap, taps and SRAMs. The
bank's SRAMs run at chip-enable duties of 1.7% (coverage and page tables)
and 35.0 to 35.7% (pool) on the workload, and the context partition's at
0 to 13.7%; behind their gates their clock pins now draw 4.58 mW in the
bank (1.1: 18.94 mW) and 1.19 mW in the context partition (12.63 mW).

Mutants that survive, by module (each level's whole run of the release
build draws 30, of which 20 in control logic):

.. list-table::
   :header-rows: 1

   * - Level
     - Caught
     - Survivors (draw number, module)
   * - fru_context
     - 27 of 30, 16 of 20 in control
     - 16 and 31 ``fru_context_way_table``; 23 ``fru_context`` (the
       settings gate's enable stuck at 1: the top holds the configuration
       pins at the written value between writes, so loading them every
       cycle shows at no pin); 92 ``fru_context_compare``; 98
       ``fru_context_policy_port``; 108 and 109 ``fru_context_decide``
   * - fru_bank
     - 26 of 30, 19 of 20 in control
     - 4 ``fru_bank_job``; 7 ``fru_bank_alerts``; 13 ``fru_bank_pool``; 28
       ``fru_bank_write_buffer``; 99 ``fru_bank_rows``
   * - hvar_fru
     - 28 of 30, 17 of 20 in control
     - 0 ``fru_bank_rows``; 2 and 90 ``fru_bank_write_buffer``; 95
       ``hvar_fru_ring_node``; 101 ``fru_bank_pool`` (the top's draws take
       in the partitions' RTL)

Abstracts against release 1.1
-----------------------------

``make handoff`` of edd1bf0 in a fresh clone wrote release 1.1's abstracts
again; its routed top's pins equal ``flow/hvar_fru/pins.txt``, the table
taken from the release build of edd1bf0. Against the abstracts that
``make handoff`` wrote in the release build of 1.2:

.. code-block:: text

   $ diff 1.1/build/handoff/lef/hvar_fru.lef 1.2/build/handoff/lef/hvar_fru.lef; echo $?
   0
   $ sha256sum 1.1/build/handoff/lef/hvar_fru.lef 1.2/build/handoff/lef/hvar_fru.lef
   5ee7127377b874950e2215129a4a7af48a6a7c76d3de96f31e6767e31437322b  1.1/build/handoff/lef/hvar_fru.lef
   5ee7127377b874950e2215129a4a7af48a6a7c76d3de96f31e6767e31437322b  1.2/build/handoff/lef/hvar_fru.lef

The top's abstract holds 1,436 pins, SIZE 594 BY 297, and obstructions on
M1 to M7, and is byte-equal to release 1.1's, as are the abstracts of
fru_bank and fru_context (``cmp`` of each pair).
