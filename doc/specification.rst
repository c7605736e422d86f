=========================
hvar-fru specification
=========================

hvar-fru reassembles fragmented IP datagrams of up to 2,048 bytes for one 400G
port of the intrusion-prevention chip. It takes fragments from the parser as
512-bit beats, stores them in payload pools, resolves overlaps by the
destination's policy, and sends complete datagrams to the inspection engine.
Datagrams that it cannot or may not reassemble go out on the same egress,
tagged for the host slow path. Overlaps whose bytes differ are reported as
evasion. The unit runs at 1,171.875 MHz (853 ps) in ASAP7 and takes and
delivers one beat per cycle.

The design has three levels. The top ``hvar_fru`` holds the ingress, the
aligner, the steer, the egress merge, the alert queue and the ring node. The
context partition ``fru_context`` (instance ``u_context``) finds or allocates
the context of every fragment and ages stale contexts out. Four copies of the
bank partition ``fru_bank`` (``u_bank0`` to ``u_bank3``) each hold 64 contexts
with their coverage, page tables and a 16 KB payload pool. Both partitions are
hardened and placed as blocks in the top.

You find the ports of every level in the interface document, the registers in
the register map and the duties of the chip around the unit in the integration
notes.

Units and encodings
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Definition
   * - Granule
     - 8 bytes. Coverage bit *i* of a context covers datagram bytes 8\ *i*
       to 8\ *i* + 7.
   * - Page
     - 64 bytes, 8 granules. Page *p* of a datagram holds granules 8\ *p* to
       8\ *p* + 7.
   * - Quarter
     - 16 bytes, 2 granules. Quarter *q* of a page holds bytes 16\ *q* to
       16\ *q* + 15 and lives in pool macro *q*.
   * - Datagram
     - At most 2,048 bytes, 256 granules, 32 pages.
   * - Beat
     - 64 bytes on a 512-bit bus, byte 0 in bits [7:0].

A fragment is given by its offset in granules (``in_offset``, as in the IP
header), its length in bytes (``in_length``) and its more-fragments flag
(``in_more``). Its end byte is offset × 8 + length. Its start granule is *s* =
offset and its end granule *e* is the granule of its last byte. Every fragment
but the last has a length that is a multiple of 8, so only a last fragment can
end inside a granule. The total length of a datagram becomes known from its
first last fragment (``in_more`` = 0) and is offset × 8 + length. Once it is
known, a last fragment must end at it and every other fragment within it. A
fragment that breaks this rule conflicts with the total and turns its context
slow with ``ALERT_OVERSIZE`` (see Allocation).

The context compares each fragment's end with the total that it holds when
the fragment is looked up. A last fragment that arrives after stored
fragments that reach past its end brings the total, and the bank, which keeps
coverage, finds the conflict: the first normal beat that carries a total
finds any stored granule past the total's last granule. The bank then turns
the context slow itself, as on no room (see Slow path), with
``ALERT_OVERSIZE``, flushes the stored runs whole, past the total, and passes
that beat and every later beat of the context. Coverage is kept in granules,
so stored bytes past the total inside the total's last granule are not seen.
They come from a fragment stored before the total was known that reaches
past the total inside that granule, and the readout drops them.

The ingress sets the bytes of a fragment's last beat past the fragment's end
to zero, so bus bytes never reach the pools. A fragment that ends inside a
granule stores that granule whole, with zeros past its end, and the bank
compares only the arriving fragment's own bytes. Where a last fragment ends
inside a granule, the zeros lie past the total length and never leave the
unit, because a readout and a flush end at the total length. The unit does
not check that only a last fragment ends inside a granule. Where another
fragment does, its zeros are datagram bytes for the unit: a later copy of
those bytes is compared with them, and they leave in the datagram unless a
later copy is kept.

Beat *k* of a fragment holds fragment bytes 64\ *k* to 64\ *k* + 63 and covers
datagram granules *s* + 8\ *k* to *s* + 8\ *k* + 7 (fewer in the last beat).
The aligner rotates every beat by *s* mod 8 granules, so that aligned slot
*j* (bytes 8\ *j* to 8\ *j* + 7 of the aligned beat) holds the granule whose
datagram index is congruent to *j* mod 8. An aligned beat then spans page
*P* = (*s* + 8\ *k*) / 8 in slots *j* ≥ *s* mod 8 and page *P* + 1 in slots
*j* < *s* mod 8. Its granule mask has one bit a slot, set where the slot holds
fragment bytes.

A context is named ``{way, set}`` (8 bits). The way number is the bank number,
so bank *w* holds the contexts ``{w, 0}`` to ``{w, 63}``. The key has 96 bits:
``key[95:16]`` is the flow handle given by the parser and ``key[15:0]`` the IP
identification. The set of a key is the exclusive or of its sixteen 6-bit
fields ``key[6i+5:6i]``. The destination index is ``key[24:16]``, the low 9
bits of the flow handle.

A policy table entry has 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [2:0]
     - Overlap policy: 0 first, 1 last, 2 BSD, 3 BSD-right, 4 Linux,
       5 Windows, 6 Solaris. Code 7 is treated as first.
   * - [3]
     - Slow path only. Every fragment of this destination goes to the host,
       tagged slow, and no overlap is resolved.
   * - [63:4]
     - Reserved, written as zero.

Data flow
=========

A beat moves west to east through five stages.

1. Ingress. The top registers the beat at the west edge, counts the beats of
   the fragment from ``in_sop`` and sends the first beat's key, offset, length
   and flag to the context partition as one lookup. The aligner rotates the
   beat, which then waits in a delay line for the lookup's result.
2. Lookup. The context partition hashes the key to its set, compares the
   keys of the set's four ways and returns the context, its generation, its
   policy and whether it is new or slow. Results leave in lookup order.
3. Steer. The top joins each aligned beat to its fragment's result and sends
   it as a command on the bank bus, with a one-hot bank select. All commands
   for one bank travel in one ordered stream. The bus reaches ``u_bank0`` and
   ``u_bank1`` from the steer's registers and ``u_bank2`` and ``u_bank3``
   through one more register, the command relay, so a command to a far bank
   arrives one cycle later.
4. Bank. The bank tests and sets the beat's coverage bits, returns the
   overlap verdict, writes the beat into its pool (after a byte comparison
   where the beat overlaps) and, when the datagram is complete, reads its pages
   in order into its output queue.
5. Merge. The top takes one beat a cycle from the four bank channels by round
   robin and sends it on the east edge.

Every partition port is registered next to its pin, and flow control across
every partition boundary uses credits. A receiver returns one credit pulse for
each entry that it frees. A sender starts with no credit and receives its
initial credits as pulses after the receiver has left reset.

Ingress
=======

The ingress accepts a beat when ``in_valid`` and ``in_ready`` are both high.
A beat with ``in_sop`` starts a fragment. The ingress takes the key, offset,
length and flag from that beat and ignores them on the later beats, which
repeat them. A fragment has ⌈length / 64⌉ beats.

The ingress cuts a fragment in these cases, raises one ``ALERT_CUT`` record
for it and counts it as a cut fragment:

* A beat with ``in_sop`` arrives before the current fragment has all its
  beats. The beats already taken stay where they went, and the new fragment
  starts. The record gives the cut fragment's offset and key.
* A beat without ``in_sop`` arrives when no fragment is open, as after a core
  reset in mid-fragment. The ingress discards beats until the next beat with
  ``in_sop``. The whole discarded run gives one alert, with the offset and key
  of its first beat.
* A fragment has length zero. Its one beat is discarded. When it arrives
  while a fragment is open, the ingress cuts the open fragment in one cycle
  and discards the beat in the next, so each cut has its record.

A fragment is looked up as soon as its first beat is taken, so a cut fragment
has already been looked up, and its commands carry its full length. The steer
closes it with one more beat command that has an empty mask and
``cmd_last``, so the bank ends the fragment and keeps what arrived.

``CONTROL[0]`` (enable ingress) holds ``in_ready`` low when cleared. It takes
effect at a fragment boundary: a fragment in progress is completed first.

The lookup register is loaded from the pins in the cycle in which the first
beat is taken, beside the input register. ``in_ready`` therefore rises only
while a lookup credit is in hand, whatever the next beat holds. The input
register holds the oldest beat while the delay line is full, and a skid
register takes the one beat that arrives before ``in_ready`` falls a cycle
later.

The delay line is sized from the lookup latency. A beat taken in cycle *t*
has its lookup at the context partition's pins in *t* + 1 (C0), its result
at the top's pins in *t* + 5 (C4) and in the steer's pin register in *t* + 6.
The beat spends *t* + 1 in the input register and reaches the fifth stage of
the delay line in *t* + 6, so 5 stages carry one beat a cycle without a gap.
A stage holds what the steer needs of a beat: the aligned data, its datagram
granule, the number of granules that it fills, its first and last flags, and
the fragment's length and more-fragments flag. The steer builds the slot mask
from the granule count, rotated by the granule's position in its page.

The steer keeps results in a queue of ``RESULT_CREDITS`` (6) entries, its pin
register among them, until their beats have left. A result popped in cycle
*t* returns its credit through the top's credit register and the context
partition's pin register in *t* + 2, where it lets a lookup issue (C1), and
that lookup's result is in the steer's pin register in *t* + 6. Six entries
therefore carry one result a cycle, as back-to-back one-beat fragments need.

Command credits
---------------

The steer counts the command credits of each bank and sends a command only
to a bank with a credit in hand. A credit is in use from the cycle in which
it leaves the bank's output register until its command is in the bank's pin
register. For ``u_bank0`` and ``u_bank1`` that is 4 cycles:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - *c*
     - ``cmd_credit`` high at the bank's pin.
   * - *c* + 1
     - The pulse is in the top's credit register and counts at once, so the
       steer issues in this cycle.
   * - *c* + 2
     - The command is in the steer's command register.
   * - *c* + 3
     - The command is in the bank's pin register (B0).

