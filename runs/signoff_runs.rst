Sign-off runs
=============

The final runs, on the frozen RTL, are in the last section. The sections
before it record the earlier runs.

Each level was judged by a whole sign-off run on the routed DEF and GDS
that commit d350fcc builds, and the top again on those of commit 1b67841,
after the strap fix below and with the pending rows replaced. Every run
said SIGNOFF FAIL. In the first three, most failed checks failed only
because a pending row written before routing no longer covered a miss.
The misses that remain are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fru_context
     - fru_bank
     - hvar_fru
     - hvar_fru, 1b67841
   * - Run time (minutes)
     - 8
     - 37
     - 28
     - 27
   * - Setup slack (ps)
     - +71.7
     - -85.2
     - -237.3
     - -199.9
   * - Hold slack (ps)
     - +7.5
     - +3.7
     - -0.9
     - +4.2
   * - Clock latency, slow corner (ps)
     - 236
     - 259
     - 476
     - 486
   * - Clock skew (ps)
     - 17
     - 39
     - 73
     - 64
   * - Port skew (ps)
     - 10
     - 15
     - 25
     - 32
   * - Router violations
     - 0
     - 0
     - 42
     - 0
   * - DRC markers judged
     - 0
     - 0
     - 4
     - 0
   * - Utilization (%)
     - 37.3
     - 81.2
     - 87.2
     - 87.1

Misses that each level's run showed beyond its pending rows of that time:

fru_context
   None in the layout. The open function items (bench, coverage, mutants,
   gate simulation, power and drop) all follow from the failing workload
   run, and no run is recorded.

fru_bank
   ``setup/func/SS: -0.085222 ns, u_pool.u_write_buffer.high_page_q[8][5]$_DFFE_PP_/QN
   to u_pool.u_write_buffer.drain_data[115]$_DFFE_PP_/D; 2203 of 40915 endpoints miss``

hvar_fru
   ``setup/func/SS: -0.2373 ns, u_steer.cmd_total_length[7]$_DFF_P_/QN to
   u_bank3/cmd_total_length[7]; 231 of 38735 endpoints miss``

   ``min_period/func/SS: -0.096002 ns, u_bank0/clk``

   ``hold/func/FF: -0.000863 ns, u_ingress.key_low_q[17]$_DFFE_PP_/QN to
   u_alerts.g_hold[0].held[17]$_DFF_P_/D``

   ``shorts: 15 shorts: VSS to _21890_ on M6 at 44.560 44.880 um`` and 14
   more along the context partition's south edge, and 42 router markers in
   all. Lvs found 5 shorts and drc 4 markers (M4.S.2, V5.S.1-2-3 at about
   x = 478 to 482 um, y = 36 um).

   ``crossings: other/rst_n: rst_n, ring_rst_n: matches no crossing that an
   earlier entry has not taken``

   ``levels: fru_bank ... says FAIL``, and the context partition's run was
   not found, since the runs were written outside ``build/signoff``.

The shorts on M6 came from a top-level VSS strap that lay on the
partitions' south edge (``top_route.rst``). With the M6 straps offset by
half a pitch, the top's second run passed routing, drc, lvs, clocks,
electrical, hold and 17 checks in all. It failed on crossings and left
open the function items, size, goals, levels (no run of the partitions
has judged their current GDS, which was streamed again after their runs)
and the record, with this slack:

``setup/func/SS: -0.19989 ns (at least 0), alert_ready to
u_alerts.g_hold[0].u_gate.u_icg/ENA; 149 of 38735 endpoints miss``

``setup/func/TT: -0.054174 ns, alert_ready to
u_alerts.g_hold[0].u_gate.u_icg/ENA``

``min_period/func/SS: -0.096002 ns, u_bank0/clk``

The DRC deck ran on 360 of the top's 1,800 windows, 47 of the context
partition's 234 and 63 of the bank's 312, so no level's DRC was checked
over the whole die.

Integrated runs
---------------

Once the bank's fixes and timing work, the top's command relay and the
partition clock trunks were merged, each level was routed again at 8
threads and judged by a whole run: the context partition on commit 8336176
(its layout is that of e5932f3), the bank on commit 738f410 and the top on
e5932f3. A fault in the Makefile had until then let a placement that make
ran on the way to the clock tree inherit the later stages' settings, so that
it was timed with propagated clocks on a clock net with no tree (-13.6 ns at
its start) and the repair gave up early. With the stage settings private,
the bank placed at +21.7 ps and routed at -13.6 ps, against -128.5 ps before.

The context partition passed 25 checks, routing, drc, lvs, slack, ir,
equivalence, bench and coverage among them. It failed on two:

``mutants: 83.333 % (at least 85), 25 of 30 caught (2 others proved
equivalent)``

``gatesim: fails from seed3: %Error: hvar_fru_merge.sv:241: Assertion
failed in hvar_fru_tb.dut.u_merge``

The bank's run passed placement, grid, structure, crossings, lvs, equiv,
electrical, corners, bench, macros, rtl, power, coverage, ir, routing and
drc, and left slack open:

``setup/func/SS: -0.00457 ns (at least 0), select_miss$_DFF_P_/QN to
u_alerts.records[1][12]$_DFFE_PP_/D; 47 of 41837 endpoints miss, by 0.07869
ns in all``

Its gate-level runs failed on the egress check of the top, which was not
yet armed at reset on that commit (fixed in e75ad62), and its mutant run
could not start, because the bench fails with no mutant on the bank as the
mutant tool reads ``fru_bank_rows``.

The top's run on e5932f3, with every partition view built from the routed
partitions, met setup and hold on its own paths at every corner and passed
equivalence, rtl, electrical, bench and coverage among others. Its slack
stays open on the bank's own miss as the bank's view gives it, and LVS
found the two markers that the router left:

