Constraints
===========

hvar_fru is timed at three levels (the top ``hvar_fru``, the context
partition ``fru_context`` and the bank partition ``fru_bank``) in two modes,
functional (``func``) and scan shift (``shift``). Each level has three
constraint files in ``constraints/``, written in picoseconds and femtofarads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.func.sdc``
     - Functional clocks, derates, ``scan_en`` held low, loads and port budgets,
       and the exceptions of the functional mode
   * - ``LEVEL.shift.sdc``
     - Shift clocks, derates, ``scan_en`` held high, loads and port budgets
   * - ``LEVEL.drivers.sdc``
     - ``set_driving_cell`` on every input, clock ports included

Sign-off reads the drivers first and then one mode file, as the ``[[mode]]``
entries in ``signoff/LEVEL.toml`` list them. Layout reads the functional file
with the drivers. A partition's timing views are written from the functional
file alone, because a driver on the clock port would be counted into every
arc of the view and would hide hold at the top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Levels
   * - ``clk``
     - ``clk``
     - 853 ps
     - 10 ns
     - all
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns
     - 10 ns
     - top only

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps in
both modes. Cells and nets are derated by 5% early and late. The SRAM macros
have only a typical view, so their cell delays are derated by 10% each way.

The two clocks are asynchronous. The files define no clock groups, because
sign-off accepts only exclusive groups behind a clock mux and the unit has
none. Every path between the clocks is bounded instead (see the exceptions
below).

In ``func`` the port ``scan_en`` is held low by case analysis, and in
``shift`` it is held high. The reset ports are never held, so every mode
times them. Note that the scan flops keep their data arcs under case
analysis: in shift mode the timer still sees the functional paths, and in
functional mode it still sees the scan inputs. Both mode files therefore
constrain every port of the level.

Port budgets at the top
-----------------------

A port delay counts from the mean clock arrival at the registers, so each
mode file sources ``/opt/signoff/sdc.tcl`` and takes its clock options from
``at_mean_arrival``. Before the clock tree is built this gives plain
``-clock`` options. After the tree, source the mode file again with
``::clock_tree_built`` set to 1, so that the budgets follow the tree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports
     - Outside (func)
   * - Ingress
     - west
     - ``clk``
     - ``in_*``
     - 340 ps
   * - Egress
     - east
     - ``clk``
     - ``out_*``
     - 385 ps
   * - Alerts
     - north
     - ``clk``
     - ``alert_*``
     - 425 ps
   * - Ring
     - south
     - ``ring_clk``
     - ``ring_in_*``, ``ring_out_*``
     - 2,250 ps
   * - Core scan chains 0 to 22
     - south
     - ``clk``
     - ``scan_in``, ``scan_out``
     - 341 ps
   * - Ring scan chain 23
     - south
     - ``ring_clk``
     - ``scan_in[23]``, ``scan_out[23]``
     - 2,000 ps

An interface's delay applies to its inputs and outputs alike (``in_ready``
takes 340 ps, ``out_ready`` and ``alert_ready`` take the egress and alert
figures). Every minimum delay is 0. The scan ports carry nothing in
functional mode and are given 40% of their clock's period, so that they are
not left unconstrained. Every input, clocks and resets included, is driven by
``BUFx4_ASAP7_75t_L``, and every output carries 10 fF.

In shift mode the scan ports count from the clock at its pin, as the tester
times them: ``scan_in`` changes from 1,000 to 4,000 ps after the edge, and
``scan_out`` is strobed 4,000 ps before the next edge (minimum delay 0). Every
other port of the top takes 4,000 ps outside (40% of the 10 ns shift period)
from the mean clock arrival, with minimum delays of 0. The ``tester`` file of
the project's flat check times every port from the pin, with inputs changing
from 1,000 ps.

Partition budgets
-----------------

