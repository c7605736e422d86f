Top clock trunks and hold area
==============================

Partition clock trunks
----------------------

In the first routed top the tree builder took each partition as a sink
whose insertion is that of its view (about 240 ps in a bank) and placed
the five clock pins behind a trunk of its own, at 168 to 215 ps. It then
delayed every register of the top to match, so the top's registers were
clocked at 432 ps mean after the tree and 470 ps after routing.

The partitions' clock pins now leave the clock net before the tree is
built. The tree then holds the top's registers alone, and each partition
is fed afterwards from the clock port by a trunk of BUFx12f buffers, one
every 60 um along a lane 5 um south of the partitions. Small buffers are
added at the pin until the pin is clocked at the top's mean register
latency less the mean insertion of the partition's view, so that the
registers on both sides of a boundary are clocked together. The trunk
cells are kept from later repairs with ``set_dont_touch``.

A tree of the top's registers alone came to 372 to 388 ps at the slow
corner. The five trunks load the clock port and add about 25 ps to that,
and the pins landed 0 to 21 ps past their targets after legalizing:

.. code-block:: text

   Partition clocks: top registers of clk at 407.4 ps mean, slow corner
   Partition clocks: u_bank0 insertion 240.3 ps, pin at 187.3 ps against 167.1, 1 buffers added at the pin
   Partition clocks: u_bank3 insertion 240.3 ps, pin at 188.3 ps against 167.1, 0 buffers added at the pin
   Partition clocks: u_context insertion 226.2 ps, pin at 188.2 ps against 181.3, 0 buffers added at the pin

.. list-table:: Clock latency after timing repair, slow corner (ps)
   :header-rows: 1

   * - Sinks
     - First routed top, 1b67841
     - Trunks, a8fe2bc
   * - Top registers of clk, mean
     - 432.3
     - 396.9
   * - Top port registers, mean
     - 432.6
     - 403.0
   * - Partition clock pins
     - 168.0 to 215.3
     - 162.9 to 188.3

The rows are from the flow's own clock report (``4_2_clock_tree.txt``),
at placement estimates. With the banks' port registers about 237 ps behind
their pins, the banks' side of each boundary is clocked at 400 to 425 ps.
The top's port registers are still about 100 ps later than the
specification's 300 ps. The top's own tree needs 372 ps, and the far
partitions need 160 ps of trunk before their own 240 ps. The plan's
window of 300 to 400 ps is therefore not reached with the partitions' trees
as built. Neither the routed clock report nor the flat clock check was run
on this tree, because the top stops at global route on the hold gate
below.

Hold area
---------

Global route now counts the hold cells that it adds together with those of
the repair behind the tree, and fails above 10% of the cell area. The top
with the trunks fails it:

.. code-block:: text

   hold repair added 12.3% of the cell area over both repairs, against a limit of 10%

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells
     - Hold area (um2)
     - Cell area (um2)
   * - repair behind the tree
     - 11,838
     - 771.9
     - 10,476
   * - global route
     - 13,707
     - 847.3
     - 13,199
   * - both
     - 25,545
     - 1,619.2 (12.3%)
     -

Of the 10,049 ends within 5 ps of a hold miss at the fast corner right
after the tree (placement estimates, no repair), 7,206 are scan inputs and
2,830 data inputs, and 8,891 start at a register of the top. Most miss
by more than the 5 ps margin (2,453 scan inputs by over 20 ps), so the
margin is not the main cause. A tighter skew bound (20 ps in place of
40 ps) left 7,030 hold misses against 6,908, and was not kept. The scan
chains, stitched by location before the tree, join registers on different
leaves and behind different clock gates, and each such link then needs a
delay. Stitching the chains by clock leaf after the tree was not tried.

The bank passes the gate at 7.8% (1,018.0 um2 behind the tree and
144.9 um2 on the global routes, of 14,966 um2).

Hold margin on the global routes
--------------------------------

