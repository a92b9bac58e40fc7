Function run 6: sequences for the surviving mutants
===================================================

The sign-off runs of both levels left survivors of the mutant check: at the top 20, 28, 29, 90 and 95, in the slice
16, 26, 30 and 108. Each survivor was traced to the behaviour that it changes, and the bench gained a sequence that
checks that behaviour against the interface specification. Each sequence was first run on a hand-made copy of its
mutant in a scratch copy of the RTL (unoptimized Verilator builds), and then the project's runs were made with
``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at commit ``cbda3ca`` (top: ``--out
build/signoff/rsc_top-function-6``, slice: ``--out build/signoff/rsc_slice-function-6``, ``-j 3`` each).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Sequence (run)
     - Result
   * - 20 (top)
     - the reference reset synchronizer's first stage is never reset
     - first tick after a reference reset timed against a running tick (``ref_reset``)
     - killed
   * - 108 (slice)
     - one node of the free-reference finder never reports its left half
     - a hold on the one free reference of a drained slice, at places 42, 0 and 127 (``exhaust``)
     - killed
   * - 26 (slice)
     - bit 3 of one row of the close step stuck at 1
     - PSH at each place of a nine-segment release (``reorder``)
     - killed
   * - 16 (slice)
     - bit 7 of the segment count lost on an op that neither releases nor flushes
     - an aggregate of 130 one-byte segments kept across a hold and across a pure acknowledgement (``flush``)
     - killed
   * - 2 (top, new in run 5)
     - one row's countdown stalls on odd values (bit 0 of the decrement inverted)
     - timeouts of 1 and 3 ticks on every row of every slice (``config``)
     - killed
   * - 28 (top)
     - ``s2_ahead_half``
     - none: a SAT check of ``rsc_slice_insert`` showed earlier that it changes no output
     - survives
   * - 29, 90 (top)
     - the timeout of a due flow is no longer blocked while its own earlier flush is in S3 or S4
     - none
     - survives
   * - 94 (top, 95 in the sign-off runs)
     - ``copy_*`` of the output stage loads on every issued word rather than on a record's first
     - none
     - survives
   * - 30 (slice)
     - the root clock gate is also enabled while ``wait_count`` is 0
     - none
     - survives

Mutant 2 survived only in the run with the first four sequences (run 5): it had been caught before by chance, and
the sequences added in front of that point moved the stimulus. The first version of the ``flush`` sequence took bit 7
of the byte count, not of the segment count, and left 16 alive (run 5); the 130-segment aggregate kills it.

For 29, 90, 94 and 30 no output difference was found, by reasoning only. For 29 and 90, the second timeout flush that
the mutant lets in finds the flow already emptied by forwarding from S3 or S4 and gives no word; at most it delays an
admission by up to 3 cycles when the output queue is nearly full, and the specification leaves ``in_ready`` free. For
94, the head record stays the same until its last word issues, so the copies hold the same values whenever they are
read. Mutant 30 keeps the slice clock running while idle, which is power only, and can delay one admission by a cycle
within the 13-cycle latency limit. None of these has a formal equivalence check.

::

   top:   PASS  bench 16 of 16; PASS  coverage; PASS  mutants 2 of 2 (93.3% of 30 all, 90.0% of 20 control)
   slice: PASS  bench 15 of 15; PASS  coverage; PASS  mutants 2 of 2 (96.7% of 30 all, 100% of 20 control)
   RTL simulation of all runs: 5.6 s at the top (4.3 s before), 7.6 s on the slice (6.4 s before)

The sign-off runs of the four levels were made with the bench of commit ``d502615``, before these sequences, and were
not made again; the bench, coverage and mutant checks of the new bench come from these function runs alone.