Every partition input goes straight into a flop and every partition output
comes straight from a flop. A path across a partition boundary therefore runs
from a port flop on one side, through one channel of the top, to a port flop
on the other side, and the 853 ps of the period are shared out as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Setup
     - Covers
   * - Top's side
     - 512 ps (60%)
     - clock to output of the top's flop and the channel to the partition's
       pin, or the channel from the pin and the setup of the top's flop
   * - Partition's side
     - 316 ps
     - the pin to the port flop with its setup, or clock to output of the port
       flop to the pin
   * - Setup uncertainty
     - 25 ps
     - counted once in each level's check

The sum is 512 + 316 + 25 = 853 ps. The top gets the larger share because its
side holds the long wires: the steer stage and the merge chain stand in the
strip along the south edge, while u_bank3 and the egress register are at its
east end, and every partition's port registers sit next to their pins. In
each partition's SDC, inputs and outputs alike take 512 ps outside, which
leaves the partition exactly its 316 ps. A signal that went from one
partition to the other through top logic without a top register would leave
that logic only 853 - 316 - 316 - 25 = 196 ps, so the budgets assume that the
top registers every such signal.

For hold, the side that launches delivers its data no earlier than 5 ps after
the mean clock arrival. The specification allows facing registers, the
register that drives a partition pin and the register that the pin reaches on
the other side, to be clocked up to 20 ps apart at either corner, and the
partition's means to lie within 15 ps of the top's. The minimum delay
follows from the first bound:

.. list-table::
   :header-rows: 1

   * - Term
     - Fast corner
   * - Clock to output of the fastest port flop (``SDFHx1_ASAP7_75t_L``, LVT,
       from the kit's Liberty with OpenSTA)
     - 25 ps
   * - Launching register clocked before the capturing one, at most
     - 20 ps
   * - Earliest data after the capturing register's clock
     - 25 - 20 = 5 ps

The layouts of this release still carry the minimum delay of 15 ps, which
the earlier plan's 10 ps bound on facing registers gave: a partition input
has a minimum delay of 15 ps, and a partition output a minimum delay of
-15 ps. With 5 ps in the partitions' constraints, the setup repair of the
bank's detailed placement took other choices, the bank's tree came out
34 ps longer (mean register arrival 305.7 ps against 272.4 ps at the slow
corner, behind the tree), and the top's trunks could not reach its banks
within the plan's 15 ps: the top's global route then missed setup by
263.6 ps on the command bus into ``u_bank3``. The 5 ps budget is therefore
open. Hold across every boundary is judged by the flat check at the fast
corner with the real clock arrivals and sign-off's parasitics (``make
checks-timing``, which ``make signoff`` runs on the whole runs). A port flop's
hold time at the fast corner is 10.4 ps.

In shift mode a partition's ports take 4,000 ps outside, which is generous
because shifting runs at 10 ns, with the same minimum delays of 15 ps.

The budgets stand in ``signoff/fru_context.toml`` and ``signoff/fru_bank.toml``
as ``[[timing.port]]`` entries, which sign-off holds the SDC to.

At the top the partitions are hardened blocks, timed by their own views
(``signoff/hvar_fru_views.toml``). Before those views exist, an early check of
the top takes the partitions as black boxes with ``-D blocks=bare``
(``signoff/hvar_fru_bare.toml``), and paths into and out of them are not
judged.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - func, shift
     - ``set_case_analysis`` on ``scan_en`` (0 in func, 1 in shift)
     - selects the mode
   * - func
     - ``set_max_delay 853 -ignore_clock_latency`` from ``rst_n`` and
       ``ring_rst_n``, with ``set_false_path -hold``
     - the raw resets have no clock; each is sampled by a two-flop reset
       synchronizer of its own clock, and the bound keeps the pin to the first
       stage within one core period
   * - func
     - ``set_max_delay 853 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk`` in both directions, with ``set_false_path -hold``
     - the paths end on the first stage of a request or acknowledge
       synchronizer, or on held data that such a synchronizer qualifies two or
       more cycles later, so one core period keeps the data ahead of its
       qualifier; hold has no meaning between asynchronous clocks
   * - shift
     - the same bounds at 10,000 ps
     - the scan mux deselects these paths while shifting, but the timer keeps
       them, and the two clock trees are not balanced against each other

