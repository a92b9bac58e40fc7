Interface
=========

The engine takes one 128-bit record per cycle from the packet parser and gives one 128-bit word per cycle to the
DMA descriptor writer. Segments of one flow leave in TCP sequence order wherever the engine can restore it, one word
per segment, with the aggregate descriptor folded into those words. This page is the reference for everything that
is seen at the ports and registers. Numbers in it are also in ``rtl/rsc_pkg.sv``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1149 ps (A0) or 1111 ps (B0)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, sampled on ``clk`` through a synchronizer
   * - ``ref_clk``
     - in
     - 1
     -
     - reference clock from the chip timer, 100 MHz, asynchronous to ``clk``
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - reference-domain reset, active low, asserted asynchronously
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - ingress records from the parser
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - output words to the DMA descriptor writer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 36, 36
     - ``clk``
     - scan shift; hold ``scan_en`` low in functional mode

A record is transferred on a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high. A word is
transferred on a rising edge at which ``out_valid`` and ``out_ready`` are both high. ``in_ready`` and ``out_valid``
change only on a rising edge of ``clk``, and ``in_ready`` may fall on any edge. While ``in_ready`` is low,
``in_valid`` and ``in_data`` may change. Only a transferred record counts. ``in_data`` is ignored while ``in_valid``
is low. ``out_valid`` stays high and ``out_data`` holds its value until the word is transferred or ``rst_n`` is
asserted.

Ingress records
---------------

Bits 127:126 give the record type. Bits not listed below are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Fields
   * - 0
     - segment
     - flow index 104:96, TCP sequence 95:64, payload length 63:48, buffer handle 47:8, TCP flags 7:0
   * - 1
     - register write
     - address 47:32, data 31:0
   * - 2
     - register read
     - tag 55:48, address 47:32
   * - 3
     - reserved
     - consumed and ignored, no word is produced

TCP flags use the header's bit order: FIN 0, SYN 1, RST 2, PSH 3, ACK 4, URG 5, ECE 6, CWR 7.

Output words
------------

Bits 127:126 give the word kind. Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Fields
   * - 0
     - segment
     - first 121, last 120, pass 119, cause 118:116, info 113:80, flow 72:64, length 63:48, handle 47:8, flags 7:0
   * - 1
     - close
     - last 120 (always 1), cause 118:116, info 113:80, flow 72:64
   * - 2
     - read response
     - error 56, tag 55:48, address 47:32, data 31:0

Every segment record leaves as exactly one segment word, with the record's flow, length, handle and flags. The
other bits describe the aggregate that the word belongs to.

* ``first`` is set on the word that opens an aggregate. Its ``info`` is the aggregate's start sequence (bits 31:0
  of the field, 33:32 zero).
* ``last`` is set on the word that closes an aggregate, and ``cause`` then says why. On a coalesced word
  (``pass`` clear) the aggregate includes this segment. On a pass word it is the aggregate that was open before it.
  Where ``first`` is clear, ``info`` carries the totals of the closed aggregate: segments in bits 33:17 and bytes in
  bits 16:0. Where both are set, the aggregate is this segment alone and ``info`` is its start sequence.
* ``pass`` marks a segment that belongs to no aggregate (uncoalesced). Its ``cause`` says why it passed. ``first``
  is never set on a pass word. Where ``last`` is clear on a pass word, ``info`` is zero.
* ``cause`` is zero on a coalesced word whose ``last`` is clear.
* ``info`` is zero on a coalesced word with neither ``first`` nor ``last``.

.. list-table:: Causes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - none
     - the word closes nothing
   * - 1
     - push
     - the closing segment carries PSH or FIN
   * - 2
     - size
     - the aggregate reached the policy's byte limit
   * - 3
     - timeout
     - the flow had no arrival for its timeout
   * - 4
     - order
     - an arrival was behind the expected sequence, overlapped held data or fell beyond the window
   * - 5
     - resource
     - an arrival could not be held: every slot of its flow or every reference of its slice was in use
   * - 6
     - policy
     - the flow is not enabled for coalescing, or the segment cannot be coalesced
   * - 7
     - command
     - a write to ``FLUSH``

Registers
---------

Registers are 32 bits wide and are reached by write and read records. A read is answered by one read-response word
that carries the read's address and tag. A read of an address that is not listed returns data 0 with ``error`` set.
Writes to read-only or unlisted addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 to 0x01FF
     - ``POLICY[flow]``
     - read, write
     - unwritten
     - coalescing policy of the flow
   * - 0x0200
     - ``ID``
     - read
     - 0x52534301
     - engine identification
   * - 0x0201
     - ``FLUSH``
     - write
     -
     - bits 8:0 name a flow, which is flushed with cause command; reads return 0 without error
   * - 0x0300 + 16 *k* + 0 (*k* = 0 to 3)
     - ``SEGMENTS[k]``
     - read
     - 0
     - segment records steered to slice *k*, modulo 2^32
   * - 0x0300 + 16 *k* + 1
     - ``CLOSES[k]``
     - read
     - 0
     - words with ``last`` set that slice *k* gave before the response, modulo 2^32
   * - 0x0300 + 16 *k* + 2
     - ``FREE[k]``
     - read
     - 128
     - 128 less the segments that the slice's flows hold after every earlier record

