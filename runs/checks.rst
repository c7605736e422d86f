Project checks
==============

Four scripts in ``scripts/`` hold the design to the targets that the
sign-off command does not measure. Each prints its progress, ends with a
line ``NAME PASS`` or ``NAME FAIL`` and exits with 0 only on a pass. A
missing input, an unread report, a crash or a time-out fails the check.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Reads
     - Holds
   * - ``checks-scan-LEVEL``
     - ``scan_shift.tcl``
     - final netlist of the level and, at the top, of both partitions
     - every chain shifts its pattern through exactly its length, on its
       own clock, and every flop is on a chain
   * - ``checks-clocks-LEVEL``
     - ``clock_report.tcl``
     - final netlists and parasitics, slow and fast corners
     - insertion at most 600 ps at every flop and SRAM clock pin and core
       skew at most 100 ps across the levels (slow corner); each
       partition's mean within 15 ps of the top's, port registers within
       sign-off's window of the top's mean, facing registers across each
       partition pin within 20 ps (both corners)
   * - ``checks-timing``
     - ``flat_timing.tcl``
     - final netlists of all levels, each copy's parasitics by its instance
       path, both modes at both corners
     - no negative setup or hold slack, every driven net annotated
   * - ``checks-area-LEVEL``
     - ``area_report.tcl``
     - final layouts (DEF) of all levels
     - SLVT at most 28% of the cells per level and whole, hold cells under
       10% of the cell area per level, channels between partitions at most
       12 um; reports utilization over the core

``make checks`` runs every check of every level and fails if any fails.
``make checks-LEVEL`` runs those of one level. The checks read
``LEVEL/6_final.v``, ``LEVEL/6_final.def`` and ``LEVEL/6_final.spef`` (or
``6_final_slow.spef`` and ``6_final_fast.spef``) under ``build/``. Make
has OpenROAD extract ``6_final.spef`` from ``6_final.def`` as sign-off
extracts it, with the cuts' resistances that sign-off gives them
(``flow/routed_spef.tcl``), when it is missing or older than the DEF, the
script or, at the top, a partition's abstract. It never rebuilds a layout.
The layout tool's own extraction is not used, because it timed a hold end of
the top 17 ps better than sign-off, on a net of the clock tree's non-default
rule. You can point the checks at another build folder with
``CHECK_INPUT=FOLDER`` and at another stage with ``CHECK_STAGE=3_place``.
With ``CHECK_SIGNOFF=PREFIX`` they take each level's netlist, layout and
parasitics from its sign-off run in ``PREFIXLEVEL`` (``layout/final.v``,
``layout/final.def`` and ``parasitics/SS.spef`` or ``FF.spef``), and a run
without them fails. ``make signoff`` runs the checks this way on its own runs
(``CHECK_SIGNOFF=build/signoff/``), after the top's run. Reports go to
``build/checks/LEVEL/``.

How the checks judge
--------------------

The scan check drives ``scan_en`` high, holds the resets inactive and every
other input low, and pulses each clock alone for twice the mean chain length
plus 256 cycles, with random bits at every ``scan_in``. The last 256 bits at
a ``scan_out`` must appear exactly once in what entered its ``scan_in``, or
in its complement, which gives the chain length. Every bit after that length
must then match. The lengths must add up to the flops in the netlists. A
flop of the other clock on a chain stops the pattern, because that clock
does not pulse. The kit's RVT cell models serve the LVT and SLVT cells under
their names, copied at run time into ``build/checks/``, with 100 ps on every
flop output.

The clock report takes the arrival at each clock pin from the timer with
propagated clocks. Insertion, skew and facing registers are judged on the
late arrival, with the 5% derate at every sink. Insertion and skew bind at
the slow corner and are reported at the fast one. The means are those of
the mid arrival (the mean of early and late) at the flops, as sign-off
takes the top's mean: each partition's mean must lie within 15 ps of the
top's, and every port register of the top within sign-off's window of the
top's mean (5% of the period, at least 30 ps), at both corners. A flop or
SRAM that hangs on the net of a clock port or of a partition's clock pin
fails the check, since it has no tree, and so does a count of SRAM clock
pins other than the level's (28 at the top). Facing registers are every
register that drives a partition pin paired with every register that the
pin reaches on the other side, judged at 20 ps at both corners. The clock,
scan and scan enable pins are left out. The check writes every sink
(``clocks_CORNER.txt``), every SRAM clock pin (``srams_CORNER.txt``) and
every facing pair (``facing_CORNER.txt``).

