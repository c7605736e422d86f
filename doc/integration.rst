=================
Integration notes
=================

hvar-fru is placed once for each 400G port of the chip, between the port's
parser on its west side and its inspection engine on its east side. It shares
the clock root with both and exchanges beats with them without
synchronizers. Alerts go to the host event queue, and configuration and
counters ride the chip's register ring. These notes give what you must provide
around the unit.

Instance and supplies
=====================

You place the unit as one hard block, the top ``hvar_fru`` with its two
partitions inside. Its outline is 594.0 × 297.0 µm, and it uses M1 to M7, so
the chip routes over it on M8 and above only. The signal pins stand on the
edges that the specification's Pins section lists, on M4 and M6 (west and
east) and on M5 and M7 (north and south).

The supply pins are the top's M7 straps. ``VDD`` and ``VSS`` have 55 straps
each, 0.544 µm wide and 294.86 µm long (from 1.07 to 295.93 µm), at a
10.8 µm pitch, every ``VSS`` strap 0.672 µm west of a ``VDD`` strap. Join
every strap of both nets from your M8 straps, with a via at each crossing.
Inside the unit, the top's M7 joins the banks' M6 pins, and the top's M6
straps over ``u_context`` join that partition's M5 pins.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 1,171.875 MHz
     - The port's clock root, shared with the parser and the inspection
       engine. 100 MHz from the tester in scan shift.
   * - ``ring_clk``
     - 200 MHz
     - The register ring's clock, asynchronous to ``clk``. 100 MHz from the
       tester in scan shift.

The unit's port budgets count from the mean clock arrival at the top's
registers. Clock the parser's and the inspection engine's registers that face
the unit, and the host event queue's, at that latency, which the unit
publishes for each corner below. The unit's insertion delay is capped at
600 ps at the slow corner, so that you can balance its neighbors to it. Its
port registers lie within 5% of the period (42.65 ps) of the mean at every
corner.

.. list-table:: Clock latency of the release layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - Mean arrival of the top's ``clk`` registers
     - 452.9 ps
     - 266.8 ps
   * - Top's ``clk`` port registers, from that mean
     - -26.0 to +16.5 ps
     - -15.8 to +13.0 ps
   * - Mean arrival of the ``ring_clk`` registers
     - 214.3 ps
     - 133.4 ps
   * - ``ring_clk`` port registers, from that mean
     - -2.7 to +13.1 ps
     - -3.5 to +10.9 ps

The figures come from the project's flat clock check of the release 1.6
layouts (commit 43f3c47) on the parasitics of each level's whole sign-off
run, and take the mean of early and late arrival with the derates applied.
The typical corner was not measured. The insertion delay of every flop and
SRAM clock pin is at most 531.8 ps at the slow corner with the late derate,
and the core skew over all levels is 91.8 ps at the slow corner and 80.7 ps
at the fast corner.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. The unit
synchronizes each to its own clock. Its flops have no asynchronous clear, so
a reset takes effect only on a running clock. Hold ``rst_n`` low for at least
4 cycles of ``clk`` at the pin, so that 3 rising edges sample it low, and
``ring_rst_n`` for at least 2 cycles of ``ring_clk``, with the clock running,
and release each at any time. At
power-up the two resets must overlap, with both clocks running, because the
handshake flops between the domains are reset only while both domains are in
reset. Whenever both are low together, at power-up or later, they must stay
low together for at least 12 cycles of ``ring_clk``. The specification gives
the minimum length of each reset and of the overlap, with its derivation
(Resets, Reset length). Afterwards either reset may be applied alone, in
mid-traffic. The specification gives what each does and
the first cycle in which each ready and credit may rise.

After a core reset the ingress stays closed until the core has received a
copy of the configuration from the ring domain, so ``ring_clk`` must run and
``ring_rst_n`` must be high for the core to take traffic. A core reset loses
every stored fragment without alerts: the host must treat it as the loss of
every partial datagram in the unit.

