Clean sign-off 3: the top laid out again for the registered reset ports
=======================================================================

The top's RTL changed in two places. ``rst_n`` is now sampled on both edges by a two-stage synchronizer, so
``in_ready`` and ``out_valid`` are flops that fall on the edge after the synchronizer's output falls, and the top's
logic enters reset one edge later. Top reads reserve one of 9 response entries instead of 4. The slice's RTL did not
change. This run builds everything again on a new machine, from an empty build folder in the working checkout, with
``make`` stage targets at 8 threads a stage and at most two large jobs at once.

Slice
-----

The slice's stages now key on the slice's own RTL files (``mk/signoff.mk``), so the top's RTL changes redo none of
them. They ran at commit ``d48646d`` and repeated run clean-signoff2 figure for figure: router violations 18,894,
3,223, 2,782 and on to 0, the same rounds at B0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
   * - slice-synth to slice-grt
     - 22:57
     - 19 min
   * - slice-route
     - 23:16
     - 38 min
   * - slice-final, slice-close, slice-views
     - 23:54
     - 28 min
   * - slice-b0, slice-b0-views
     - 00:20
     - 59 min

Sign-off of the slice at ``461e590`` with ``--record``, with the bench of ``b966117`` and again with that of
``fbba5ca``, each time::

   SIGNOFF PASS rsc_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsc_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.1 and +33.9 ps, hold +8.1 and +10.0 ps, 45,203 cells synthesized. The recorded rows of both are byte for
byte those that ``runs/signoff.csv`` held before. An earlier pair of slice sign-offs at ``b966117`` failed gatesim
from seed 2 and from all ones: the top, which those runs keep in RTL, started from random flops, and with the reset
no longer asserted asynchronously its logic ran for the first edges before the reset reached it, so the steering's
credit assertion fired. Commit ``461e590`` makes each top module's assertions wait for a cycle with its reset low,
as the slice's do, and ``signoff run signoff/rsc_slice.toml --only gatesim`` then passed 24 of 24.

Top
---

Run top-a0-reset1 laid out the top at ``d48646d``. It reached the closing round: router violations 7,923, 951, 638,
20 and 0, and the round's hold repair ended at +11.1 ps setup and +10.0 ps hold before its detailed route. It was
stopped at 02:00 UTC, because the assertion change of ``461e590`` changes the synthesized netlist (15,824 cells
against 15,797, with a different mapping), so the database would no longer be what the committed files build.

Run top-a0-reset2 lays out the top at ``461e590``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
     - Figures
   * - top-synth to top-cts
     - 02:01
     - 6 min
     - 15,824 cells synthesized, slices as macros
   * - top-route
     - 02:07
     - 53 min
     - router violations 7,484, 980, 555, 14, 3, 3, 0
   * - top-final
     - 03:00
     - 8 min
     - extracted: setup -1.8 ps (one endpoint), hold +0.3 ps, 18 slew misses
   * - top-close, round 1
     - 03:08
     - 56 min
     - 83 cells added, 2 resized (0.42% of 20,433); its route stopped at 241 violations (shorts and end-of-line
       spacing along the north and south bands), and one repair pass rerouted the 114 nets that they name to 0;
       extracted: setup +13.1 ps, hold +10.0 ps, no slew miss
   * - top-close, round 2
     - 04:04
     - 34 min
     - 4 cells added, 23 resized, 1 moved (0.14% of 20,510); setup repaired to +40.6 ps on its estimate, hold
       +10.0 ps; its route ended at 0 violations without a repair pass