.. list-table:: Policy word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - enable
     - coalesce the flow's segments
   * - 15:8
     - timeout
     - gap timeout in ticks of 1 us
   * - 31:16
     - limit
     - byte limit of an aggregate

A policy row that has not been written since the core reset reads as 0 and acts as a policy with enable clear.
Addresses 0x0300 to 0x033F belong to the slices: slice *k* = address bits 5:4 answers them, with ``error`` set for
offsets 3 to 15. The top answers every other address.

Steering
--------

A flow belongs to slice ``flow[1:0]``, which keeps it at row ``flow[8:2]``. Slice *k* is instance ``u_slice``\ *k*.
Each slice has 128 flows, ``SLOTS`` held segments per flow (8) and 128 buffer references shared by its flows.

Flow rules
----------

Each flow has this state, all of it empty after a core reset and after a flush:

* the expected sequence *E*, present once the flow has seen a coalesced arrival,
* an open aggregate, with its start sequence, byte count and segment count,
* a list of up to ``SLOTS`` held segments, sorted by sequence, none overlapping another, each holding a buffer
  reference,
* a countdown of ticks.

Sequence arithmetic is modulo 2^32. *d* is the arrival's sequence *s* less *E*, as a signed number. A segment
arrival of length *L* with policy *P* is handled by the first rule that applies.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - *L* is 0 and none of FIN, SYN and RST is set
     - pass the arrival with cause policy, and leave the flow's state as it is
   * - *P* has enable clear, *L* is 0, or SYN, RST or URG is set
     - flush with cause policy, then pass the arrival
   * - the flow has no *E*
     - take *E* = *s*, then apply the rules below
   * - *d* < 0
     - flush with cause order, then pass the arrival
   * - *d* + *L* >= 2^15
     - flush with cause order, then pass the arrival
   * - the arrival overlaps a held segment
     - flush with cause order, then pass the arrival
   * - *d* = 0
     - release the arrival and the held segments that it makes contiguous
   * - every slot is in use, or the slice has no free reference
     - flush with cause resource, then pass the arrival
   * - otherwise
     - hold the arrival in order

Every segment arrival but the first kind above reloads the flow's countdown with *P*'s timeout, including one
that passes. A timeout of 0 acts as a timeout of 1.

**References.** A held segment keeps one of its slice's 128 buffer references from its hold until its word leaves
the slice. A segment arrival also reserves one while it passes through the slice's pipeline, and gives it back there
unless it is held. An arrival that would be held is flushed with cause resource when no reference is free at that
point. Where fewer than 8 references of a slice are free, or words of held segments, released or flushed, have not
yet left the slice, either outcome is therefore possible, and the words follow the rules for the outcome taken. With the
output drained and 8 or more references free, a hold always finds one.

**Release.** The arrival is released, then each held segment whose sequence equals the end of the segment released
before it. *E* becomes the end of the last segment released. Released segments leave in order, each as one coalesced
word, and their references are freed. For each of them:

#. If no aggregate is open, one opens at the segment's sequence, and its word has ``first`` set.
#. The segment's length and one segment are added to the aggregate's totals.
#. If the segment carries PSH or FIN, the aggregate closes with cause push. Otherwise, if its byte count is at least
   *P*'s limit, it closes with cause size. The word then has ``last`` set.

**Flush.** A flush with a cause produces these words, in this order, and then empties the flow:

#. Each held segment, in sequence order, as a pass word with that cause.
#. For a flush in front of a passed arrival, the arrival's pass word with that cause.
#. For a timeout or a command, where an aggregate is open and no segment was held, one close word.

If an aggregate is open, the first of these words has ``last`` set and carries its totals. A flush of a flow with
nothing open and nothing held produces no word, apart from a passed arrival's. Note that a flush also drops *E*, so
the flow's next coalesced arrival is taken as in order. A retransmission that fills a hole after its held data has
been flushed therefore restarts the flow at its own sequence, and later segments are held until they are released,
flushed for want of a slot, or time out.

