Ring frame ECO
==============

Release 1.1 changes when the ring node answers a frame (register map, Ring
protocol). The change is made on the routed top of release 1.0 as a
functional ECO: the frozen RTL, constraints and flow still build and sign
off release 1.0, ``eco/ring_frame.patch`` and ``eco/bench.patch`` hold the
RTL and bench changes, and ``make eco`` applies the change to the top's
final database in stages (``eco/``). The partitions are not touched.

The change
----------

Six registers of the ring node get new next-state logic, and none is added:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``ring_out_data[15]``
     - ``stage2_data[15]``
     - ``stage2_data[15]``, or 1 where a header for this node stands in
       stage 2 with its address word in stage 1 and its data word at the
       input
   * - ``stage2_data[15]``
     - forced to 1 where a matching header stands in stage 1
     - read data or ``stage1_data[15]`` alone
   * - ``stage1_position[1:0]``
     - position of the word at the input, never 3
     - 3 in reset where a word is offered, and kept at 3 while valid words
       follow; the position otherwise
   * - ``frame_match``, ``frame_write``
     - loaded by every header
     - not loaded at position 3

The edit script reads the 1.0 database and finds every cell from the
registers' names. The gates were chosen by hand from the patched RTL, and
each is written with its function in ``eco/edit.tcl``:

.. list-table::
   :header-rows: 1

   * - Edit
     - Cells
   * - Reply decision ahead of ``ring_out_data[15]``
     - ``eco_ring_reply_frame_gate`` (NOR3x1), ``eco_ring_reply_n_gate``
       (NAND3x2), ``eco_ring_out_data15_gate`` (NAND2x1) added; the inverter
       ``_52221_`` removed
   * - Header term of ``stage2_data[15]``
     - pin A2 of ``_52593_`` moved to ``~do_read``, which is 1 at position 0;
       the inverter ``_52592_`` removed
   * - Position code 3
     - ``eco_ring_hunt_or_reset_gate`` (OAI21x1), ``eco_ring_position0_gate``
       and ``eco_ring_position1_gate`` (AO22x1) added ahead of the two
       position flops
   * - No header while hunting
     - ``eco_ring_hunt_gate`` (NOR2x1) and ``eco_ring_header_hold_gate``
       (AO21x1) added; the three loads of the header hold term (``_56191_``,
       ``_56187_``, ``_56186_``) moved to it

The reply gate drives about 175 um of wire to the output register at the
south edge. As a NAND3x1 it left a slew of 338.6 ps at the far end, over the
library's 320 ps, so the edit takes the NAND3x2.

Stages
------

Each stage saves a database and starts from the last one's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Output
     - Result
   * - Netlist edit
     - ``8_1_edit.odb``
     - 8 cells added, 2 removed, 7 pins moved, 19 nets touched
   * - Placement
     - ``8_2_place.odb``
     - each new cell in free sites within 1.4 um of the median of its
       neighbours; 15 fill cells taken out, no placed cell moved
   * - Routing
     - ``8_3_route.odb``
     - the 19 touched nets opened and routed; the router's first pass left
       8 markers and its second none; 18 fill cells put back in the gaps
   * - Timing
     - ``8_4_repair.odb``
     - the changed logic within its margins at both corners, no repair
   * - Final
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - router DRC 0, wiring faults 0, antenna violations 0
   * - GDS
     - ``6_final.gds``
     - the top assembled with the partitions' drawings

The stages took 2 minutes in all on the development build, most of it in
the final stage's checks and extraction.

The router took up three nets beside the touched ones (``_34614_``,
``net20341``, ``net276``), so 24 nets differ from the 1.0 database: 8 new,
2 removed and 14 rerouted.

.. image:: pictures/hvar_fru_eco_node.png
   :width: 400

.. image:: pictures/hvar_fru_eco_output.png
   :width: 400

The pictures show the new cells and the wires of the new nets over the
cells (``make eco-picture``): seven gates beside the ring node's registers
near the west end of the south edge, and the new gate of bit 15 at x = 211
um, ahead of its output register. Each window is 16 um wide.

Targets of the ECO
------------------

The sign-off configuration ``signoff/hvar_fru_eco.toml`` holds the ECO to
goals derived from the change: 8 cells added and 2 removed (the gates
above), no placed cell moved, and at most 29 nets rerouted. The change
touches 21 nets (8 new, 11 whose pins change, 2 removed), and the router may
take up neighbours to clear its markers, allowed at one for each new cell.