After a ring reset the unit takes a header only after a cycle without a valid
word, and passes every word unchanged until then. A ring that never leaves a
gap after a reset is never answered until it does, so the ring master must
leave at least one idle cycle at the end of each ring reset or after it. A
reply counts only when its address and data words arrive with it, because a
ring reset right after the reply decision can leave the reply header alone
(Interfaces, Ring). Release 1.0 took the first valid word after a ring reset
as a header, so a reset that ended in mid-frame could make it write or read
one word off until the next gap.

Scan
====

The unit has 24 scan chains, one ``scan_in`` and one ``scan_out`` pin each on
the south edge, and ``scan_en``. In scan shift the tester drives ``scan_en``
high and both clock ports at 100 MHz. Every chain stays on one clock.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Chains
     - Clock
     - Flops each
     - Registers of
   * - 0 to 3
     - ``clk``
     - 1,061 to 1,062
     - ``u_context``
   * - 4 to 19
     - ``clk``
     - 5,144
     - ``u_bank0`` to ``u_bank3``, four chains each
   * - 20 to 22
     - ``clk``
     - 5,710 to 5,711
     - the top
   * - 23
     - ``ring_clk``
     - 764
     - the top's ring node

The chains hold all 104,446 flops. Chains 0 and 22 have odd lengths and
deliver the complement of what entered them, because the scan flop has only
an inverting output. The lengths are those of the final layouts (project
checks record, Final layouts). The ring node change of release 1.1 adds no
flop, so chain 23 and every other chain keep these lengths.

In shift mode the scan ports are timed against the clock at its pin, because
the tester is not balanced to the unit. Change each ``scan_in`` from 1.0 to
4.0 ns after the rising edge of its chain's clock at the pin, and strobe each
``scan_out`` 4.0 ns before the next rising edge, which at 100 MHz is 6.0 ns
after the first. Sign-off times the scan ports in shift mode against these
times, and the other ports in shift mode from the mean clock arrival.

Port timing budgets
===================

The external delays are those of the chip's budget. In functional mode they
count from the mean clock arrival at the top's registers, as in the clock
latency above. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 14 13 13

   * - Interface
     - Ports
     - Edge
     - Clock
     - Delay, max
     - Delay, min
   * - Ingress
     - ``in_*`` in both directions (``in_ready`` out)
     - west
     - ``clk``
     - 340 ps
     - 0 ps
   * - Egress
     - ``out_*`` in both directions (``out_ready`` in)
     - east
     - ``clk``
     - 385 ps
     - 0 ps
   * - Alerts
     - ``alert_*`` in both directions (``alert_ready`` in)
     - north
     - ``clk``
     - 425 ps
     - 0 ps
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - south
     - ``ring_clk``
     - 2,250 ps
     - 0 ps
   * - Core scan, functional mode
     - ``scan_in[22:0]``, ``scan_out[22:0]``
     - south
     - ``clk``
     - 341 ps
     - 0 ps
   * - Ring scan, functional mode
     - ``scan_in[23]``, ``scan_out[23]``
     - south
     - ``ring_clk``
     - 2,000 ps
     - 0 ps

The scan ports carry nothing in functional mode and are budgeted only so that
no pin is left unconstrained. Their shift-mode timing is given under Scan.

The raw resets are bounded to one core period from their pins to their
synchronizers. Every path between ``clk`` and ``ring_clk`` ends on a
synchronizer's first stage or on data that a synchronizer qualifies, and is
bounded to one core period.

Power
=====

The static IR-drop limit of the unit is 3% of the supply on each rail,
measured from its M7 supply pins held at an ideal supply, so the chip's own
drop down to those pins comes on top of it. The limit is shared between the
levels, because a partition's drop adds to the top's: 1.5% for the top and
1.5% for each partition. The specification's Power grid section gives the
figures of the final layouts.

The drop was computed with the SRAM power that the design assumes, which is
an estimate:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Macro
     - Power
     - Count
     - In a bank
     - In ``u_context``
   * - fakeram_256x128
     - 4 mW
     - 16
     - 4 (16 mW)
     -
   * - fakeram7_64x256
     - 3 mW
     - 10
     - 2 (6 mW)
     - 2 (6 mW)
   * - fakeram_256x64
     - 2 mW
     - 2
     -
     - 2 (4 mW)