On the global routes the repair of slew and wire length put 18,573
buffers into 16,629 nets (4,010 long wires, and 15,528 nets into or over
the partitions). These speed up paths that the repair behind the tree had
padded to just past its 5 ps margin. The hold repair that followed, with
the same margin, found 1,279 ends under it and added 14,656 cells. With a
margin of 2 ps it found 884 and still added 14,024 cells, with fast hold
at +6.1 ps after it. With a margin of -0.5 ps, which pads no end that
meets hold, it added 3,503 cells and fast hold stayed at +4.4 ps. Both
repairs then take 7.6% of the cell area.

.. list-table:: Top with the register stages of the command bus, global route
   :header-rows: 1

   * - Margin on the global routes
     - Hold cells there
     - Hold area, both repairs (um2)
     - Share of cell area
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - 5 ps
     - 14,656
     - 1,651.1
     - 12.5%
     - -20.0
     - +6.2
   * - 2 ps
     - 14,024
     - 1,613.6
     - 12.2%
     - -16.5
     - +6.1
   * - -0.5 ps
     - 3,503
     - 949.0
     - 7.6%
     - -21.1
     - +4.4

Routed with the last setting (commit 0f893b6), the extracted top met
setup at the slow corner by 24.7 ps and missed hold at the fast corner by
9.8 ps (TNS -28.8 ps), on 10 ends of the command bus from ``u_steer`` into
``u_bank0``. Router DRC was 0. The partitions' clock pins came out at 176
to 212 ps after extraction, against 165 to 190 ps at the tree, so the
banks' registers were clocked up to about 50 ps after the top's registers
that feed them. The trunks were padded with BUFx4 cells, whose steps of
about 30 ps had left ``u_bank0`` 21 ps past its target already at the
tree.

.. code-block:: text

   Startpoint: u_steer.cmd_data_n[326]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
             -9.80   slack (VIOLATED)

Pads ahead of the trunk's last buffer
-------------------------------------

A BUFx2 at the pin was no finer than a BUFx4 there, because the
partition's clock input loads it heavily: ``u_bank0`` came to 195 ps
against 167 ps with one, and the routed top missed fast hold by 5.1 ps
(TNS -43.6 ps), again into ``u_bank0``. The pads now stand ahead of the
trunk's last BUFx12f, which keeps driving the pin (commit 6d54daf):

.. code-block:: text

   Partition clocks: top registers of clk at 407.0 ps mean, slow corner
   Partition clocks: u_bank0 insertion 240.3 ps, pin at 177.2 ps against 166.7, 1 buffers added
   Partition clocks: u_bank2 insertion 240.3 ps, pin at 170.0 ps against 166.7, 2 buffers added
   Partition clocks: u_bank3 insertion 240.3 ps, pin at 187.3 ps against 166.7, 0 buffers added

``u_bank3`` and ``u_context`` need no pad, and their trunks are 6 to
21 ps too long.

.. list-table:: Routed top, flow's final stage, extracted
   :header-rows: 1

   * - Figure
     - First routed top, 1b67841
     - 6d54daf
   * - Setup WNS, slow (ps)
     - -187.2
     - +9.3
   * - Hold WNS, fast (ps)
     - +6.0
     - -3.7 (TNS -17.5)
   * - Hold WNS, slow (ps)
     -
     - -4.4 (TNS -6.3)
   * - Hold cells, both repairs
     - 11.3% of the cell area
     - 718.8 um2, 5.8%
   * - Top registers of clk, slow (ps)
     - 165.8 to 515.8, mean 470.2
     - 186.1 to 422.1, mean 395.7
   * - Top port registers, mean, slow (ps)
     - 469.3
     - 397.5
   * - Partition clock pins, slow (ps)
     - 194.8 to 239.8
     - 177.9 to 211.3
   * - Router DRC
     - 0
     - 0
   * - Cell area (um2)
     - 13,393
     - 12,488

The lowest register latencies in both columns are those of ``ring_clk``.
The 6d54daf column carries the register stages of the command bus. Its
global route found no end that missed hold, so that repair added no cell.
After extraction the fast corner missed hold on the top's own registers
(``u_delay_line``, ``u_merge``) and into ``u_context``, by up to 3.7 ps,
on ends whose margin had been taken off on the global routes.