The flat timing reads the top's constraints of each mode. The partitions'
SRAMs get the 10% derate of their own constraints, because the top's
constraints name no macro. It also reports the worst slack of the paths
through each partition's pins. An endpoint to which no path is timed fails
it, and one that only a ``set_max_delay`` bounds, such as a reset
synchronizer's first stage, counts as timed.

The area check counts cells without fill and decap cells, and without taps
in the shares. A hold cell is an instance named ``hold`` and a number, as
the repair names its buffers, or a delay cell (``HB``). It counts the hold
cells of every stage that added them, from placement to routing, so its
figure is higher than that of any one repair step. Utilization counts
the cells, taps and macros of every level, each partition by its copies,
over the core of the top.

Placed databases
----------------

The three levels were placed in this build from commit f4ce405 (``make
place-LEVEL`` at 4 threads). No level of this build is routed, so the default runs fail
plainly on ``build/LEVEL/6_final.v``. The scan and area checks pass on the
placed databases (``CHECK_STAGE=3_place``). The clock and timing checks stop
there, because a placed database has no extracted parasitics::

  SCAN PASS: hvar_fru (build, stage 3_place), 24 chains, 101642 flops
  FAIL  no parasitics for hvar_fru: neither build/hvar_fru/3_place_slow.spef nor build/hvar_fru/3_place.spef
  CLOCKS FAIL: stopped early

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Level
   * - 0 to 3
     - clk
     - 1,061 to 1,062
     - ``u_context``
   * - 4 to 19
     - clk
     - 4,971 to 4,972
     - ``u_bank0`` to ``u_bank3``
   * - 20 to 22
     - clk
     - 5,694 to 5,695
     - top
   * - 23
     - ring_clk
     - 764
     - top

The top's run shifts 101,642 flops through 24 chains in 10 s. A chain of odd
length comes out inverted, as ``SDFH`` has only ``QN``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Hold cells
   * - fru_context
     - 17,982
     - 2.3%
     - 0
   * - fru_bank
     - 74,206
     - 23.7%
     - 0
   * - hvar_fru
     - 49,996
     - 3.0%
     - 0
   * - whole (four banks)
     - 364,802
     - 19.8%
     -

All four channels are 9.99 um. Utilization over the top's core is 60.1%
(104,912 of 174,498 um2) at placement.

Routed partitions
-----------------

Both partitions were routed by the flow's build on branch ``flow`` (near
commit d4c2a13), and each passes every check of its own level on the
netlist, layout and parasitics of its sign-off run (``so-fru_context`` and
``so-fru_bank``, read with ``CHECK_SIGNOFF``):

.. list-table::
   :header-rows: 1

   * - Figure
     - fru_context
     - fru_bank
   * - Chains
     - 4 with 4,247 flops
     - 4 with 19,887 flops
   * - Latest insertion, slow / fast
     - 263.0 / 162.6 ps
     - 305.4 / 193.9 ps
   * - Skew, slow / fast
     - 15.1 / 17.1 ps
     - 39.3 / 38.6 ps
   * - SLVT
     - 7.0% of 20,941 cells
     - 15.1% of 95,029 cells
   * - Hold cells
     - 2,500, 5.09% of the cell area
     - 21,283, 9.68% of the cell area
   * - Utilization of its own core
     - 37.3%
     - 81.2%

The bank's hold cells leave 0.32 points to the limit. An extraction of the
bank's layout with the kit's rules alone came within 3 ps of these clock
figures. The context partition's 56 drivers without parasitics are unused
carry outputs of adders, which drive no load and are not counted. The top's
netlist after its tree and timing repair, with both routed partitions, also
shifts all 24 chains and 101,642 flops.

Seen to fail
------------