The macros take 98 mW in all, 22 mW in each bank and 10 mW in the context
partition. If the memories that you build in take more, the drop must be
computed again.

Slow-path duty of the host
==========================

Slow fragments reach the host on the egress with ``out_slow`` = 1, their key,
byte offset and more-fragments flag, so the host reassembles them as it would
IP fragments. A datagram can reach the host in parts at different times: a
fragment that found its set full passes at once, while the rest of the
datagram gets a context, never completes and is flushed slow when the ager
releases it. The host must therefore keep a partial slow datagram long enough
for the flush.

The specification's Ager section bounds the release: the unit releases an
incomplete context at most (``TIMEOUT`` + 1) × 2\ :sup:`TICK_SHIFT` + 5 ×
max(2\ :sup:`TICK_SHIFT`, 4,300) core cycles after the latest fragment of its
datagram. The flush then sends one beat for each page of each covered run,
at most 128 beats (four a page, when every other granule is covered). While
``out_ready`` is high and the bank takes ingress in fewer than three cycles of four, a
beat leaves at least every 4 cycles, so a flush ends within 512 cycles of its
start. A bank runs one readout or flush at a time, in command order, and
fewer than 64 jobs can stand ahead of the flush, so allow 64 × 512 = 32,768
cycles for it. Keep a partial slow datagram, from its first slow fragment, for the
time over which you accept the fragments of one datagram plus

  *T*\ :sub:`hold` = ((``TIMEOUT`` + 1) × 2\ :sup:`TICK_SHIFT`
  + 5 × max(2\ :sup:`TICK_SHIFT`, 4,300) + 32,768) × 0.853 ns,

and longer by any time for which you hold ``out_ready`` low. With the
defaults (``TIMEOUT`` 256 ticks, ``TICK_SHIFT`` 10) that is 317,436 cycles,
270.8 µs. The flush part of this bound is derived here and is not measured
by a testbench run.

Node id
=======

The unit answers ring frames for the node id given by the top parameter
``RING_NODE_ID`` (default 0x00). The id is built into the ring node when the
top is synthesized, and the hand-off views are built with the default. The
chip carries two units, so each needs its own id, distinct from every other
node on the ring, and therefore a top synthesized and laid out with that
parameter.

Estimates
=========

These figures rest on models that are not sign-off quality, and are
estimates:

* Every timing figure through an SRAM macro, because the macros have only a
  typical timing view, derated by 10% at sign-off. This includes the setup
  and hold of the paths into and out of the macros and their clock pins'
  share of the insertion figures.
* The top's sign-off figures on the paths into and out of the partitions,
  which time the partitions by their abstracts (LEF and timing views). The
  project's flat checks time every level from its netlist and parasitics
  instead.
* The static drop and the power figures, which rest on the SRAM power
  assumed above.

Views
=====

