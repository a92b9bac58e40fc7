B0 rounds: the endpoints that each round fixed
==============================================

B0 takes the frozen A0 databases from 1149 ps to 1111 ps in timing rounds that resize, re-Vt and buffer cells.
The slice has two rounds and the top one. For each round, this record gives the endpoints that failed at 1111 ps
on the database that the round started from, their slack after the round, and the cells that the round changed.
The lists themselves are in ``runs/b0-rounds/``: one CSV of endpoints and one summary of cells and worst endpoints
per round.

The slice's figures come from the databases of run clean-signoff1 (commit ``2994794``), read with the scripts of
this record on the tree of commit ``f07e1e9``; the top's from the databases of run top-a0-reset4 (A0 top closed at
commit ``c21bf1f``, B0 round on it), read with ``make rounds-top`` at commit ``52fad8d``::

   make rounds-slice1 THREADS=4 ROUNDS_WORK=build/dev/rounds
   make rounds-slice2 THREADS=4 ROUNDS_WORK=build/dev/rounds
   make rounds-slice-level THREADS=4 ROUNDS_WORK=build/dev/rounds
   make rounds-top THREADS=4 ROUNDS_WORK=build/dev/rounds
   make rounds-bad THREADS=4 ROUNDS_WORK=build/dev/rounds

``make rounds`` runs the first four. Each takes about three minutes and at most 1.8 GB (slice) or 1.3 GB (top).

How the lists are made
----------------------

``scripts/round_endpoints.tcl`` reads the database before the round and the one after it, each in a session of its
own, as the rounds' own B0 reports read them: the flow's slow and fast Liberty corners, the SPEF beside the database
at both, the level's SDC with ``SIGNOFF_MODE=func`` and ``CLOCK_PERIOD_PS=1111``, and propagated clocks. Setup is
taken at the slow corner and hold at the fast corner. The script stops when a driver with loads has no extracted
net, since such a net would be timed without its wire. ``make rounds-bad`` feeds it the frozen slice with every
hundredth net taken out of its SPEF, and it stops as it must::

   round bad before: 833 drivers without extraction, 471 of them with loads, 0 partially annotated
   Error: round_endpoints.tcl, 88 round: drivers with loads lack extraction in
   build/dev/rounds/bad/database/6_final.spef: {seg_data[131]} {seg_data[3]} {seg_data[56]} ...
   rounds-bad: the record stopped as it must