``min_period/func/SS: -0.01364 ns (at least 0), u_bank0/clk; 4 of 4
endpoints miss``

``lvs shorts: 2 shorts: net13208 to net47505, net43312 to net47084``

The run was still going when these lines were taken; its other checks are
not recorded here.

Final runs
----------

The final layouts were built at 8 threads from the frozen RTL of fa973f3
(``rtl_freeze.rst``): the partitions at commit 0ce6fd3 and the top at
83574a2, from the partitions' final views. Each level was then judged by a
whole run with ``--record``, which wrote ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fru_context
     - fru_bank
     - hvar_fru
   * - Commit of the run
     - 410a863
     - 410a863
     - 83574a2
   * - Verdict
     - SIGNOFF PASS
     - FAIL: gatesim on a stale pending row; mutants open
     - FAIL: slack on a stale pending row; ir; levels open
   * - Setup slack, slow corner (ps)
     - +61.0
     - +28.9
     - +27.9
   * - Hold slack, fast corner (ps)
     - +6.6
     - +9.0
     - +7.8
   * - Mutants caught (bar 26 of 30; control 14 of 20)
     - 28; 16
     - 23; 18
     - 26; 16
   * - Coverage, lines and branches (%)
     - 100.0 and 98.9
     - 99.3 and 97.6
     - 99.5 and 98.4
   * - IR drop (%)
     - 0.27
     - 0.51
     - 2.75 (open)
   * - Utilization (%)
     - 37.2
     - 82.1
     - 86.7

The context partition passed every check that applies to it:

``SIGNOFF PASS fru_context``

The bank passed 25 checks. Its gate-level runs all passed, and the check
failed only because the pending row written before the fix still stood:

