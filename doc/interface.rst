==========
Interfaces
==========

hvar-fru has four interfaces at its top: the parser ingress on the west edge,
the egress to the inspection engine on the east edge, the alerts to the host
event queue on the north edge and the register ring on the south edge. Inside,
the top talks to the context partition and the four banks through registered
ports with credit flow control. The units, encodings, policies and pipelines
behind these ports are those of the specification.

Top ports
=========

The ring ports are timed on ``ring_clk`` and every other port except the
clocks, resets and scan ports on ``clk``. Every output comes from a flop. The
top has one parameter, ``RING_NODE_ID`` (8 bits, default 0x00).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low. Hold it low for at least 4
       cycles of ``clk``.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous, active low. Hold it low for at least 2
       cycles of ``ring_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs, one a chain, ordered as in the specification.
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs, same order.
   * - ``in_valid``
     - in
     - 1
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - The unit takes the beat offered in this cycle.
   * - ``in_sop``
     - in
     - 1
     - The beat is the first beat of a fragment.
   * - ``in_data``
     - in
     - 512
     - Fragment bytes 64\ *k* to 64\ *k* + 63 of beat *k*, byte 0 in
       bits [7:0]. Bytes past the fragment's end are ignored.
   * - ``in_key``
     - in
     - 96
     - Flow handle [95:16] and IP identification [15:0].
   * - ``in_offset``
     - in
     - 13
     - Fragment offset in granules.
   * - ``in_length``
     - in
     - 16
     - Fragment length in bytes, at least 1.
   * - ``in_more``
     - in
     - 1
     - More-fragments flag.
   * - ``out_valid``
     - out
     - 1
     - A beat is offered.
   * - ``out_ready``
     - in
     - 1
     - The engine takes the beat offered in this cycle.
   * - ``out_channel``
     - out
     - 2
     - The bank that sends the beat.
   * - ``out_data``
     - out
     - 512
     - Bytes from ``out_offset``, packed from bit 0. Bytes past
       ``out_bytes`` are undefined.
   * - ``out_key``
     - out
     - 96
     - The datagram's key.
   * - ``out_offset``
     - out
     - 16
     - Byte offset of the beat's first byte in the datagram.
   * - ``out_bytes``
     - out
     - 7
     - Valid bytes in the beat, 1 to 64.
   * - ``out_sop``
     - out
     - 1
     - First beat of a datagram or slow fragment.
   * - ``out_eop``
     - out
     - 1
     - Last beat of a datagram or slow fragment.
   * - ``out_more``
     - out
     - 1
     - Slow fragment only: 1 unless the fragment ends at the datagram's known
       total length (for a cut fragment, on its last beat). 0 on a complete
       datagram.
   * - ``out_slow``
     - out
     - 1
     - The beat belongs to a fragment for the host slow path.
   * - ``out_evasion``
     - out
     - 1
     - On the last beat only: the context saw a byte difference.
   * - ``alert_valid``
     - out
     - 1
     - An alert record is offered.
   * - ``alert_ready``
     - in
     - 1
     - The host takes the record offered in this cycle.
   * - ``alert_data``
     - out
     - 64
     - Alert record, laid out as in the specification.
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word arrives.
   * - ``ring_in_data``
     - in
     - 16
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word leaves.
   * - ``ring_out_data``
     - out
     - 16
     - Ring word.

Ingress
-------

A beat is taken in every cycle in which ``in_valid`` and ``in_ready`` are both
high, and only then. The parser may change or withdraw a beat that has not been
taken. ``in_ready`` does not depend on ``in_valid`` in the same cycle. The
parser sends the beats of one fragment in order and without beats of another
fragment between them, and repeats the fragment's key, offset, length and flag
on every beat. The unit uses those of the beat with ``in_sop``.

Egress
------

A beat is delivered in every cycle in which ``out_valid`` and ``out_ready`` are
both high. While ``out_valid`` is high and ``out_ready`` low, every ``out_*``
output holds its value. A complete datagram of *n* bytes leaves as
⌈\ *n* / 64⌉ beats at offsets 0, 64, 128 and so on, with ``out_slow`` = 0 and
``out_more`` = 0. A slow fragment leaves with ``out_slow`` = 1, as described in
the specification's slow path. ``out_evasion`` is 0 on every beat but the
last. The beats of one datagram or slow fragment leave contiguously on their
channel, in order. Beats of different channels interleave.

