=============
Design review
=============

The plan was reviewed twice before design work, and its clock plan once more
when it was revised at RTL freeze (C1 to C3), each time by reviewers who had
only the requirements and the plan. Each finding below is a failing case worked through
the plan. The fix is part of the specification, and the last column names the
testbench run (``+test=NAME``), the flow run or the check that covers it.
Findings E1 to E4 concern the ring node change of release 1.1. E2 was
rejected, and its row gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last fragment of a 1,520-byte datagram allocates a context, and the
       first fragment reads the same set one cycle later, before the
       single-ported RAM has taken the write. The datagram gets two contexts
       and never completes. Two new keys of one set can take one way.
     - serious
     - Way valid and state bits in flops, a RAM write buffer, and every
       decision forwarded to later lookups of its set. The cost under
       one-beat fragments is stated.
     - ``lookup`` (the pair in both orders, two new keys of one set in
       adjacent cycles, a one-beat flood). Life-cycle model.
   * - R2
     - A 4,008-byte datagram in order: the first fragment is stored, the
       others go slow, and the stored part waits for age-out. The host never
       gets the datagram. The same happens when the pool runs out or the set
       is full.
     - serious
     - The fragment length travels with every beat, so oversize is known at
       lookup. A slow context flushes its stored granules as slow fragments,
       and a full set gives up its oldest way after flushing it.
     - ``slow`` (4,008 bytes in order and reversed, pool exhaustion
       mid-datagram, full set).
   * - R3
     - Under BSD, one stored fragment of bytes 0 to 127 and two stored
       fragments 0 to 31 and 32 to 127 give the same coverage, but a new
       fragment 16 to 127 must keep different bytes. Under Windows the winner
       depends on the new fragment's end, known only at its last beat.
     - serious
     - Policies are defined on covered runs with the fragment's end known at
       its first beat. The cases that differ from a host that keeps fragment
       extents are listed, and any byte difference raises evasion.
     - ``policy`` (every policy against the worked cases and the listed
       differences).
   * - R4
     - The ager releases a context while a late fragment's lookup has hit it,
       while its fragment is still in the steer, or while its complete
       datagram waits for the egress. Pages leak or are reused before they
       are read. A late duplicate overwrites pages not yet read.
     - serious
     - The ager proposes, the bank releases and reports, and the way is freed
       only on the report. Every command carries a generation bit. A
       complete datagram is never written.
     - ``release`` (age-out during a fragment, during a readout under
       back-pressure, a duplicate after completion). Life-cycle model.
   * - R5
     - After a core reset in mid-traffic the context RAM still marks a
       context valid while the bank's free-page bitmap says every page is
       free. After scan shift the RAMs hold random valid bits.
     - serious
     - Valid and state bits are flops cleared by reset, a new context starts
       from an empty row, the wrappers hold chip enable low in shift, and the
       policy table keeps its contents.
     - ``core_reset`` (reset in mid-traffic, the next fragment of a stored
       datagram in the first cycle after reset).
   * - R6
     - A ring write changes ``TIMEOUT`` from 0x0100 to 0x00FF and the core
       samples 0x0000 for a cycle, releasing every context it checks. A ring
       reset does the same.
     - serious
     - Every configuration value crosses by request and acknowledge into core
       copies. A ring reset crosses as one event.
     - ``ring`` (timeout changed in mid-traffic), ``ring_reset`` (ring reset
       alone in mid-traffic). Crossing check of sign-off.
   * - R7
     - A fragment ends at granule 56 with granule 56 pending, and two other
       contexts evict its row: the datagram completes with 8 stale bytes. The
       fragments A (0 to 56), C (115 to 124) and B (57 to 114) back to back
       need extra pool cycles at both ends of B and stall its beats.
     - serious
     - The pending granule is flushed on eviction, and a write buffer joins
       split quarters and drains in free macro cycles. A reader waits until
       the buffer holds nothing of its page.
     - ``pool`` (eviction with a pending granule, the A, C, B order).
       Bank-pipeline model. No-stall assertion.
   * - R8
     - While the merge drains a datagram of bank 0, a 16-beat fragment for
       bank 0 takes every pool cycle, and the egress stops although banks 1
       to 3 hold datagrams. The workload's egress falls to about 0.75 beats a
       cycle.
     - serious
     - The egress is channelized by bank, and the merge takes one beat a
       cycle by round robin among channels with data.
     - ``workload`` (egress figure), ``egress`` (four full channels,
       ``out_ready`` random and held low).
   * - R9
     - With all six macros of a bank in the north, 2,104 macro nets cross the
       line under the macros, 107% of the tracks after derating.
     - serious
     - The logic that serves a macro sits in the channel that its pins face:
       pool macros as two facing pairs, coverage and page-table macros facing
       the row-cache channel.
     - ``fru_bank`` placement and global route with its congestion map (flow
       run 6 on the first bank RTL), and the band cut counts in the
       specification.
   * - R10
     - A chain of two-to-one merge stages gives bank 3 half the egress and
       banks 0 and 1 an eighth each.
     - minor
     - One round-robin grant carried along the chain.
     - ``egress`` (round robin over four full channels).
   * - R11
     - A cached beat behind an uncached overlapping beat finishes exactly at
       the six-cycle limit.
     - minor
     - The bank pipeline is given cycle by cycle with its worst case (see
       R22).
     - ``workload`` verdict-latency figure and its assertion.
   * - R12
     - The cell estimates leave out about 5,600 flops of the top's registers
       and 1,700 to 2,200 credit-buffer flops a bank.
     - minor
     - The first synthesis gives the planned sizes, which are corrected,
       neither padded nor cut.
     - First synthesis of every level (flow runs 3, 6 and 7).
   * - R13
     - Balancing to the timing views leaves each boundary bit 30 to 60 ps
       short of hold at the fast corner.
     - minor
     - Balance on flat fast-corner timing, facing registers within 10 ps,
       views one corner a session without input drivers. C1 replaces the
       10 ps bound.
     - Flat timing run and hold-buffer area check.
   * - R14
     - The top's M7 straps cannot reach the context partition's M5 supply
       pins, since both run vertically.
     - minor
     - Top M6 straps over ``u_context``.
     - Top grid check and IR run.
   * - R15
     - A full alert queue loses evasion.
     - minor
     - ``out_evasion`` on the last beat of every datagram.
     - ``egress`` (``alert_ready`` held low).
   * - R16
     - A synchronous reset behind a closed clock gate never takes effect.
     - minor
     - Clock gates are forced open while their domain is in reset.
     - Four-state simulation after reset.
   * - R17
     - A ring write to the policy table competes with lookups for a
       single-ported RAM.
     - minor
     - The policy is read only at allocation, and a ring access takes a free
       cycle within a stated bound.
     - ``ring`` (policy writes under traffic).
   * - R18
     - A core reset in mid-fragment leaves the ingress counting beats out of
       step with the parser, which has no first-beat flag.
     - serious
     - New port ``in_sop``. After a core reset the ingress discards beats
       until ``in_sop``, with one ``ALERT_CUT`` record.
     - ``core_reset`` (reset in mid-fragment), ``cut``.
   * - R19
     - A datagram pushed out of a full set is split between the host and the
       table: its first fragment passes slow, the rest gets a context that
       never completes, and the datagram is lost.
     - serious
     - A timed-out incomplete context is flushed slow on release, like a
       set-full eviction. The integration notes state how long the host must
       hold a partial datagram.
     - ``slow`` (full set), ``release`` (incomplete contexts time out).
       Life-cycle model.
   * - R20
     - The planned 450 ps of insertion leaves no time for the egress
       (450 + 385 + 25 > 853 ps) and the alert outputs, and ingress hold then
       needs delay on about 640 inputs.
     - serious
     - The case, and the rule that first fixed it (port registers at about
       300 ps at the slow corner), assumed a neighbor clocked at the root.
       That is wrong under a clock root that the chip balances to this
       block: the chip clocks the neighbors at the latency that the block
       publishes, and the budgets count from the mean arrival at the top's
       registers. The 300 ps rule is withdrawn, and the port registers lie
       within sign-off's window of that mean at every corner.
     - Sign-off's port budgets and its clocks group. Flat timing run.
   * - R21
     - One-beat fragments at granule offsets 1, 17 up to 241, then 9, 25 and
       on, split quarter 0 of every page and need more accesses to pool
       macro 0 than its one port gives.
     - serious
     - A write buffer of 19 low and 19 high halves a bank, in which partners
       join, so each quarter is written once. The bound is stated.
     - ``pool`` (one-beat fragments on split quarters). Bank-pipeline model.
   * - R22
     - Beats queued behind overlapping beats miss the six-cycle verdict,
       because an overlap holds the coverage stage for two cycles.
     - serious
     - The verdict leaves from the coverage stage as each beat arrives. Only
       the pool access and byte comparison queue, and a difference is
       reported as an alert and in ``out_evasion``.
     - ``pool`` (overlapping beats back to back), ``workload``
       verdict-latency figure and its assertion.
   * - C1
     - A ``dgram`` bit runs from a bank's port register to the merge stage
       about 20 µm below it. The bank's mean arrival may be 15 ps early and
       its port registers 25 ps earlier still within sign-off's 42.65 ps
       window, so the capturing top register is 40 ps late. The trunk and
       the top's tree part at the root, so at the fast corner the 5% derate
       adds about 25 ps, and hold needs 40 + 25 + 8 = 73 ps against about
       28 ps of clock to output and wire. About 45 ps of delay on each of
       about 545 bits a bank takes roughly 10% of the top's cell area for
       the four ``dgram`` buses alone. Facing skew had no bound, so hold on
       the bank buses had no budget.
     - serious
     - Facing pairs lie within 20 ps at both corners, and each partition's
       port budgets carry a minimum delay derived from that bound. The plan
       clocked the top's facing registers from taps of the partitions'
       trunks; the taps were left off (hold cells over the limit, a stalled
       route), and a clock ECO on the routed top brings the pairs within
       the bound instead (specification, Trees and trunks).
     - Facing-pair report of the flat clock check, judged per boundary.
       Flat hold at the fast corner. Hold-cell area check.
   * - C2
     - A top register and a ``u_bank3`` register share only the clock port
       and the root buffer. At about 500 ps each at the slow corner, the
       late derate on one and the early on the other add 0.05 × 950 =
       47.5 ps, so a nominal spread of 80 ps exceeds 100 ps, and a nominal
       insertion of 580 ps becomes 609 ps.
     - serious
     - Insertion and skew are measured at the slow corner with the late
       derate (5%) on every sink, and the fast corner is reported. The
       nominal insertion must stay under 571 ps. The specification and the
       check state the method.
     - Flat clock check, with its method stated, seen to fail once.
   * - C3
     - The tester times ``scan_in`` against the edge at the clock pin. With
       the first scan flop at about 250 ps at the fast corner, an input that
       changes 100 ps after the edge, with 50 ps of route, fails hold by
       108 ps, while a budget from the mean arrival reports it met.
     - minor
     - In shift mode the scan ports are timed against the clock at its pin.
       The integration notes give the tester's change and strobe times.
     - Sign-off's shift mode, which times the scan ports against the clock
       pin (``scan_in*`` change 1.0 to 4.0 ns after the edge, ``scan_out*``
       are strobed 4.0 ns before the next edge). The project's flat run in
       mode ``tester``, at both corners, stays as well. Release 1.0 was
       signed off with the shift mode counted from the mean.
   * - E1
     - A ring reset ends in mid-frame. The node takes the first valid word
       after the reset, the cut frame's data word, as a header. If that word
       looks like a request for this node, it writes or reads with the next
       frame's header and address word, and stays one word off until the
       next gap.
     - serious
     - After a ring reset the node takes a header only after a cycle
       without a valid word, and passes words unchanged until then. The
       spare code 3 of the first stage's position field marks that state,
       so no flop is added and the scan chains keep their lengths. A ring
       that never leaves a gap after a reset is not answered until it does.
     - ``ring_reset`` of the release 1.1 testbench (a ring reset in
       mid-frame under back-to-back frames whose data word looks like a
       request for this node, a whole frame in the first cycle after the
       reset).
   * - E2
     - A policy write that arrives during a core reset is lost unless the
       node buffers every policy write until the core takes it.
     - rejected
     - No change. The register map states that a policy command is ignored
       while busy reads 1 and that the master polls busy, and a policy
       command taken during a core reset waits for the core and then
       completes. Configuration writes land in the ring domain, whose latest
       values the core takes after its reset.
     - No run, since nothing changed.
   * - E3
     - The ECO netlist is proved equal only to a resynthesis of the patched
       RTL, which leaves the step from the patched RTL itself unproven.
     - minor
     - The ECO's sign-off configuration takes the patched RTL as its
       design, so sign-off's RTL check proves the ECO netlist against it,
       besides the equivalence check against the resynthesis.
     - The equiv and rtl checks of the ECO's sign-off configuration
       (``signoff/hvar_fru_eco.toml``).
   * - E4
     - A ring reset right after a reply decision clears the output behind
       the reply header, which leaves alone.
     - minor
     - The interface document says that a reply counts only when its
       address and data words arrive with it. The reset returns the ring
       registers to their defaults in any case.
     - ``ring_reset`` of the release 1.1 testbench (a ring reset right after
       a reply decision), which checks every word that leaves.
   * - P1
     - A load enable written as ``if (valid) q <= d`` gives no clock gate,
       because synthesis maps none. It becomes a hold mux on every bit,
       which adds cells, saves no clock power and puts logic between a
       partition pin and its register.
     - serious
     - Every new gate is an explicit instance of the project's clock-gate
       wrapper in the RTL, enabled by the group's load condition, forced
       open while its domain is in reset, with ``scan_en`` as test enable.
       A pin register keeps its D pin on the partition pin.
     - Synthesis counts of clock gates, registers and cells against release
       1.1, the workload power by class, and the scan shift through every
       chain (``runs/power_recovery.rst``; the project's scan check).
   * - P2
     - An enable one cycle early cannot serve the row macros: a new
       context's first beat evicts a row whose write-back enables the
       coverage and page-table macros in the cycle of the take.
     - minor
     - Each SRAM's gate opens on the macro's own chip enable of the same
       cycle, and no access moves to another cycle.
     - Setup at the gate enables in every sign-off run, and the ``pool``
       and ``lookup`` runs of the testbench. Whether those runs follow an
       eviction with overlapping beats of the evicted context, with evasion
       checked, has not been traced; the README lists it as open.
   * - P3
     - A macro gate held closed in shift ties its test enable low, against
       the rule that every clock gate's test enable is ``scan_en``, and
       leaves macro clock pins unclocked in a mode whose constraints assume
       every gate open.
     - minor
     - The SRAM gates take ``scan_en`` as test enable. The macro is clocked
       in shift and stays idle because its chip enable is held low there,
       as in release 1.1.
     - Shift-mode timing in sign-off and the scan shift simulation of the
       project's checks.
   * - P4
     - A mutant that sticks a new gate's enable high leaves every port as in
       release 1.1, so the testbench cannot catch it.
     - minor
     - Each new gate has an assertion in the RTL, outside synthesis: a
       gated group changes only in a cycle with its enable high, and a
       macro's clock rises only with its chip enable or ``scan_en`` high.
     - The mutant runs of release 1.2, with the survivors listed by module
       (``runs/power_recovery.rst``).

The testbench holds every run named above, and the directed case of each
serious finding of R1 to R22 prints its name when it starts. The cases named
for E1 and E4 belong to the ``ring_reset`` run of the release 1.1 testbench.
Whether each run and check passes is recorded with the runs, not here. The life-cycle model and the bank-pipeline
model have run, and the specification gives what they found. The flat timing
run, the clock report, the grid and IR checks of the sign-off runs and the
four-state simulation have run; their results are in ``runs/``. The runs that
cover C1 to C3 are those of layouts built to the revised clock plan, and
their results go into the run records. The bench reads the verdict latency
from the bank's own statistic, so a bank that under-reports it would pass the
R11 and R22 checks.