``make stage-top-close`` passed at 04:38 UTC, 89 minutes for both rounds. ``runs/top-a0-reset2-routed.png`` is the
closed A0 top (the flow's ``final_all`` picture of flow variant a0, scaled). A first read of its sign-off timing,
``signoff run signoff/rsc_top.toml -D variant=a0 --only slack`` in a folder of its own, passed::

   figures: period_ns=1.149 setup_slack_ns=0.03205 hold_slack_ns=0.006609
   SIGNOFF PARTIAL rsc_top-a0 (not signed off): 1 passed

Sign-off of top-a0-reset2
-------------------------

A later session ran the rest from the same build folder at ``68b6315``, three stages at a time with 4 threads for
each sign-off and 8 for the B0 round. ``make stage-top-b0`` passed in 28 minutes: starting at -5.9 ps at 1111 ps,
the round resized 34 cells and moved 3 (0.18% of 20,513), reached +40.6 ps setup and +10.0 ps hold on its estimate,
and its route ended at 0 violations. ``make stage-checks-a0`` passed in 71 minutes (reset, floorplan, scan, Vt mix,
clock gating and idle power; the figures are those of the final run below unless it changed them). The full
sign-off of A0 did not pass::

   SIGNOFF FAIL rsc_top-a0 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed, 923 s
           fail slew/func/TT: 69.378 ps (at most 60), slice_reset_n$_DFF_P_/CLK; 15 of 4993 pins over
           fail slew/shift/TT: 69.378 ps (at most 60), slice_reset_n$_DFF_P_/CLK; 15 of 4993 pins over

The sign-off of B0, stopped in its DRC once the cause was known, had failed the same item with the same figures;
every other check of it that had run passed. All 15 registers hang on one leaf of the south band's plain tree,
``clkbuf_3_7__f_clock_south_plain_net``: ingress, steering and merge state that placement put in the channel between
slices 1 and 2, at y 76 to 87 um, while clock tree synthesis left their BUFx8 at (331.5, 42.7) um, under the slice
row, 46.6 um from the median of its registers. Its net has 2.8 kOhm of wire. A second leaf beside it, with 11 of
those registers, read 52.7 ps, and one 40.4 um from its registers 50.8 ps. The project's own checks do not measure
clock slew, and the flow's repairs hold it only to the Liberty limit.

The first closing round now moves each leaf buffer that drives only register clock pins (and the tree's dummy
loads) and lies more than 30 um from their median onto that median, legalized there with every other cell held
(``eco/clock_leaves.tcl``, commit ``ed79c01``). On the top's final database it moves five: the three above and two
of 30.0 and 32.5 um. Since the round starts from the top's final database, the stage top-close ran again (run
top-a0-reset3), and every later top stage with it. The step stops the round when it finds no register clock pin,
no clock leaf, or no legal place within 10 um of a leaf's registers. Sourced in a scratch session on the top's final
database with every clock net marked as a signal net, it stopped as it must (``eco: no clock leaf buffer found``,
exit 1); the legalization stop was not exercised.

Run top-a0-reset3
-----------------