For ``u_bank2`` and ``u_bank3`` the command relay adds one cycle, so a
credit is in use for 5 cycles and the command reaches B0 in *c* + 4. The
``CMD_CREDITS`` (6) credits of a bank cover both loops, and one bank alone
can take a command every cycle while its queue has room. A command in the
relay holds its credit one cycle longer, so a far bank's queue has one place
less to absorb stalls of its pool stage. The relay has no clock gate and copies the bus
every cycle, because a bank samples the bus only with its ``cmd_valid``.

The command relay costs 694 registers (the 84 bits of command fields, 512
of data, 96 of key and the two valid bits) and, because a register more on
the far banks' path changes the polarity of the data and key bits, one
inverter on each of those 608 bits. Synthesis of the top gives 35,944 cells
and 17,895 registers with the relay alone, against 34,670 cells and 17,201
registers at the commit before it. With the alert and egress changes of the
next sections, synthesis gives 35,889 cells and 17,895 registers.

Lookup pipeline
===============

The context partition keeps the state (free, normal, slow, releasing) and
the generation bit of all 256 ways in flops, with the allocation order of the
ways of each set. The stored key, the total length (12 bits and a known flag),
the time stamp (16 bits) and the policy of each way are kept in the two
context RAMs, one 128-bit field a way. Word *s* of ``u_context_ram0`` holds
ways 0 and 1 of set *s*, word *s* of ``u_context_ram1`` ways 2 and 3. The key
is stored without its low 6 bits, which the set gives back.

Cycle by cycle
--------------

Cycle C0 is the cycle in which ``lookup_valid`` is at the context
partition's pins. Lookups that cannot issue wait in a queue of
``LOOKUP_CREDITS`` (6) entries, one of them the head register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - C1
     - Pin register. Hash the key to its set. Issue: read word *set* of both
       context RAMs and the destination's entry of the policy table.
   * - C2
     - Take the RAM words, with any newer word from the write buffer over
       them, and compare the stored keys of the four ways and the fragment's
       end with their known totals. Take over the word, key and total of a
       decision made on the same set in this cycle. Check whether the set may
       be full.
   * - C3
     - Decide hit, allocation or pass for a lookup, the release of a queued
       set-full eviction, or a timeout release for an ager read. Update the
       way flops, queue the RAM write and load the result register.
   * - C4
     - Result at the pins (``result_valid``).

A lookup that waits in the queue adds one cycle for each cycle of waiting.
One operation issues a cycle: a queued set-full release first, then an ager
read that has waited 63 cycles, then a lookup, then any other ager read. Every
operation reads both context RAMs at its set and goes through the same
pipeline, so a release is decided in C3 of its own read.

Set forwarding
--------------

Every decision is made in C3. It reaches the way flops and the write buffer
at the end of that cycle, and a lookup of the same set that is in C2 at that
moment takes the decision's word and key over directly. A lookup therefore
always sees the decisions of every lookup before it. Two fragments of one new
datagram in adjacent cycles find one context, whichever arrives first, and
two or three new keys of one set in adjacent cycles get different ways.

The write buffer holds 3 words of 256 bits. A write carries the whole word
of the way's RAM, that is the word read in C2 with the changed way's field,
and a write to a word that is already in the buffer rewrites that entry.

RAM cost under one-beat fragments
---------------------------------

Each context RAM does one access a cycle. Every lookup reads both RAMs in C1.
A write is needed when a context is allocated, when the total length of a
context becomes known, and on the first hit of a context in each ager tick,
which refreshes its time stamp. The ager reads one word for each set that
holds a normal or slow way. Writes leave the buffer in cycles without a read,
each RAM writing its own oldest entry.

A lookup issues only while the buffer has room for every lookup in C2 and C3
besides it. A fragment of *n* beats gives *n* − 1 cycles without a lookup,
enough for its writes when *n* ≥ 2. A one-beat fragment gives none. Under
back-to-back one-beat fragments, each lookup whose decision writes the RAM
therefore costs one cycle, unless it rewrites a word already in the buffer.
An ager read that has waited 63 cycles holds a lookup back by one cycle. The
ingress sees each of these costs as ``in_ready`` low.

Allocation
----------

On a miss the partition allocates a free way of the set. It takes a way whose
bank has at least ``ROOM_LOW`` free pages if there is one, and searches from
the way after the one it allocated last, to spread new datagrams over the
banks. There is one pointer for the whole partition, at way 0 after a core
reset. The policy is the destination's entry as read in C1, and it is kept
with the context, so a change of the table applies to datagrams allocated
after it.

A fragment whose end is beyond 2,048 bytes is oversize. It makes a new
context slow from allocation and an existing normal context slow, and raises
``ALERT_OVERSIZE`` on the fragment that made the context slow. A fragment
whose end conflicts with the context's known total (Units and encodings) does
the same on a hit: a normal context turns slow with ``ALERT_OVERSIZE``, and
the total stays as it was. The bank flushes the stored granules, and the
fragment and every later one pass slow. A destination marked slow path only
makes every context slow from allocation, without an alert. An oversize
fragment that allocates a context raises ``ALERT_OVERSIZE`` also for a
slow-path-only destination.

When the set has no free way and no way matches, the set is full. The
fragment passes at once, in lookup order, through the bank of the oldest way
in allocation order among the normal and slow ways (``RESULT_PASS``,
``ALERT_SET_FULL``). That way turns releasing, and its release
(``RESULT_RELEASE``, ``ALERT_SET_FULL``) enters a queue of 4. A queued release
takes the next issue slot ahead of any lookup and leaves at least 3 cycles
after the pass, behind the results of at most two lookups issued before it.
Each eviction therefore costs one issue cycle. Beats that hit the way in the
meantime are slow, so they can reach the bank before the release: the first
of them flushes the context, and the release then finds a slow row. A queued
release is dropped when its bank reports the context first. When every way is
already releasing, or 4 releases are queued, the fragment passes through the
bank of the oldest way and no way is released.

Ager
----

A tick counter counts 2\ :sup:`TICK_SHIFT` core cycles a tick. A way's time
stamp is the tick in which its latest fragment was looked up, refreshed at
most once a tick, so a context that sees a fragment in every tick never
expires. The ager makes one pass over the 64 sets from each tick, and a tick
that comes during a pass starts the next pass when the current one ends. A
set without a normal or slow way takes 2 cycles. Any other set is read, at
the latest after 63 cycles of waiting, and takes at most about 66 cycles, so
a pass takes at most about 4,300 cycles under a flood of lookups. A way whose
age (tick count minus stamp, modulo 2\ :sup:`16`) exceeds ``TIMEOUT`` is
released with ``ALERT_TIMEOUT``, one way of a set in each pass, the oldest
first. ``TIMEOUT`` = 0xFFFF never releases.

A context is therefore released between ``TIMEOUT`` and ``TIMEOUT`` + 1 ticks
after its latest fragment, plus at most 5 × max(2\ :sup:`TICK_SHIFT`, 4,300)
cycles: up to two passes until its set is read, and one more pass for each
other way of the set that expires with it.

Context life cycle and release
==============================

A way moves through these states in the context partition:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Entered when
     - Left when
   * - Free
     - Reset, or the bank reports the context released (``event_valid``).
     - A lookup allocates it (``result_new``).
   * - Normal or slow
     - Allocation. The generation bit of the way is inverted. A normal way
       turns slow on an oversize fragment or one that conflicts with its
       total. A core reset clears every generation bit, so the first
       context of a way has generation 1.
     - The ager decides a timeout release, a full set chooses the way, or the
       bank reports the context released after completion.
   * - Releasing
     - A timeout release is decided or a full set chooses the way.
     - The bank reports the context released.

A way is freed only by its bank's report, and the bank reports each
generation of a context exactly once. A lookup that hits a way in the
releasing state gets the context with ``result_slow`` = 1, so its beats follow
the release in the bank's stream and pass through slow.

The release protocol rests on two rules. First, results and commands keep
their order from the lookup to the bank, so every beat of a fragment that hit
a context reaches the bank before a release that the context partition decided
after that lookup. Second, every command carries the way's generation bit, and
the bank keeps the generation with each row. A command whose generation
differs from its row's, other than one with ``cmd_new``, is stale: the bank
drops it, counts it and raises ``ALERT_STALE``. In normal operation no command
is stale, and the testbench expects none.