**Timeout.** A tick decrements the countdown of every flow, stopping at 0. A flow with an open aggregate or a held
segment is due once a tick has brought its countdown to 0, and is then flushed with cause timeout. With a timeout
of *T*, a flow becomes due between *T*-1 and *T* tick periods after its last arrival. Its flush leaves within 200
cycles after that, where no other flow of its slice is due and ``out_ready`` is high. A slice starts at least one
timeout flush every 65 cycles while any of its flows is due, even under full load. A timeout flush takes its place
among the flow's records when the slice starts it, and whether it comes before or after an arrival of the same tick
period is free. A ``FLUSH`` write and a timeout of one flow in the same period likewise give one close, with either
cause.

For the countdown, a segment arrives when its slice takes the record from its input queue. Without back-pressure
that is 4 cycles after the record is transferred in. While ``out_ready`` is held low, records wait in the queues, so
a timeout flush can come ahead of a record that was transferred in before the flow became due. The flow's words
then follow the rules for the flush first.

A reference reset can give one extra tick as it is asserted, because it clears the toggle, and the first tick after
a core reset can come early. A flow can therefore become due up to one period sooner than the window above, and the
extra tick can make flows due just after ``ref_rst_n`` is asserted. Apart from that tick, no flow becomes due while
``ref_rst_n`` is asserted.

.. list-table:: Extra words by close cause
   :header-rows: 1

   * - Cause
     - Words beyond one per segment
   * - push, size
     - none, the closing segment carries the mark
   * - order, resource, policy
     - none, the first flushed or passed word carries the mark
   * - timeout, command
     - one close word, or none where a held segment leaves with the mark

Reads take one response word each.

Order
-----

Records take effect in the order in which they are transferred.

* The words of one flow leave in the order that the flow rules give. Words of different flows may interleave in
  any order.
* A segment record uses the policy that was last written before it. A read of ``POLICY`` returns the value last
  written before the read.
* A read of a slice register is answered after every word that the slice produced for earlier records and for
  timeout flushes that it started before the read, and before any other word of that slice. Its counts include
  every earlier record.
* Responses to the reads that the top answers (``POLICY``, ``ID``, ``FLUSH`` and unlisted addresses) leave in the
  order of their reads. Their order against segment words and slice-register responses is free.
* A write to ``FLUSH`` is ordered with the flow's segment records like a segment record.

Rate and latency
----------------

With ``out_ready`` held high, the engine accepts one record per cycle, including back-to-back segments of one flow
and register reads among them, and every slice gives one word per segment. The release of held segments gives bursts of up to ``SLOTS`` + 1 words
from one slice, which its output queue absorbs. While that queue is full, the slice stops returning credits, and
``in_ready`` falls once a record for that slice finds no credit. A release backlog drains at one word per cycle,
so while records for that slice keep coming the engine takes fewer than one per cycle until it is gone (about 124
cycles lost after a release of 144 words). An in-order segment, with no other traffic, is
transferred out 12 cycles after it is transferred in, and never more than 13. One record per cycle is 870 M
segments/s at A0 and 900 M segments/s at B0.

Release backlog
~~~~~~~~~~~~~~~

A release or a flush sends held segments to the output on top of the one word that every record brings, and the
output takes at most one word per cycle for all four slices together. Each held word that leaves therefore keeps one
record out at the input, less what the engine can store. While ``in_ready`` is low you keep your records, so your
buffer must hold one record for every cycle in which ``in_ready`` is low while you have a record to offer. These
cycles need not be consecutive, because ``in_ready`` rises for a cycle each time the slice's output queue frees an
entry.

Count the held words *H* that leave the slices, released or flushed, from the release until you first pause. With
``out_ready`` held high, ``in_ready`` is low for at most

    *L* = max(0, *H* - 4) cycles of ``clk``.

Where held words leave through a flush, *L* is max(0, *H* - 3).

A release of *N* words is made by arrivals that each release themselves and up to ``SLOTS`` held segments, so at
least *N* / (``SLOTS`` + 1) of the *N* words, rounded up, are arrivals, and *H* is at most *N* less that number. A
slice holds at most 128 words, one for each reference of its handle table, although its 128 flows have 1,024 slots.
The largest backlog of one slice is therefore *H* = 128, which 16 arrivals that each release 8 held segments give
with *N* = 144. Releasing the same 128 words with more arrivals gives a larger *N* and the same bound.

.. list-table:: Cycles with ``in_ready`` low, ``out_ready`` high, ``SLOTS`` = 8
   :header-rows: 1

   * - Words released (*N*)
     - Held words (*H*)
     - Bound (*L*)
   * - 1
     - 0
     - 0
   * - 8
     - 7
     - 3
   * - 16
     - 14
     - 10
   * - 32
     - 28
     - 24
   * - 64
     - 56
     - 52
   * - 144
     - 128
     - 124