``make stage-top-close`` at ``ed79c01`` ran from 06:25 to 07:32 UTC (68 min), then three lanes at 8 threads for the
B0 round and each sign-off and 4 for the checks and flat timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - top-close, round 1
     - the clock step as before (skew 116.0 to 81.7 ps, slow); five leaf buffers moved 30.0 to 46.6 um onto their
       registers; 83 cells added, 2 resized, 5 moved (0.44% of 20,433); its route stopped at 321 violations and one
       repair pass rerouted the 151 nets that they name to 0; extracted: setup +11.3 ps, hold +4.4 ps (fast)
   * - top-close, round 2
     - 7 cells added (three of them slice output buffers), 23 resized, 1 moved (0.15% of 20,510); setup
       +40.8 ps on its estimate, hold +10.0 ps; routed to 0 violations without a repair pass
   * - top-b0 (25 min)
     - from -6.5 ps (4 endpoints, TNS -9.2 ps) at 1111 ps: 36 resized, 3 moved (0.19% of 20,516), setup +41.6 ps,
       hold +10.0 ps on its estimate; routed to 0 violations
   * - run-top-a0 (38 min)
     - SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record. Setup +31.5 ps,
       hold +6.7 ps at 1149 ps; clock slew at the typical corner 51.9 ps at the worst register (limit 60); IR drop
       1.065% (VSS), VDD 0.948%; 190.96 mW on the workload; the DRC deck on 313 of 1,564 windows
   * - flat-a0 (6 min)
     - **fails**: functional setup +6.1 ps and hold +6.7 ps, shift setup +4,108.4 ps and hold +7.5 ps, no slew miss,
       slow insertion 538.0 ps and skew 87.9 ps, but fast skew 117.9 ps, over the 100 ps limit
   * - run-top-b0 (36 min)
     - SIGNOFF PASS rsc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record. Setup +42.0 ps, hold
       +6.9 ps at 1111 ps; 0.19% of cells touched; frozen: logic, ports, clock tree, pins, outline and M8, M9, V7,
       V8 unchanged; clock slew 51.9 ps; IR drop 1.087% (VSS); 194.94 mW
   * - flat-b0 (6 min)
     - **fails** as A0: functional setup +20.4 ps and hold +6.7 ps, shift +4,108.5 ps and +7.6 ps, slow insertion
       538.7 ps and skew 88.5 ps, fast skew 117.9 ps
   * - checks-a0 (73 min)
     - pass: reset (2,016 cycles), floorplan (59 items placed, 61 routed), scan (36 chains, 30,109 flops; top chains
       1,660, 1,660, 1,661 and 8), SLVT 0.0% of 20,516 top cells, 4,838 of 4,993 top flops gated (96.9%), idle
       power 3.2% (2.1714 of 67.3657 mW)
   * - checks-b0 (71 min)
     - pass: frozen (slice 2 rounds, top 1 round: macros and grid unchanged, every cell within 5 um), floorplan (61
       items), reset, scan, SLVT (slice 14.1%, top 0.0%), clock gating, idle power 3.2% (2.2576 of 69.7386 mW)
   * - ``make handoff`` (11 min 35 s, at ``3c3f5b3``)
     - 29 views for each revision; every read-back check passes (timing views in both modes, layout views,
       physical netlist, stream), with the known note on the ``clk`` and ``rst_n`` shapes (``pins of 50/251 reach
       0.100 um beyond the outline``); the stream and scan pins moved from their places in run clean-signoff1, and
       the integration notes give the new ones

Both sign-offs ran with ``--record`` and wrote the top's new figures to ``runs/signoff.csv`` (synthesized cells
15,816 against 14,979, timed endpoints 26,542 against 25,064, setup, hold, power, area and wire length), since the
top's RTL changed beyond the record's 2%. ``bash .ci/run`` passed in 10 min 44 s in a fresh clone of ``ed79c01``
with an empty HOME, while round 1 of this run was routing.

``runs/top-a0-reset3-routed.png`` is the closed A0 top of this run (the flow's ``final_all`` picture, scaled).

Flat timing reads the skew from the earliest to the latest register clock pin of the whole engine, memories
included. At the fast corner the latest are slice 0's registers, 383 ps from ``clk`` (its pin at 227.1 ps, as the
slowest of the four slice pins, since its branch is the longest trunk wire and wires keep their delay at the fast
corner while buffers speed up). The earliest are the clock pins of FIFO memory 0: ``u_fifo0.u_mem/wclk`` at
264.7 ps and ``rclk`` at 281.2 ps, each driven straight from its clock gate, against 289.3 ps for the earliest top
register. Without those two pins the skew would be about 94 ps. The second closing round's fast-corner step tried a
buffer ahead of the south band's gated root and took it out again, because it put the band's latest sink at the slow
corner (544.2 ps) past the step's ceiling (541.8 ps); it moves whole roots and cannot delay one gate's output alone.
The leaf moves of this run touched neither these clock gates nor the slices' branches, and the slices' pins come out
of the first round's clock step as in run top-a0-reset2, but flat timing never ran on that run, so whether it read
the same is not known.