The bank takes a ``RELEASE`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row state at the release
     - Action
   * - Incomplete, normal
     - Flush the stored granules as slow fragments, free the pages, raise the
       command's alert (timeout or set full), then report the release. Later
       beats of this generation pass through slow.
   * - Slow
     - Free any pages, raise the command's alert, report the release.
   * - Complete, readout under way or finished
     - Absorb the release. The readout's own report stands for it. No alert.

Completion needs no release command: the bank reports the context released
when the readout has sent the last beat.

A timed-out incomplete context is flushed to the host exactly like a set-full
eviction. A datagram that was split between the slow path and a context (its
first fragment passed while its set was full, its later fragments got a
context) therefore reaches the host whole: the part in the context never
completes, times out and is flushed slow. The host must hold a partial slow
datagram for the time derived in the integration notes.

Slow path
=========

A context is normal or slow. It is slow when the lookup says so
(``result_slow``), when the bank runs out of free pages for it
(``ALERT_NO_ROOM``, raised by the bank once a context), when the bank finds
stored granules past the total (``ALERT_OVERSIZE``, Units and encodings), and
after a release. A context that the bank holds slow raises no further
``ALERT_OVERSIZE``: a later fragment that the lookup turns slow for its end
did not make the context slow, and the bank drops its alert.
A beat that needs more new pages than are free finds no room, and none of it
is stored.
When a context turns slow, the bank flushes the granules that it stored as
slow fragments, one a covered run, frees the pages and passes every later beat of the context
through slow. A ``RESULT_PASS`` beat goes straight to the
bank's output queue, tagged slow, without touching any context.

A flushed run leaves as one beat for each page that it touches, holding the
run's bytes in that page, with ``out_offset`` the byte offset of its first
byte and ``out_bytes`` its length, so a beat before a slow fragment's last
can be short where the run starts inside a page. A run that holds the datagram's last granule ends at the total
length, not at the granule's end. Coverage is kept in granules, so a run that
ends inside a granule for any other reason (a fragment other than the last
whose length is not a multiple of 8, which the unit does not check) is sent to
the granule's end, with zeros past the fragment's end. A passed fragment
leaves with the beat boundaries at which it arrived, at ``out_offset`` =
fragment offset × 8 + 64\ *k* for beat *k*.
When no room turns a context slow in the middle of a fragment, the first
beat that passes is the first beat of a slow fragment. On every slow fragment ``out_more`` is 1 unless the
fragment ends at the datagram's known total length. A cut fragment carries the
flag of its full length on every beat but its last. The first and last beats of
each slow fragment carry ``out_sop`` and ``out_eop``. ``out_evasion`` is set
on the last beat of a slow fragment whose context saw a byte difference.

Nothing that entered the unit is dropped without an alert, except the stored
copy that a policy gives up, a beat of a complete datagram (compared, then
dropped), stored bytes past the total inside the total's last granule (Units
and encodings) and the stored data lost in a core reset.

Overlap policies
================

The bank resolves an overlap on covered runs. A run is a maximal sequence of
covered granules as coverage stood before the arriving fragment's first beat.
For every covered granule that the fragment overlaps, the run around it is
[*a*, *b*] in granules, and the fragment is [*s*, *e*]. The arriving copy
(new) is kept where the policy says so:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Policy
     - The new copy is kept where
   * - first
     - never
   * - last
     - always
   * - BSD
     - *s* < *a*
   * - BSD-right
     - *s* ≤ *a*
   * - Linux
     - *s* < *a*, or *s* = *a* and *e* > *b*
   * - Windows
     - *s* < *a* and *e* ≥ *b*
   * - Solaris
     - *s* < *a* and *e* > *b*

Starts and ends are compared in granules. Every start lies on a granule
boundary and only a last fragment can end inside a granule, so granules and
bytes differ only where a last fragment ends inside the granule in which a
run ends. The unit then takes the two ends as equal, as a host does when both
end at the datagram's end.

The comparison of stored and arriving bytes is independent of the policy.
Any difference in an overlapped granule sets the context's evasion flag and
raises ``ALERT_EVASION``, whatever the policy keeps. A beat for a complete
context is compared and dropped, and a difference still raises the alert.

Worked cases
------------

The table gives the kept copy (N new, O old) for one stored run and one
arriving fragment, in granules.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 10 10 10 10 10

   * - Case
     - Run
     - Fragment
     - first
     - last
     - BSD
     - BSD-right
     - Linux
     - Windows
     - Solaris
   * - 1
     - 0–15
     - 4–7
     - O
     - N
     - O
     - O
     - O
     - O
     - O
   * - 2
     - 4–11
     - 4–7
     - O
     - N
     - O
     - N
     - O
     - O
     - O
   * - 3
     - 4–7
     - 4–11
     - O
     - N
     - O
     - N
     - N
     - O
     - O
   * - 4
     - 4–11
     - 4–11
     - O
     - N
     - O
     - N
     - O
     - O
     - O
   * - 5
     - 4–11
     - 0–7
     - O
     - N
     - N
     - N
     - N
     - O
     - O
   * - 6
     - 4–11
     - 0–11
     - O
     - N
     - N
     - N
     - N
     - N
     - O
   * - 7
     - 4–7
     - 0–11
     - O
     - N
     - N
     - N
     - N
     - N
     - N
   * - 8
     - 0–7
     - 4–11
     - O
     - N
     - O
     - O
     - O
     - O
     - O
   * - 9
     - 0–11
     - 4–11
     - O
     - N
     - O
     - O
     - O
     - O
     - O

A fragment can overlap several runs and get a different answer in each. With
runs 0–3 and 8–11 and the fragment 2–9 (one beat), BSD, BSD-right and Linux
keep the old copy of granules 2 and 3 and the new copy of granules 8 and 9,
while Windows and Solaris keep the old copy of both. ``verdict_keep_new`` is 1
when the new copy is kept in at least one overlapped slot of the beat, so this
beat reports 1 under BSD, BSD-right, Linux and last, and 0 under first,
Windows and Solaris.

Differences from a host that keeps fragment extents
---------------------------------------------------

A host that stores each fragment's extent compares the arriving fragment with
every stored fragment separately. The unit knows only coverage, so where
adjacent stored fragments form one run it decides on the whole run. The
answers differ in these cases, all with the stored fragments in the second
column. First and last never differ.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 28 28

   * - Policy
     - Stored fragments
     - Fragment
     - Host keeps new on
     - Unit keeps new on
   * - BSD
     - 0–3, 4–15 (bytes 0–31, 32–127)
     - 2–15 (bytes 16–127)
     - 4–15 (bytes 32–127)
     - nothing (one run 0–15, *s* > *a*)
   * - BSD-right
     - 0–3, 4–15
     - 4–15
     - 4–15
     - nothing
   * - Linux
     - 0–7, 8–11
     - 8–15
     - 8–11
     - nothing
   * - Windows
     - 4–7, 8–11
     - 0–7
     - 4–7
     - nothing (run 4–11, *e* < *b*)
   * - Solaris
     - 4–7, 8–15
     - 0–11
     - 4–7
     - nothing (run 4–15, *e* < *b*)

The first row is the case in which one stored fragment of bytes 0 to 127 and
two stored fragments of bytes 0 to 31 and 32 to 127 leave the same coverage:
the unit keeps the old bytes 16 to 127 in both, where a BSD host keeps the
new bytes 32 to 127 in the second. In every listed case the unit still
compares the bytes and raises evasion on any difference, so the inspection
engine is told whenever the two answers could lead to different data.

Bank
====

A bank holds 64 contexts, one a set. For each it keeps a coverage row of 256
bits in ``u_coverage_ram`` and a page table of 32 page numbers of 8 bits in
``u_page_table_ram``, and in flops its generation and whether it is live,
slow, complete or has seen a byte difference. ``BANK_CACHED_ROWS`` rows (2)
of coverage, page table and pending-granule tag are cached in flops, with an
age for the choice of a victim. The data of each row's pending granule is
kept at the pool stage. A new context starts from an empty row without a
fetch. New pages come from a 256-bit free-page bitmap, lowest free page
first, one or two a beat.

Pipeline
--------

Cycle B0 is the cycle in which the command sits in the bank's pin register.
At the end of B0 the command enters a free entry of the bank's command queue
of ``QUEUE_ENTRIES`` (8) entries, where it stays until the pool stage is done
with it. Three lists of entry numbers give the orders in which the entries are
served: the arrival order, the parked commands, and the order in which the
coverage stage took the commands, which the pool stage follows. A command
credit is returned when the pool stage frees an entry, so the queue never
overflows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Normal beat of a cached context
   * - B0
     - Pin register. Write the queue entry.
   * - B1
     - Coverage stage. Read the row from the flops, check the generation,
       test and set the beat's coverage bits, decide the kept copy of every
       overlapped slot from the runs, take new pages and write the row back
       into its flops. Load the verdict register.
   * - B2
     - Verdict at the pins (``verdict_valid``, ``verdict_overlap``,
       ``verdict_keep_new``). The pool stage takes the entry and requests
       the quarter writes, and puts the halves into the pending granule or
       the write buffer.
   * - B3
     - Pool macro inputs registered, ``cmd_credit`` at the pin. The quarters
       are written at the end of the cycle.

The coverage stage takes the head of the arrival order as it arrives when its
row is cached or it needs no row (a new context, a slow, stale, complete or
passed beat, a release). Otherwise the command is parked: it leaves the
arrival order for the parked list, and that cycle of the stage is spent. A
command is also parked, whatever its row, when a command of its context is
parked already, so the commands of one context keep their order. Back-to-back
beats of a cached context therefore never stall, and a beat of a cached
context never waits for the row fetch of another context. Only the pool
access and the byte comparison queue behind other commands.

The head of the parked list fetches its row. In the first cycle the coverage
and page-table RAMs are read at its set. In the second the victim row is
written back and the fetched row is loaded, and from the third the command
can take the stage. A parked command takes the stage in a cycle in which the
arrival order is empty, which is decided a cycle ahead.

The beats of a fragment that passes follow each other in the pool order with
nothing of another context between them, because the pool stage holds the
job engine's page reads while such a fragment is open (see Jobs: readout,
flush and report), so that a flush or a readout between its beats would wait
for good. The stage knows whether a beat passes only at the end of the cycle
that takes it, and a parked beat of the fragment waits for the arrival order
to empty like any parked command, so commands of other contexts can take the
stage while the fragment is open. They are taken as usual, with their verdicts, but held at
the tail of the pool order: each later beat of the open fragment goes in
front of them, and the pool stage starts none of them until the fragment's
last beat has been taken. A held command that opens a passing fragment of
its own makes that fragment the open one.

Parked and held commands hold their queue entries, so the command credits
slow the arrival order down while commands are parked or held, and the
parked list is served in the cycles that this leaves free.

The victim is an empty row if there is one, then a row that neither the head
of the arrival order nor a parked command uses, then the least recently used
row, and among equal rows the one with the lower number. Every beat written
and every flush makes its row the most recently used. A row under readout or
flush is never a victim. A new context takes a row in the same way, without
a fetch. The fetch of the parked head chooses its victim apart from the row
that the command at the coverage stage hits, so it starts in the cycle after
the command parked, even while the stage serves back-to-back beats of
another cached context. A wrong victim costs time, not data. A beat whose
row was given up parks and waits for the two cycles of its fetch, and a
parked head whose fetch waits for the stage to leave a row takes the stage
that much later. You see the cost as a later verdict of that beat and, when
the beat completes its datagram, as a later first beat of the readout at the
egress.

The row of a complete datagram is written back in the next free RAM cycle and
leaves the cache, and its readout reads it back from the RAMs. The row RAMs
serve, in this order: the write-back of a fetch's victim, the write-back of
the victim of a new context, the parked head's fetch, the write-back of a
complete row, and the readout's read.

Verdict
-------

The verdict is computed at the coverage stage from the row as it stood before
the beat. The run relations of each slot use the coverage just outside the
fragment, whether the run at the fragment's start still continues into this
beat (kept for each context from beat to beat), and whether the coverage from
the next beat to the fragment's end is complete. A slow or stale beat reports
no overlap. A beat for a complete datagram reports an overlap on every slot
below the total length and keeps no new copy. Verdicts leave in the order in
which the coverage stage takes the commands, which differs from the command
order when commands are parked.

The verdict of a beat that was not parked leaves in B2, 2 cycles after B0,
and one cycle later for each cycle that the stage spent on the commands in
front of it: a parking command, a new context that waits for its victim's
write-back port, a beat whose pages the free list has not prepared yet, and a
command whose alerts find no room in the bank's alert queue. This is the
verdict of a cached context, for which the limit is 6 cycles. A parked beat
waits for its row fetch and for a free cycle of the stage, and has no bound
of its own. The bank reports the worst latency of the beats that were not
parked in ``stat_verdict_latency_max``, and an assertion checks the limit for
each of them. A bank-alone stress run with five contexts and 2 cached rows
(400 datagrams in random fragment order, at full rate and with gaps of 20%
and 60%, seeds 1 to 3, run outside the project's testbench on the bank's
RTL before release 1.0) gave at most 4 cycles, and with 1 and 3 cached rows
(seeds 1 to 3, full rate) at most 3 cycles; it was not run again on later
releases. The runs of the project's testbench on release 1.6 read at most 3
cycles.

Pool stage
----------

Quarter *q* of page *p* is address *p* of ``u_pool_ram``\ *q*. A pool request
made in cycle *t* is registered at the end of *t* and performed at the end of
*t* + 1, and read data is valid in *t* + 2. A beat whose first slot *r* is the
beat granule mod 8 has slots *j* ≥ *r* on page *P* and slots *j* < *r* on page
*P* + 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Part of a beat
     - Handling
   * - A quarter with both granules in the beat, on one page
     - Written at once.
   * - A first granule at an odd slot (the high half of its quarter)
     - Joined with the row's pending granule when that is its partner,
       otherwise put into the write buffer.
   * - A last granule at an even slot (the low half of its quarter)
     - Becomes the row's pending granule. The last beat of a datagram puts
       it into the write buffer.
   * - The old pending granule, when not joined
     - Put into the write buffer.

An overlapping beat (some slot covered) takes these steps: it puts the row's
pending granule into the write buffer (1 cycle), waits until the buffer holds
no half of pages *P* and *P* + 1, reads every quarter that it touches, and two
cycles later compares the bytes and writes the kept copy (the arriving bytes
where the policy keeps them, the stored ones elsewhere). When *r* is odd and
the split quarter is touched on both pages, the second page's quarter is
read one cycle later and written two cycles after that. An overlapping beat
therefore holds the pool stage for 3 cycles, or 6 with a split quarter, and
its credit with it. Any byte difference sets the context's evasion flag at
once and queues an ``ALERT_EVASION`` record.

Pending granule and write buffer
--------------------------------

The pool macros have no write mask, so every write covers a whole quarter of
two granules. A fragment that starts on an odd granule splits one quarter of
every beat between two pages, and its halves go through the pending granule
and the write buffer as above.

The write buffer holds 19 low halves and 19 high halves, each with its page
and quarter. A half whose partner arrives while it waits is joined to it, and
the quarter is written once, without a read. A half whose partner is already
in the pool is read, merged and written, one such read-merge-write at a time.
A half whose partner is not covered waits for it until fewer than two places
are left on its side, and is then written alone. The buffer uses the macro
cycles that the pool stage leaves free. The pool stage holds a beat, and its
credit, when the beat puts a half into a side that is full.

A comparison, readout or flush that reads a page waits until the buffer holds
no half of that page, and the buffer writes those halves first. Each macro
serves, in this order: the pool stage, the buffer writes that a reader waits
for or that relieve a full side, the page read of a readout or flush, and the
other buffer writes.

The size comes from the worst case for one context: fragments of 64 bytes at
granule offsets 1, 17, 33 up to 241, then at 9, 25 up to 233, and a last
fragment of 56 bytes at 249. Each fragment of the first pass leaves two
halves of quarter 0 (granules 16\ *i* + 1 and 16\ *i* + 8) and writes its
other quarters whole, so 31 halves wait at the end of the first pass. The
second pass brings their partners, and the halves join and are written once
each on macro 0, which the beats of both passes leave free. The buffer holds
at most 35 halves in this case, and no beat waits. The bound is: no beat
without overlap waits for the pool while each side of the buffer has room for
its halves, 19 a side. Past that, the pool stage holds the beat until a half
of that side has been written.

Jobs: readout, flush and report
-------------------------------

One job runs at a time, started by the pool stage in the order of the
coverage stage.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Job
     - Started by
     - Steps
   * - Readout
     - the beat that completes the datagram
     - Read the row from the RAMs. For each page in order, wait until the
       buffer holds none of its halves, read all four quarters in a cycle
       that the pool stage leaves free, and send the beat two cycles later.
       Free every page, then raise ``event_valid``.
   * - Flush
     - a slow beat of a context that was not slow, ``ALERT_NO_ROOM``, stored
       granules past the total, or a ``RELEASE`` of an incomplete context
     - Put the pending granule into the buffer. Send each covered run as a
       slow fragment, one beat for each page that the run touches, ending at
       the known total except for stored granules past the total, whose runs
       go whole. Free each page after its beats. Raise ``event_valid`` only
       for a ``RELEASE``.
   * - Report
     - a ``RELEASE`` of a slow context
     - Raise ``event_valid``.

A completing beat that finds a job running is written and leaves the pool
stage, and its readout waits in a one-entry register of the job engine until
the running job ends. A second completing beat, a flush, a release and a
report wait in the pool stage while that register is full or a job runs, so
jobs still start in order. The register keeps the pool stage from waiting
while a readout frees its pages and sends its report, which on the workload
held the ingress to 897 beats per 1,000 cycles. Readout and flush beats
need a place in the output queue each. The beats of one job leave
contiguously. A slow fragment that passes through starts only when no job is
about to send (a readout or flush that is waiting, reading its row or sending),
and once started it runs to its last beat while the job's page reads wait.

Completion and readout
----------------------

A datagram is complete when its total length is known and every granule from
0 to its last is covered. Completion is judged at the coverage stage: beats of
the datagram queued before the completing beat are still written, and every
later beat is compared only, raises an evasion alert on a difference, and is
dropped. The readout sends page *j* as beat *j*, with ``out_offset`` 64\ *j*
and ``out_bytes`` 64 except in the last beat. The first beat carries
``out_sop``, the last ``out_eop`` and, when the context saw a byte difference,
``out_evasion``. Completion does not wait for a fragment's last beat: the
later beats of the completing fragment are compared only, like any beat that
arrives after completion. A beat of a complete datagram is compared even when
its lookup found the way releasing (``cmd_slow``), so a readout under way is
never flushed a second time.

The bank keeps a row's generation bit after the row is cleared. A beat that
arrives at a cleared row with the row's generation (a duplicate looked up
before the release report reached the context partition) can no longer be
compared. It passes to the output tagged slow, as any slow fragment, so the
host sees it. A ``RELEASE`` that reaches a bank after the bank has reported the
context is absorbed without a second report.

A command that sends beats to the output queue (a pass, a slow beat or a slow
flush) waits until a readout under way has queued its last beat, so the beats
of a datagram stay together on their channel. Commands that only compare or
store go on.

Size
----

The bank's registers are dominated by three queues and the row cache, and
each is sized from what the function needs. The cell counts are those of
synthesis, before layout and without the macros. The queue trials below were
run on earlier RTL, before the last changes to the refetch victim and the
flush.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Queue
     - Size
     - Reason
   * - Command queue (``QUEUE_ENTRIES``)
     - 8
     - ``CMD_CREDITS`` (6) cover the registered credit round trip. Two more
       entries let a credit return while covered commands wait for the pool
       stage and while commands are parked. With 6 entries the workload run
       fell to 814 ingress beats per 1,000 cycles.
   * - Output queue (``OUT_ENTRIES``)
     - 8
     - A place is held from the grant of a page read until the merge's grant
       takes the beat out. With 4 places the workload run gave 893 ingress
       beats per 1,000 cycles and with 2 places 645, against 982 with 8
       places on the same RTL.
   * - Write buffer (``WRITE_BUFFER_HALVES``)
     - 19 a side
     - The bound of the one-context worst case (Pending granule and write
       buffer).
   * - Row cache (``BANK_CACHED_ROWS``)
     - 2
     - Measured below.

The row counts were measured on the frozen RTL (commit 297773b, whose RTL is
that of fa973f3), by a flat synthesis of the bank with the project's
synthesis settings and by the testbench's workload run, each with
``BANK_CACHED_ROWS`` changed in a copy of the package for 1 and 3 rows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``BANK_CACHED_ROWS``
     - Cells
     - Registers
     - Workload ingress beats per 1,000 cycles
   * - 1
     - 64,143
     - 19,955
     - 914 (941 on the earlier RTL)
   * - 2
     - 66,780
     - 20,576
     - 955
   * - 3
     - 68,656
     - 21,206
     - not run

One row comes nearest the planned 24,000 cells, but it misses the workload's
goal of 950 ingress beats per 1,000 cycles, so the bank keeps 2 rows. A row
costs about 620 registers and 1,900 to 2,600 cells. At every row count the
bank stays above the plan and above the 48,000 cells set for it, though
within the 1.5 times that sign-off allows (72,000). The smaller command and
output queues that were tried lose throughput that the testbench measures,
and the write buffer holds the stated bound, so the size stays open. The
Sizes section shows where the bank's cells go.

Egress merge
============

Each bank is one channel, and ``out_channel`` gives the bank. A bank keeps
its beats in its output queue and announces each one with a pulse on
``dgram_ready``, and it sends a beat for each pulse on ``dgram_grant``. The beats of one datagram or slow
fragment leave contiguously on their channel, in order. The merge is a chain
of registered stages along the strip, one under each bank. Each cycle its
grant picks the first channel after the one granted last, in the order 0, 1,
2, 3, that has a beat not yet granted, and sends a slot reserved for that
channel into the chain. The slot moves east one stage a cycle and takes the
channel's beat at that channel's stage, so each channel with data gets an
equal share and the beats of a channel keep their order. The stages of
channels 2 and 3 lie one and two stages further east, so their grants are
held that much longer. When the slot of the cycle before went out empty, such
a grant is held one cycle less and its beat takes that slot, so that a far
channel alone also sends a beat every cycle. With all four
channels ready, each gets one beat in four.

The egress FIFO at the east end holds 8 beats, the output register among
them. A beat granted in cycle *g* reaches the output register in *g* + 7,
through the grant flop, the bank's pin and output registers, the top's pin
register and two chain links. ``out_ready`` has 385 ps of external delay and
reaches only registers and the output register's clock gate, so a beat taken
in cycle *t* frees its place for the grant of *t* + 1. An arriving beat is
written into the FIFO entry at the write pointer even when it goes straight
to the output register, so the entries' clock gates do not wait for
``out_ready``. A place is held for 8 cycles, and 8 places let one channel
alone send a beat every cycle. In a cycle after ``out_ready`` was low the
merge grants only while fewer than two beats are granted and not yet taken,
so a stalled egress holds the output register and one entry behind it, and
the channels share the grants equally again as soon as the engine takes
beats.

Alerts
======

Alerts are 64-bit records. The banks raise evasion, no-room and stale alerts,
and the alert that a result carries (oversize, timeout, set full), with the
fields of the command. A beat or pass command raises its alert on the first
beat of its fragment, and a release unless the bank absorbs it, so a set-full
eviction gives two records, one from the pass and one from the release. The
set-full record of a pass names the oldest way of the set, whose bank the
fragment passes through, with generation 0 and the policy of the fragment's
destination. The ingress raises cut alerts.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:60]
     - Type: 1 evasion, 2 timeout, 3 set full, 4 no room, 5 oversize,
       6 stale, 7 cut.
   * - [59:52]
     - Context ``{bank, set}``, 0 for a cut.
   * - [51]
     - Generation, 0 for a cut.
   * - [50:48]
     - Policy, 0 for a cut.
   * - [47:32]
     - Byte offset of the fragment, or of the beat's first byte for evasion.
       Undefined in the record of a release.
   * - [31:0]
     - ``key[31:0]``.

An alert type is sent only when its bit in ``ALERT_MASK`` is set, and a
masked alert is neither queued nor counted as sent or dropped. Each bank
queues up to 4 of its own records and sends at most one a cycle. The top
holds one record for each source (the ingress and each bank) and moves one
record a cycle into the output register, taking the sources by round robin.
A record that arrives while the record of its source is still waiting is
dropped and counted, so every datagram also carries its evasion flag on its
last beat. In a cycle in which the waiting record is chosen but
``alert_ready`` holds the output register, the new record takes its place and
the older one is dropped instead. This keeps ``alert_ready`` off the clock
gate enables, which are due early in the cycle, and it drops the same number
of records. Records of one source leave in the order raised, and the order
between sources is free. The coverage stage of a bank waits when its alert
queue has no room for the alerts of the command.

Configuration and counters
==========================

The ring node keeps the configuration in the ring clock domain. Every change
reaches the core through a request and acknowledge handshake into core copies,
and a new value applies to lookups that start after the acknowledge. The core
counters are 32 bits and wrap. Their shadows in the ring domain are refreshed
in turn by the same kind of handshake, so a read returns a recent value. The policy table is written and read through the handshake
too. A ring access to the policy table shares the policy RAMs with the
lookups' reads, with the bound that the interface document gives.

Ring node
---------

The ring node carries every ring word through two pipeline stages and its
output register, so a word leaves exactly 3 ring cycles after it arrives. The
first stage keeps the word's position in its frame (0 header, 1 address,
2 data). A header for this node is decoded as it enters the first stage. It
becomes a reply as it moves from the second stage to the output register,
and only if its address word is then in the first stage and its data word at
the input. The data word does the write or read as it moves from the first
to the second stage, where a read puts the register's value in its place. A
frame cut short by a gap therefore leaves with every word unchanged and
performs nothing. No register was added for the decision, and the latency
is unchanged. Release 1.0 made the reply as the header moved from the first
to the second stage, when only the address word had arrived, so a cut frame
left as a write or read reply although it performed nothing.

The spare code 3 of the position field marks the words that the node passes
unchanged after a ring reset, while it waits for a cycle without a valid
word (Ring reset alone). The state needs no flop of its own, so the scan
chains and their lengths are those of release 1.0.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active low and
synchronized in the top. No flop of the kit has an asynchronous clear, so a
reset takes effect on the second rising edge of its running clock and ends two
edges after release. Clock gates are forced open while their domain is in
reset.

Reset length
------------

Each reset must be sampled low at a number of rising edges of its own clock
in a row. Because the pins are asynchronous, you must hold each one low for
one cycle more than that, since the first edge may fall inside the
synchronizer's setup window.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Reset
     - Clock
     - Rising edges sampled low
     - Low time at the pin
   * - ``rst_n``
     - ``clk``
     - 3
     - 4 cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - 1
     - 2 cycles
   * - Both together
     - ``ring_clk``
     - 11
     - 12 cycles

Edge 1 is the first rising edge that samples the reset low, and *L* is the
number of edges that do. The two-flop synchronizer drives the reset after
edge 2, so the logic that takes it directly (the ring node) is reset at edges
3 to *L* + 2. The core reset is registered once more in the top, so the top's
logic is reset at edges 4 to *L* + 3, and each partition registers its
``rst_n`` pin again, so the partitions' logic is reset at edges 5 to *L* + 4.
Cycle 0 of the tables below follows edge *L* + 2.

The top's registers at the partitions' output pins have no reset. They take
at each edge what the partition drove after the edge before, and the
partitions drive their reset values only after edge 5. The top's logic must
therefore still be in reset at edge 6, which needs *L* ≥ 3. With a shorter
core reset the top starts from stale copies of the partitions' outputs, for
example a beat of a datagram that the reset dropped. The ring node keeps no
state that needs a second reset edge, so one sampled edge is enough for it.

The last row is the time for which both pins are low together, and it applies
whenever they are, at power-up or later. Each domain resets its side of the
handshakes with the other domain (configuration copy, policy command, counter
snapshot) only in cycles in which it sees both resets, the other one through a
further two-flop synchronizer, and the other side must take the reset value
while it still sees both resets too. Counted from the later falling edge at
the pins, with up to one period for each edge, the counter snapshot needs 2
edges of ``ring_clk`` and 2 of ``clk`` for the ring reset to reach the core, 1
edge of ``clk`` to reset the core's request bit, and 3 edges of ``ring_clk``
for the ring to synchronize it and take it. The ring sees both resets until at
least 1 cycle of ``ring_clk`` after the earlier rising edge, so the overlap
must exceed 4 cycles of ``ring_clk`` plus 3 of ``clk`` (4.5 cycles of
``ring_clk`` at 200 MHz and 1,171.875 MHz). The configuration copy needs 3
edges of ``clk`` and 2 of ``ring_clk`` for the core reset to reach the ring, 1
edge of ``ring_clk`` to reset the ring's request bit and 3 edges of ``clk``
for the core to take it, less the 2 cycles of ``clk`` for which the core still
sees its own reset after release, which is 3 cycles of ``ring_clk`` plus 4 of
``clk`` (3.7 cycles). Both sums are at most 7 cycles of ``ring_clk`` for any
``clk`` at least as fast as ``ring_clk``, and the 12 cycles leave 5 cycles of
margin over that. With a shorter overlap the core can take the last
configuration copy sent before the resets as a new one and raise ``in_ready``
while the ring is still in reset, and the ring can load a counter shadow with
a value from before the reset.

Core reset alone
----------------

A core reset drops every context, empties every pool, clears the core
counters and the verdict-latency maximum, and empties every queue. Stored
fragments are lost without alerts. The ring node keeps its configuration and
goes on passing frames. Counter reads return the shadows as they stood until
the first refresh after the reset. A policy command waits until the core is
out of reset and then completes. The policy table keeps its contents.

A core reset also restarts the ager. Its tick count is 0 from cycle 2 (below)
and steps every 2\ :sup:`TICK_SHIFT` cycles from there, so a context whose
first fragment is looked up in the first tick after the reset expires no
earlier than (``TIMEOUT`` + 1) × 2\ :sup:`TICK_SHIFT` cycles after cycle 2.

The top registers its synchronized core reset once more for its own logic
and, in parallel, for each partition's ``rst_n`` port, and each partition
registers it again. Cycle 0 is the first cycle in which the synchronized core
reset is inactive.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - First cycle
   * - Top logic out of reset, ``rst_n`` inactive at the partition ports
     - 1
   * - Partition logic out of reset
     - 2
   * - ``lookup_credit`` and ``cmd_credit`` pulses at the partition outputs
     - 3
   * - ``result_credit`` and ``event_credit`` pulses at the
       top's outputs
     - 3
   * - ``cfg_valid`` at the context partition
     - the cycle after the first configuration copy is taken
   * - ``in_ready`` high
     - the cycle after that ``cfg_valid``, never earlier
   * - ``out_valid``, ``alert_valid``
     - low from cycle 1 until the first beat or record

``in_ready`` falls in the first cycle in which the synchronized core reset is
active, one cycle before the ingress is cleared, so no beat is taken into
logic that is being reset. The initial credits leave one a cycle.

Counted from the pin, ``in_ready`` is low from the cycle after edge 3, and
``out_valid`` and ``alert_valid`` from the cycle after edge 4. A beat that is
offered from the first cycle after the release waits for ``in_ready``. Beats
taken at edges 1 to 3, which reach logic that is not yet in reset, are lost
with it. Up to edge 4 the egress and alert ports may still deliver what the
logic behind them held, so a datagram may leave cut short. ``in_ready`` can
be high after edge *L* + 7 at the earliest, the first edge at which the
context partition's initial lookup credit has passed the top's pin register
and credit count.

After a core reset the ingress discards beats until one with ``in_sop``.

Ring reset alone
----------------

A ring reset returns every ring register to its default and ends any frame in
progress, which is lost. The defaults reach the core as one handshake event
after the reset ends, and the core keeps running. The ring node passes no word
while in reset: ``ring_out_valid`` is low and words on ``ring_in_*`` are
ignored. Ring cycle 0 is the first ring cycle in which the synchronized ring
reset is inactive. The node passes ring words from cycle 0, and
``ring_out_valid`` may be high from cycle 3. The counter shadows read 0 until
the next refresh.

After the reset the node takes a header only after a cycle without a valid
word. A word in cycle 0 is a header only if no word was offered in cycle −1,
the last cycle of the reset. Otherwise the reset leaves code 3 in the first
stage's position field, and the node passes every word unchanged until the
first cycle without a valid word, after which the next valid word is a header.
A ring that never leaves a gap after a reset is not answered until it does.
Release 1.0 took the first valid word from cycle 0 on as a header, so after a
reset that ended in mid-frame it took the cut frame's data word as a header
and, if that word looked like a request for this node, wrote or read with the
next frame's header and address word, one word off until the next gap.

Counted from the pin, ``ring_out_valid`` is low from the cycle after edge 3
until cycle 3. Words of a frame that the node took before edge 3 may still
leave, so a frame cut by the reset can leave in part. A reply whose header
reached the output register at edge 1 or 2 leaves without its data word, or
without its address and data words, and does not count as a reply
(Interfaces, Ring). Words sampled at edges up to *L* + 2 are lost, and the
word sampled at edge *L* + 2 is that of cycle −1.

Protocol models
===============

The context life cycle was model-checked in Murphi before its RTL was
written. The model holds the messages between the lookup, the ager and the
banks: allocation, beats with their generation, release requests and reports,
completion with readout, and slow flushes. It checks that a key has at most
one context, that a way is freed once for each generation, that every fragment
ends stored, complete, slow or resolved by policy, that the beats of a
datagram stay together on their channel, and that the system never deadlocks.
It runs at two ways, two keys and five fragments of one beat (key 0 sends units
0 and 1 and a copy of unit 0, key 1 sends units 0 and 1), with queues of two
entries, and once more with one way. It leaves out the timing of the lookup
pipeline (a lookup is atomic, which the set forwarding above provides), the
ager's timing (any allocated way may be released at any time), byte contents
and the policies.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 18 18 18

   * - Run (``make model``)
     - Model
     - Ways
     - States
     - Rules fired
     - Time
   * - context_life_cycle
     - life cycle
     - 2
     - 2,894,706
     - 11,674,754
     - 75 s
   * - context_life_cycle_one_way
     - life cycle
     - 1
     - 93,679
     - 268,198
     - 1 s
   * - bank_pipeline
     - bank pipeline, verdict bound 6
     -
     - 14,986
     - 17,855
     - 0 s, fails (see below)
   * - bank_pipeline_data
     - bank pipeline, verdict bound 7
     -
     - 113,433
     - 207,637
     - 7 s

The first runs found three counterexamples. Each is fixed by a rule above and
is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counterexample
     - Rule
   * - A duplicate of a fragment is looked up while its datagram's context is
       still allocated and reaches the bank after the readout has cleared the
       row.
     - The bank keeps the generation of a cleared row and passes such a beat
       slow (Completion and readout).
   * - The ager releases a context while its completion report is on its way
       to the context partition.
     - The bank absorbs the release without a second report and without an
       alert (Context life cycle and release).
   * - A pass beat for a full set is queued between the first and last beat
       of a readout held by ``out_ready`` low.
     - Output commands wait for a readout under way (Completion and readout).

The model also showed that with one ordered result stream no command of an
old generation reaches a bank, and that a set-full victim whose last fragment
comes later leaves slow in two parts, which the host joins.

The bank pipeline was modeled cycle by cycle with its row cache, pending
granule, write buffer, eviction and overlapping beats, at a reduced size: 4
granules a page, 2 pool macros, 8 granules a datagram, 3 contexts, 2 cached
rows, 3 command credits, 4 write-buffer entries and fixed pages. It merges B1
and B2 into one step and counts latency as B0 to B3. It found:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Rule
   * - An overlapping beat at an odd granule touches two stored quarters of
       one macro, one in each page, which one read cannot fetch.
     - The bank reads, compares and writes the second page's quarter in a
       second pass (Pool stage).
   * - A whole-quarter write meets a buffered half of the same quarter, and
       the half later drains over the newer copy.
     - Any write of a quarter that has a buffer entry goes into that entry.
   * - With 3 entries a pool access waits for the buffer when an evicted row
       forces a half out.
     - A waiting half is written alone when its side of the buffer is nearly
       full (Pending granule and write buffer).
   * - Two refetches directly ahead of a beat of a cached context give a
       verdict at 7 cycles.
     - A command whose row is missing is parked, and the coverage stage
       takes the beats of cached contexts as they arrive (Pipeline).
   * - The least recently used row is the row of a datagram under readout.
     - The row of a complete datagram is written back and the readout reads
       it from the RAMs, so no readout depends on the row cache.
   * - The beat that completes a datagram reaches the coverage stage while
       earlier beats of the datagram are still in the pool queue.
     - Completion is judged at the coverage stage. Beats queued before it
       are still written, and only later beats are compared only.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 12 32

   * - Level
     - Instances
     - Macro
     - Words × bits
     - Contents
   * - fru_context
     - ``u_context_ram0``, ``u_context_ram1``
     - fakeram7_64x256
     - 64 × 256
     - Set *s*, ways 0–1 and 2–3, 128 bits a way
   * - fru_context
     - ``u_policy_ram0``, ``u_policy_ram1``
     - fakeram_256x64
     - 256 × 64
     - Destinations 0–255 and 256–511
   * - fru_bank
     - ``u_coverage_ram``
     - fakeram7_64x256
     - 64 × 256
     - Coverage row of set *s*
   * - fru_bank
     - ``u_page_table_ram``
     - fakeram7_64x256
     - 64 × 256
     - 32 page numbers of set *s*
   * - fru_bank
     - ``u_pool_ram0`` to ``u_pool_ram3``
     - fakeram_256x128
     - 256 × 128
     - Page *p*, quarter *q*

That is 4 macros in the context partition and 6 in each bank, 28 in all.
Every macro sits behind a wrapper that holds its chip enable low while
``scan_en`` is high, so scan shift never writes a memory. The macros are
single-ported, have no write mask and give read data 218 ps after the clock
edge, which is registered before any further logic. They have a typical
timing view only, and figures that rest on them are estimates.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func
     - shift
     - Reaches
   * - ``clk``
     - 0.853 ns
     - 10 ns
     - every level
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - the top's ring node and synchronizers

The two clocks are asynchronous in both modes. Every signal between them
crosses through the handshakes above, with two-flop synchronizers from the
common library.

Clock plan
----------

The neighbors of the unit share its clock root and exchange beats with it
without synchronizers. The chip clocks the parser's and the inspection
engine's registers that face the unit at the latency that the unit publishes
for its port registers, which the integration notes give for each corner. The
600 ps cap on insertion is what lets the chip balance its neighbors to that
latency. Port budgets therefore count from the mean clock arrival at the top's
registers, which is how sign-off times them, and the port registers need no
fixed latency of their own. They must lie within sign-off's window around the
top's mean, 5% of the period (42.65 ps), at every corner. An earlier plan
clocked the port registers at 300 ps, so that a neighbor clocked at the root
would meet the alert and egress budgets. That rule is withdrawn, because the
chip does not clock the neighbors at the root.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Limit
     - Plan
   * - Insertion delay at every flop and SRAM clock pin of every level
     - 600 ps
     - under 571 ps nominal
   * - Core skew over every ``clk`` sink of every level
     - 100 ps
     - 80 ps nominal
   * - Mean register arrival of each partition against the top's, slow and
       fast corners
     - 15 ps
     -
   * - Facing register pair across a partition pin, slow and fast corners
     - 20 ps
     -
   * - Port register against the mean of the top's registers, every corner
     - 42.65 ps
     -
   * - Hold cells, share of the cell area of each level
     - under 10%
     -

Insertion and skew are measured on flat timing of every level with extracted
parasitics, at the slow corner, with the late derate (5%) applied to every
sink. The fast corner is reported beside it. Insertion is the derated arrival
from the clock port, so the nominal insertion must stay under 600 / 1.05 =
571 ps. Skew is the spread of the derated arrivals, so the planned 80 ps
counts as 84 ps and leaves the rest of the window to extraction and the fast
corner. Facing pairs are measured in the same way, and judged at both
corners. The means of the registers of a level, and the port registers'
place in their window, are taken on the mid arrival (the mean of early and
late), as sign-off takes the top's mean.
The derate between a launching and a capturing register is left to the flat
timing, which credits the part of their clock paths that they share. Taken as
late on one sink and early on the other, the derate would add about 47 ps to
the spread between a top register and a ``u_bank3`` register, which share only
the port and the root buffer.

Trees and trunks
----------------

``clk`` enters at the middle of the south edge. Each partition's tree is built
first, in the partition. The top's registers get a tree of their own from the
clock port, and each partition's clock pin is fed from the port by a trunk
along the strip. A trunk's delay is matched so that the mean arrival at the
partition's registers equals the mean of the top's registers within 15 ps. A
far partition is reached by a faster trunk (upper layers, larger buffers),
not by delaying the whole design. No path may rely on a partition being
clocked later than the top, so the command bus to a far bank has its last
register beside that bank. ``ring_clk`` enters beside ``clk`` and feeds only
the ring node beside it, with no balancing to ``clk``.

The top's registers that face a partition are the last register of the
command bus and the merge stage under each bank, and the lookup and result
registers under ``u_context``. The plan clocked them from that partition's
trunk, tapped next to its clock pin, so that a facing pair shares most of
its clock path and the derate on the shared part cancels. The taps cost
hold cells over the limit and stalled the detailed route, so these
registers stay on the top's tree, and a clock ECO on the routed top brings
every facing pair within the bound. It estimates each pair from the top's
timing and a table, written beside each partition's timing views, of the
clock arrival at the partition's port registers counted from its pin. A
clock buffer or gate above a top register may take its SLVT twin (same
footprint, pins and wires), a buffer of a partition's own trunk may do the
same where that partition's registers come later than the top's, and a
register may move to a nearby leaf of its own clock source; the stage aims
at 18 ps. Each partition's port budgets carry a minimum delay derived from
the 20 ps bound: an input may change as early as the launching port flop's
clock to output at the fast corner less 20 ps, and an output must hold for
20 ps more than the capturing flop needs. The constraints document gives the
figures.

Hold
----

Hold across every partition boundary is judged by flat timing at the slow and
the fast corner, with every level's extracted parasitics, not by the
partitions' timing views. The views are written one corner per session, from
constraints without ``set_driving_cell``, because a driver on the clock port
would be counted into every arc of a view.

Hold cells must stay under 10% of the cell area of each level. They are
counted as the area of the cells that the hold repairs add (behind the tree,
on the global routes and after routing), not as the growth of the cell area
over a repair.

Shift mode
----------

In shift mode the scan ports are timed against the clock at its pin, not from
the mean arrival, because the tester is not balanced to the block. Inputs
(``scan_in*``) change from 1.0 ns to 4.0 ns after the edge at the clock pin,
and outputs (``scan_out*``) are strobed 4.0 ns before the next edge. Sign-off
times the scan ports so in shift mode, and the other ports in shift mode
still count from the mean arrival. The project's flat check also times the
whole design against the pin in its mode ``tester``
(``constraints/hvar_fru.tester.sdc``). Release 1.0 was signed off with every
shift-mode budget counted from the mean, and only the flat check timed the
scan ports against the pin.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clock ports at 100 MHz with ``scan_en`` high. Every flop is a mux-D scan flop
and every clock gate an ICG whose test enable is ``scan_en``. ``scan_en``
gets a buffer tree. Each clock domain has chains of its own, so no chain
changes clock, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``scan_in`` / ``scan_out`` bits
     - Chains
   * - [3:0]
     - ``u_context``
   * - [7:4], [11:8], [15:12], [19:16]
     - ``u_bank0`` to ``u_bank3``
   * - [22:20]
     - top, core domain
   * - [23]
     - top, ring domain

The RTL ties ``scan_out`` low. The flow stitches the chains by location after
placement and orders them again by clock leaf after the tree, so that a link
joins two registers on one leaf wherever the chain allows. A link across
leaves needs hold delay, and such links were the main source of hold cells in
the top.

Sizes
=====

The plan estimated each level before its RTL was written, and the estimates
left out most of the registers. Synthesis of the frozen RTL replaces them,
and the figures below correct the plan's estimate. No level was padded or cut
to reach a size. Every queue is sized by a stated bound or a measured
throughput (Bank, Size, and the sections of each unit).

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 16 22

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Ceiling set for it
   * - ``fru_bank``, each of four
     - 24,000
     - 66,780
     - 20,576
     - 48,000
   * - ``fru_context``
     - 18,000
     - 16,788
     - 4,247
     - 36,000
   * - ``hvar_fru``, the top alone
     - 12,000
     - 35,889
     - 17,895
     - 36,000
   * - Unique design
     - 54,000
     - 119,457
     - 42,718
     -

The cells are those of synthesis, before layout and without the SRAM
macros, with two cached rows in each bank. They are the counts of the sign-off
runs of the final layouts (commit 410a863 for the partitions, 83574a2 for the
top), and a synthesis of commit 297773b, whose RTL is that of fa973f3, gives
the same. With its four banks the design holds about 320,000 synthesized
cells. The bank is above the 48,000 cells set for it and within the 72,000
(1.5 times) that sign-off allows.

Where the cells go
------------------

The tables below split each level by unit. They come from a synthesis of
each level on commit 297773b with the project's synthesis settings, with
every module kept: logic was optimized across the module borders and each
cell then assigned to one module, so that the totals equal those of the flat
synthesis above. A cell that serves two units is counted in one of them.
The register splits inside a module are counted by instance name in the flat
netlist.

.. list-table:: ``fru_bank``
   :header-rows: 1
   :widths: 52 24 12 12

   * - Unit
     - Instance
     - Registers
     - Cells
   * - Command pin registers, command queue (8 entries), its lists, the
       coverage stage and the port outputs
     - ``fru_bank``
     - 7,428
     - 23,825
   * - Output queue (8 places) and pool data path
     - ``u_pool``
     - 6,594
     - 20,571
   * - Write buffer (19 halves a side)
     - ``u_pool.u_write_buffer``
     - 3,655
     - 10,899
   * - Row cache (2 rows) and the flags of 64 contexts
     - ``u_rows``
     - 1,462
     - 4,563
   * - Readout, flush and report jobs
     - ``u_job``
     - 803
     - 2,307
   * - Free-page bitmap
     - ``u_free_pages``
     - 316
     - 2,059
   * - Alert queue (4 records)
     - ``u_alerts``
     - 318
     - 1,463
   * - SRAM wrappers (6), with the inverters and gates at the macro pins
     - ``u_*_ram*``
     -
     - 1,093
   * - Total
     -
     - 20,576
     - 66,780

Of the bank's own registers, 5,720 are the eight queue entries (715 bits
each) and 693 the command pin registers. The output queue takes 5,088 of the
pool's registers (eight places of 636 bits), and the two cached rows 1,024 of
the row cache's.

.. list-table:: ``fru_context``
   :header-rows: 1
   :widths: 52 24 12 12

   * - Unit
     - Instance
     - Registers
     - Cells
   * - Way table: state, generation and allocation order of 256 ways
     - ``u_way_table``
     - 1,171
     - 6,106
   * - Key compare and set forwarding (C2)
     - ``u_compare``
     - 785
     - 3,914
   * - Lookup queue (6 entries)
     - ``u_lookup_queue``
     - 808
     - 1,310
   * - RAM write buffer (3 words)
     - ``u_write_buffer``
     - 792
     - 837
   * - Decision and result register (C3)
     - ``u_decide``
     - 137
     - 626
   * - Ager
     - ``u_ager``
     - 112
     - 331
   * - Policy table port
     - ``u_policy_port``
     - 145
     - 296
   * - Release queue and issue
     - ``u_release_queue``, ``u_issue``
     - 39
     - 146
   * - SRAM wrappers (4), with the logic at the macro pins
     - ``u_*_ram*``
     -
     - 1,008
   * - Pin registers, core copies of the ager settings and the links between
       the units
     - ``fru_context``
     - 258
     - 2,214
   * - Total
     -
     - 4,247
     - 16,788

.. list-table:: ``hvar_fru``, without the partitions
   :header-rows: 1
   :widths: 52 24 12 12

   * - Unit
     - Instance
     - Registers
     - Cells
   * - Ingress: input, skid and lookup registers
     - ``u_ingress``
     - 1,401
     - 3,413
   * - Delay line (5 stages)
     - ``u_delay_line``
     - 2,745
     - 5,275
   * - Steer: result queue and command register
     - ``u_steer``
     - 1,560
     - 2,475
   * - Command relay to ``u_bank2`` and ``u_bank3``
     - ``u_command_relay``
     - 694
     - 696
   * - Merge: pin registers of the four channels
     - ``u_merge.g_channel[*]``
     - 2,552
     - 2,556
   * - Merge: chain links and grants
     - ``u_merge``
     - 1,324
     - 2,826
   * - Egress FIFO (8 beats, the output register among them)
     - ``u_merge.u_egress``
     - 5,126
     - 9,698
   * - Alert queue
     - ``u_alerts``
     - 659
     - 1,354
   * - Release events and room levels
     - ``u_events``
     - 228
     - 675
   * - Counters
     - ``u_counters``
     - 504
     - 1,907
   * - Ring node and registers
     - ``u_ring_node``
     - 760
     - 2,706
   * - Configuration handshakes, core side
     - ``u_config_core``
     - 283
     - 855
   * - Reset synchronizers
     - ``u_*_sync``, ``u_*_to_*``
     - 8
     - 12
   * - Partition resets, statistics registers and the links between the
       units (mostly inverters at the partition pins)
     - ``hvar_fru``
     - 51
     - 1,441
   * - Total
     -
     - 17,895
     - 35,889

The beat-wide registers make up most of the top: the delay line holds five
stages of 548 bits, the merge six beats of 638 bits in its channel pins and
chain links, and the egress FIFO eight. The top's count includes the five
partition instances, which synthesis counts as cells.

Floorplan
=========

The die is a 2:1 rectangle sized for 52% utilization, all cells and macros of
every level over the core. The plan's estimate of about 19,000 µm² of cells
gave a die of 474 × 237 µm. Synthesis replaced it with more than twice that
cell area, and the outline was frozen on the areas in the first column below,
which synthesis gives with the macros at the areas of their timing models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - At the outline (µm²)
     - Frozen RTL (µm²)
   * - ``fru_bank``, four copies
     - 77,413.2 (4 × 19,353.3)
     - 78,638.8 (4 × 19,659.7)
   * - ``fru_context``
     - 7,023.5
     - 6,993.8
   * - ``hvar_fru``
     - 7,144.0
     - 7,044.4
   * - Cells and macros
     - 91,581
     - 92,677

At 52%, 91,581 µm² needs 176,117 µm², and the 2:1 die of that area is
rounded to 594.0 × 297.0 µm (176,418 µm²), a locked goal of sign-off. The
core keeps 1.08 µm from every edge (591.84 × 294.84 µm). The frozen RTL's
cells and macros, from a synthesis of commit 297773b, fill 53.1% of that core.

Top strip
---------

The top strip runs along the whole south edge, 45 µm tall. It holds the
ingress, the aligner, the delay line and the steer at its west end, the merge
chain along its length and the egress register at its east end. The alert
queue's clock gates stand at the north end of the channel between
``u_bank1`` and ``u_bank2``, beside its ports; its registers lie in the strip
and its outputs run north along that channel. Held in the channel's north
end, the registers overflowed global route (demand up to 11 times the
tracks there), so the floorplan's region binds the gates alone. The bank bus
(about 700 nets) and one beat of the merge chain (about 640 nets) run along
it side by side, and each bank adds its alert and event nets, so the plan
counted about 1,430 nets across the strip between two banks. The strip's
horizontal layers give 1,250 (M2), 937 (M4) and 703 (M6) tracks, 2,168 after
the router's 25% derating, so that cut would be 66% full. A merge that
gathers the four channels at one point brings up to two more beat buses
(about 1,270 nets) to the cut next to it, which the strip cannot carry, so
the merge is a chain.

The placed top does not bear the plan out. With the merge as a chain and the
top's cells kept out of the channels (flow run 14), 2,700 to 3,400 nets cross
each cut between 250 and 450 µm: at 350 µm, 599 of the command bus, 662 of
the merge chain and 1,149 from the pins of ``u_bank2`` to the top registers
that face them, which spread beyond the bank's width. That is more than the
2,790 tracks of the strip before the grid, and the strip overflows. A 60 µm
strip routes (flow run 15), but within the 2:1 die at 52% it leaves the
partitions 214.38 µm tall, which puts a bank above 80% before repair. One
command bus with a one-hot bank select and grants for each bank then brought
the cuts to 1,739 to 3,101 nets, and the 45 µm strip routed without overflow
(flow run 20). The strip stays 45 µm tall.

Partitions
----------

The partitions stand in one row on the strip, west to east: ``u_context``,
``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``, with channels of about
10 µm between them. Each partition keeps its core two rows (0.54 µm) inside
its outline, so that no rail or via of its grid reaches past it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Partition
     - Outline (µm)
     - Macros (µm²)
     - Cells (µm², synthesis)
     - Utilization, synthesis and final layout
   * - ``u_context``
     - 85.212 × 251.1
     - 4,516.7
     - 2,583.0
     - 33.8%, 37.2%
   * - ``u_bank0`` to ``u_bank3``
     - 116.64 × 251.1
     - 8,730.1
     - 11,121.1
     - 68.7%, 82.1%

The macros are counted at their LEF areas and the cells at the synthesized
areas of the frozen RTL (commit 297773b), over each partition's core. The
final layouts' figures are from the project's area check on the final
layouts (partitions of 0ce6fd3). The row runs from 1.296 µm to 592.704 µm,
with 9.828 µm between ``u_context`` and ``u_bank0`` and 9.936 µm between the
banks, and its partitions stand from the strip's edge at 44.82 µm (45 µm
snapped to the rows) to the core's north edge at 295.92 µm.

Every macro has its pins on one edge on M4, so its pins face east or west, and
the logic that serves a macro sits in the channel that its pins face. In a
bank, the coverage and page-table macros stand along the north edge and face
a 49.06 µm channel that holds the row cache (2 × 33.25 + 49.06 = 115.56 µm,
the core width). The four pool macros stand in one row 10.8 µm below them, as
two facing pairs around two channels of about 24.3 µm that hold the pool data
path (4 × 16.72 + 2 × 24.3 = 115.48 µm). The band between the pool row and
the south pins, 108.4 µm tall, holds the port registers, the command queue
and the control. About 1,300 nets cross from that band into the pool row (the
beat data into the pool channels, the readout data out of them, the page
numbers and the row cache's command fields). In the first outline, 105.84 µm
wide, they met 2,426 vertical tracks after derating (789 on M3 in the
channels and 1,637 on M5 over the whole width), so that cut was 54% full. The
macros' own nets stay in their channels.

In the context partition the two context RAMs stand in a column along the
west edge and the two policy RAMs in a column along the east edge, both
facing one 34.16 µm channel (33.25 + 34.16 + 16.72 = 84.13 µm, the core
width). Both columns start 43.2 µm above the partition's south edge. Facing
both pairs into one channel halves the pin density of a channel in which the
two context RAMs faced each other (flow runs 8 and 9).

The channel holds the key compare and the write buffer. The band between the
columns and the south pins holds the lookup queue and the port registers. The
way table, the ager and the release queue are placed in the band north of the
columns, away from the pins, and that band is right for them. Nearly all of
their nets stay among themselves. Of the 6,241 nets that touch the north band,
259 leave it, all of them to the channel and none to a pin. Columns raised so
that this logic lies between the RAMs and the pins routed 16% to 18% more
wire, and with the columns against the north edge sign-off found 2.8 ps less
setup slack and 0.6 ps less hold slack (context partition floorplan record,
runs F to J).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Edge
     - Pins
     - Layers
     - Place
   * - Top, west
     - 641
     - M4, M6
     - Ingress, on the strip's part of the edge (1 to 44 µm)
   * - Top, east
     - 640
     - M4, M6
     - Egress, on the strip's part of the edge (1 to 44 µm)
   * - Top, north
     - 66
     - M5, M7
     - Alerts, above the channel between ``u_bank1`` and ``u_bank2``
   * - Top, south
     - 87
     - M5, M7
     - Clocks, resets, ring and scan, within 40 µm of the middle, ``clk`` at
       the middle on M5
   * - Bank, south
     - 1,437
     - M3, M5
     - The whole 116.64 µm edge (0.6 to 116.0 µm), clock pin at the middle
       on M5
   * - Context, south
     - 449
     - M3, M5
     - 0.6 to 70.6 µm of the 85.212 µm edge, clock pin at the middle on M5

The partitions' pin counts and places are those of their final layouts
(commit 0ce6fd3), without the supply pins.

Layers
------

The banks route on M1 to M6, the context partition on M1 to M5 and the top on
M1 to M7. Clocks route on M4 and above. The top crosses a bank only on M7,
which runs vertically, and the context partition on M6 and M7.

Power grid
----------

Each level has its own grid: M1 and M2 rails on every row, then straps up to
the level's top layer, with its supply pins on that layer. The top's M7
straps join the banks' M6 pins. The context partition's supply pins are M5
straps, which run vertically like the top's M7, so the top joins them with
M6 straps laid over ``u_context`` at the context's pin pitch and joined to
the top's M7, with a via stack at every crossing. That part of the top's grid
is the only path into ``u_context``. Elsewhere the top's M6 straps stand at
twice that pitch, to leave horizontal tracks in the strip for the command bus
and the merge chain, and half a pitch clear of the partitions' south edges.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 14 24

   * - Level
     - Layer
     - Width (µm)
     - Pitch (µm)
     - Direction
     - Joins
   * - ``fru_bank``
     - M5
     - 0.12
     - 5.4
     - vertical
     - rails, macro M4 stripes
   * - ``fru_bank``
     - M6
     - 0.288
     - 5.4
     - horizontal
     - supply pins
   * - ``fru_context``
     - M5
     - 0.12
     - 5.4
     - vertical
     - rails, macro M4 stripes, supply pins
   * - top
     - M5
     - 0.12
     - 5.4
     - vertical
     - rails in the strip and channels
   * - top
     - M6
     - 0.288
     - 10.8
     - horizontal
     - M5 straps, in the strip and channels
   * - top
     - M6 over ``u_context``
     - 0.288
     - 5.4
     - horizontal
     - the context partition's M5 pins, a via stack at every crossing
   * - top
     - M7
     - 0.544
     - 10.8
     - vertical
     - the banks' M6 pins, the M6 straps, supply pins
   * - top
     - M7 over ``u_context``
     - 0.544
     - 5.4 (one added strap of each net between each two of the core's)
     - vertical
     - the M6 straps over ``u_context``, supply pins

The static IR-drop limit is 3% of the supply on each rail, and a partition's
drop adds to the top's. For each partition, the top's drop at the partition's
supply pins plus the partition's own drop must be at or under 3% on each
rail. Each level is checked alone with its own currents, against 1.5% for the
top and 1.5% for each partition. The macro currents are taken from 4 mW per
fakeram_256x128, 3 mW per fakeram7_64x256 and 2 mW per fakeram_256x64 (22 mW
in a bank and 10 mW in the context partition), which are estimates.

.. list-table:: Static drop of the release layouts, as a share of the supply
   :header-rows: 1
   :widths: 20 10 26 22 22

   * - Partition
     - Rail
     - Top at the partition's pins
     - Partition's own
     - Sum (at most 3%)
   * - ``u_context``
     - VDD
     - 0.80% (5.59 mV)
     - 0.27% (1.89 mV)
     - 1.07%
   * - ``u_context``
     - VSS
     - 0.67% (4.66 mV)
     - 0.26% (1.79 mV)
     - 0.93%
   * - ``u_bank0`` to ``u_bank3``
     - VDD
     - 1.15% (8.03 mV, ``u_bank2``)
     - 0.51% (3.55 mV)
     - 1.66%
   * - ``u_bank0`` to ``u_bank3``
     - VSS
     - 1.13% (7.92 mV, ``u_bank2``)
     - 0.49% (3.42 mV)
     - 1.62%

The figures come from the whole sign-off runs of the release build
(``make signoff`` of commit d010e1b; the same drop on every rail as on adf8320), whose
voltage reports give the drop at each partition's instance. The shares are
of the 0.7 V supply on which sign-off reports them. The top's worst drop is
its drop at ``u_bank2`` on both rails, within its 1.5%, and every sum is
within 3%. Over ``u_context`` the top's M6 straps keep the partition's
5.4 um pin pitch, with a pair across the row at which the drop analysis
draws the partition's current, and an M7 strap of each net between each
two of the core's.

Figures and checks
==================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Target
     - Measured by
   * - Ingress throughput
     - 1 beat a cycle, at least 950 per 1,000 cycles on the workload
     - testbench figure ``ingress_beats_per_kcycle``
   * - Egress throughput
     - 1 beat a cycle while datagrams are ready
     - testbench figure ``egress_beats_per_kcycle``
   * - Verdict latency
     - at most 6 cycles after B0, for a cached context
     - testbench figure ``verdict_latency_cycles`` and an assertion
   * - Back-to-back beats of one context
     - never stall the coverage stage
     - testbench assertion
   * - Cells
     - planned bank 24,000, context 18,000, top 12,000, corrected to the
       synthesized sizes (Sizes). Ceilings bank 48,000, context 36,000, top
       36,000, of which sign-off allows 1.5 times.
     - synthesis

The workload offers a beat in every cycle: datagrams of 576 to 2,048 bytes
without overlaps, each in two to four fragments at 8-byte offsets, the
fragments of up to four datagrams interleaved, odd and even granule offsets
both present, egress and alerts always ready. Both throughput figures count
beats after the first 2,000 cycles.