There is no multicycle path and no false path inside one clock. The crossings
themselves (resets, configuration and counter handshakes) are listed with
their schemes as ``[[crossing]]`` entries in ``signoff/hvar_fru.toml``.

Floorplan and scan target check
-------------------------------

``scripts/check_targets.tcl`` holds a placed level and the flow's settings to
the floorplan and scan targets. Run it in OpenROAD from the repository root::

   LEVEL=fru_bank openroad -no_init -no_splash -exit scripts/check_targets.tcl

It reads ``build/LEVEL/3_place.def`` (or the file that ``DEF`` names), the
synthesized netlists ``build/*/1_synth.v`` of all three levels,
``flow/LEVEL/settings.tcl`` and ``flow/hvar_fru/settings.tcl``. It prints one
line for each check and ends with ``CHECK PASS`` or ``CHECK FAIL`` (exit code
1). A missing or empty file, a settings file that lacks a value, or a DEF
without cells, pins or scan flops fails the check.

A known miss can stand on the open list, ``signoff/pending``, as a row
``check_targets/ITEM`` with its figure and reason. The items are ``die`` and
``utilization``, and ``LEVEL/keep_outs``, ``LEVEL/pin_sides``,
``LEVEL/macro_orientation``, ``LEVEL/partitions``, ``LEVEL/scan_chains`` and
``LEVEL/routing_layers``. The failures of a listed item are then printed as
``open`` and the run ends with ``CHECK OPEN`` (exit code 0). A row under which
nothing fails is reported as a failure, so that it is removed, and missing
inputs are never excused.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Die
     - the top's die is a 2:1 rectangle, within 1%
   * - Starting utilization
     - cells and macros of every level as synthesized (a bank four times),
       over the die's core, lie within 2 points of 52%
   * - Keep-outs
     - no cell lies within the flow's macro halo of a macro
   * - Pin sides
     - top: ingress west, egress east, alerts north, ring, clocks, resets and
       test south; partitions: every signal pin south
   * - Macro orientation
     - every SRAM's pins face east or west onto at least 10 um of free core,
       never the core's edge or the side of another macro; at the top every
       partition stays R0 or MY, so its pins remain on its south edge
   * - Partitions
     - u_context and u_bank0 to u_bank3 stand from west to east, with channels
       of at most 12 um
   * - Scan chains
     - every flop is a scan flop on exactly one chain, and each chain runs
       from its ``scan_in`` to its ``scan_out`` on one clock: chains 0 to 3 of
       a partition on ``clk``, chains 20 to 22 of the top on ``clk`` and chain
       23 on ``ring_clk``; chains 0 to 19 of the top pass through the
       partitions' pins as numbered; the flow's ``scan_chains`` agree
   * - Routing layers
     - banks M1 to M6, context partition M1 to M5, top M1 to M7, in the flow's
       settings and for every pin and supply wire of the DEF

The check was seen to fail on bad inputs. On a copy of the first placed
context partition (``build/fru_context/3_place.def``) with ``u_context_ram0``
turned from MY (DEF ``FN``) to R0 and ``lookup_valid`` moved to the north edge,
it reported::

   FAIL  port lookup_valid is on the north side, not the south
   FAIL  u_context_ram0.u_sram faces west onto 0.00 um, less than a 10.0 um channel
   ok    u_context_ram1.u_sram faces west onto a 24.21 um channel
   CHECK FAIL: 5 failures

On a copy with one flop's scan input cut from chain 3 it reported::

   FAIL  chain 3 stops after 49 flops at net _00502_, which leads to 0 scan inputs, not at scan_out[3]
   FAIL  953 of 4005 scan flops are on no chain, such as cfg_timeout_q\[10\]$_DFF_P_

and with a DEF path that does not exist it stopped at once with
``FAIL  missing or empty file`` and ``CHECK FAIL``. The other failures of
those runs were the two synthesized netlists (top and bank) that did not exist
yet, which also left the starting utilization unjudged. The unchanged DEF
passed every check of the level itself.
