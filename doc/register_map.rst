============
Register map
============

You configure hvar-fru and read its counters over the chip's 16-bit register
ring, a daisy chain that runs on ``ring_clk`` (200 MHz). The unit is one node
on the ring, with the node id given by the top parameter ``RING_NODE_ID``
(default 0x00). Every register is 16 bits and lives in the ring clock domain.
Configuration reaches the core through a handshake, and the counters are read
from shadows that the core refreshes.

Ring protocol
=============

The node passes every word from ``ring_in_*`` to ``ring_out_*`` with a latency
of exactly 3 ring cycles, whether or not it answers the frame. A word is
present when its valid bit is high.

A frame is three words in consecutive cycles: header, address and data.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Meaning
   * - [15:12]
     - Opcode: 1 write, 2 read, 9 write reply, 10 read reply.
   * - [11:8]
     - Zero. Passed unchanged.
   * - [7:0]
     - Node id.

A frame starts with a valid word that follows a cycle without a valid word,
or that directly follows the third word of a frame. Frames may follow each
other without a gap, and the gaps between frames may have any length.

The node answers a frame whose node id equals ``RING_NODE_ID`` and whose
opcode is write or read, in place:

* A write is performed when its data word arrives. The frame leaves as a write
  reply (opcode 9) with its address and data unchanged.
* A read leaves as a read reply (opcode 10), with its address unchanged and
  the register's value in the data word, as the register stands in the ring
  cycle after the data word arrives.

The node decides on the reply as the header moves from its second pipeline
stage to its output register. The address word is then in the first stage
and the data word at the input, so the header becomes a reply only when both
follow it in the next two ring cycles. A frame cut short by a gap (a header
alone, or a header and its address word) leaves with every word unchanged,
as a frame for another node does, and nothing is written or read. Every other
frame passes unchanged too, replies and frames for other nodes included.
Release 1.0 decided one stage earlier, when only the address word had
arrived, so a cut frame left as a write or read reply although the node had
performed nothing.

A reply means that the node received the whole frame and applied the rules
of this register map to it. A write to a read-only or unmapped address, or
to the policy registers while busy reads 1, changes nothing and is answered
like any write. A read of an unmapped address returns 0. Bits that a
register does not have read as 0 and are ignored when written.

A reply counts only when its address and data words arrive with it. A ring
reset that starts right after the decision can clear the output behind the
reply header, which then leaves alone. The reset returns the ring registers
to their defaults in any case, so you write them again after it. A policy
command in such a frame may or may not have reached the core, so you repeat
its whole sequence.

Ring reset
----------

During a ring reset the node passes no word and answers nothing, and a frame
in progress when the reset starts is lost. After the reset the node takes a
header only after a cycle without a valid word, and passes every word
unchanged until then. The first ring cycle after the reset counts as a header
cycle only if no word was offered in the last cycle of the reset. A ring that
never leaves a gap after a reset is therefore not answered until it does, so
leave at least one idle cycle at the end of each ring reset or after it. The
specification gives the ring cycles of the reset (Resets, Ring reset alone).

Release 1.0 took the first valid word after the reset as a header, so after a
reset that ended in mid-frame it took the cut frame's data word as a header
and, if that word looked like a request for this node, wrote or read with the
next frame's header and address word, one word off until the next gap.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0xF4A1
     - [15:0] identifies the unit.
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0001
     - [0] enable ingress. [1] clear counters: writing 1 clears every
       counter. The bit reads 1 until the clear has reached the core.
   * - 0x0002
     - ``TIMEOUT``
     - RW
     - 0x0100
     - [15:0] age limit of a context in ager ticks.
   * - 0x0003
     - ``TICK_SHIFT``
     - RW
     - 0x000A
     - [3:0] an ager tick is 2\ :sup:`TICK_SHIFT` core cycles.
   * - 0x0004
     - ``ROOM_LOW``
     - RW
     - 0x0010
     - [15:0] the allocator avoids a bank with fewer free pages.
   * - 0x0005
     - ``ALERT_MASK``
     - RW
     - 0x00FE
     - [15:0] bit *t* enables alert type *t* (1 to 7). The other bits have
       no type.
   * - 0x0010
     - ``POLICY_ADDR``
     - RW
     - 0x0000
     - [8:0] policy table index (destination).
   * - 0x0011
     - ``POLICY_DATA0``
     - RW
     - 0x0000
     - [15:0] entry bits [15:0].
   * - 0x0012
     - ``POLICY_DATA1``
     - RW
     - 0x0000
     - [15:0] entry bits [31:16].
   * - 0x0013
     - ``POLICY_DATA2``
     - RW
     - 0x0000
     - [15:0] entry bits [47:32].
   * - 0x0014
     - ``POLICY_DATA3``
     - RW
     - 0x0000
     - [15:0] entry bits [63:48].
   * - 0x0015
     - ``POLICY_CMD``
     - RW
     - 0x0000
     - Write 1: write ``POLICY_DATA`` into entry ``POLICY_ADDR``. Write 2:
       read entry ``POLICY_ADDR`` into ``POLICY_DATA``. Other values do
       nothing. Reads [15] busy and [1:0] the last command taken.
   * - 0x0020 to 0x003B
     - Counters
     - RO
     - 0
     - 32-bit counters, low half at 0x0020 + 2\ *n*, high half at
       0x0021 + 2\ *n*.
   * - 0x0040
     - ``VERDICT_LATENCY_MAX``
     - RO
     - 0
     - [3:0] worst verdict latency of all banks in cycles from B0, over the
       beats that were not parked.
   * - 0x0041 to 0x0044
     - ``BANK_FREE0`` to ``BANK_FREE3``
     - RO
     - 0
     - [8:0] free pages of bank 0 to 3.