Hold repair on the routed top
-----------------------------

A stage after fill now times the routed top on extracted wires, takes
the fill out, pads the ends that miss hold to a margin of 1 ps with the
kit's delay cells, places only the new cells, drops the wires of the nets
that they cut, routes again and fills. It counts its cells with those of
the two earlier repairs against the 10% limit. On the top of 6d54daf it
found 28 ends that missed hold and added 4,402 cells, as the margin pads
the ends that meet hold narrowly too:

.. list-table:: Routed top, commit 87b776d
   :header-rows: 1

   * - Figure
     - Before the stage
     - After it, final stage
   * - Setup WNS, slow (ps)
     - +9.3
     - +9.5
   * - Hold WNS, fast (ps)
     - -3.7 (TNS -17.5)
     - +5.7
   * - Hold WNS, slow (ps)
     - -4.4 (TNS -6.3)
     - +19.0
   * - Hold cells, all repairs (um2)
     - 718.8
     - 974.6 (7.6%)
   * - Router DRC
     - 0
     - 0
   * - Cell area (um2)
     - 12,488
     - 12,744

The clock latencies are those of the 6d54daf column above, within 0.1 ps.
The stage's gate on the hold area was seen to fail once, on a scratch
copy of the global route's summary that gave 1,500 um2 of earlier hold
cells:

.. code-block:: text

   Error: eco_bad.tcl, 2 hold repair added 13.8% of the cell area over all repairs, against a limit of 10%

Sign-off of the top
-------------------

One sign-off run of the top, limited to slack, electrical and clocks, read
the layout of 0f893b6 with BUFx2 pads at the partitions' pins, a state that
no commit holds (flow figures: setup +17.7 ps, fast hold -5.1 ps). Setup
passed at every corner but for the bank's own miss as its view gives it,
and hold missed by a few ps on a few ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 205 s
         fail min_period/func/SS: -0.12936 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
         fail hold/func/SS: -0.005407 ns (at least 0), u_alerts.g_hold[1].held[11]$_DFF_P_/QN to latency_max[1]$_DFF_P_/SI; 2 of 38814 endpoints miss
         fail hold/func/FF: -0.003904 ns (at least 0), u_merge.g_channel[0].u_channel.beat[620]$_DFF_P_/QN to u_counters.increment_q[11][1]$_DFF_P_/SI; 5 of 38814 endpoints miss

The clocks group passed all 16 items on that layout, including the
registers on port paths within the kit's window of the mean, and the run
ended SIGNOFF PARTIAL (setup_slack_ns 0.013143, hold_slack_ns -0.005407).
No sign-off run was made on the layout with the hold stage. The flat
clock check (``make checks-clocks-hvar_fru``) was run on the layout of
0f893b6 and stopped with no parasitics: it reads those of sign-off runs
of every level, which were not made for these layouts.

Bank setup after routing
------------------------

The main bank RTL was routed to GDS at 8 layout threads (commit a8fe2bc);
a run at 4 threads gave the same figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Hold WNS, fast (ps)
   * - detailed placement (ideal clock)
     - -1,429.0
     - -5,916,725.7
     - +3.9
   * - behind the tree, before repair
     - -1,431.2
     - -6,199,052.1
     - -33.4
   * - repair behind the tree
     - -131.5
     - -214,578.3
     - +5.2
   * - global route, before repair
     - -184.4
     - -294,539.9
     - -2.4
   * - global route
     - -146.6
     - -257,335.3
     - +7.7
   * - final, extracted
     - -128.5
     - -201,323.5
     - +5.2

The placement repair stopped early (RSZ-9960) after its first steps, from
a worst slack of -20.7 ns that the repair itself reported on
``g_queue[3].key[85]`` to ``u_job.job_key[85]``. The same path reads
-877 ps when the placed database is timed again alone. A placement of the
same netlist in another build, before the flow from the tree on was
merged, reached -18.6 ps. The two differ in the pool SRAMs' x positions,
which are now snapped apart by two sites. The cause of the early stop was
not found. Router DRC is 0 and overflow 0.

