RTL freeze
==========

The RTL is frozen at commit fa973f3. Every final layout, sign-off run and
figure of this record comes from that RTL. A later change to ``rtl/`` needs
a reason from a report, a review or a failing test, named in its commit.

Changes that came after the first freeze
----------------------------------------

The freeze was first declared on a8d21a3. Two changes followed, each for a
report:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d54bda3
     - The bank's ready-page queue is read by the index ``(i + t) % READY``.
     - Sign-off's gatesim and rtl checks of the bank. Synthesis read the
       signed size cast ``2'(i + t)`` as -2 and -1 for places 2 and 3, kept
       only two ready places, and every gate-level run failed on data.
   * - fa973f3
     - The alert queue declares ``grant`` ahead of its first use.
     - A synthesis warning. The synthesized top is unchanged, byte for byte.

One change followed the freeze at fa973f3, for a failing test:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 3f52d25
     - The bank's simulation-only check that the coverage stage's register
       follows its head compares with case equality (``===``).
     - The four-state core reset run (``make xcheck``) failed 12,458 times
       on that check from 42 ns, on every bank, because the queue entries'
       data fields have no reset and ``==`` on an unknown field is unknown.
       The check stands outside synthesis, so no netlist changes.

Outline and sizes
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Synthesized cells
     - Registers
   * - hvar_fru
     - 594.0 x 297.0
     - 176,418
     - 35,889
     - 17,895
   * - fru_bank (four copies)
     - 116.64 x 251.1
     - 29,288
     - 66,780
     - 20,576
   * - fru_context
     - 85.212 x 251.1
     - 21,397
     - 16,788
     - 4,247

The die of the top, 0.176 mm2, holds the four banks and the context
partition in a row along its north edge, and the top's strip along the south
edge. The synthesized cells are those of the sign-off runs of the final
layouts (``signoff_runs.rst``, Final runs); the top's count leaves the
partitions out.

What the freeze rests on
------------------------

* The bench passes all twelve runs on the RTL, on the synthesized netlists
  and on the routed netlists, from three random starts and from all ones
  (sign-off's bench and gatesim checks at every level).
* Coverage from the bench: context 100% of lines and 98.9% of branches,
  bank 99.3% and 97.6%, top 99.5% and 98.4% (sign-off coverage check).
* The routed layouts of every level meet setup at the slow corner and hold at
  the fast one in the flow's own timing and in sign-off's.
* Open at the freeze: the bank's mutant count (23 of 30 against 26) and the
  top's clock plan (``signoff/pending``). Neither calls for an RTL change: a
  surviving mutant is answered by a better test, and the clock plan is a
  matter of the trees.

Changes of release 1.2
----------------------

Release 1.2 keeps the function of release 1.1 and changes the RTL after the
freeze for power and area alone. Each change names the report that gives its
reason; ``power_recovery.rst`` measures release 1.1 and ``ring_eco.rst``
describes the ring frame change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 24b49e0
     - The ring node answers a frame only when its address and data words
       follow the header, and waits for a gap after a ring reset, in
       ``rtl/`` itself instead of as an ECO patch.
     - Release 1.1's ring frame change (``ring_eco.rst``), which 1.2 builds
       from RTL.
   * - e66c5fa, d20fdc9
     - Each SRAM wrapper clocks its macro through a clock gate enabled by
       the macro's own chip enable of the same cycle, with ``scan_en`` as
       test enable, and asserts that the macro's clock rises only with the
       chip enable or ``scan_en`` high.
     - ``power_recovery.rst``, Power by class and Chip-enable duty: the 28
       macros' clock pins drew 88.4 mW in every cycle at enable duties of 0
       to 35.7%.
   * - ff27342
     - 71 clock gates in the bank partition on the command pin register and
       the groups that load only under a valid (queue side fields, row
       states, free-page bitmap, alert records, job, pool and write-buffer
       fields).
     - ``power_recovery.rst``, Registers by unit: 5,132 of the bank's
       registers were clocked every cycle and drew 8.1 mW.
   * - 7684c4a
     - Clock gates on the top's command relay and the start fields of
       ingress and steer, and 329 in the context partition (way table,
       release queue, lookup, event and configuration pin registers).
     - ``power_recovery.rst``, Registers by unit: the relay's 692 registers
       loaded in every cycle, and 1,632 of the context's registers were
       clocked every cycle.
   * - a7fb912
     - The command relay is clocked every cycle again.
     - The top's global route: with one gate for the relay's stages along
       the strip, the steer-to-relay paths missed setup by 179 ps, against
       70 ps without it.
   * - e0cf1ca
     - The context partition's configuration pin registers
       (``cfg_timeout_q``, ``cfg_tick_shift_q``) and the bank's alert
       output register (``alert_data``) are clocked every cycle again, the
       latter with its load enable, as in release 1.1; the settings behind
       the configuration pins stay gated.
     - The project's clock check on the layouts of 387f971 (trial T0 in
       ``power_recovery.rst``, Clock and hold trials of release 1.2):
       behind their new gates these registers came up to 25.2 ps later
       than the top's registers that face them across the pins, over the
       specification's 20 ps.

No change moves a value that a port, a counter or a readable register
shows; the locked release 1.1 testbench judges that, and passes on the
RTL of 7684c4a.

Changes of release 1.3
----------------------