The configuration registers keep their values over a core reset. A ring
reset returns them to the values above.

When a write takes effect
-------------------------

The data word of a write arrives in ring cycle *r*, and the register holds
the new value from ring cycle *r* + 2, so a read frame that follows the write
returns it. ``POLICY_ADDR`` and the ``POLICY_DATA`` registers act only
through the next ``POLICY_CMD``.

A write to ``CONTROL``, ``TIMEOUT``, ``TICK_SHIFT``, ``ROOM_LOW`` or
``ALERT_MASK`` sends a copy of all five to the core. The copy starts at the
end of ring cycle *r* + 2 when no copy is in flight. Otherwise it starts when
the core's acknowledge of the copy in flight has reached the ring domain, and
it then carries the values as they stand at that moment, so only the last
value written meanwhile reaches the core. The core takes a copy at the third
rising edge of ``clk`` after the ring clock edge that starts it, or at the
fourth when the first synchronizer stage misses the change. Core cycle *A* is
the first cycle in which the core's copy holds the new value.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - First cycle or lookup that uses the new value
   * - ``CONTROL[0]``
     - ``in_ready`` from core cycle *A* + 1. A cleared bit holds ``in_ready``
       low from the first cycle from *A* + 1 on in which no fragment is open,
       so a fragment in progress is completed first.
   * - ``CONTROL[1]``
     - The core clears every counter at the end of cycle *A* and counts every
       increment that reaches the counters from cycle *A* on. The bit reads 1
       from ring cycle *r* + 2 until the core's acknowledge of the copy has
       reached the ring domain.
   * - ``TIMEOUT``
     - The context partition takes the value at the end of cycle *A* + 1. An
       ager read whose C2 falls in cycle *A* + 4 or later judges the age of
       the set's ways against it.
   * - ``TICK_SHIFT``
     - The context partition takes the value at the end of cycle *A* + 1, and
       the ager's ticks follow it from cycle *A* + 2.
   * - ``ROOM_LOW``
     - A lookup whose C3 falls in cycle *A* + 2 or later allocates by the new
       level.
   * - ``ALERT_MASK``
     - Records offered to the top's alert queue from cycle *A* on. The banks'
       own alert queues are not masked.
   * - ``POLICY_CMD``
     - A command is taken in ring cycle *r* + 1 unless busy reads 1, and busy
       reads 1 from ring cycle *r* + 2 until the core's acknowledge has
       reached the ring domain. After a write command, every lookup that
       reaches the context partition after busy has fallen uses the new
       entry. After a read command, the ``POLICY_DATA`` registers hold the
       entry when busy reads 0.

A core reset returns the core's copies to the defaults and holds the
ingress closed until a new copy has arrived. The ring node sends that copy
when it sees the reset, and the core takes it after its reset ends. A ring
reset returns the registers to their defaults and sends them to the core as
one copy after the reset ends.

Policy table
------------

The policy table holds 512 entries of 64 bits in the core, laid out as in the
specification. Its contents after power-up are undefined, and it keeps them
over both resets, so you write every entry that can be used before you enable
traffic. To write an entry, write ``POLICY_ADDR`` and the four
``POLICY_DATA`` registers, then write 1 to ``POLICY_CMD``. To read one, write
``POLICY_ADDR``, write 2 to ``POLICY_CMD``, wait until busy reads 0 and read
the ``POLICY_DATA`` registers, which then hold the entry. While busy reads 1,
writes to ``POLICY_CMD``, ``POLICY_ADDR`` and the ``POLICY_DATA`` registers
are ignored.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - *n*
     - Low half
     - Counts
   * - 0
     - 0x0020
     - Ingress beats, each counted when it leaves the input register,
       discarded ones included.
   * - 1
     - 0x0022
     - Egress beats delivered.
   * - 2
     - 0x0024
     - Datagrams completed.
   * - 3
     - 0x0026
     - Slow fragments sent.
   * - 4
     - 0x0028
     - Alert records delivered.
   * - 5
     - 0x002A
     - Alert records dropped because the queue was full.
   * - 6
     - 0x002C
     - Datagrams and slow fragments delivered with ``out_evasion``.
   * - 7
     - 0x002E
     - Timeout releases decided by the ager, including releases that the
       bank absorbs because the datagram completed.
   * - 8
     - 0x0030
     - Fragments that found their set full.
   * - 9
     - 0x0032
     - Contexts that ran out of pages (no-room records of the banks, masked
       or dropped ones included).
   * - 10
     - 0x0034
     - Oversize records raised by the banks: fragments that made their
       context slow by their end, oversize or in conflict with the known
       total, and last fragments that end before a stored granule. Counted
       whether or not the alert mask lets the record out.
   * - 11
     - 0x0036
     - Stale commands.
   * - 12
     - 0x0038
     - Cut fragments, discarded runs and zero-length fragments (2 when a
       zero-length fragment cuts an open one).
   * - 13
     - 0x003A
     - Overlapping beats.

