Mutant survivors: root gate check, output-stage proof and timeout races
=======================================================================

Four mutants survived the bench of record "Function run 6" with no output difference found, by reasoning only:
slice 30, and top 29, 90 and 94 (95 in the sign-off runs of that record). This run gives each a check that can
decide it. One is proved harmless, one is killed by a check that sign-off's own bench may not carry, and two turn
out to change the words at the ports in a way that the interface specification allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Check added
     - Before
     - After
   * - 30 (slice)
     - the root clock gate is also enabled while ``wait_count`` is 0, so it stays open in every idle cycle
     - root gate check in the bench's idle run, with a probe that ``make check-root-gate`` binds
     - survives
     - killed in ``make check-root-gate``; still survives sign-off's mutant check, whose bench binds no probe
   * - 94 (top)
     - ``copy_handle`` of the output stage loads in every cycle, not only on a record's first word
     - equivalence proof of the output stage, ``make check-mutant-proofs``
     - survives
     - proved without effect on any output, unbounded
   * - 29 (top)
     - the timeout of a due flow is no longer blocked while its own op is in S3
     - differential simulation of the slice, ``make check-mutant-races``
     - survives
     - changes the words at the ports, within the specification's freedom; survives
   * - 90 (top)
     - the timeout of a due flow is no longer blocked while its own op is in S4
     - as for 29
     - survives
     - as for 29

The mutants are made by ``tests/formal/make_mutant.tcl`` from the RTL and the change that the mutant check
reports, which ``tests/formal/mutants.tcl`` keeps beside the text edit. The generated files go to the build folder
only.

Root clock gate (slice 30)
--------------------------

The plan (section Power) enables a slice's root gate only while the slice holds an operation, an open flow, an
output word, a credit or a pending tick, or is in reset. After the drain that opens the bench's idle window, a slice
holds none of these, so its root gate may open only on a tick. The idle run now counts each slice's root clock
edges over its 6,000-cycle window. It fails on an edge more than 4 cycles after the end of a tick's window at the
slice port (counts 97 to 105 of ``ref_clk``, as the bench's tick tracker takes them), on a slice that shows no edge
at all, since that would be a probe on a dead clock, and on a slice that does not show exactly one root gate.

The edges come from a probe bound to the kit's clock-gate cell (``tests/formal/root_gate_probe.sv``), which picks
out the root gates by instance path, so it works on the RTL and on the mutant check's flattened netlist alike.
Sign-off's design check rejects a bench that reaches inside the design. With the probe's ``bind`` in the bench it
read:

::

   FAIL  design       13 of 14 items passed, 21 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/rsc_tb.sv:2787 bind ICGx2_ASAP7_75t_R
   PASS  bench        15 of 15 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 265 s
   30,all,caught,test=idle,"rtl/rsc_slice.sv:87: 'wait_count != '0' inverted in ..."
   MISMATCH idle cycle 746 (857.154 ns): slice 0: root clock gate open in the idle window away from any tick

That run (``signoff run signoff/rsc_slice.toml --only lock,design,bench,mutants --out build/dev/mutants/slice
-j 4``) killed 30, and every other verdict equals that of the slice's sign-off run in ``build/signoff/rsc_slice-a0``.
The bench therefore keeps the check but binds nothing. Without the probe, its idle run prints
``root gate check not run: no probe is bound to a clock-gate cell`` and judges the rest as before. This covers the
gate-level runs too, where the cells are inlined and no probe could find the gate. ``make check-root-gate``
compiles the same bench with the probe and a model of the cell (``tests/formal/icg_model.sv``) and runs the idle
test twice: on the RTL it must pass with the check made on all four slices, and on mutant 30 it must fail on the
root gate's own message.

The bench as kept, in the same command with ``--out build/dev/mutants/slice-final``:

::

   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 260 s
           note: survivor 30 (all): rtl/rsc_slice.sv:87: 'wait_count != '0' inverted in ...

The two legs of ``make check-root-gate`` were run as its recipe gives them, with ``build/dev/mutants/root_gate``
as the build folder. Each bench build took about 30 minutes on the shared machine.

::

   tests/formal/root_gate_check.sh build/dev/mutants/root_gate/rtl pass
   [idle 7750.0 ns] slice 0: 7 root clock edges in the idle window
   BENCH PASS
   root_gate_check: PASS every root gate stopped away from ticks in the idle window

   tests/formal/root_gate_check.sh build/dev/mutants/root_gate/slice30 fail .../slice30/source/rsc_slice.sv
   MISMATCH idle cycle 746 (857.154 ns): slice 0: root clock gate open in the idle window away from any tick
   [idle 7750.0 ns] slice 0: 6000 root clock edges in the idle window
   BENCH FAIL
   root_gate_check: PASS the idle run fails on .../slice30/source/rsc_slice.sv, as it must

Slices 1 to 3 read the same. On the RTL, the 7 edges of each slice are its 7 ticks in the 6.9 us window.

Output stage copy (top 94)
--------------------------

``tests/formal/output_miter.sv`` drives ``rsc_slice_output`` and its mutant with the same inputs and asserts that
every output is equal in every cycle, ``ent_data`` whether valid or not. Both copies start from all-zero flops with
reset in the first cycle. The proof assumes the contract of S4, which the slice's admission keeps and the stage's
own assertions check in every bench run: no record is pushed into a full queue, and no direct word is given without
room. The handle table is cut: the original's read data is free in every cycle, and the mutant reads the same data.
That is exact while both copies drive the table alike, which the compared outputs ``free_valid`` and ``free_ref``
show. ABC merges the registers that the two copies share (``scorr``) and then proves the miter by property-directed
reachability, so the proof is unbounded. Without ``scorr``, ``pdr`` was still at frame 8 when it was stopped after
20 minutes.

::

   make check-mutant-proofs BUILD=build/dev/mutants
   prove: top94: sby prove, engine 'abc scorr; dc2; pdr'
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:07:14 (434)
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)
   prove: PASS top94: proved, as expected