Release 1.3 mends defects of release 1.2 that runs at the top-level ports
found against the specification and the interface document. Each change has
a testbench run that fails on the RTL of release 1.2 and passes on the
change; the commit messages give the failures.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Testbench run
   * - e367af1
     - A bank row's pending granule is pushed to the write buffer by the
       command that next uses its slot, whatever its context, and before a
       flush of its context; a beat that starts to pass in the middle of a
       fragment opens a slow fragment with ``out_sop``.
     - ``rows`` (a granule lost or written into another context's page),
       ``late_pass`` (slow beats without ``out_sop``)
   * - 14dc9c4, 845e610
     - Nothing of another context takes a bank's coverage stage between
       the beats of a slow fragment that passes; a parked beat goes ahead
       of the arrival order only when its fragment is known to pass.
     - ``jobs`` (a bank that stopped for good)
   * - 2d91370
     - A passed slow beat is held until its fragment's next command, so
       that a closing command with an empty mask ends the fragment at the
       last beat that arrived.
     - ``framing`` (a cut fragment left with a beat of bytes that never
       entered)
   * - 1e55a93, ff798b3
     - Every beat of a flushed run, and of a passed fragment, carries the
       ``out_more`` of the whole run or fragment against the known total.
     - ``framing``, ``slow``
   * - 39ebf5f, 5a6ba18
     - A fragment whose end conflicts with the context's known total turns
       the context slow with ``ALERT_OVERSIZE``; the ingress clears the
       bytes of a last beat past the fragment's end.
     - ``slow``
   * - b92b721
     - A freed result or event entry returns its credit in the cycle of its
       pop.
     - ``rate`` (one-beat fragments taken six in seven cycles)
   * - 8548881, 530c4b6
     - A bank counts a queue place that its pool stage frees at once for the
       command credit, and a grant to a far channel takes an empty merge
       slot of the cycle before.
     - ``rate`` (one context on u_bank2 or u_bank3 at 8 beats in 9 cycles)

One later change touches a check outside synthesis alone: 7d57175 arms the
pool's check that no job beat lands behind a held slow beat once reset has
been held, because sign-off's gate-level runs start from random register
values. Synthesis of 7d57175 wrote netlists byte-equal to those of 845e610
at every level.

Changes of release 1.4
----------------------

Release 1.4 mends the last case of the conflicting totals of release 1.2: a
last fragment that arrives after stored fragments reaching past its end. The
change has a testbench run that fails on the RTL of release 1.3 and passes
on the change; the commit message gives the failures.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Testbench run
   * - 9817f83
     - A bank's coverage stage finds stored granules past the total's last
       granule on the first normal beat that carries the total, turns the
       context slow itself with ``ALERT_OVERSIZE``, flushes the stored runs
       whole and passes the beat; a context that the bank holds slow drops
       a later fragment's oversize alert; the top's oversize counter counts
       the banks' oversize records.
     - ``slow`` (on release 1.3, 21 errors: datagrams of 56, 104 and 310
       bytes delivered complete, with the stored bytes past them dropped
       and no alert)

The context partition's RTL is that of release 1.3, and its layout at
ce0e9ae is byte-equal to release 1.3's (``6_final.def``, netlist, abstract
and timing views). The bank partitions and the top are laid out again.

Changes of release 1.5
----------------------

Release 1.5 mends two defects of the bank that runs at the top-level ports
of release 1.4 found. Each change has a testbench run, added in 240648a,
that fails on the RTL of release 1.4 and passes on the change; the commit
message gives the failures.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Testbench run
   * - 33f7fad
     - A flush at the coverage stage finds the pending granule of its
       context's row while a refetch replaces that row in the same cycle,
       and puts it into the buffer before it reads the pool.
     - ``refetch_flush`` (on release 1.4, 18 errors: a flushed run with
       bytes of the pool's earlier contents, and a later datagram's bytes
       wrong on the freed pages)
   * - 33f7fad
     - While a fragment that passes is open at a bank's coverage stage, a
       command of another context parks behind the fragment's parked
       beats (a ``CMD_PASS`` waits at the stage), so that a flush or
       readout never comes between the fragment's beats.
     - ``held_pass`` (on release 1.4, 8 errors: banks that stopped for
       good, with the bank's assertion that a passing fragment's beats
       stay together)

A first form of the second change held the command at the stage instead of
parking it. It kept a beat that was not parked waiting behind a five-beat
fragment, 10 cycles against the verdict limit of 6, and ``held_pass``
failed on it; the parked command's verdict has no bound of its own.

The context partition's RTL is that of release 1.3. The banks and the top
are laid out again.

Changes of release 1.6
----------------------

Release 1.6 mends a defect of release 1.5's second change that runs at the
top-level ports of release 1.5 found: a command parked behind a fragment
that turned to pass waited for its verdict without bound. The testbench
run, added in 668f2ea, fails on the RTL of release 1.5 (1eb6d38) and passes
on the change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Testbench run
   * - 636e747
     - A command of another context that takes a bank's coverage stage
       while a fragment that passes is open is taken with its verdict and
       held at the tail of the pool order; each later beat of the fragment
       goes in front of the held commands, and the pool stage starts none
       of them until the fragment's last beat has been taken. Parked beats
       of such a fragment wait for an empty arrival order, like any parked
       command, and a ``CMD_PASS`` no longer waits at the stage.
     - ``behind_pass`` (on release 1.5, 1 error at 4 idle cycles: E's
       beat, parked behind P's fragment, took the stage only after R's
       fragment of 250 beats, and E's datagram left 285 cycles after its
       beat, behind R's fragment)

On the change, E's datagram leaves 35, 36, 38, 38 and 25 cycles after its
beat for 4 to 0 idle cycles, ahead of R's fragment, and ``refetch_flush``
and ``held_pass`` still pass. All 20 runs of ``make bench`` pass in 108 s
at 4 threads, with the workload at 984 ingress and 941 egress beats per
1,000 cycles, verdicts within 2 cycles, and one-beat fragments at 64
cycles for 64. The four-state core reset run passes.

The context partition's RTL is that of release 1.3. The banks and the top
are laid out again.