``gatesim: fail pending/*: nothing fails under the pending row fru_bank:gatesim: remove the row``

``mutants: 76.667 % (at least 85), 23 of 30 caught (0 others proved
equivalent, 1 set aside)``

With the row removed (commit 4bc526f), a second whole run of the bank
gave:

``SIGNOFF OPEN fru_bank (not signed off): 27 passed; open: mutants``

The bank's survivors, as the run lists them and as the bench was read for
each: 1 and 29 change only the row cache's choice of victim, which the
specification bounds for no parked command; 4 (an unused phase code) and 30
(a run start that is always a covered granule) are equivalent under legal
inputs; 6 needs three records in a bank's alert queue, which holds one at
most in every run; 14 is redundant with the row stage's own range mask; 28
was reached by a case, but the wrong partner bit had no visible effect.
No test was found for them in this pass, and the row stays open.

Two faults that only the sign-off showed were fixed before these runs. The
bank's first run on the frozen RTL (a8d21a3) failed every gate-level run
on data, and its rtl check found 15 registers whose next state differed:

``registers: 15 of 20560 registers' next states differ from the RTL:
u_free_pages.ready_page[0][1] ...``

Synthesis had read a signed size cast as a negative index (fixed in
d54bda3, ``rtl_freeze.rst``). The next run failed electrical on 24 scan
enable pins and one hold cell:

``slew/func/SS: 24 pins over; worst g_queue[4].u_entry_gate.u_icg/SE
0.3946 ns (at most 0.32)``

The functional constraints hold ``scan_en`` constant, so no repair after
the scan stage saw its tree. The slew repairs of the partitions now lift
that case (0ce6fd3). The same repair after the top's hold cells strung
weak buffers along the strip (setup -183.4 ps, 1,986 router markers), so
the top keeps its plain repairs (83574a2).

The top passed 26 checks, drc, lvs, routing, gatesim, mutants, clocks and
electrical among them, with setup and hold met on its own paths and through
the partitions' views. Its slack check failed only on the pending row that
the bank's old miss had left (removed in 7099432), and its static drop
missed at the context partition:

``drop/VDD: 2.5241 % (at most 1.5), 17.7 mV at u_context (42.828, 170.37)``

``drop/VSS: 2.7501 % (at most 1.5), 19.3 mV at u_context (42.636, 170.37)``

``levels: fru_bank: build/signoff/fru_bank/report.json says FAIL``

The drop is listed in ``signoff/pending`` (a44df7f). The banks' points drop
8.0 mV at most; the context partition, whose supply pins are on M5, is fed
only through the top's M6 straps at a 10.8 um pitch. With the current
pending rows the top's verdict would be open on ir and levels; that run was
not repeated. The DRC deck ran on 47 of the context partition's 234
windows, 63 of the bank's 312 and 360 of the top's 1,800.

A CI trial on a fresh clone of 383ddf2, run beside other whole runs, caught
25 of the top's 30 mutants, one below the bar, and failed. The draw was the
same; mutant 9 (bit 7 of ``u_bank3.u_free_pages.group_free`` stuck at 0),
which the whole run proved equivalent and replaced, stayed undecided within
the proof's time there and counted as a survivor:

``mutants: 83.333 % (at least 85), 25 of 30 caught (1 others proved
equivalent, 1 set aside)``

Every other CI step of that trial passed (the partitions' mutant and
coverage runs, the early checks, the flow through placement of the bank
with its targets and scan shift). It took about 35 minutes.


Bank mutants after the final runs
---------------------------------

The pool run gained three directed cases in one bank whose rows the drain
has emptied (commit ae03584). A new context must take the least recently
used of two rows that no queued command uses, while every queue entry last
held a beat of that row's context. A parked beat's refetch must start while
another context streams beats through its cached row, with the stream in
either row. A flush must push a pending granule whose partner is already in
the pool with the partner marked stored, so that the partner's bytes
survive. The first two compare the cycles to the readout's first beat with
a reference case and with each other. A fourth case (commit 46ab9b5) times
a readout beside a beat of another context that stages a high half for the
write buffer, against one that does not. The egress run now also checks
one bank's evasion records with ``alert_ready`` held low (commit 391118e):
the first and the last of eight must leave, in that order, and six must be
counted as dropped.

The bench and mutant checks alone (``signoff run signoff/fru_bank.toml
--only bench,mutants -j 3``) were run before and after these cases, with
the same draw:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Pool cases
     - Final
   * - Commit
     - 63cf86a
     - 3179cf7
     - 8d53045
   * - Run folder
     - /var/cache/fru/wt-bankbench/so-mut
     - /var/cache/fru/wt-bankbench/so-mut2
     - /var/cache/fru/wt-bankbench/so-mut4
   * - Mutants caught (bar 26 of 30)
     - 23
     - 26
     - 26
   * - Control logic (bar 14 of 20)
     - 18
     - 18
     - 19
   * - Survivors
     - 1, 4, 6, 14, 28, 29, 30; 93, 101
     - 4, 6, 14, 30; 93, 101
     - 4, 6, 14, 30; 101
   * - Verdict of the check
     - open on the pending row
     - fail, only on the stale pending row
     - pass

The final run gave:

``mutants: 86.667 % (at least 85), 26 of 30 caught (0 others proved
equivalent, 1 set aside)``

``control: 95 % (at least 70), 19 of 20 caught (1 others proved
equivalent)``

A run on commit 2d02455, whose bench differs from the final one in
comments only, gave the same counts (/var/cache/fru/wt-bankbench/so-mut3).
The pool run catches 1, 28, 29 and 93. The pending row of the old count is
removed (commit e10debf).

The gate-level check alone (``--only gatesim``), with the bank's final
synthesized and routed netlists copied from the final build, passed every
run from all four starts on both netlists on commit fcff3ca
(/var/cache/fru/wt-bankbench/so-gate):

``gatesim: 24 of 24 items passed``

No whole run of the bank has been made on these commits, so its other
checks stand as its final run left them. The twelve runs took 15.9 s
together in ``make bench`` at the final commit.

The survivors that remain, with the logic that hides them:

4
   ``fru_bank_job.sv`` line 261 forms ``sends_egress`` from ``phase ==
   PHASE_PUSH`` (code 3), and the mutant holds bit 3 of ``phase`` at 0 in
   that compare, so it differs only at code 11. ``phase`` is reset to
   ``PHASE_IDLE`` (line 283) and every assignment (lines 302 to 379) gives
   one of the nine codes 0 to 8 of ``phase_t``, the default arm returning
   to ``PHASE_IDLE``. Code 11 never occurs, so the mutant is equivalent.
   The check's own proof did not replace it.

14
   ``fru_bank_pool.sv`` line 159 limits a beat's slots to granules below
   256. The pool's mask feeds only the direct writes (line 199), the slot of
   the last granule (line 163) and the quarters of an overlapping beat (line
   221), that is ``OP_WRITE`` and ``OP_OVERLAP``, which the coverage stage
   gives only to beats of a normal context (``fru_bank_rows.sv`` lines 578
   to 588). A fragment that ends beyond 2,048 bytes makes its context slow
   in the lookup, before any of its beats reaches the bank, so every beat of
   a normal context starts below granule 256 and the term is true there. A
   compared beat uses the coverage stage's compare bits instead (line 221),
   which that stage's own range mask already limits (``fru_bank_rows.sv``
   lines 304 and 323). The term is redundant.

30
   ``fru_bank_job.sv`` line 210 ends a flushed run at the first uncovered
   granule above ``run_start``. The draw inverts bit 0 of the loop's
   constant 4, so that the mutated netlist compares 5 with ``run_start``.
   That changes the compare only when ``run_start`` is 4, and then only
   adds a test of granule ``run_start`` itself. ``run_start`` is the lowest
   bit of ``segment_mask`` (lines 201 to 206), which is loaded from the
   page's coverage (line 348) and only loses bits (line 357), so that
   granule is always covered and the added test is false. The mutant is
   equivalent.

6
   ``fru_bank_alerts.sv`` line 57 tells the pool stage whether its waiting
   evasion record was queued. The mutant says no where a command without an
   alert is taken while 3 records wait, or a command raises two records
   while 1 waits, and line 53 still queues the record, which would then be
   queued twice. A command raises two records only with a no-room alert
   and an alert of its own, and no beat of a normal context carries an
   alert of its own. The queue sends one record every cycle (line 47),
   whatever ``alert_ready`` does at the top, so holding ``alert_ready`` low
   does not fill it. Three waiting records need two cycles in which an
   evasion record and a command's record are queued together, with a
   command's record in every cycle between them. Evasion records come at
   most one in 3 cycles, one for each compared beat, so the coverage stage
   would have to take commands with alerts (set-full passes, say) in 6
   cycles running while the pool stage still works through three differing
   beats ahead of them, and then a command without an alert. Those are the
   queue's 8 entries at once, while at one command a cycle about 4 of the
   bank's credits are in flight (``fru_bank.sv`` line 634). No run reaches
   it and no case was found, so it stays a survivor. This was reasoned from
   the RTL and not proven.

101 (control logic)
   ``fru_bank_rows.sv`` line 652 holds a refetch back while a new context
   is at the coverage stage and its set still has a cached row, which can
   only be the row of an earlier context of the same set. A row leaves the
   cache when its context completes or is flushed (lines 597 to 607 lock
   it, lines 732 and 740 retire it), and a context that turns slow while
   its row is not cached never fetches it again. The bank reports the
   context released only after that, and only then can the context
   partition allocate the way again, so no case forms such a row. The
   mutant changes timing at most. This too was reasoned from the RTL and
   not proven.

Top mutants after the reset and lookup cases
--------------------------------------------

The top's mutants were run again with ``signoff run signoff/hvar_fru.toml
--only bench,mutants -j 3``, each beside other jobs on the machine. On the
bench of 63cf86a, mutant 9 stayed undecided as in the CI trial and
the run failed at 25 of 30. The bench since then pulses each reset at its
minimum length, times a timeout from a core reset, queues set-full releases
together, fills the context write buffer to its third entry, bounds the
stalls of evictions among one-beat hits and flushes lone half quarters out
of each bank's write buffer.

.. list-table::
   :header-rows: 1

   * - Run folder
     - Bench commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Mutant 9
   * - ``/var/cache/fru/wt-topbench/so-mut0``
     - 63cf86a
     - 25, FAIL
     - 16
     - undecided, a survivor
   * - ``/var/cache/fru/wt-topbench/so-mut1``
     - a73418e
     - 28
     - 16
     - set aside and redrawn
   * - ``/var/cache/fru/wt-topbench/so-mut2``
     - 5f1f1e3
     - 27
     - 17
     - undecided, a survivor
   * - ``/var/cache/fru/wt-topbench/so-mut3``
     - 4a09725
     - 28
     - 17
     - proved equivalent and redrawn

Three survivors are now caught:

- 24, ``!found`` stuck at 0 in the release queue's ``first``, which leaves a
  taken release queued until its bank reports. The lookup run's queued
  releases lose a flush: ``queued releases in set 31, position 21: way 2 has
  0 set-full alerts, expected 1``.
- 29, the ager's cycle count kept through a core reset. The core_reset run
  finds ``first tick after a core reset: timeout alert 1775 cycles after the
  release, before two ticks of 1024``, where the design takes 2,123 and
  2,091 cycles.
- 93 (control), each set-full release stored a second time in the queue's
  last entry. The bank absorbs the copy, but it costs an issue cycle, and
  the lookup run's evictions among hits stall 46 cycles against the bound of
  40 (28 without the mutant).

The survivors that remain:

- 0, an old generation's release that is not absorbed in ``u_bank2``. It
  needs the release to reach the bank after a newer, incomplete context of
  the same way. The context sends a release ahead of any allocation of the
  freed way, and no sequence that reverses them was found. A sweep of the
  release run's crossing case over all four banks and 24 delays, tried and
  not kept, did not catch it. It is not proved equivalent.
- 4, a flush or readout that no longer asks the write buffer for a high
  half of bank 1. The release run now flushes a lone half quarter in each
  bank, which makes the flush wait for the buffer, and the mutant still
  passes. The half leaves the buffer without that request, by a path that
  was not traced.
- 102 and 109, in the bank's pool and write buffer. No case was added for
  them here.
- 95 (control), the ring node's hold of a counter's high half. It shows only
  when a shadow's high half changes between the low and the high read,
  which takes a counter past 65,535, and no run counts that far.
- 9 is proved equivalent in the whole run of 83574a2, so no test can catch
  it. Whether the proof finishes depends on the machine's load. With it
  undecided the top catches 27 of 30, one above the bar, and 28 otherwise.

The last run, on the bench of 4a09725, gave:

``mutants: 93.333 % (at least 85), 28 of 30 caught (2 others proved
equivalent, 1 set aside)``

``control: 85 % (at least 70), 17 of 20 caught (2 others proved
equivalent)``

A copy of the bench with monitors on internal signals, not committed,
showed what the new lookup cases reach on 5f1f1e3: two set-full releases
queued at once in 3 of the 7 rounds and the queue's third entry once, and
four writes into the write buffer's third entry, where no earlier run had
either. The
same copy with a 2-cycle core reset failed the new case on stale beats from
the partitions' pin registers:

``core reset of 2 cycles: out_valid 1 alert_valid 0 after edge 6``

``make bench`` takes 19.9 s over its twelve runs on 4a09725, against 18.6 s
on 63cf86a, each measured beside other jobs. The runs of the last mutant
run's bench took 21.0 s together.

First release build (adf8320)
-----------------------------

``make -j 3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit adf8320, with an empty build folder. It synthesized every level,
built each to GDS and its views (8 layout threads, 507 s for the three
levels) and ran the partitions' whole runs side by side. The layouts equal
those of the trial build of 81c8ba7: the partitions' views are identical to
those of 0ce6fd3, and the project's checks give the same figures. Two
things did not go as planned, and were mended on main:

* The first call, with ``--release --record``, stopped at once: ``SIGNOFF
  ERROR: CI and releases compare figures with the record; write it in a run
  of your own``. The whole runs were then made with ``--record`` alone.
* The project's clock check failed while the partitions' runs went on, and
  make then started no further job, so the top's whole run was started by
  hand with the same command. ``make signoff`` now reads the checks' result
  at the end (e41f5b7).

The top's first whole run failed its lock check on the project's shift-mode
port entry, which set ``against = "pin"``:

``fail against: 1 files that are not locked set timing.port.against, which
moves the locked budgets: signoff/hvar_fru.toml``

A pending row for the lock is refused (``SIGNOFF ERROR: signoff/pending:
hvar_fru:lock: the lock can't be left open``). The shift mode of sign-off
counts from the mean again, and the tester's timing against the clock pin
is judged by the project's flat check in its mode ``tester`` (e9f2467). The
top's whole run was made again on e9f2467, whose design files equal those of
adf8320 but for that configuration and the shift constraints. Release 1.1
times the scan ports against the pin in sign-off's shift mode, from the
specification's own limits (section Release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - fru_context
     - fru_bank
     - hvar_fru
   * - Commit of the run
     - adf8320
     - adf8320
     - e9f2467
   * - Verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack, slow corner (ps)
     - +61.0
     - +28.9
     - +34.0
   * - Hold slack, fast corner (ps)
     - +6.6
     - +9.0
     - +4.1
   * - Mutants caught (bar 26 of 30; control 14 of 20)
     - 29; 17
     - 26; 19
     - 28; 17
   * - Coverage, lines and branches (bar 90%)
     - 100% and 99.4%
     - 99.3% and 97.8%
     - 99.5% and 98.6%
   * - Static drop, worst rail (bar 1.5%)
     - 0.27%
     - 0.51%
     - 1.15% (VDD at ``u_bank2``)
   * - DRC
     - 0
     - 0
     - 0 (360 of 1,800 windows)
   * - Synthesized cells
     - 16,788
     - 66,780
     - 35,884
   * - Time of the run
     - 13 minutes, beside the bank's
     - 37 minutes
     - 25 minutes

The surviving mutants are those that the sections above discuss: the bank's
4, 6, 14 and 30 and control 101, the top's 0 and 4 and controls 95, 102 and
109, and the context's 18 (a constant of a memory write) and controls 92,
93 and 100. Each level's figures went into ``signoff.csv`` (1e5c1cf).

Release runs of e594644
-----------------------

The machine was replaced before the release was tagged, with an empty
cache. ``make -j 3 signoff SIGNOFF_FLAGS=--release`` of commit e594644,
whose design files equal those of 1e5c1cf, ran in a fresh clone with an
empty build folder in 67 minutes. It rebuilt the same layouts and every
level passed its release run:

.. code-block:: text

   SIGNOFF PASS fru_context: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hvar_fru: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks failed on the clock check alone, as in the first
release build. The partitions' layouts of this run are those of the
release build below (equal checksums of their DEF and netlist files), so
these are the partitions' release runs.

Release build
-------------

The partitions' clock trunks were then routed wide and the top given a
routed setup repair (9e7d3b8, 2ee858b; ``clock_plan.rst``, Wide trunks).
A first record run of the top alone, in a build folder without the
partitions' runs, failed ``levels`` (no run of its own has judged the
partitions' GDS) and wrote the top's own power in place of the whole
unit's, so its figures were not kept.

``make -j 3 signoff SIGNOFF_FLAGS=--record`` of commit d010e1b then ran in
a fresh clone with an empty build folder, in 83 minutes: every level from
its RTL to GDS, the project's checks (``checks.rst``, Release build), and a
whole run at each level, which wrote ``signoff.csv`` (02f2bca). On
that commit the top's ``--release`` run passed on the same layouts:

.. code-block:: text

   SIGNOFF PASS hvar_fru: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - fru_context
     - fru_bank
     - hvar_fru
   * - Verdict of the record run
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack, slow corner (ps)
     - +61.0
     - +28.9
     - +31.6
   * - Hold slack, fast corner (ps)
     - +6.6
     - +9.0
     - +8.5
   * - Mutants caught (bar 26 of 30; control 14 of 20)
     - 29; 17
     - 26; 19
     - 28; 17
   * - Coverage, lines and branches (bar 90%)
     - 100% and 99.4%
     - 99.3% and 97.8%
     - 99.5% and 98.6%
   * - Static drop, worst rail (bar 1.5%)
     - 0.27%
     - 0.51%
     - 1.15% (VDD at ``u_bank2``)
   * - DRC
     - 0
     - 0
     - 0
   * - Synthesized cells
     - 16,788
     - 66,780
     - 35,884

The top's clocks group passes with its port registers within 15.1 ps of
its mean (limit 42.65 ps).

Release build of 04d7cc9
------------------------

The top then got the facing clock ECO and its routed setup repair at 45 ps
(d97e421, 8ffe1f0; ``clock_plan.rst``, Facing clock ECO), and the open row
of the facing pairs was taken off ``signoff/pending`` (04d7cc9). ``make -j 3
signoff SIGNOFF_FLAGS=--record`` of commit 04d7cc9 ran in a fresh clone with
an empty build folder, in 80 minutes: every level from its RTL to GDS, the
project's checks (exit 0; ``checks.rst``, Release build of 04d7cc9), and a
whole run at each level, which wrote ``signoff.csv`` (1a33b6b). The
partitions' layouts equal those of the release build of d010e1b, and the
top's equals that of the trial of 8ffe1f0 (equal DEF checksums).

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fru_bank: SIGNOFF PASS fru_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   hvar_fru: SIGNOFF PASS hvar_fru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: exit 0

On that record commit, ``make -j 3 signoff SIGNOFF_FLAGS=--release`` ran in
the same clone on the same layouts (nothing was rebuilt; the project's
checks ran again and passed), in 79 minutes:

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fru_bank: SIGNOFF PASS fru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   hvar_fru: SIGNOFF PASS hvar_fru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: exit 0

In the top's release run the mutant check caught 27 of 30 (90%, bar 85%)
and 17 of 20 in control logic; mutant 9 (bit 7 of ``group_free`` in
u_bank3) survived, as in the CI trials under load, where the record run of
d010e1b had caught 28. The top's static drop is 1.15% (8.03 mV, bar 1.5%),
as before. Sign-off's clocks group gives the mean arrival of the top's
``clk`` registers as 424.4, 316.1 and 254.8 ps at the slow, typical and
fast corners (``ring_clk`` 224.0, 168.7 and 137.4 ps), with no port
register outside its window.

The top's figures that changed against the release build of d010e1b: setup
slack +48.8 ps (was +31.6), hold slack +9.1 ps (was +8.5), cell area
11,785.8 um2 (11,787.3), wire 1,301,360 um (1,303,260), power 327.76 mW
(327.77). The partitions' figures are unchanged.

Sign-off 1.6d, read at this build, corrects its trap list: a partition's
timing view must be written in a session of its own for each corner,
since with several corners loaded the fast view took the slow delays. The
project's view stages already load one corner a session (``Makefile``,
partition rules); on the release layouts the bank's fast view gives
225.2 ps from ``clk`` to ``verdict_alert_valid`` at the least load, against
394.9 ps in the slow view.

The review's C3 asks for the scan ports to be timed against the clock pin
in shift mode. With sign-off 1.6d, ``against = "pin"`` in the project's
shift-mode port entry failed the lock check (``fail against: 1 files
that are not locked set timing.port.against, which moves the locked
budgets: signoff/hvar_fru.toml``), and a pending row for it was refused,
as at the first release build. Release 1.1 closes the item: the
specification's own limits now give the scan ports their shift budgets
against the pin, and the shift constraints count the scan ports from the
pin (section Release 1.1).

Release 1.1
-----------

Release 1.1 changes the ring node by an ECO on the routed top of release 1.0
(``ring_eco.rst``), and sign-off's shift mode times the scan ports against
the clock pin from the specification's limits (``scan_in*`` from 1.0 to 4.0
ns after the edge, ``scan_out*`` strobed 4.0 ns before the next edge, against
the pin). The shift constraints of the top count the scan ports from the
pin and the functional ports from the mean, as before. The layout flow reads
only the functional constraints, so the 1.0 databases are unchanged. On the
layouts of f8ffb42 the top's sdc, slack and constrained checks passed with
the new constraints (sdc 21 of 21 items, slack 36 of 36).

``make -j 3 signoff SIGNOFF_FLAGS=--record`` of commit edd1bf0 ran in a
fresh clone with an empty build folder, in 123 minutes: every level of release
1.0 from its RTL to GDS, the ECO on the routed top, the project's checks on
both layouts of the top (``checks.rst``, Release build of edd1bf0), and a
whole run of each level and of the ECO's configuration
(``signoff/hvar_fru_eco.toml``). The partitions' and the 1.0 top's figures
equal those of the release build of 04d7cc9, so ``signoff.csv`` changed
only by the ECO's row (5a90f66).

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fru_bank: SIGNOFF PASS fru_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   hvar_fru: SIGNOFF PASS hvar_fru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   hvar_fru_eco: SIGNOFF PASS hvar_fru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: exit 0
   checks-eco: exit 0

The ECO's run proves the ECO netlist against the patched RTL (rtl, 6 of 6
items) and against its resynthesis (equiv, 6 of 6), and its frozen check
against the 1.0 routed top keeps ports, pin order, outline, clock tree and
placement, with the two removed inverters excepted. Its figures against the
1.0 top's run of the same build:

.. list-table::
   :header-rows: 1

   * - Figure
     - hvar_fru (1.0)
     - hvar_fru_eco (1.1)
   * - setup slack, hold slack
     - +48.8 ps, +9.1 ps
     - +48.8 ps, +9.1 ps
   * - cell area (top, without fill)
     - 11,786 um2
     - 11,787 um2
   * - synthesized cells
     - 35,884
     - 36,023 (the patched RTL's resynthesis)
   * - wire
     - 1.3014e+06 um
     - 1.3016e+06 um
   * - power, static drop
     - 327.76 mW, 1.15%
     - 327.76 mW, 1.15%
   * - mutants, control mutants
     - 90%, 85%
     - 90%, 85%
   * - cells added, removed, moved; nets rerouted
     -
     - 8, 2, 0; 24 (goals 8, 2, 0, 29)

The ECO's mutants are drawn over the patched RTL, and the survivors are
those of release 1.0 (0, 4, 9, 95, 102, 109; sections Bank mutants after
the final runs and Top mutants after the reset and lookup cases). Coverage
passes at the same bar.

On the record commit, in the same clone and on the same layouts, ``signoff
run --release`` of each configuration passed, each with its own ``--out``
folder. The two partitions' runs went beside the top's runs, at 4 and 3
jobs; a first start of the bank's run beside the ECO's record run was
stopped when the machine's free memory fell under 3 GB, and run again:

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fru_bank: SIGNOFF PASS fru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   hvar_fru: SIGNOFF PASS hvar_fru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   hvar_fru_eco: SIGNOFF PASS hvar_fru_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the top's and the ECO's release runs the mutant check caught 27 of 30
and 17 of 20 in control logic, as in the record runs. ``make handoff`` of
5a90f66 then wrote every view, with the top from the ECO, in 426 s (exit 0).

Release 1.1 from a clean checkout
---------------------------------

A second ``make -j 3 signoff`` of 23675f5, in a fresh clone with an empty
build folder, took 207 minutes, and for 20 of
them three other sign-off runs shared the machine. fru_context said SIGNOFF
PASS (27 passed). fru_bank said SIGNOFF FAIL: its timing group (clocks, sdc,
constrained, exceptions) stopped with "openroad had not finished after 60
minutes" on the func/SS audit, and the record check then missed the three
figures that the group measures. Its other 22 checks passed with the figures
of the release build (setup +28.9 ps, hold +9.0 ps, 63.01 mW, mutants 26 and
19, coverage 99.3% and 97.8%). hvar_fru (28 passed) and hvar_fru_eco (29
passed) failed only the levels check, on the bank's verdict, and their
figures equal the release build's (setup +48.8 ps, hold +9.1 ps, 327.76 mW).
The project's checks passed on both tops. A second run of the bank's timing
group alone on the same layout spent 58 minutes in the same audit, mostly on
an idle machine, wrote no more of its table, and went on to the shift audit
before an outer limit of two hours stopped it. Release 1.1 therefore does
not repeat SIGNOFF PASS from a clean checkout on this machine.

The longest tool runs of the release build of edd1bf0, from the dates of
each tool's command and log files (``scripts/signoff_times.py
build/signoff/LEVEL``):

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Longest tool runs
   * - fru_context
     - 20.1 min
     - rule deck window 7, 8.3 min; equivalence, 7.3 min
   * - fru_bank
     - 52.0 min
     - timing audit func/SS, 42.0 min; shift/SS, 38.5 min; activity build,
       13.3 min
   * - hvar_fru
     - 36.5 min
     - timing audit shift/SS, 15.7 min; func/SS, 15.5 min
   * - hvar_fru_eco
     - 28.2 min
     - timing audit func/SS, 11.1 min; shift/SS, 10.7 min

The audits run one thread each, so their time follows the machine's load
and memory traffic more than the job count: 42 minutes in the release build
with the top's layout and checks beside it, 58 minutes and more in the runs
above. Sign-off's default time-out for a tool is one hour. Each
configuration now sets a ``patience`` that leaves room over its longest
run: 3 for the bank (three hours), 2 for the context and the top. ``make
signoff`` builds every layout first, then runs the partitions' whole runs
side by side with the machine to themselves, and only then the top's run
and the project's checks, so that no layout run shares the machine with a
partition's audit. Each level's tool times are written beside its log
(``build/signoff-LEVEL.times``), and the release build's times are given in
its section below.

Release 1.2
-----------

The release build began as ``make -j 3 signoff SIGNOFF_FLAGS=--record`` of
commit c9d7c58 in a fresh clone with an empty build folder, started at
02:37. It built every layout first (done by 02:47), then ran the
partitions' whole runs side by side (a CI trial of c9d7c58 shared the
machine with them from 02:51 to 03:15), then the top's run and the
project's checks.

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fru_bank: SIGNOFF PASS fru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Whole runs of the partitions (``build/signoff-LEVEL.times``)
   :header-rows: 1

   * - Level
     - Whole run
     - Longest tool runs
   * - fru_context
     - 27 min (tool runs over 25.0 min)
     - timing audit shift/SS, 9.1 min; DRC window, 8.5 min; gate-level
       workload run, 8.2 min
   * - fru_bank
     - 48 min (tool runs over 44.3 min)
     - timing audit func/SS, 36.2 min; shift/SS, 32.6 min; activity build,
       23.0 min

The bank's audits ran well inside the three hours that its patience gives.

The top of c9d7c58 failed its whole run on two items, and the run was
stopped before its DRC once both were known:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_context/result_key[11] 0.3287 ns (at most 0.32), wire41677/A 0.3287 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.001058 ns (at least 0), u_alerts.g_pin[1].pin_rest[1]$_DFF_P_/QN to u_alerts.g_hold[2].held[1]$_DFF_P_/D; 14 of 38816 endpoints miss, by 0.007123 ns in all

The project's checks on those layouts passed the area (the top's hold
cells 5.11%), scan and flat timing checks and failed the clock check on
u_bank0's mean (-16.0 ps, slow) and 131 facing pairs (trial T3 in
``power_recovery.rst``, Clock and hold trials of release 1.2).

Commits 0e077b9, c4a8a47 and 0e55e70 then changed the top's routed repair
(trials T4 to T6 there). Each of those tops was built from its commit's
files in a second build folder, where the partitions' late stages ran
again and wrote byte-equal databases, views and port tables, and was
copied into the release build's folder with its stage digests. The whole
run of c4a8a47's top was stopped after its timing checks, which still
found 9 hold ends short by up to 0.78 ps and the slew at 324 ps. The top of
0e55e70 is the release top:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 278 s
           fail slew/func/SS: 2 pins over; worst eco_pin_buffer47871/A 0.3241 ns (at most 0.32), u_context/result_key[11] 0.3241 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: 2 pins over; worst eco_pin_buffer47871/A 0.3241 ns (at most 0.32), u_context/result_key[11] 0.3241 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 396 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  faults       6 of 6 items passed, 165 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hvar_fru (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, record

Its figures: power 215.78 mW (goal at most 262), setup +5.1 ps, hold +8.1
ps, lines 99.5% and branches 98.5%, mutants 28 of 30 and 17 of 20 in
control, 35,588 synthesized cells, static drop 0.76%. Its tool runs took
34.8 min in all, the longest the func/SS timing audit (13.4 min), and the
whole run 39 minutes (05:17 to 05:56). A first start of this run read
``signoff/pending`` with two rows for the hold misses of c4a8a47, which no
longer failed, and it failed them ("nothing fails under the pending row:
remove the row"); it was stopped, the rows removed and the run started
again.

The project's checks on the same layouts (``make checks``) passed the area
(the top's hold cells 5.15%, 27,911 in the whole design), scan (24 chains,
104,446 flops) and four-state reset checks and the flat timing of the
shift and tester modes and of the func mode at the fast corner, and
failed the clock check (u_bank0's mean -16.0 ps at the slow corner, 129
facing pairs of u_bank3 at the fast corner) and flat func setup at the
slow corner (-8.2 ps at ``out_key[35]``). These stand in
``signoff/pending``.

Release runs (``signoff run signoff/LEVEL.toml --release --out
build/signoff-release-LEVEL``) on the same layouts and the record of the
runs above:

.. code-block:: text

   fru_context: PASS  record       17 of 17 items passed
                SIGNOFF PASS fru_context: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fru_bank:    PASS  record       17 of 17 items passed
                SIGNOFF PASS fru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hvar_fru:    FAIL  electrical   11 of 13 items passed
                        fail slew/func/SS: 2 pins over; worst eco_pin_buffer47871/A 0.3241 ns (at most 0.32), u_context/result_key[11] 0.3241 ns (at most 0.32)
                PASS  record       18 of 18 items passed
                SIGNOFF FAIL hvar_fru (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt

The top's release run fails on the slew that its whole run leaves open,
since a release run admits no open item; every other check passed, and
its figures equal the record.

The first attempt at this release built e35074d (the RTL of 387f971) with
``SIGNOFF_FLAGS="--release --record"``. Sign-off refused the two flags
together ("CI and releases compare figures with the record; write it in a
run of your own") after every layout and the project's checks had been
made; the checks failed on the facing pairs and the top's hold share
(trial T0). Its second call, with ``--record`` alone, was stopped in the
partitions' runs once trial T3 had closed the hold share and most of the
pairs.

Release 1.3
-----------

The release build is a fresh clone at ``/var/cache`` with an empty build
folder. Its partitions were laid out from commit 51c7c93 (the context
partition) and 845e610 (the bank), whose RTL is the RTL of release 1.3 but
for one assertion outside synthesis (7d57175); synthesis of 7d57175 wrote
byte-equal netlists of all three levels. Their whole runs ran by hand with
the commands of ``make signoff-LEVEL``, at 3 and 6 jobs, beside the top's
layout:

.. code-block:: text

   fru_context: SIGNOFF PASS fru_context: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fru_bank: SIGNOFF PASS fru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of each partition failed its gate-level simulation, every run
from the first clock edge: the new check that no job beat lands behind a
held slow beat fired from a random start before the core reset had reached
the pool. 7d57175 arms it once reset has been held, as the bank's other
state checks are, and the runs above are the second ones. Their longest
tool runs were the bank's func/SS and shift/SS timing audits (28.5 and 27.4
min) and the context partition's coverage of the ``ring`` run (9.6 min); the
bank's run took 48 min, the context partition's 34 min of tool time.

The first layouts of the top on these partitions did not route in time,
and the routed repair left setup short; each step below is a build of the
top on the same partitions at 8 threads, judged at global route and on the
routed layout (the flow's final report, on wires extracted as sign-off
extracts them):

.. list-table:: Trials on the top of release 1.3
   :header-rows: 1

   * - Commit
     - Change
     - Global route, worst setup before and after its repair
     - Routed top
   * - 845e610
     - as built
     - -144.8 ps, -222.5 ps (ten BUFx2 strung along the net from
       ``u_steer`` to the command relay by the slew repair)
     - some 650 router markers after 31 min of detailed routing; stopped
   * - 845e610, long nets on M4 to M7 (not committed)
     - 2,776 nets over 80 um kept to the upper layers
     - -166.9 ps, -229.9 ps
     - not routed
   * - 5f97108
     - no slew repair on the global routes
     - -144.8 ps, -32.4 ps, no edge over capacity
     - routed with no marker in 7 min; the routed repair, which met the
       slew limits last, added 7,286 buffers and left setup at -116.6 ps
       and hold at -7.3 ps
   * - 1e23073
     - the routed repair meets the slew limits first
     - as above
     - setup -40.2 ps at 15 ends, hold +7.4 ps, 5 pins over the slew
       limit; sign-off failed slack and electrical (run stopped once both
       were known)
   * - b282370, f99c091
     - a second round of routed repair
     - as above
     - 2,803 router violations and setup -115.4 ps; taken out (ba70638)
   * - 43c5f12
     - a threshold swap stage after the routed repair
     - as above
     - 117 cells swapped to SLVT on the late paths and at the slew
       violators, one buffer sized up: setup +0.6 ps, hold +7.1 ps, no
       pin over the slew limit, no router marker

The release top is that of 43c5f12, built in the release build folder from
the stages above (each stage's inputs are content digests, so the stages
that 43c5f12 shares with the earlier commits were taken as built). A
rebuild of both partitions in a second folder at 43c5f12, whose stage
scripts changed since their layouts were made, wrote byte-equal final DEF,
GDS, netlists, abstracts, views and port tables.

The top's whole run of 43c5f12 (14 jobs, 19:14 to 19:48, tool runs over
32.8 min, the longest its func/SS and shift/SS timing audits at 12.1 and
12.0 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 760 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1782 s
   PASS  faults       6 of 6 items passed, 186 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hvar_fru: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its figures: power 216.75 mW (goal at most 262), setup +0.6 ps, hold +7.2
ps, lines 99.1% and branches 98.2%, mutants 27 of 30 and 15 of 20 in
control, 35,519 synthesized cells, static drop 0.91%. The run of the top of
1e23073, stopped once its slack and electrical items had failed, is the
before of the threshold swap:

.. code-block:: text

   FAIL  electrical   (top of 1e23073: 5 pins over the 320 ps slew limit)
   FAIL  slack        (top of 1e23073: setup -40.2 ps at 15 ends)

The project's checks then ran on every level's sign-off parasitics
(``make checks CHECK_SIGNOFF=build/signoff/``, by level). They passed the
scan shift of every level (24 chains, 104,836 flops), the partitions' clock
and area checks, the insertion (489.8 ps), core skew (70.3 ps slow, 66.9 ps
fast), port register and channel figures, flat setup in every mode and
corner (+0.6 ps at the slow corner) and flat hold at the slow corner and in
the tester mode. They failed:

.. code-block:: text

   FAIL  u_context  mean mid arrival +21.7 ps against the top's, over 15.0            (slow)
   FAIL  u_context  410 of 437 facing pairs over 20 ps, the worst +42.8 ps            (slow)
   FAIL  u_context  mean mid arrival +31.1 ps against the top's, over 15.0            (fast)
   FAIL  u_bank3    mean mid arrival +19.4 ps against the top's, over 15.0            (fast)
   FAIL  u_bank3    100 of 1423 facing pairs over 20 ps, the worst +29.0 ps           (fast)
   FAIL  hold: worst slack -4.3 ps at out_data[234], total -77.8 ps                   (func and shift, fast)
   FAIL  hvar_fru: hold cells take 6.15% of the cell area, over the 5.19% of release 1.1

and at the slow corner 22, 18, 134 and 2 facing pairs of u_bank0 to
u_bank3. Each stands in ``signoff/pending`` with its cause as far as it was
traced. The whole design holds 33,786 hold cells (limit 46,000), and SLVT
cells are 11.9% of all cells. ``make handoff`` in the release build wrote
the hand-off views from the same layouts, with parasitics that OpenROAD
extracts as sign-off does.

``make signoff`` of the final commit from a clean checkout was not run:
the release build joined stages of several commits whose inputs the final
commit leaves unchanged, as its stage digests show.