The 4 cycles are stored in the engine. In flowing traffic a segment is transferred out 12 cycles after it is
transferred in, and its word bypasses the slice's output queue. After a release, while records keep coming on every
cycle, the slice's words pass through its output queue and word register, where two records wait and one word is
formed, and its input queue holds two records more, because the top's credits for the slice run down to one. A
segment then takes 17 cycles, so the engine holds 5 more records than before. The release's first word bypasses the
output queue ahead of the held ones and leaves one idle cycle at the output. *L* is thus *H* + 1 - 5. A flush sends
its held words first and the arrival's pass word last, so that idle cycle is missing and *L* is *H* + 2 - 5. The bench
measures 124 cycles for *N* = 144 and checks its figure against the bound (``+test=exhaust``,
``backlog_stall_cycles``).

The bound rests on these assumptions.

* You offer a record on every cycle from the release on, and the engine was in flowing traffic before it, with the
  releasing slice's output queue empty. A release that comes while an earlier backlog is still stored, because you
  have not paused since, adds its held words in full, since the 4 cycles are taken once.
* Records of other slices count like records of the releasing slice, since the output is shared. Held words that
  leave other slices in the same time add to *H*. Records that give no word (register writes, type 3 records and
  ``FLUSH`` writes of empty flows) only shorten the stall.
* Each timeout flush in that time adds one cycle.
* Each cycle in which ``out_valid`` is high and ``out_ready`` is low adds at most one cycle. The slices keep filling
  the output FIFO during such cycles, so an empty FIFO hides up to 128 of them, but the bound does not count on it.
  A DMA writer that takes fewer than one word per cycle for a long time limits the input to its own rate, which no
  buffer covers.

Ticks
-----

The reference domain divides ``ref_clk`` by 100 and toggles a flop at each count, which gives a tick every 1 us at
100 MHz. The toggle is synchronized into ``clk`` in three stages and becomes a one-cycle tick. A tick reaches the
slices at most 8 cycles of ``clk`` after the toggle changes.

Resets
------

``rst_n`` resets the core domain and ``ref_rst_n`` the reference domain. Each may be asserted alone at any time,
for at least 16 cycles of its own clock. After power-up, ``in_ready`` and ``out_valid`` are undefined until the
third rising edge of ``clk`` with ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` asserted
     - ``rst_n`` is sampled on ``clk`` through a two-stage synchronizer. ``in_ready`` and ``out_valid`` fall on the
       third rising edge of ``clk`` after ``rst_n`` falls (the fourth if it falls within the setup and hold window of
       the first), and stay low while it is asserted. Words transferred before ``out_valid`` falls are correct and
       in order. Records transferred from the fall of ``rst_n`` until ``in_ready`` falls, that edge included, are
       dropped with every other record and word in flight. Every flow becomes empty, every policy row unwritten, every counter takes its reset value.
       Memory contents are not used again until written. The reference domain keeps running.
   * - ``rst_n`` released
     - ``in_ready`` rises within 8 cycles. The first record accepted is handled normally.
   * - ``ref_rst_n`` asserted
     - Ticks stop, so countdowns hold. Clearing the toggle can give one extra tick. The core keeps running.
   * - ``ref_rst_n`` released
     - Ticks resume, the first one 100 ``ref_clk`` cycles after the release.

Slice interface
---------------

Each slice port is registered on both sides. Both streams run on credits. A slice starts with 6 ``ent_`` credits and
the top with 8 ``seg_`` credits for each slice, and each credit is returned as a one-cycle pulse. The top fills
``flow[1:0]`` (word bits 65:64) of segment and close words with the slice number, and leaves read responses as the
slice gave them.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset from the top, registered once in the slice
   * - ``seg_valid``, ``seg_data``
     - in
     - 1, 137
     - operation from ingress steering
   * - ``seg_credit``
     - out
     - 1
     - one pulse for each operation that leaves the slice's input queue
   * - ``ent_valid``, ``ent_data``
     - out
     - 1, 128
     - output word, with ``flow[1:0]`` zero
   * - ``ent_credit``
     - in
     - 1
     - one pulse for each word that leaves the top's queue for this slice
   * - ``tick``
     - in
     - 1
     - timeout tick, one cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan chains 4 + 8 *k* to 11 + 8 *k* of the top

.. list-table:: Slice operation (``seg_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 136:135
     - op
     - 0 segment, 1 flush command, 2 register read
   * - 134:128
     - flow
     - row in the slice, ``flow[8:2]``
   * - 127:96
     - seq
     - TCP sequence
   * - 95:80
     - length
     - payload length
   * - 79:40
     - handle
     - buffer handle
   * - 39:32
     - flags
     - TCP flags
   * - 31:0
     - policy
     - policy word with enable clear where the row is unwritten; for a read, address in 15:0 and tag in 23:16