The datagrams and slow fragments of one context leave in order. Those of
different contexts of one bank leave in the order in which the bank's
coverage stage takes the command that starts each of them (for a datagram,
the beat that completes it), which differs from the order of the result
stream when a command waits for its row (specification, Bank).

Alerts
------

A record is delivered in every cycle in which ``alert_valid`` and
``alert_ready`` are both high. While ``alert_valid`` is high and
``alert_ready`` low, ``alert_data`` holds its value. Records are dropped and
counted only when the alert queue has no room for their source, never because
of a handshake in progress.

Ring
----

The ring ports carry the frames described in the register map. There is no
back-pressure: a word arriving on ``ring_in_*`` always leaves on
``ring_out_*`` 3 ring cycles later, changed only where the frame is answered.
The words that a ring reset catches inside the node are the exception, and
the specification gives them (Resets, Ring reset alone).

A frame for this node is answered only when its address and data words follow
the header in the next two ring cycles. A frame cut short by a gap leaves with
every word unchanged, as a frame for another node does. A reply counts only
when its address and data words arrive with it. A ring reset right after the
reply decision can clear the output and leave the reply header alone, and the
reset returns the ring registers to their defaults in any case (Requests that
meet). Release 1.0 turned the header into a reply before its data word had
arrived, so a cut frame left as a write or read reply although nothing was
performed.

After a ring reset the node takes a header only after a cycle without a valid
word, and passes every word unchanged until then. The first cycle after the
reset counts as a header cycle only if no word was offered in the last cycle
of the reset. The cost is that a ring that never leaves a gap after a reset is
never answered until it does. Leave at least one idle cycle at the end of the
reset or after it. Release 1.0 took the first valid word after the reset as a
header, so a reset in mid-frame could make it take a data word as a header and
write or read one word off until the next gap.

Context partition ports
=======================

Every input is registered at its pin and every output is driven from a flop.
A pulse is high for one cycle. A credit pulse returns one entry to the sender.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top, synchronous, active low. It is low for at
       least 3 cycles.
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - Scan.
   * - ``scan_out``
     - out
     - 4
     - Scan.
   * - ``lookup_valid``
     - in
     - 1
     - Pulse: one lookup, one a fragment. Needs a credit.
   * - ``lookup_key``
     - in
     - 96
     - Fragment key.
   * - ``lookup_offset``
     - in
     - 13
     - Fragment offset in granules.
   * - ``lookup_length``
     - in
     - 16
     - Fragment length in bytes.
   * - ``lookup_more``
     - in
     - 1
     - More-fragments flag.
   * - ``lookup_credit``
     - out
     - 1
     - Pulse: one lookup entry freed. 6 entries (``LOOKUP_CREDITS``).
   * - ``result_valid``
     - out
     - 1
     - Pulse: one result. Needs a credit.
   * - ``result_kind``
     - out
     - 2
     - 0 fragment, 1 release, 2 pass.
   * - ``result_context``
     - out
     - 8
     - ``{way, set}``. For a pass, the way gives the bank.
   * - ``result_generation``
     - out
     - 1
     - The way's generation bit. 0 for a pass.
   * - ``result_new``
     - out
     - 1
     - Fragment only: this lookup allocated the way.
   * - ``result_slow``
     - out
     - 1
     - Fragment: the context is slow. Pass and release: 1.
   * - ``result_policy``
     - out
     - 3
     - The context's policy. For a pass, the destination's entry.
   * - ``result_total_known``
     - out
     - 1
     - The context's total length is known, this fragment included. For a
       pass, the fragment is a last fragment.
   * - ``result_total_length``
     - out
     - 12
     - Total length − 1, in bytes, when known.
   * - ``result_key``
     - out
     - 96
     - Fragment and pass: the fragment's key. Release: the stored key.
   * - ``result_alert``
     - out
     - 4
     - Alert for the bank to raise: oversize on the fragment that made the
       context slow, timeout or set full on a release, set full on a pass,
       otherwise 0.
   * - ``result_credit``
     - in
     - 1
     - Pulse: one result entry freed in the top. 6 entries
       (``RESULT_CREDITS``).
   * - ``event_valid``
     - in
     - 1
     - Pulse: a bank reports a context released. One a cycle at most.
   * - ``event_context``
     - in
     - 8
     - ``{bank, set}`` of the released context.
   * - ``event_room``
     - in
     - 4
     - Level, one bit a bank: its free pages are at least ``ROOM_LOW``.
   * - ``cfg_valid``
     - in
     - 1
     - Pulse: a new configuration copy on ``cfg_timeout`` and
       ``cfg_tick_shift``.
   * - ``cfg_timeout``
     - in
     - 16
     - Age limit in ticks.
   * - ``cfg_tick_shift``
     - in
     - 4
     - A tick is 2\ :sup:`cfg_tick_shift` cycles.
   * - ``cfg_policy_valid``
     - in
     - 1
     - Pulse: one policy table command. One at a time.
   * - ``cfg_policy_write``
     - in
     - 1
     - 1 write, 0 read.
   * - ``cfg_policy_addr``
     - in
     - 9
     - Destination index.
   * - ``cfg_policy_wdata``
     - in
     - 64
     - Entry to write.
   * - ``cfg_policy_done``
     - out
     - 1
     - Pulse: the policy command is done.
   * - ``cfg_policy_rdata``
     - out
     - 64
     - Entry read, valid with ``cfg_policy_done`` after a read.
   * - ``stat_lookups``
     - out
     - 1
     - Pulse a lookup.
   * - ``stat_allocations``
     - out
     - 1
     - Pulse an allocation.
   * - ``stat_timeouts``
     - out
     - 1
     - Pulse a timeout release.
   * - ``stat_set_full``
     - out
     - 1
     - Pulse a lookup that found its set full.
   * - ``stat_oversize``
     - out
     - 1
     - Pulse a fragment that made its context slow by its end, oversize or in
       conflict with the known total. The top does not count it: its
       oversize counter counts the banks' oversize records.