Each check was run on a bad input and failed as follows. The copies were
made under ``build/bad/`` from the placed databases, and for the last three
rows from a routed context partition.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan
     - context netlist whose 500th flop of chain 1 takes ``SI`` from
       ``scan_in[2]`` (awk on ``3_place.v``)
     - chain 1 never shows its pattern; 3,185 of 4,247 flops on chains
   * - scan
     - top netlist with one ring-node flop of chain 23 clocked by ``clk``
       (sed on its ``.CLK``)
     - ``scan_out[23]`` unknown at the end; 100,878 of 101,642 flops
   * - scan
     - default stage, no final netlist
     - ``missing or empty file build/fru_context/6_final.v``
   * - area
     - top layout with ``u_bank2`` moved 5 um east
     - channel from ``u_bank1`` to ``u_bank2`` 14.99 um, over 12 um
   * - area
     - context layout with every LVT cell swapped for its SLVT twin
     - SLVT on 100.0% of 17,982 cells
   * - area, clocks, timing
     - development tree below
     - hold cells 11.03% of the top's cell area; insertion, skew, facing
       registers, slack and unannotated nets fail
   * - timing
     - a copy of the functional constraints without the reset ports'
       ``set_max_delay``, on the routed top of 18:47
     - ``2 endpoints are not timed``, the two reset synchronizers' first
       stages
   * - clocks
     - placed context netlist with placement parasitics, no tree
     - ``clk drives 1636 sinks with no clock tree between``
   * - clocks
     - final top of 83574a2 with the final partitions, by the revised plan
       (0ecf96f)
     - skew 119.5 ps over 100 ps; ``u_context``, ``u_bank0`` and
       ``u_bank3`` 67.7, 29.2 and 53.3 ps after the top's mean; facing pairs
       over 20 ps at every boundary
   * - parasitics
     - the context partition's build folder without ``6_final.def``
     - ``checks: missing build/fru_context/6_final.def``
   * - parasitics
     - a context DEF file holding text
     - ``DEF parser returns an error!``, and no SPEF is left
   * - clocks
     - ``CHECK_SIGNOFF`` at a context run folder with the final netlist and
       DEF but no parasitics
     - ``missing or empty file
       build/bad/signoff/fru_context/parasitics/SS.spef`` (and ``FF.spef``
       at the fast corner)

Development tree
----------------

To see the clock and timing checks judge a tree before the flow has one, a
tree was built on each placed database in a separate session: the tree
builder with a 30 ps skew bound, clock wires valued on M5, hold repair with
no margin, and parasitics estimated from the placement. The top's tree was
built against the partitions' timing views from placement. This is not the
flow's tree, and
its figures only show that the scripts find real misses:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Result
   * - insertion, latest sink
     - 1,163 ps (top's ingress), 21,334 sinks over 600 ps
   * - core skew across the levels
     - 699 ps
   * - facing registers
     - 6,129 of 6,129 pairs over 10 ps, worst 691 ps
   * - flat setup, func
     - -984.6 ps at ``u_bank3/cmd_key_q[31]``
   * - flat hold, func
     - -777.5 ps at ``u_ingress.i0_offset[8]``
   * - hold cells in the top
     - 12,123 cells, 11.03% of the cell area

On this tree the scan check passes at every level, so the chains survive a
tree and hold buffers. The same netlists gave the same shifted bits with
the 100 ps output delay taken out of the models, so the simulator showed no
race here. The delay stays in against one in another simulator.

Placement parasitics leave the nets under case analysis (``scan_en`` and its
buffers) and tie cells unannotated, so every run on this tree also fails
with 203 to 3,798 drivers without parasitics. Extracted parasitics of a
routed layout annotate them.

Final layouts
-------------

``make checks`` on the final layouts of every level (partitions built at
commit 0ce6fd3, top at 83574a2, RTL of fa973f3), with parasitics extracted
from each routed database:

.. list-table::
   :header-rows: 1

   * - Check
     - fru_context
     - fru_bank
     - hvar_fru (flat, every level)
   * - scan shift
     - pass, 4 chains, 4,247 flops
     - pass, 4 chains, 20,576 flops
     - pass, 24 chains, 104,446 flops
   * - insertion, slow corner (at most 600 ps)
     - pass
     - pass
     - pass, 524.9 ps at most
   * - core skew over all levels (at most 100 ps)
     - pass
     - pass
     - **fail**, 111.3 ps
   * - facing pairs within 10 ps
     - (no partition pins)
     - (no partition pins)
     - **fail**, 4,318 of 6,129 over 10 ps at the slow corner (worst
       84.9 ps), 3,863 at the fast corner
   * - flat setup and hold, func
     - 
     - 
     - pass: setup +13.1 ps (slow), hold +7.0 ps (fast)
   * - flat setup and hold, shift
     - 
     - 
     - pass: hold +7.0 ps (fast), setup over 5 ns
   * - SLVT share (at most 28%)
     - 2.0%
     - 11.7%
     - 1.2% of the top's cells, 9.4% of the whole design
   * - hold cells (under 10% of cell area)
     - 4.39%
     - 8.68%
     - **fail**, 10.30% of the top's cell area
   * - channels between partitions (at most 12 um)
     - 
     - 
     - pass, 9.83 to 9.94 um
   * - utilization over the core
     - 37.2%
     - 82.1%
     - 66.1% (cells and macros of every level)

The top's port registers come at 390 to 424 ps (mid arrival at the slow
corner) by interface, against the specification's 300 ps, and the
partitions' registers at 378 to 490 ps (u_bank1 earliest, 378 to 410 ps;
u_context latest, 463 to 490 ps). The context partition's registers arrive
latest, so its facing pairs with the top's steer registers differ most. The hold-cell share of the top is 9.85% by the flow's gate,
which counts the growth of the cell area over each repair instead of the
hold cells' own area.