The second closing round now puts buffers ahead of the memory clock pins that arrive below its fast-corner floor
(``eco/memory_clocks.tcl``, commit ``c34f760``), after the round's clock step and before its repairs: a BUFx4 at the
pin, then another ahead of it, until the pin reaches the floor, with none where the pin's slow arrival plus 30 ps
would pass the latest sink at the slow corner. A trial on the signed-off database of this run, in a scratch session,
found that a first buffer takes the memory pin's load off the clock gate and makes the pin earlier (5.7 ps fast,
25.9 ps slow), and each further one adds 14.7 ps fast and 25.4 ps slow, with 39.3 ps of slew at the pin at the
typical corner. Sourced on the first round's extraction in a scratch session with both corners loaded, it added
three buffers ahead of ``wclk`` (264.6 to 291.6 ps fast) and two ahead of ``rclk`` (281.0 to 292.8 ps), and with
``ECO_CLOCK_FLOOR`` unset it stopped as it must (``eco: the memory clock step needs ECO_CLOCK_FLOOR``, exit 1).

Run top-a0-reset4
-----------------

``make stage-top-close`` at ``c21bf1f`` ran from 10:24 to 11:46 UTC (82 min), then three lanes at 8 threads for
the B0 round and each sign-off and 4 for the checks and flat timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - top-close, round 1
     - as in run top-a0-reset3: the same five leaf buffers moved, 83 cells added, 2 resized, 5 moved (0.44% of
       20,433), 321 router violations and one repair pass to 0; extracted: setup +11.3 ps, hold +4.4 ps (fast)
   * - top-close, round 2
     - the clock step as before (its buffer ahead of the south gated root taken out again at 544.2 ps against
       541.8 ps); three slice output buffers; the memory clock step: floor 288.1 ps fast (earliest register
       288.9 ps), three buffers ahead of ``u_fifo0.u_mem/wclk`` (264.3 to 290.2 ps fast, 483.2 ps slow) and two
       ahead of ``rclk`` (280.8 to 292.2 ps fast, 476.2 ps slow), the four other memory pins left at 292.7 to
       315.4 ps; 13 cells added (the five, the three, 4 hold buffers and one clock step buffer), 22 resized, 1 moved
       (0.18% of 20,510); setup +40.8 ps on its estimate, hold +10.0 ps; routed to 0 violations without a repair pass
   * - top-b0 (34 min)
     - from -4.7 ps (1 endpoint) at 1111 ps: 30 resized, 3 moved (0.16% of 20,522), setup +41.7 ps, hold +10.0 ps
       on its estimate; routed to 0 violations
   * - run-top-a0 (52 min)
     - SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record. Setup +33.3 ps,
       hold +6.7 ps at 1149 ps; clock slew at the typical corner 51.9 ps (limit 60); IR drop 1.065% (VSS), VDD
       0.948%; 190.97 mW on the workload; the DRC deck on 313 of 1,564 windows; mutants 28 of 30, 18 of 20 in
       control logic
   * - flat-a0 (9 min)
     - pass: functional setup +6.1 ps and hold +6.7 ps, shift setup +4,108.2 ps and hold +7.5 ps (``scan_en``
       +4,108.2 ps and +7.9 ps at 30,286 SE pins), no slew miss; slow insertion 538.0 ps and skew 87.9 ps, fast
       insertion 382.6 ps and skew 93.8 ps (limit 100)
   * - run-top-b0 (48 min)
     - SIGNOFF PASS rsc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record. Setup +42.3 ps, hold
       +6.8 ps at 1111 ps; 0.16% of cells touched; frozen: logic, ports, clock tree, pins, pin order, outline and
       M8, M9, V7, V8 unchanged; clock slew 51.9 ps; IR drop 1.087% (VSS), VDD 0.968%; 194.95 mW
   * - flat-b0 (9 min)
     - pass: functional setup +19.9 ps and hold +6.6 ps, shift +4,108.2 ps and +7.6 ps (``scan_en`` +4,108.2 ps
       and +8.0 ps), no slew miss; slow insertion 539.0 ps and skew 88.7 ps, fast 382.6 ps and 93.7 ps
   * - checks-a0 (94 min)
     - pass: reset (2,016 cycles), floorplan (59 items placed, 61 routed), scan (36 chains, 30,109 flops; top chains
       1,660, 1,660, 1,661 and 8), SLVT 0.0% of 20,522 top cells, 4,838 of 4,993 top flops gated (96.9%), idle
       power 3.2% (2.1714 of 67.3762 mW)
   * - checks-b0 (82 min)
     - pass: frozen (slice 2 rounds, top 1 round: macros and grid unchanged, 3 top cells moved at most 0.54 um),
       floorplan (61 items), reset, scan, SLVT (slice 14.1%, top 0.0%), clock gating, idle power 3.2% (2.2578 of
       69.7496 mW)
   * - run-slice-a0, run-slice-b0 (26 min each)
     - SIGNOFF PASS rsc_slice-a0 (28 passed) and rsc_slice-b0 (29 passed), every figure equal to
       ``runs/signoff.csv``; both ran again because ``signoff/pending``, an input of every sign-off stage, changed