Result stream
-------------

Results leave in lookup order, one for each lookup, and releases are placed
between them. The pass of a fragment that found its set full leaves in order,
and the release of the way that it displaced follows at least 3 cycles later,
so slow beats of that context can reach the bank before the release. A
release is sent at most once for each generation of a context, and the way is
free again only after its bank's report arrives on ``event_valid``. A release
decided just before the report arrives can still follow it, and the bank
absorbs such a release.

Bank partition ports
====================

Every input is registered at its pin and every output is driven from a flop.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 1, 4
     - As in the context partition.
   * - ``scan_out``
     - out
     - 4
     - Scan.
   * - ``cmd_valid``
     - in
     - 1
     - Pulse: one command. Needs a credit.
   * - ``cmd_kind``
     - in
     - 2
     - 0 beat, 1 release, 2 pass.
   * - ``cmd_set``
     - in
     - 6
     - Set of the context.
   * - ``cmd_generation``
     - in
     - 1
     - Generation of the context.
   * - ``cmd_new``
     - in
     - 1
     - Beat: start an empty row with this generation.
   * - ``cmd_slow``
     - in
     - 1
     - Beat: the context is slow.
   * - ``cmd_policy``
     - in
     - 3
     - Policy of the context.
   * - ``cmd_frag_offset``
     - in
     - 13
     - Fragment offset in granules.
   * - ``cmd_frag_length``
     - in
     - 16
     - Fragment length in bytes.
   * - ``cmd_total_known``
     - in
     - 1
     - The total length is known.
   * - ``cmd_total_length``
     - in
     - 12
     - Total length − 1, in bytes.
   * - ``cmd_beat_granule``
     - in
     - 13
     - Datagram granule at the beat's start, fragment offset + 8\ *k*.
   * - ``cmd_first``
     - in
     - 1
     - First beat of the fragment.
   * - ``cmd_last``
     - in
     - 1
     - Last beat of the fragment.
   * - ``cmd_mask``
     - in
     - 8
     - Aligned slots that hold fragment bytes. 0 on the beat that closes a
       cut fragment.
   * - ``cmd_data``
     - in
     - 512
     - Aligned beat.
   * - ``cmd_key``
     - in
     - 96
     - Key of the fragment or, for a release, the stored key.
   * - ``cmd_alert``
     - in
     - 4
     - Alert type to raise when the command is carried out, 0 none.
   * - ``cmd_credit``
     - out
     - 1
     - Pulse: one command entry freed. 6 entries (``CMD_CREDITS``).
   * - ``dgram_ready``
     - out
     - 1
     - Pulse: one more beat waits in the bank's output queue.
   * - ``dgram_grant``
     - in
     - 1
     - Pulse: send one beat. At most one for each ``dgram_ready`` pulse.
   * - ``dgram_valid``
     - out
     - 1
     - Pulse: one output beat, two cycles after ``dgram_grant`` at the pin.
   * - ``dgram_data``, ``dgram_key``, ``dgram_offset``, ``dgram_bytes``
     - out
     - 512, 96, 16, 7
     - As ``out_data``, ``out_key``, ``out_offset``, ``out_bytes``.
   * - ``dgram_sop``, ``dgram_eop``, ``dgram_more``, ``dgram_slow``,
       ``dgram_evasion``
     - out
     - 1 each
     - As ``out_sop``, ``out_eop``, ``out_more``, ``out_slow``,
       ``out_evasion``.
   * - ``verdict_valid``
     - out
     - 1
     - Pulse: the verdict of one beat command, in the order in which the
       coverage stage takes the commands (command order unless a command
       is parked, see the specification's bank pipeline). Stale and
       slow beats get one too.
   * - ``verdict_overlap``
     - out
     - 1
     - Some slot of the beat was already covered. For a complete datagram,
       every slot below the total length counts as covered.
   * - ``verdict_keep_new``
     - out
     - 1
     - The arriving copy is kept in at least one overlapped slot.
   * - ``verdict_alert_valid``
     - out
     - 1
     - Pulse: one alert record. At most one a cycle. No credit: the top
       queues or drops it and counts.
   * - ``verdict_alert_data``
     - out
     - 64
     - Alert record.
   * - ``event_valid``
     - out
     - 1
     - Pulse: a context released (pages freed, row cleared). Needs a credit.
   * - ``event_set``
     - out
     - 6
     - Set of the released context.
   * - ``event_credit``
     - in
     - 1
     - Pulse: one event entry freed in the top. 4 entries
       (``EVENT_CREDITS``).
   * - ``stat_free_pages``
     - out
     - 9
     - Level: free pages, 0 to 256.
   * - ``stat_verdict_latency_max``
     - out
     - 4
     - Level: worst cycles from B0 to the verdict of a beat that was not
       parked (a beat of a cached context) since reset, saturating at 15.
   * - ``stat_overlap``
     - out
     - 1
     - Pulse an overlapping beat.
   * - ``stat_stale``
     - out
     - 1
     - Pulse a stale command.
   * - ``stat_completed``
     - out
     - 1
     - Pulse a completed datagram.
   * - ``stat_slow``
     - out
     - 1
     - Pulse a slow fragment sent (on its last beat).

Meaning of each command
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Fields used and action
   * - Beat
     - Every field. Tests and sets coverage, returns a verdict, stores or
       compares the beat, or passes it slow for a slow context.
   * - Release
     - ``cmd_set``, ``cmd_generation``, ``cmd_key``, ``cmd_alert``. Acts as
       the specification's release table says.
   * - Pass
     - The fragment and beat fields, ``cmd_key``, ``cmd_alert``. Sends the
       beat slow without touching any row.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource. Where the outcome depends on timing, the table says that the order
is free and lists every outcome that you must accept.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Same set
     - Two fragments of one new key in adjacent cycles, either order
     - One context. The first in lookup order allocates it, the second hits
       it. Both results carry the same context and generation.
   * - Same set
     - Two new keys in adjacent cycles
     - Two different ways. Which way each gets is free.
   * - Same set
     - A lookup and an ager release of the way it hits
     - If the release is decided first, the lookup gets ``result_slow`` = 1
       and its beats pass slow after the flush. Otherwise its beats reach the
       bank before the release and are flushed with the context. Order free.
   * - Same set
     - A new key in a full set
     - The fragment passes slow through the bank of the oldest way in
       allocation order, with ``ALERT_SET_FULL``. That way's release follows,
       with ``ALERT_SET_FULL`` too. Its stored granules leave slow, flushed by
       the first slow beat or by the release, whichever comes first.
   * - Same context
     - Beats of two fragments
     - Stream order. The second fragment's runs are taken from coverage as
       the first left it.
   * - Same context
     - Completion and a release
     - The release is absorbed, also when it arrives after the report: the
       datagram leaves complete once, one report frees the way, and no
       timeout or set-full alert is raised.
   * - Same context
     - A duplicate fragment and the readout of its complete datagram
     - Compared and dropped while the readout is under way, passed slow when
       the row has been cleared, or allocated a new context (which later
       times out and is flushed slow) when the report has freed the way.
       Order free. The duplicate is never lost, and is never stale.
   * - Same context
     - A fragment whose end conflicts with the known total
     - The context turns slow, ``ALERT_OVERSIZE``.
   * - Same context
     - A last fragment that ends before a stored granule
     - The bank turns the context slow, ``ALERT_OVERSIZE``, and flushes the
       stored runs whole.
   * - Same page
     - Beats of two contexts
     - Never: each page belongs to one context.
   * - Same page
     - Beats of one context
     - Stream order. Overlapped slots are resolved by the policy.
   * - Same quarter
     - The two halves of a split quarter
     - Joined in the pending granule or write buffer and written once. A
       read of the quarter sees both halves.
   * - Same pool macro
     - Pool stage, readout or flush, write buffer
     - The pool stage first, then the buffer writes that a reader waits for
       or that relieve a full side of the buffer, then the page read of a
       readout or flush, then the other buffer writes.
   * - Row RAMs of a bank
     - Fetch, write-backs, readout, early fetch
     - The write-back of a fetch's victim, the coverage stage, the write-back
       of a complete row, the readout's read, then an early fetch.
   * - Jobs of a bank
     - Two datagrams complete
     - The second readout starts when the first ends. The completing beat
       waits in the pool stage meanwhile.
   * - Output queue of a bank
     - Readout and a pass, slow beat or flush
     - The readout's beats first, contiguously. The slow beats follow.
   * - Egress
     - Beats of four channels
     - Round robin, one beat a cycle. The order between channels is free,
       the order within a channel is that given under Egress.
   * - Events to the context partition
     - Reports of four banks
     - One a cycle. The order between banks is free.
   * - Alert queue
     - Records of four banks and the ingress
     - The order between sources is free. The records of one source keep
       their order.
   * - Policy RAM
     - A lookup's read and a ring write of the same entry
     - The lookup gets the old or the new entry. Order free until the policy
       command is done. Every lookup that reaches the context partition after
       ``cfg_policy_done`` gets the new entry.
   * - Policy RAM
     - A ring access and lookups
     - The ring access takes the first cycle in which no lookup reads the same
       policy RAM. After waiting 3 cycles it takes the next cycle and holds
       the lookup back by one cycle. ``cfg_policy_done`` follows 2 cycles
       after the access.
   * - Ring and traffic
     - A configuration write and lookups
     - Lookups that start after the core's acknowledge use the new value.
       Lookups in flight keep the old one. ``TIMEOUT`` and ``TICK_SHIFT``
       apply from the ager's next visit of each set.
   * - Ring and traffic
     - Enable cleared during a fragment
     - The fragment is completed. ``in_ready`` falls at the next fragment
       boundary.
   * - Ring and traffic
     - Clear counters and counted events
     - The clear wins. Events of the cycle before the one in which it takes
       effect are lost. Events of that cycle itself are counted.
   * - Ring and traffic
     - A configuration write while a copy is in flight
     - The copy carries the old value, and the new one follows in the next
       copy. Only the last value written meanwhile is sent.
   * - Ring and traffic
     - A write to ``POLICY_ADDR``, ``POLICY_DATA`` or ``POLICY_CMD`` while
       busy
     - Ignored. The write reply still carries the data word.
   * - Ring and ring reset
     - A frame for this node and a ring reset that starts in one of the two
       ring cycles after its reply decision
     - The reply header leaves alone, or with its address word only, and is
       then no reply. The ring registers return to their defaults. A policy
       command in the frame may or may not reach the core.
   * - Command bus
     - Beats for several banks
     - Strict order of the result stream. A bank without a command credit
       holds every later command, for every bank.
   * - Ring and traffic
     - A counter read and traffic
     - The value is at most 1 µs old. A low half read followed by the high
       half read gives one consistent value.
