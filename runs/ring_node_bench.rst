Ring node bench
===============

The ring node testbench (``tb/ring_node_tb.sv``, top ``ring_node_tb``) runs
two instances of ``hvar_fru_ring_node``, node ids 0x00 and 0xC3, on the same
ring words. Each node has a model of its own (``tb/ring_node_model.sv``),
written from the framing rules of the register map (Ring protocol, Ring
reset) and not from the RTL. After every rising edge of ``ring_clk`` the
bench compares each node's ``ring_out_valid`` with the model, and the word
whenever one leaves. Simple responders answer the configuration, policy and
counter handshakes on the core side. The node's ``rst_n`` is driven directly,
so ring cycle 0 is the first cycle in which the bench holds it high.

What the model holds each node to:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Latency
     - A word leaves exactly 3 ring cycles after it arrives, unless a reset
       edge falls in between. No other word leaves.
   * - Framing
     - A header follows a gap or the third word of a frame. A frame for the
       node (opcode 1 or 2, its id in bits 7 to 0) is answered only when its
       address and data words follow in the next two cycles. The header then
       leaves with bit 15 set and a read's data word carries the register.
       Cut frames, replies and frames for other ids pass unchanged.
   * - After a reset
     - A word in cycle 0 is a header only if no word came in the last reset
       cycle. Otherwise every word passes unchanged until the first gap.
   * - Registers
     - Only a whole frame for the node writes, reads, or keeps a counter's
       high half. A ring reset restores the defaults. Every read is checked
       against the model, and 70 reads a run also against written values.
   * - Core side
     - Every configuration copy carries the registers that stood before its
       launch, and no copy leaves without a write, a reset or a fall of
       ``have_config``. ``policy_seq`` toggles exactly when a whole command
       frame is taken, with the address and entry of the model. ``count_ack``
       answers each refresh within 8 ring cycles.

A run takes the directed cases first, then random traffic. After the
directed cases, every 2,000 cycles of random traffic and at the end, the ring
is left idle and the bench checks that every handshake is idle and that the
core's copy equals the registers, then reads back every register of both
nodes:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - start-up
     - both domains in reset for 8 ring cycles, defaults read back
   * - cut frames
     - headers alone and with their address, for writes, reads and
       ``POLICY_CMD``, replies and other opcodes for the node's id
   * - reset sweep
     - resets of 1 to 8 cycles starting at each word of a frame in a run of
       back-to-back frames whose data words look like requests, ending on a
       word or on a gap (48 cases), and 54 words without a gap after a reset
   * - policy
     - an entry written, writes ignored while busy, an entry read, and a
       command frame that ends right before a ring reset
   * - clear
     - ``CONTROL[1]`` held while the copy that carries it waits
   * - counters
     - low and high halves across refreshes, and a cut low read
   * - random
     - 100,000 ring cycles of whole and cut frames, gaps, replies, other
       ids, ring resets of 1 to 8 cycles about every 250 cycles (30% of
       them with an idle last cycle), counter refreshes and core resets

The seed is given as ``+seed=N`` and the length of the random phase as
``+cycles=N``. ``+trace_from=N +trace_to=M`` prints every node's inputs,
outputs and model state over those ring cycles. A watchdog ends a run at
ring cycle 60,000 plus twice the length of the random phase. ``make
bench-ring-node`` builds the bench with Verilator, with registers and
variables starting random as in sign-off, and runs seeds 1 to 4
(``RING_BENCH_SEEDS``, ``RING_BENCH_CYCLES``). It fails on any seed that
does not end on ``BENCH PASS``.

Results
-------

On the ring node of ffef6ce (``make bench-ring-node``):

.. code-block:: text

   seed 1      PASS     0.1 s  146330 words checked, 70 of them against written values
   seed 2      PASS     0.1 s  146164 words checked, 70 of them against written values
   seed 3      PASS     0.1 s  146170 words checked, 70 of them against written values
   seed 4      PASS     0.1 s  146516 words checked, 70 of them against written values
   ring bench: all seeds passed

Seeds 1 to 200 at the same length also pass (29.2 million words and 72,384
ring resets). Each seed prints where its resets ended, for seed 1:

.. code-block:: text

   ring resets by length 1 to 8: 50 49 54 67 52 50 48 50
   first cycle after a reset on a planned header: 72 after a gap, 37 after a word
   first cycle after a reset on a planned address: 38 after a gap, 63 after a word
   first cycle after a reset on a planned data: 35 after a gap, 60 after a word