Release build
-------------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` of commit d010e1b in a fresh
clone, with an empty build folder, rebuilt every level from its RTL to GDS
and ran ``make checks`` on the layouts. They equal the layouts of 2ee858b
in ``runs.rst`` (the partitions those of 0ce6fd3). The insertion, skew and
facing figures follow the revised method: the slow corner with the late
derate on every sink, the fast corner reported.

.. list-table::
   :header-rows: 1

   * - Check
     - fru_context
     - fru_bank
     - hvar_fru (flat, every level)
   * - scan shift
     - pass, 4 chains, 4,247 flops
     - pass, 4 chains, 20,576 flops
     - pass, 24 chains, 104,446 flops
   * - four-state core reset run
     -
     -
     - pass
   * - insertion, slow corner (at most 600 ps)
     - pass, 315.4 ps
     - pass, 305.9 ps
     - pass, 470.5 ps (fast 297.5 ps)
   * - core skew over all levels (at most 100 ps, plan 80)
     - 29.8 ps
     - 37.0 ps
     - pass, 47.2 ps (fast 46.9 ps)
   * - port registers within 42.65 ps of the mean
     - pass, -10.3 to +8.7 ps
     - pass, -11.3 to +10.8 ps
     - pass, -16.8 to +13.8 ps (fast -9.0 to +10.3 ps)
   * - partitions' mean register arrival within 15 ps of the top's
     -
     -
     - pass: u_context -3.7, u_bank0 -5.3, u_bank1 +1.5, u_bank2 -4.8,
       u_bank3 +0.5 ps (slow); +5.2, +4.9, +5.1, +5.7, +10.4 ps (fast)
   * - facing pairs within 20 ps, both corners
     -
     -
     - **fail**: one pair at u_bank2 at the slow corner (-20.3 ps) and one
       at u_bank3 at the fast corner (+22.3 ps), of 6,129; every other
       boundary and corner within 20 ps
   * - flat setup and hold, func
     -
     -
     - pass: setup +4.5 ps (slow), hold +4.8 ps (fast)
   * - flat setup and hold, shift (from the mean)
     -
     -
     - pass: hold +4.8 ps (fast), setup over 5 ns
   * - flat setup and hold, tester (from the clock pin)
     -
     -
     - pass: hold +7.0 ps (fast), +20.9 ps (slow), setup over 5 ns
   * - SLVT share (at most 28%)
     - 2.0%
     - 11.7%
     - 0.5% of the top's cells, 9.5% of the whole design
   * - hold cells (under 10% of cell area)
     - 4.39%
     - 8.68%
     - 5.20% of the top's cell area
   * - channels between partitions (at most 12 um)
     -
     -
     - pass, 9.83 to 9.94 um
   * - utilization over the core
     - 37.2%
     - 82.1%
     - 65.7% (cells and macros of every level)

The clock check fails on two facing pairs alone, both from the command
relay's last stage (``u_command_relay.data_out[482]`` to
``u_bank2/cmd_data_q[482]``, ``u_command_relay.key_out[70]`` to
``u_bank3/cmd_key_q[70]``), on leaves of the top's own tree; the taps that
would clock them from the banks' trunks are off (``clock_plan.rst``).

Release build of 04d7cc9
------------------------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` of commit 04d7cc9 in a fresh
clone, with an empty build folder, rebuilt every level with the facing
clock ECO and the routed setup repair at 45 ps (``clock_plan.rst``, Facing
clock ECO), and ran ``make checks``: every check passed (exit 0). The
partitions' layouts equal those of the release build of d010e1b, and the
top's equals that of the trial of 8ffe1f0 (equal DEF checksums).