``bash .ci/run`` passed in 12 min 46 s in a fresh clone of ``52fad8d`` and in 11 min 32 s in one of ``25ae760``,
each with an empty HOME.

``make handoff`` on this build first failed the B0 top's timing read-back (at ``5c60a0f``)::

   check: worst setup 45.915 and hold 29.328 ps, 42.342 and 29.328 ps when written
   check: FAIL rsc_top_func.sdc times the netlist otherwise than the constraints that it was written from

The B0 top's worst setup endpoint is now the output ``scan_out[34]`` (+42.3 ps, as sign-off reads it), where it was
an internal register on run top-a0-reset3. A scratch session that reads the written SDC with the netlist and the
parasitics alone times it at +42.3 ps; reading the level's own Liberty views first, as the check did, lowers the
load on that output by 2 fF and gives +45.9 ps. The check now reads those views only after it has timed the netlist
(``flow/handoff/check_timing.tcl``, commit ``df067ed``), and ``make handoff`` at ``df067ed`` passed in 11 min 40 s:
29 views for each revision, the written constraints timing each level as their source does (A0 top +33.328 ps,
B0 top +42.342 ps), the stream and scan pins where run top-a0-reset3 put them, and the known note on the ``clk``
and ``rst_n`` shapes. Run on a copy of the B0 top's views whose ``rsc_top_func.sdc`` gives ``scan_out[34]`` 40 ps
more output delay, the reordered check fails as it must (``worst setup 2.342 ... 42.342 ps when written``, exit 1).
That file is an input of every sign-off stage of ``make signoff``, which do not read it, so
their keys in this build folder no longer match the tree and a later ``make signoff`` runs them again.

Flat timing on the new sign-off folders reads FIFO memory 0's ``wclk`` at 290.9 ps and ``rclk`` at 293.0 ps at the
fast corner (483.8 and 477.3 ps slow), with 31 ps of slew there instead of 63 ps (a scratch session on the sign-off
folder of rsc_top-a0). The earliest sink at the fast corner is now a top register at 288.8 ps, and the latest is
still slice 0's, at 382.6 ps.

Bench
-----

Sign-off's lock, design, bench, coverage and mutant checks on the top's RTL at ``461e590`` with the bench of
``b966117``: 12 of 12 runs pass, coverage passes, and 28 of 30 mutants and 18 of 20 in control logic are caught.
The survivors are 28 (``s2_ahead_half`` in the slice, dead logic), 29 and 90 (a timeout flush that overtakes its
flow's next segment, within the specification's freedom) and 96 (the output stage's ``copy_handle``, which
``make check-mutant-proofs`` proves harmless under its name top94), the cases of the record "Mutant survivors" under
this draw's numbers. The bench of ``fbba5ca`` adds an identification read ahead of the read mix; on the RTL of
``40e7b58`` it fails the ``core_reset`` run (``in_ready`` fell 0.471 ns after an edge) and the ``config`` run
(``in_ready`` low 9 times in the ten blocks and 70 times in the random part), and on ``461e590`` every run passes.