A run fails if any of these six counts is 0. Over seeds 1 to 4 the bench
reaches every line and branch of the ring node (142 of 142 lines and 336 of
336 branch points in Verilator's line coverage).

No fault of the ring node was found. One behaviour is noted for the
owner of the RTL: when a ring reset starts in the cycle right after the data
word of a whole ``POLICY_CMD`` write of 1 or 2, ``policy_seq`` still toggles
at the first reset edge, while ``policy_op`` is already 0. The core receives
a command with opcode 0, which it acknowledges without an access, and
``POLICY_CMD`` reads busy after the reset until that acknowledge has come
back. The register map allows that such a command may or may not reach the
core (Ring protocol), so the model accepts a toggle there as long as the
command is opcode 0 or 3 or the one that was written. The directed case
shows it in every run:

.. code-block:: text

   [3151] node 00: policy command 0 000 leaves at the first edge of a ring reset
   [3339] node c3: policy command 0 000 leaves at the first edge of a ring reset

Faults
------

The six broken nodes that were tried by hand for release 1.1 are kept as
patches (``tests/faults/*.patch``, for ``patch -p1``). Each was planted in a
private copy of the tree and run with the ``ring_reset`` run of the locked
bench and with ``make bench-ring-node``. Release 1.0 of the node (the ring
frame change reversed) was run the same way on the ring node bench.

.. list-table::
   :header-rows: 1

   * - Patch
     - Locked bench, ``ring_reset``
     - Ring node bench, seeds 1 to 4
     - First error of the ring node bench, seed 1
   * - ``ring_no_gap_wait``
     - FAIL, 12 errors
     - FAIL, 388 to 71,961 errors
     - ``[324] node c3: word leaves as a0c3, expected 20c3 (reset sweep)``
   * - ``ring_wait_every_reset``
     - FAIL, 10 errors
     - FAIL, 313 to 167,202 errors
     - ``[381] node c3: word leaves as 10c3, expected 90c3 (reset sweep)``
   * - ``ring_reply_no_data``
     - FAIL, 9 errors
     - FAIL, 1,489 to 1,590 errors
     - ``[86] node 00: word leaves as 9000, expected 1000 (cut frames)``
   * - ``ring_reply_no_address``
     - FAIL, 4 errors
     - FAIL, 504 to 587 errors
     - ``[84] node 00: word leaves as 9000, expected 1000 (cut frames)``
   * - ``ring_address_valid_dropped``
     - FAIL, 540 errors
     - FAIL, 17,971 to 18,079 errors
     - ``[33] node 00: ring_out_valid 0, expected 1 (start-up)``
   * - ``ring_endless_wait``
     - FAIL, 73 errors
     - FAIL, 206,998 to 214,979 errors
     - ``[233] node 00: word leaves as 2000, expected a000 (reset sweep)``
   * - release 1.0 node
     - not run
     - FAIL, 3,749 to 75,274 errors
     - ``[84] node 00: word leaves as 9000, expected 1000 (cut frames)``

Every fault is caught in the directed cases, so the catch does not depend
on the seed. Sign-off's faults check, run on a scratch copy of the top's
configuration in a private copy of the tree (ffef6ce with the working
tree's RTL), took each patch as caught by ``bench:run/test=ring_reset,seed=1``
and, given ``make bench-ring-node`` as the command, as caught by the ring
node bench:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 343 s
   ring_no_gap_wait pass caught by bench:run/test=ring_reset,seed=1: BENCH FAIL (12 errors), ...
   PASS  faults       6 of 6 items passed, 54 s
   ring_no_gap_wait_node_bench pass the command exited with 2 and printed 'ring bench: FAILED'

The bench as an extra bench of the top's configuration (top
``ring_node_tb``, seeds 1 to 4) was accepted. Sign-off runs an extra bench
only in its coverage and mutants checks, not in its bench check, whose 16
items are the twelve runs of the locked bench and its clock, reset and dut
items. Its coverage check ran the four seeds, each ending on ``BENCH PASS``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 99 s

Not checked
-----------

* Sign-off's mutants check was not run with the extra bench, because it
  runs on the whole top.
* The data lines of ``ring_out_data`` are not checked in a cycle without a
  valid word.
* ``CONTROL[1]``, the busy bit of ``POLICY_CMD`` and the ``POLICY_DATA``
  registers after a read command are not checked for 3 ring cycles after
  their acknowledge toggles, since the node may or may not have seen it
  yet. A high half that is read with no low read since the last reset is
  not checked either.
* In random traffic, writes to the policy registers are sent only while the
  policy handshake is idle. Writes while busy are only in the directed case.
* The responders run on the ring clock, so the synchronizers always see
  their inputs change at the same point of the cycle. A core reset is
  modelled as a fall of ``have_config`` alone, and ``core_in_reset`` is high
  only at start-up.
* The packing of ``cfg_snapshot`` and the mapping of ``count_index`` to the
  shadows are taken from the node's ports, which no document gives.
* At the first edge of a ring reset the model follows the node on whether a
  policy command leaves (see Results), so that case is checked only for
  the command that leaves, not for whether one does.