.. list-table::
   :header-rows: 1

   * - Check
     - fru_context
     - fru_bank
     - hvar_fru (flat, every level)
   * - scan shift
     - pass, 4 chains, 4,247 flops
     - pass, 4 chains, 20,576 flops
     - pass, 24 chains, 104,446 flops
   * - four-state core reset run
     -
     -
     - pass
   * - insertion, slow corner (at most 600 ps)
     - pass
     - pass
     - pass, 468.0 ps (fast 291.6 ps)
   * - core skew over all levels (at most 100 ps, plan 80)
     -
     -
     - pass, 45.1 ps (fast 41.1 ps)
   * - port registers within 42.65 ps of the mean
     - pass
     - pass
     - pass, -16.0 to +14.5 ps (fast -8.8 to +10.6 ps)
   * - partitions' mean register arrival within 15 ps of the top's
     -
     -
     - pass: u_context -2.9, u_bank0 -4.5, u_bank1 +2.4, u_bank2 -4.1,
       u_bank3 -4.1 ps (slow); +5.5, +5.2, +5.4, +5.9, +8.7 ps (fast)
   * - facing pairs within 20 ps, both corners
     -
     -
     - pass, none of 6,129 over; the worst -15.1 ps (u_context) at the
       slow corner, +18.5 ps (u_bank3) and -18.4 ps (u_context) at the fast
   * - flat setup and hold, func
     -
     -
     - pass: setup +13.1 ps (slow, ``u_bank2/u_coverage_ram.u_sram/wd_in[114]``),
       hold +3.3 ps (fast, ``out_data[453]``)
   * - flat setup and hold, shift (from the mean)
     -
     -
     - pass: hold +3.3 ps (fast), setup over 5 ns
   * - flat setup and hold, tester (from the clock pin)
     -
     -
     - pass: hold +7.0 ps (fast), +20.9 ps (slow), setup over 5 ns
   * - SLVT share (at most 28%)
     - 2.0%
     - 11.7%
     - 0.6% of the top's cells, 9.5% of the whole design
   * - hold cells (under 10% of cell area)
     - 4.39%
     - 8.68%
     - 5.19% of the top's cell area
   * - channels between partitions (at most 12 um)
     -
     -
     - pass, 9.83 to 9.94 um
   * - utilization over the core
     -
     -
     - 65.7% (cells and macros of every level)

The partitions' own figures are those of the release build of d010e1b
above, on the same layouts. Against it, the flat hold at the fast corner
fell from +4.8 to +3.3 ps at ``out_data[453]``, and the flat setup rose from
+4.5 to +13.1 ps.

Release build of edd1bf0 (release 1.1)
--------------------------------------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` of commit edd1bf0 in a fresh
clone, with an empty build folder, rebuilt every level of release 1.0,
applied the ring frame ECO to the routed top (``ring_eco.rst``), and ran the
project's checks on both layouts of the top: ``make checks`` (exit 0) and
``make eco-checks``, the same checks of the top with the ECO's top and the
partitions of the same build, and the four-state core reset run of the
patched bench (exit 0). The 1.0 top's DEF equals that of the development
build of the ECO (equal checksums), and its figures equal those of the
release build of 04d7cc9 above.

The ECO changes none of the figures in the table above, apart from those
below. Flat setup and hold in every mode, insertion, skew, the partitions'
means, the facing pairs, the scan chains, the SLVT share, the hold cells and
the channels are the same on both layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 top
     - ECO top
   * - top's cells without fill (area check)
     - 75,890
     - 75,896
   * - ``ring_clk`` port registers from the mean, slow corner
     - 37, -2.8 to +7.3 ps
     - 39, -2.8 to +8.8 ps
   * - ``ring_clk`` port registers from the mean, fast corner
     - 37, -7.0 to +0.9 ps
     - 39, -7.1 to +1.6 ps
   * - ``clk`` port registers from the mean, fast corner
     - -8.8 to +10.6 ps
     - -8.7 to +10.6 ps
   * - latest ``ring_clk`` insertion, slow corner
     - 232.5 ps
     - 234.1 ps

The two stage 1 position flops now read ``ring_in_valid`` and count as port
registers of the ring.

Not checked
-----------

* The scan check proves shifting only. It does not capture, check the order
  of flops in a chain or judge the chain's inversion against its length.
* A per-partition clock run measures from the partition's clock pin. Only
  the top's flat run judges insertion from the clock port.
* Hold cells are recognized by their names. A hold fix by another command
  that names its cells otherwise is not counted.
* Utilization at the end has no limit. The 52% starting figure is held by
  the floorplan check.