The same setup fails on slice mutant 101, which stops ``copy_bytes`` from ever loading and which the bench's idle
run kills, with a counterexample of five cycles:

::

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion output_miter._witness_.check_673 at output_miter.sv:120.5-120.51 step 4
   summary:   failed assertion output_miter._witness_.check_685 at output_miter.sv:124.5-124.45 step 4
   DONE (FAIL, rc=2)
   prove: PASS slice101: counterexample, as expected
   check-mutant-proofs: PASSED top94:output:proved slice101:output:counterexample

Lines 120 and 124 compare ``close_count`` and ``ent_data``. The target passes only on a proof of 94 and a
counterexample for 101. An undecided or failed proof fails it.

Timeout races (top 29 and 90)
-----------------------------

Record "Function run 6" held that the timeout flush that these mutants let in finds its flow emptied by the op
ahead. That is so when the op ahead is a flush, but not when it is a pure acknowledgement, which leaves the flow's
state and its countdown alone. The mutant then starts the flow's timeout flush while the acknowledgement is still in
S3 (29) or S4 (90), a cycle or two before the RTL would. A segment of the same flow that is admitted in that gap
meets the flush first: the aggregate closes with cause timeout and the segment opens a new one. The RTL admits the
segment first, its arrival reloads the countdown, and it joins the open aggregate with no flush at all.

``tests/formal/timeout_race_tb.sv`` drives one slice and its mutant side by side in Icarus: an opening segment of
flow 0 with a timeout of 1, a tick that makes the flow due, a pure acknowledgement at cycle *a* (1 to 12) and the
next segment at cycle *b* (*a* + 1 to *a* + 8), each trial from a reset. ``make check-mutant-races`` requires at
least one trial that differs at the ports. Run with ``BUILD=build/dev/mutants``, both mutants gave the same result:

::

   timeout_race: pure ACK at 1, next segment at 6: ports differ from cycle 11
     original word 0: 0200000003e800000064000000001110
     original word 1: 00e00000000000000000000000002210
     original word 2: 00000000000000000064000000003310
     mutant   word 0: 0200000003e800000064000000001110
     mutant   word 1: 00e00000000000000000000000002210
     mutant   word 2: 41300002006400000000000000000000
     mutant   word 3: 02000000044c00000064000000003310
   timeout_race: 20 of 96 trials differ at the ports

With slice mutant 30, which only lets the root clock run in more cycles, the same trials give
``timeout_race: 0 of 96 trials differ at the ports``. The target requires that result for it, and the check fails
when it is asked to find a difference there:

::

   tests/formal/timeout_race.sh slice30 differs build/dev/mutants/races
   timeout_race: FAIL slice30: 0 trials differ, expected the result 'differs'

The mutant's third word above is a timeout close of one segment and 100 bytes, and its fourth opens a new aggregate at
sequence 1100. The interface specification (section Flow rules, Timeout) leaves free whether a timeout flush comes
before or after an arrival of the same tick period, so both sequences are correct and no check written from it can
reject either. The two mutants are therefore neither equivalent nor killable by the bench. They stay survivors with
a known, permitted effect, and in most trials (76 of 96) they change nothing.

A bounded equivalence check of the whole slice was tried first, with a miter like the output stage's, the memories
cut, the root gate taken as always on and ``abc scorr; dc2; bmc3``. It found no difference in its first 11 cycles
from reset and took 1 to 2 minutes for the eleventh, so it was stopped and not kept. The race needs about 14,
because its words differ 11 cycles after the opening segment, which can come 3 cycles after reset at the earliest.

Not covered
-----------

* Sign-off's own mutant check still counts 30 as a survivor, because its bench may not bind the probe. The root
  gate check runs only in ``make check-root-gate``, on the RTL, and not on netlists.
* The proof of 94 takes the contract of S4 as given. The slice's admission keeps it, and the bench's assertions
  check it in every run, but it is not proved.
* At the top, only lock, design and bench were run again (``--out build/dev/mutants/top``: design 14 of 14, bench
  16 of 16). Its coverage and mutant checks were not, and its mutants 29, 90 and 94 keep their verdict there.
