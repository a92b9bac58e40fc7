Design review
=============

The plan was reviewed before any design work, against the requirements alone. The reviews worked concrete cases
through it, one kind of failure each: ordinary operation, limits with errors and mode changes, and the budgets.
They recomputed its budgets and reported only faults that a case shows. The interface specification, written
later, was reviewed the same way. Every fix below is in Plan and Interface as they stand.

Each finding is covered by a bench run, named by its ``+test=`` argument, or by a flow run whose figures are
recorded in runs/. Bench runs are made at both periods. Findings R1 to R13 concern the plan and R14 to R31 the
interface specification. R32 to R37 come from a second review of the plan, after the RTL was written, and each was
run as a directed bench case on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the aggregate descriptor as a word of its own, minimum frames that each close an aggregate (PSH,
       pass-through) need two words per segment, 1,190 M words/s at 595 Mpps against 870 M. Interleaved flows need
       n + 1 words per n segments.
     - serious
     - One output word per segment. The descriptor is folded into the words: the first carries the start sequence,
       the last the close mark, cause and totals. Only a timeout or command close and a read response take a word
       of their own.
     - ``+test=workload`` (long aggregates, then PSH on every segment, ``segments_per_cycle``)
   * - R2
     - A at 1100 and B at 1200 of flow F arrive back to back while F expects 1000. A's S4 allocates reference r5
       and writes F's row, then B's S4, built on A's S3 result, writes the row again without r5. When 1000 arrives,
       a stale reference is released.
     - serious
     - S3's result is the flow's complete next state (marked release, expected sequence, reference of a held
       arrival, flush). S4 only emits, compacts, writes back and frees.
     - the slice pipeline model (``make model``), ``+test=reorder`` (hole fills at distances 1, 2 and 3)
   * - R3
     - ``ent_ready`` is registered in the top and again at the slice, so a slice launches two more words after the
       merge register fills, and one is lost. The output register read from the FIFO has the same flaw.
     - serious
     - ``ent_`` runs on credits with a queue per slice in the merge. A two-entry output skid is counted by the FIFO
       read control.
     - ``+test=backpressure`` (random ``out_ready`` while all slices emit, full FIFO)
   * - R4
     - Segment 2 of F carries PSH and arrives before segment 1. Held, its PSH is seen only when the handle table is
       read after the write-back, so segment 3 joins the closed message. Flushed on arrival, it leaves ahead of
       segment 1.
     - serious
     - One PSH/FIN bit per slot beside its reference, forwarded with the list. The release closes the aggregate at
       the first released slot that carries it.
     - ``+test=reorder`` (PSH and FIN on reordered segments)
   * - R5
     - At one record per cycle, A0's 1149 ps gives 870 M segments/s, below 900 M.
     - minor
     - The requirement is one segment per cycle. A0 is listed at 870 M and B0 at 900 M.
     - ``+test=workload`` at ``+period_ns=1.149`` and ``+period_ns=1.111``
   * - R6
     - ``out_ready`` is registered, so the top loads the next word one edge after the DMA writer stops taking. A
       word is lost, then one is taken twice.
     - serious
     - ``out_ready`` drives the select of the two-entry output skid directly, with 521 ps inside at B0. Every other
       port stays registered.
     - ``+test=backpressure`` (``out_ready`` toggling every cycle and in bursts)
   * - R7
     - With offsets from the aggregate start, A (PSH) flushes and moves the start while B, one cycle behind, is held
       at an offset from the old start. B's slot is then 4,380 bytes off and is never released in order.
     - serious
     - Positions are the sequence number modulo 2^16, with held data within 2^15 of the expected sequence. S2 sorts
       out behind and beyond-window arrivals with a 32-bit compare. Aggregate start and counts are forwarded S4 to
       S4.
     - ``+test=reorder`` (held segment behind a PSH close, sequence wrap)
   * - R8
     - A core reset clears the free map but not the memories. F's old list releases references 7 and 9, which a new
       flow G now owns, so G's buffer is sent twice. After power-up the rows are unknown.
     - serious
     - A valid bit per flow in flops, cleared by reset and forwarded like the context. A written bit per policy row,
       with unwritten flows passed through.
     - ``+test=core_reset`` (hole fill of a flow from before the reset, access in the first cycle after reset),
       four-state reset simulation
   * - R9
     - All 128 references are held elsewhere. A of F becomes slot 0 in S3, its S4 finds no reference and flushes,
       while B, inserted against A's S3 result, flushes A a second time.
     - serious
     - References are reserved at S1 against a count and returned in S4 if unused. S3 knows whether one exists and
       treats a held arrival without one as a flush.
     - ``+test=exhaust`` (every reference of slice 3 held, then arrivals back to back)
   * - R10
     - A reference-domain reset that clears a high toggle makes one extra tick, so open flows age early.
     - minor
     - The specification states it.
     - ``+test=ref_reset`` (flows one tick short of their timeout)
   * - R11
     - Memories in N and FN pairs put two 210-pin edges on one 6 um channel: 420 pins against 291 M3 and M5
       tracks.
     - serious
     - All eight memories N, each with its own channel of at least 6 um (7.2 um in the 124.2 um row).
     - slice global route with no overflow at the channel mouths, ``make slice-check``
   * - R12
     - With leaf clock gates alone, an idle slice costs about 1.0 pJ per cycle (ungated flops, gate clock pins,
       memory clocks, tree) against 3.1 pJ sustained (estimate), a third of the sustained figure against 15%.
     - serious, estimate
     - One root clock gate per slice, enabled while the slice holds an op, an open flow, an output word or a
       pending tick, and memory clocks gated in their wrappers. Insertion budget 270 ps in the slice and 290 ps
       above it.
     - idle-power check on ``+test=idle`` against ``+test=workload``, ``make top-flat-timing``
   * - R13
     - The memories' 55 ps derated input hold at FF against 34 to 43 ps of scan-flop launch costs about 1,300 hold
       buffers per slice.
     - minor
     - Clock the memories slightly earlier than their drivers, measured flat, then add buffers within the cell estimate.
     - hold-buffer count after the slice's clock tree repair
   * - R14
     - Slice 0 has one free reference. F's in-order arrival X is followed by F's arrival Y, which would be held. The
       first specification held Y, since X takes no reference, but X reserves one through the pipeline and its
       word keeps it until it leaves, so Y is flushed with cause resource.
     - serious
     - The specification states the rule as built. With fewer than 8 references free, or released words still
       queued, either outcome is allowed. With the output drained and 8 or more free, a hold always finds one.
     - ``+test=exhaust`` (last reference taken, then none, back to back)
   * - R15
     - One tick makes 512 flows with open aggregates due at once. The first specification promised each flush
       within 200 cycles, but the output takes one word per cycle, so the last close word leaves after 512 cycles
       at least.
     - serious
     - The 200-cycle bound holds for a flow with no other due flow in its slice and ``out_ready`` high. A slice
       also starts at least one timeout flush every 65 cycles while a flow is due.
     - ``+test=flush`` (timeouts against their deadlines), ``+test=random`` (short timeouts)
   * - R16
     - A flow with a timeout of 0 and an open aggregate was due at once, so every in-order segment was followed by
       a timeout close word, two words per segment.
     - serious
     - A flow becomes due only when a tick brings its countdown to 0. A timeout of 0 acts as 1.
     - ``+test=flush`` (flows with timeout 0)
   * - R17
     - ``rst_n`` is asserted just after an edge. ``in_ready`` and ``out_valid`` were flops cleared through the
       reset synchronizer, so they stayed high for up to two edges, and a record could be taken by logic in reset.
     - serious
     - ``rst_n`` is sampled through a two-stage synchronizer. ``in_ready`` and ``out_valid`` are flops that fall on
       the edge after its output falls, and the logic behind them enters reset one edge later, so a record or word
       transferred on that edge is taken and then dropped. Both ports change only on clock edges.
     - ``+test=core_reset`` (ports change only on edges, both low from the third edge while ``rst_n`` is asserted,
       resets at several offsets in the cycle)
   * - R18
     - The ``ent_`` credit loop takes at least 4 cycles, so 4 credits sustain one word per cycle only if the merge
       takes every word in the cycle it arrives. One lost arbitration stalls the slice.
     - serious
     - 6 ``ent_`` credits, with a 6-word queue per slice in the merge.
     - ``+test=workload`` (``segments_per_cycle``), ``+test=backpressure``
   * - R19
     - The top wrote the slice number into bits 65:64 of every word, so a read response from slice 2 left with
       bits that the specification requires to be zero.
     - minor
     - Only segment and close words get ``flow[1:0]``.
     - ``+test=config`` (slice register reads inside traffic)
   * - R20
     - A fill that releases eight held segments gives nine words from one slice. The first specification had the
       output FIFO absorb the burst, but the words wait in the slice's own queue, and ``in_ready`` falls once that
       slice's credits run out.
     - minor
     - The specification says that the slice's queue absorbs the burst and when ``in_ready`` falls.
     - ``+test=reorder`` (reverse fills), ``+test=backpressure``
   * - R21
     - An arrival with *d* + *L* = 2^15. The 16-bit subtract-and-sign compare sees a difference of 0x8000 and
       misreads its order against held data.
     - minor
     - The arrival passes where *d* + *L* >= 2^15.
     - ``+test=order`` (arrivals at and beyond the window edge)
   * - R22
     - A pure ACK (*L* = 0, no FIN, SYN or RST) on a flow with held segments flushed them with cause policy, so
       ACKs on the return path broke coalescing.
     - minor
     - Such a segment passes with cause policy and leaves the flow's state as it is.
     - ``+test=flush`` (policy)
   * - R23
     - A flush drops the expected sequence, so a late hole fill restarts the flow at its own sequence and the
       segments beyond it wait for their own release, a flush or a timeout.
     - minor
     - None. Nothing is lost or duplicated, and the flow recovers within ``SLOTS`` segments or one timeout. The
       specification states the consequence.
     - ``+test=order`` (random retransmits, overlaps and jumps), ``+test=exhaust`` (fresh start after a resource
       flush)
   * - R24
     - The info sub-fields, slice register offsets, ``FREE`` reset value and tick divisor were missing from the
       package, so a testbench had to keep its own copies.
     - minor
     - Added to the package.
     - every bench run, which decodes words with the package
   * - R25
     - An arrival and a timeout of one flow in the same tick period, or a ``FLUSH`` write and a timeout. The first
       specification gave no order, so a testbench could require one close cause where the RTL gives the other.
     - ambiguity
     - The order is free, with one close of either cause. A timeout flush takes its place when the slice starts it.
     - ``+test=random`` (short timeouts), ``+test=flush``
   * - R26
     - A held segment released by a later record: a slice read counted words "caused by earlier records", which
       left open whether that release counts.
     - ambiguity
     - A slice read is answered after every word that the slice produced for earlier records and for timeout
       flushes that it started before the read.
     - ``+test=config`` (slice register reads inside traffic), ``+test=exhaust``
   * - R27
     - A read of 0x0303 or 0x0340: the first specification said neither which level answers nor with what error.
     - ambiguity
     - Addresses 0x0300 to 0x033F belong to slice bits 5:4, with ``error`` for offsets 3 to 15. The top answers
       every other address.
     - ``+test=config`` (reads of unmapped addresses)
   * - R28
     - An in-order segment leaving after 13 cycles: the first specification gave 12 in one place and 13 in
       another.
     - ambiguity
     - 12 cycles expected, never more than 13.
     - ``+test=latency`` (``inorder_latency_cycles``)
   * - R29
     - A one-cycle ``rst_n`` pulse, shorter than the reset pipeline: no minimum width was given.
     - ambiguity
     - Each reset is asserted for at least 16 cycles of its own clock.
     - ``+test=core_reset``, ``+test=ref_reset`` (pulses of 16 cycles or more)
   * - R30
     - A flow one tick short of its timeout across a reference reset, and the first tick after a core reset: the
       timeout window left out the extra or early tick.
     - ambiguity
     - One early tick is allowed after either reset. No flow becomes due while ``ref_rst_n`` is asserted.
     - ``+test=ref_reset``, ``+test=core_reset`` (timeout after the core resets)
   * - R31
     - A timeout close word given while a ``CLOSES`` read is on its way: the first specification did not say
       whether it counts.
     - ambiguity
     - ``CLOSES`` counts the words with ``last`` set that the slice gave before the response.
     - ``+test=config``, ``+test=flush`` (closing register reads)
   * - R32
     - Flow A holds 5000, 4000, 3000 and 2000 and the fill at 1000 releases all five. If S4 freed the four references
       at once while the handle table is read one per cycle, an arrival of flow B in the next cycle could take
       reference 0 and overwrite its handle before A's last read.
     - serious
     - Already handled. A reference returns to the free map in the cycle its handle is read, and a new owner writes
       the table no sooner than its own S4, several cycles later.
     - ``+test=exhaust`` (B one to seven cycles after A's fill, with references free and with only A's four freed),
       and the handle ledger of every run
   * - R33
     - With the root gate enabled only by held ops, open flows, output words and ticks, a slice that closes its
       last aggregate while its word waits behind a full output would lose the credit that the merge returns later.
       After six such rounds it could send nothing. Reset has the same gap.
     - serious
     - Already handled. The enable also holds for the slice's reset, ``seg_valid`` at the pin and a captured
       ``ent_credit``, which free-running flops take.
     - ``+test=backpressure`` (eight rounds with the slice idle behind a full FIFO), ``+test=core_reset`` (reset of an
       idle slice)
   * - R34
     - A (1000, length 1000) is followed next cycle by B at 67536 on an empty flow: with no expected sequence for B's
       32-bit compare, B looks contiguous modulo 2^16. On a flow whose fill moves *E* from 0 to 14600, 33000 next
       cycle would be compared with the old *E* and rejected.
     - serious
     - Already handled. S2 compares in 32 bits against the sequence expected before the op ahead, or against that
       op's own sequence where the flow has none, and S3 settles the rest with 16-bit differences, since one op
       moves *E* by less than 2^15.
     - ``+test=order`` (both cases, back to back and one cycle apart, and arrivals at *d* + *L* = 2^15 - 1 and 2^15)
   * - R35
     - In-order A and B leave at once, then a retransmission of A closes the aggregate. The plan's word had no room
       for the close in the retransmission's own word.
     - serious
     - Already handled. The pass word carries ``last``, the cause and the closed aggregate's totals in its
       ``info`` field, which needs no sequence number.
     - ``+test=order`` (retransmission after the words have left, and back to back)
   * - R36
     - A flow index reused for a new connection keeps the old expected sequence, so its segments could pass
       uncoalesced until reset.
     - serious
     - Already handled. A flush drops *E*, and a new start behind or beyond the window flushes, so coalescing
       resumes from the next segment. A SYN flushes with cause policy, with the same result.
     - ``+test=order`` (bare FIN and FIN with data, new start with and without SYN)
   * - R37
     - Sixteen fills release 144 words from one slice while in-order records keep coming. The output takes one word
       per cycle, so a backlog of about 128 words stays until the input pauses. Storing it needs about 7 kbit per
       slice beyond the plan's eight memories.
     - serious, open
     - None yet. The slice queue holds 6 records and stops taking input while full, as Rate and latency in Interface states,
       so ``in_ready`` was low 124 of the next 300 cycles. Nothing is lost or reordered.
     - ``+test=exhaust`` (``backlog_stall_cycles``)