A scratch round on the routed bank, with the steps of the top's hold stage
but setup repair and threshold swaps in place of the hold padding, took
setup to -111.8 ps (TNS -196,443 ps) with hold unchanged at +5.2 ps and no
router violation left. It resized cells and added one. This round is not
in the flow, and no sign-off run judged it.

Flat clock and timing of e5932f3
--------------------------------

The project's flat checks ran on the routed levels of e5932f3 (the top, the
bank and the context partition of that build, each extracted with the kit's
rules by ``make checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - top's registers of ``clk``
     - 399.5 to 430.8 ps
     - 228.4 to 272.6 ps
   * - registers of the banks
     - 397.3 to 523.6 ps
     - 235.2 to 324.2 ps
   * - registers of the context partition
     - 475.8 to 502.4 ps
     - 292.1 to 309.9 ps
   * - core skew over all levels (limit 100 ps)
     - 126.4 ps, fails
     - 95.9 ps
   * - facing pairs over 10 ps
     - 4,366 of 6,129, worst -100.4 ps
     -
   * - port registers (``alert_*``, ``in_*``, ``out_*``)
     - 401.6 to 430.7 ps
     -
   * - flat setup, func
     - -39.0 ps at ``u_ingress.taken_later[8]``
     - +147.4 ps
   * - flat hold, func
     - -23.6 ps at ``out_data[444]``
     - -28.4 ps at ``out_data[324]``
   * - worst slack across a partition boundary
     - setup +32.7 ps, hold +34.3 ps
     - hold +10.9 ps (``u_context``)

By partition, ``u_bank1`` sits with the top and ``u_bank2`` 15 ps later,
while ``u_bank0`` comes 46 ps, ``u_context`` 76 ps and ``u_bank3`` 90 ps
after the top's registers. The flat run times the port budgets from the mean
arrival over every level's registers, which the partitions' late registers
lift, so its output hold misses are not those of sign-off, which takes the
mean over the top's own registers.

Clock plan trials
-----------------

Three trials on the netlist and partitions of e5932f3, with the flow's
clock stage changed in the working tree, looked for a tree with the port
registers at 300 ps. None was kept.

The top's tree reaches 367 to 410 ps because the alert queue's six clock
gates stand in its fence, 250 um north of the port at the far end of the
channel, while their registers are placed in the strip: the scan swap makes
new instances, which leave the fence's group. Every register of the top
waits for that branch.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree (slow)
     - Result
   * - queue's registers held in the fence (group kept across the scan swap), with the chains of the next trial
     -
     - global route: 14,643 gcell edges over capacity, up to 1059% at the channel's mouth
   * - queue's gates and registers in the strip; chains of buffers (``insert_buffer -load_pins``) delay the top's registers that face a late partition toward it
     - 294.2 ps mean before the chains, port registers 297.0 ps mean
     - behind the tree, setup -75.1 ps (``u_bank3`` scan out in func mode); global route: setup -384.0 ps, 1,461 edges over capacity
   * - queue in the strip; the tree padded as a whole to the mean of the partitions' registers, the near partitions' trunks to the same
     - top 437.7 ps, partitions 424.8 to 462.3 ps
     - global route: setup -405.8 ps (``u_command_relay`` to ``u_bank3``), 21 edges over capacity

The partitions' registers cannot come before their trunks and views allow:
the banks' views give a mean insertion of 289.5 ps and the context's
272.3 ps, and the trunks reach the pins at 75 to 185 ps, so the partitions'
registers are clocked at 366 to 463 ps at the earliest. Sign-off holds the
port registers within 5% of the period (42.65 ps) of the mean arrival of the
top's registers, so port registers at 300 ps need the whole top near 300 ps,
and the registers across every boundary then differ by 66 to 163 ps. The
command paths into the far banks rely on the partitions' later clock: with
the top padded to the partitions, the paths from the command relay into
``u_bank3`` missed by 406 ps at global route. The clock stage is therefore
as at e5932f3, and the specification's plan needs partitions whose trees
are about 100 ps shorter, or registers for the far banks' command bus
beside them.