The 362 drivers of the slice and 300 of the top that have no extraction in the real databases drive no load (the
clock tree's dummy loads and unused memory outputs).

The cells are counted by comparing the two databases, not from the round's own report. Fill, tap and decap cells
and macros are left out, as in the round's own count.

.. list-table::
   :header-rows: 1

   * - Kind
     - A cell counts when
   * - resized
     - its master changes function or drive strength (its Vt may change too)
   * - re-Vt
     - its master changes only the Vt suffix (``_R``, ``_L``, ``_SL``)
   * - buffer added
     - it is new and its master is a buffer
   * - moved
     - its origin or orientation changes

The share against the 4% limit is counted the way the round and the B0 sign-off goal count it: added, resized,
re-Vt and moved cells over the logic cells before the round, so a cell that is resized and moved counts twice. The
number of distinct instances touched is given beside it. Every count agrees with the round's own log line
(``eco: 14 added, 222 resized, 40 moved`` for the first slice round, 222 being 79 resized and 143 re-Vt), and the
level figure of the slice agrees with sign-off's ``eco_touched_pct`` of 1.28%. The resizer's own lines
(``RSZ-0051 Resized 255 instances: 91 up, 0 up match, 0 down, 164 VT``) count each move it made, including cells
that it changed twice, so they read higher than the comparison.

The top is timed with the B0 slice's views on both sides of its round, as the round timed its frozen top. Its list
therefore holds what the top's own changes fixed. Timed with the A0 slice's views, the frozen top could also show
paths that the slice's rounds shortened, which no change of the top fixed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Failing setup endpoints, before and after
     - Worst setup (ps), before and after
     - Worst hold (ps), before and after
     - Setup endpoints under the round's margin, before and after
     - Resized
     - Re-Vt
     - Buffers added
     - Moved
     - Touched (limit 4%)
   * - Slice round 1
     - 249, 0
     - -31.9, +18.3
     - +8.1, +9.8
     - 425, 15 (25 ps)
     - 79
     - 143
     - 14
     - 40
     - 276 of 46,878: 0.59% (236 instances, 0.50%)
   * - Slice round 2
     - 0, 0
     - +18.3, +33.9
     - +9.8, +10.0
     - 226, 16 (40 ps)
     - 82
     - 225
     - 3
     - 43
     - 353 of 46,892: 0.75% (310 instances, 0.66%)
   * - Slice, both rounds
     - 249, 0
     - -31.9, +33.9
     - +8.1, +10.0
     - not counted
     - 154
     - 348
     - 17
     - 81
     - 600 of 46,878: 1.28% (519 instances, 1.11%)
   * - Top round
     - 1, 0
     - -4.7, +41.1
     - +10.0, +10.0
     - 62, 0 (40 ps)
     - 6
     - 24
     - 0
     - 3
     - 33 of 20,522: 0.16% (30 instances, 0.15%)

No hold endpoint fails at the fast corner before or after any round, so every hold list is empty. No round removed
a cell or added anything but buffers (``BUFx2_ASAP7_75t_R`` in every case, hold buffers of the repair).

Slice round 1
-------------

The first round starts from the closed A0 slice (``build/rsc_slice/results/asap7/rsc_slice/a0``) and repairs setup
to a 25 ps margin. At 1111 ps, 249 endpoints fail (TNS -2,665.2 ps in the round's own report), all of them S3
registers: 99 of ``s3_next_end``, 86 of ``s3_next_start``, 37 of ``s3_next_ref``, 13 of ``s3_step`` and 14 others.
After the round every one of them passes, the closest at +18.3 ps, and no other endpoint fails. The 425 endpoints
under the margin, which the resizer reports as ``RSZ-0094 Found 425 endpoints with setup violations``, fall to 15.
The Vt swaps all go to SLVT (80 from LVT, 63 from RVT).

.. list-table::
   :header-rows: 1

   * - Before the round
     - Slack (ps)
     - After the round
     - Slack (ps)
   * - ``s3_next_start[26]$_DFFE_PP_/D``
     - -31.9
     - ``s3_next_end[46]$_DFFE_PP_/D``
     - +18.3
   * - ``s3_next_ref[19]$_DFFE_PP_/D``
     - -30.1
     - ``s3_next_end[44]$_DFFE_PP_/D``
     - +19.2
   * - ``s3_next_start[20]$_DFFE_PP_/D``
     - -28.1
     - ``s3_next_start[32]$_DFFE_PP_/D``
     - +20.5
   * - ``s3_next_start[23]$_DFFE_PP_/D``
     - -27.8
     - ``s3_next_start[56]$_DFFE_PP_/D``
     - +22.8
   * - ``s3_next_start[3]$_DFFE_PP_/D``
     - -26.3
     - ``u_ctx1.u_mem/wdata_in[22]``
     - +23.3
   * - ``s3_next_end[54]$_DFFE_PP_/D``
     - -25.3
     - ``s3_next_end[67]$_DFFE_PP_/D``
     - +23.8
   * - ``s3_next_ref[16]$_DFFE_PP_/D``
     - -25.3
     - ``s3_next_end[87]$_DFFE_PP_/D``
     - +24.1
   * - ``s3_next_ref[17]$_DFFE_PP_/D``
     - -24.6
     - ``s3_next_end[49]$_DFFE_PP_/D``
     - +24.1
   * - ``s3_next_ref[15]$_DFFE_PP_/D``
     - -24.2
     - ``s3_next_end[89]$_DFFE_PP_/D``
     - +24.2
   * - ``s3_next_start[10]$_DFFE_PP_/D``
     - -24.1
     - ``u_ctx1.u_mem/wdata_in[23]``
     - +24.3

The list is ``runs/b0-rounds/slice-round1-endpoints.csv``, made by ``make rounds-slice1``. Its slacks equal the
round's own report of the endpoints that failed on the frozen slice (``eco_round1_func_fixed.txt``) to the 0.1 ps
that both print.

Slice round 2
-------------

The second round starts from the first one's extraction (``build/rsc_slice/eco/round1``) and works to a 40 ps margin,
because it judges the nets that it changes on estimates, which read better than their extraction. No endpoint fails at
1111 ps before it, so its list (``runs/b0-rounds/slice-round2-endpoints.csv``, made by ``make rounds-slice2``) holds
no endpoint. What the round did shows in the margin: the endpoints under 40 ps fall from 226 to 16, and the worst
setup slack rises from +18.3 to +33.9 ps. Its 225 Vt swaps again all go to SLVT (140 from LVT, 85 from RVT), which
takes the slice's SLVT share from 13.6% to 14.1% of its cells.

.. list-table::
   :header-rows: 1

   * - Before the round
     - Slack (ps)
     - After the round
     - Slack (ps)
   * - ``s3_next_end[46]$_DFFE_PP_/D``
     - +18.3
     - ``u_ctx1.u_mem/wdata_in[22]``
     - +33.9
   * - ``s3_next_end[44]$_DFFE_PP_/D``
     - +19.2
     - ``u_ctx1.u_mem/wdata_in[23]``
     - +34.9
   * - ``s3_next_start[32]$_DFFE_PP_/D``
     - +20.5
     - ``u_ctx1.u_mem/wdata_in[26]``
     - +35.1
   * - ``s3_next_start[56]$_DFFE_PP_/D``
     - +22.8
     - ``u_ctx1.u_mem/wdata_in[16]``
     - +35.7
   * - ``u_ctx1.u_mem/wdata_in[22]``
     - +23.3
     - ``s3_step[26]$_SDFFCE_PP0P_/D``
     - +36.9
   * - ``s3_next_end[67]$_DFFE_PP_/D``
     - +23.8
     - ``u_ctx1.u_mem/wdata_in[24]``
     - +37.1
   * - ``s3_next_end[87]$_DFFE_PP_/D``
     - +24.1
     - ``u_ctx1.u_mem/wdata_in[25]``
     - +37.3
   * - ``s3_next_end[49]$_DFFE_PP_/D``
     - +24.1
     - ``s3_step[25]$_SDFFCE_PP0P_/D``
     - +37.3
   * - ``s3_next_end[89]$_DFFE_PP_/D``
     - +24.2
     - ``s3_step[20]$_SDFFCE_PP1P_/D``
     - +37.3
   * - ``u_ctx1.u_mem/wdata_in[23]``
     - +24.3
     - ``s3_step[17]$_SDFFCE_PP0P_/D``
     - +37.7

Both slice rounds together
--------------------------

The 4% limit is taken per level. Counted from the frozen A0 slice to the B0 slice
(``runs/b0-rounds/slice-both-rounds-endpoints.csv``, made by ``make rounds-slice-level``), the two rounds touch 600
cells, 1.28% of 46,878: 154 resized, 348 re-Vt, 17 buffers added and 81 moved, on 519 distinct instances (1.11%).
Cells that both rounds changed count once here, so the level figure is below the sum of the two rounds. The same
249 endpoints fail before and all pass after, the worst at +33.9 ps, with slacks equal to the round's final report
(``eco_final_func_fixed.txt``).

Frozen figures, slice
---------------------

``scripts/frozen_check.tcl`` (``make check-frozen-slice CHECK_REVISION=b0``, on the same databases) compares each
round with the database that it started from::

   frozen_check: rsc_slice round 1, a0/6_final.odb to round1/6_final.odb
   ok   macros: 8 (8 fakeregfile_128x64) in the same place and orientation
   ok   cells: 50318 of 50318 in both, 14 added, 0 gone, 40 moved, largest step 1.080 um (place9302, 0.000 um in x and 1.080 um in y), within the round's bound of 5 um
   frozen_check: rsc_slice round 2, round1/6_final.odb to b0/6_final.odb
   ok   macros: 8 (8 fakeregfile_128x64) in the same place and orientation
   ok   cells: 50332 of 50332 in both, 3 added, 0 gone, 43 moved, largest step 1.350 um (s3_position\[87\]$_DFFE_PP_, 0.000 um in x and 1.350 um in y), within the round's bound of 5 um
   frozen_check: PASS rsc_slice, macros and grid unchanged, every cell within 5 um in 2 rounds

The grid's special wires and vias on all 11 of its layers (M1 to M6 and their cuts) keep their count and the
checksum of their boxes in both rounds. Sign-off's own frozen check of the B0 slice passes too (6 of 6 items).

Top round
---------

The top's round starts from the closed A0 top (``build/rsc_top/results/asap7/rsc_top/a0``) with the B0 slice's views,
and works to a 40 ps setup margin, since flat timing reads the port paths worse than the top alone. At 1111 ps, one
endpoint fails (TNS -4.7 ps in the round's own report): ``u_steer.stage_written``. After the round it passes with
62.6 ps, and no endpoint is left under 40 ps of the 62 that were. The write-data pins of the FIFO memory
``u_fifo0.u_mem``, which failed on the top before the memory clock step, now start above zero, since the step
clocks that memory later. The 24 Vt swaps all go from RVT to LVT, since the top uses no SLVT.

.. list-table::
   :header-rows: 1

   * - Before the round
     - Slack (ps)
     - After the round
     - Slack (ps)
   * - ``u_steer.stage_written$_DFFE_PP_/D``
     - -4.7
     - ``u_out_fifo.read_addr[6]$_SDFF_PN0_/D``
     - +41.1
   * - ``_25919_/ENA``
     - +1.1
     - ``scan_out[34]``
     - +48.2
   * - ``_25916_/ENA``
     - +2.4
     - ``u_fifo0.u_read_gate.u_icg/ENA``
     - +54.4
   * - ``_25834_/ENA``
     - +3.6
     - ``u_out_fifo.count[4]$_SDFF_PN0_/D``
     - +55.9
   * - ``_25832_/ENA``
     - +4.0
     - ``_25846_/ENA``
     - +56.6

The list is ``runs/b0-rounds/top-round-endpoints.csv``, made by ``make rounds-top``; the full ten of each side are
in ``runs/b0-rounds/top-round-summary.txt``. The worst setup slack after the round, +41.1 ps, is read with this
record's setup; the round's own report reads +41.7 ps, and the top's B0 sign-off figure is in the README.

Frozen figures, top
-------------------

The frozen check of ``make checks-b0`` on the same databases (run top-a0-reset4)::

   frozen_check: rsc_top round 1, a0/6_final.odb to b0/6_final.odb
   ok   macros: 8 (2 fakeram7_256x32, 2 fakeregfile_128x64, 4 rsc_slice) in the same place and orientation
   ok   cells: 31730 of 31730 in both, 0 added, 0 gone, 3 moved, largest step 0.540 um (_19293_, 0.216 um in x and 0.540 um in y), within the round's bound of 5 um
   frozen_check: PASS rsc_top, macros and grid unchanged, every cell within 5 um in 1 round

The grid keeps every shape on its 17 layers. The top's B0 sign-off configuration also holds M8, M9 and the cuts V7
and V8 shape for shape (``layers`` in its frozen table), which carry only the grid; its frozen check passes with
those four items (10 of 10).

What was not checked
--------------------

- Only the functional mode is listed. The rounds' own reports time the shift mode, with at least 3,146.4 ps of
  setup and 28.1 ps of hold on the slice's frozen and final databases and 4,220.2 ps and 9.6 ps on the top's (run
  top-a0-reset4); this script does not read it.
- The typical corner is not timed. Setup is read at the slow corner and hold at the fast corner only.
- The slacks are OpenSTA's on the flow's extraction. Sign-off times the final databases with its own setup and reads
  the top's B0 setup at +42.3 ps, 0.6 ps better than the round's report (+41.7 ps) and 1.2 ps better than this
  record (+41.1 ps).
- The A0 top was not timed at 1111 ps with the A0 slice's views, so how much of the top's B0 closure came from the
  slice's rounds rather than its own is not recorded.
- The margin counts compare each round against its own setup margin (25 ps, 40 ps and 40 ps). They are not a
  sign-off figure.