New path
--------

``ring_in_valid`` reaches ``ring_out_data[15]`` through the reply gate and
the gate of bit 15, with the ring's input budget of 2,250 ps outside. On the
ECO's routed top, from the timing stage (``reports/8_4_reply_*.txt``) of
the release build:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - slow
     - +2,221.9
     - +354.8
   * - fast
     - +2,442.5
     - +194.5

Gates of the stages
-------------------

The edit stage checks the cells that it rewires by their function and load
count, and stops where the start database differs. Run a second time, on
the ECO's own routed database, it stops at its first check:

.. code-block:: text

   Error: edit.tcl, 38 eco_ring_out_data15_gate is a NAND2x1_ASAP7_75t_L, where a INV* is expected

The timing stage stops where the changed logic misses the top's routed
margins (45 ps setup, 1 ps hold) or leaves a slew, load or fanout
violation. With the reply gate as a NAND3x1 it stopped on the slew at the
far end of the wire:

.. code-block:: text

   eco_ring_out_data15_gate/B            320.00  338.57  -18.57 (VIOLATED)
   Error: repair.tcl, 64 the changed logic misses its margins (setup 2148.888183 ps against 45, hold 23.222274 ps against 1, 1 slew, load or fanout violations)

Testbench
---------

The patched bench adds one directed case of cut frames to the
``ring_reset`` run, so the bench keeps its twelve runs (register map,
Testbench coverage). On the patched RTL every run passes (``make bench-eco``, 22.7
s for the twelve runs beside a layout run). On the frozen RTL, with the
bench patch alone applied to a copy, the ``ring_reset`` run fails with 29
errors, the first of them:

.. code-block:: text

   ERROR [7519] cut frames: the word of slot 0 leaves as 9000, expected 1000
   ERROR [7519] cut frames: the word of slot 2 leaves as a000, expected 2000
   ERROR [7519] cut frames: the word of slot 9 leaves as 9000, expected 1000

Among them, release 1.0 writes ``TIMEOUT`` one word off after a ring reset in
mid-frame (``the word of slot 24 leaves as 0bad, expected 0100``). Six
broken variants of the 1.1 node were also tried by hand, and the run fails
on each: no wait for a gap after a reset, a wait after every reset, a reply
without the data word, a reply without the address word, the address
word's valid dropped, and a wait that never ends. They are not kept as
sign-off faults.

The case checks the words that leave against expected words written by hand
for each slot. It does not try a first cycle after the reset that falls on
a header or address word, resets longer than 3 cycles, random ring traffic
with cuts, or node ids other than 0x00.

Sign-off and checks
-------------------

In the release build of edd1bf0 (``signoff_runs.rst``, Release 1.1), the
top's two configurations gave:

.. code-block:: text

   hvar_fru: SIGNOFF PASS hvar_fru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   hvar_fru_eco: SIGNOFF PASS hvar_fru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - ECO top
   * - sign-off setup and hold slack
     - +48.8 ps, +9.1 ps
     - +48.8 ps, +9.1 ps
   * - flow's final setup (slow) and hold (fast)
     - +44.9 ps, +9.3 ps
     - +44.9 ps, +9.3 ps
   * - flat func setup and hold, every level
     - +13.1 ps, +3.3 ps
     - +13.1 ps, +3.3 ps
   * - cells, with fill
     - 220,370
     - 220,379
   * - cell area without fill
     - 11,786 um2
     - 11,787 um2
   * - power, static drop
     - 327.76 mW, 1.15%
     - 327.76 mW, 1.15%
   * - cells added, removed, moved; nets rerouted
     -
     - 8, 2, 0; 24

The ECO's run proved the ECO netlist against the patched RTL (rtl) and
against its resynthesis (equiv), and its frozen check kept ports, pin order,
outline, clock tree and placement against the 1.0 routed top. The project's
checks on the ECO layout (flat timing in func, shift and tester modes at
both corners with every level's parasitics, the clock check, scan shift
through all 24 chains, the area check, and the four-state core reset run of
the patched bench) passed (``checks.rst``, Release build of edd1bf0).

Not checked: the GDS of the top alone is not written; the top's GDS is
assembled with the partitions' drawings, as in release 1.0. The new path's
timing is taken from the ECO's timing stage, on the partitions' views; the
flat check times it with the rest of the top but does not report it.