Counters are 32 bits, wrap, and are cleared by a core reset and by
``CONTROL[1]`` (When a write takes effect). Read the low half first: the read
of a low half keeps the high half of the same shadow, and the next read of
that counter's high half returns the kept value, so the pair is consistent. The shadows, the latency
maximum and the free-page counts read 0 after a ring reset until the core has
refreshed them, which takes well under a microsecond.
``VERDICT_LATENCY_MAX`` is the largest of the banks' own maxima, which only a
core reset clears.

Testbench coverage
------------------

Every run of the testbench reads ``ID`` at start-up and compares the
counters with its own tally at its end. The table gives, for each register,
the runs (``+test=NAME``) that write it and read it back, and what they leave
out.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Register
     - Written and read back
     - Not read back
   * - ``ID``
     - ``ring`` writes 0 and reads 0xF4A1. Read in every run.
     -
   * - ``CONTROL``
     - ``ring`` writes 0x0003 and reads 0x0001 once the clear has reached
       the core. ``ring_reset`` reads the default.
     - Bit 0 written as 0 is judged by ``in_ready`` only. No run checks that
       bit 1 reads 1 while the clear is on its way.
   * - ``TIMEOUT``
     - ``core_reset`` writes 32 and reads it back after a core reset.
       ``ring_reset`` reads the default after a ring reset.
     -
   * - ``TICK_SHIFT``
     - ``ring`` writes 0xFFFF and reads 0x000F. ``core_reset`` reads 4 back.
     -
   * - ``ROOM_LOW``
     - ``slow``, ``held_pass`` and ``ring_reset`` write it. ``ring_reset``
       reads the default after a ring reset.
     - A written value is never read back.
   * - ``ALERT_MASK``
     - ``ring`` writes 0x00FC and 0x00FE. ``ring_reset`` reads the default
       after a ring reset.
     - A written value is never read back.
   * - ``POLICY_ADDR``
     - ``ring`` writes 0xFFFF and reads 0x01FF.
     -
   * - ``POLICY_DATA0`` to ``POLICY_DATA3``
     - Every run writes entries through them. ``ring`` reads entries back
       with a read command, which loads the registers from the table.
     - A written value is read back only through the table.
   * - ``POLICY_CMD``
     - ``ring`` writes 1 and 2, polls busy and reads 2 as the last command.
     - The last command read as 1.
   * - Counters 0 to 4, 6 and 12
     - Read and compared exactly at the end of every run.
     -
   * - Counters 5 and 11
     - Read as 0 at the end of every run that drops no alert, and counter 5
       as more than 0 in ``egress``.
     -
   * - Counters 7, 10 and 13
     - Counter 7 as at least the timeout alerts seen, 10 as the oversize
       alerts seen, 13 as the overlapping beats in the runs that count them.
     -
   * - Counters 8 and 9
     -
     - Never read. The set-full and no-room alerts of ``slow`` are checked,
       not their counters.
   * - ``VERDICT_LATENCY_MAX``
     - Read and checked against 6 in every run, and as 0 after a core reset
       in ``core_reset``.
     -
   * - ``BANK_FREE0`` to ``BANK_FREE3``
     - Read as 256 while the pools settle at the end of a run.
       ``held_pass`` reads 0 in the bank that it has filled.
     - No count between 0 and 256 is compared.

The read-only registers cannot be written, and the testbench checks that a
write to ``ID`` changes nothing. A write to an unmapped address, and a write
to a counter, are not tried. ``ring`` also checks a frame for another node, a
reply frame and a read of an unmapped address, and ``ring_reset`` a frame
cut by a ring reset.

In the release 1.1 testbench, ``ring_reset`` also sends these cases:

* Cut frames (a header alone, and a header with its address word) for a
  write and a read, for this node and for another, before a whole frame and
  during a core reset.
* A ring reset in mid-frame under back-to-back frames whose data word looks
  like a request for this node.
* A ring reset right after a reply decision.
* A whole frame in the first cycle after a ring reset.

It checks every word that leaves the node, and that no register changed
where the frame must perform nothing.