``make handoff`` writes the views of all three levels into
``build/handoff`` from the final database of each level in the build
folder. It never runs a layout step. A view is written again only when its level's
final database, its constraints or its script have changed, and each file can
also be made alone by its path, for example ``make
build/handoff/lib/fru_bank_fast.lib``. Every Liberty and SDC file comes
from a session of its own with one corner loaded, and each is timed on the
level's parasitics as sign-off extracts them: OpenROAD extracts the final DEF
with the cuts' resistances that sign-off gives them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 12 10 16

   * - View
     - File in ``build/handoff``
     - Level
     - Corner
     - Mode
     - Make target
   * - GDS
     - ``hvar_fru.gds``
     - top with ``u_context`` and ``u_bank0`` to ``u_bank3``
     - none
     - none
     - ``build/handoff/hvar_fru.gds``
   * - LEF
     - ``lef/LEVEL.lef``
     - each level
     - none
     - none
     - ``build/handoff/lef/LEVEL.lef``
   * - Liberty
     - ``lib/LEVEL_CORNER.lib``
     - each level
     - slow, typical, fast
     - func
     - ``build/handoff/lib/LEVEL_CORNER.lib``
   * - Netlist
     - ``verilog/LEVEL.v``
     - each level
     - none
     - both
     - ``build/handoff/verilog/LEVEL.v``
   * - Netlist
     - ``verilog/hvar_fru_with_partitions.v``
     - top with both partitions' modules
     - none
     - both
     - ``build/handoff/verilog/hvar_fru_with_partitions.v``
   * - SPEF
     - ``spef/LEVEL_CORNER.spef``
     - each level
     - slow, fast
     - none
     - ``build/handoff/spef/LEVEL_CORNER.spef``
   * - SDC
     - ``sdc/LEVEL.MODE.CORNER.sdc``
     - each level
     - slow, fast
     - func, shift; tester at ``hvar_fru``
     - ``build/handoff/sdc/LEVEL.MODE.CORNER.sdc``
   * - Budget SDC
     - ``sdc/PARTITION.budget.CORNER.sdc``
     - ``fru_bank``, ``fru_context``
     - slow, fast
     - func
     - ``build/handoff/sdc/PARTITION.budget.CORNER.sdc``
   * - Input drivers
     - ``sdc/LEVEL.drivers.sdc``
     - each level
     - none
     - both
     - ``build/handoff/sdc/LEVEL.drivers.sdc``

The GDS holds one top cell, ``hvar_fru``, with the routed top, the kit's cells
and both partitions' drawings. The partitions' SRAMs stand as empty cells of
the kit's names, because the kit has no drawing for them. ``make handoff``
checks that the GDS places every partition where the top's DEF does, and that
it holds all 28 SRAMs.

A LEF gives the level's signal pins, its ``VDD`` and ``VSS`` pins, and an
obstruction over the whole outline on every metal and implant layer that the
level uses (M1 to M6 in a bank, M1 to M5 in the context partition, M1 to M7 at
the top), so that you route over a block only above its top layer.

The Liberty views are written from the functional constraints without input
drivers, because a driver on the clock port would be counted into every arc
of the view. The top's views are written with the partitions' views of the
same corner. They leave out the top's exceptions that end on a clock (the
bounds between ``clk`` and ``ring_clk``), so a port path that crosses between
the two clocks is held tighter by the view than by sign-off. The netlists are the final netlists with the scan chains
stitched, without fill and tap cells. The kit has one set of extraction rules,
so the slow and the fast SPEF of a level are the same file, the extraction
on which the level's views and constraint files were timed.

An SDC file holds the input drivers and one mode, as sign-off reads them,
and needs nothing beyond the design and its libraries. Sign-off counts the
port delays from the register nearest the mean clock arrival (a reference
pin). The hand-off files give them as plain delays from the clock edge
instead: the clock arrival at that register is added to each input delay
(late for ``-max``, early for ``-min``) and taken from each output delay
(early for ``-max``, late for ``-min``). That arrival changes with the corner,
so each corner has its own file, and its head names the reference register
and its arrivals. An input's slack under the file equals sign-off's. An
output loses the credit for the clock path that its register shares with the
reference, so its slack is lower than sign-off's, never higher. On the final
layouts that loss reached 39.5 ps at a partition and 40.6 ps at the top (run
record Hand-off reports). The top's tester file, whose delays count from the
clock pin as the tester's do, needs no reference and loses nothing. ``make handoff`` times each level again from each
file alone and compares every port's slack with sign-off's constraints. A
partition's budget SDC holds the clock, the port delays, the loads and the
drivers of its functional file: what the top asks of the partition at its
pins. The Partition budgets document gives those budgets with the flat slack
of each port group.

``make handoff`` also runs the project's flat timing checks (func, shift and
tester, both corners) and the clock reports of every level, on the same
parasitics, into ``build/handoff/checks``,
and writes the port budgets and the comparison of the views with flat timing
into ``build/handoff/reports``. It fails if a view is missing or a check fails,
after every file has been written.

The SRAM macros have a typical timing view only, derated by 10% at sign-off,
so every figure that rests on them is an estimate.
