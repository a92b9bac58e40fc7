Runs
====

One row per run that reached a stage. Setup is the worst slow-corner slack at the SDC's period and hold the worst
fast-corner slack, both in ps from the flow's own reports. Each run that decided something has a record beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - slice-a0-trial
     - rsc_slice
     - global route
     - -42.9
     - -43.1
     - +10.0
     - 0
     - not run
     - 47,021
     - 53.2%
     - Slice A0 trial
   * - slice-a0-route1
     - rsc_slice
     - detailed route, stopped
     - +0.2 (global route)
     - 0
     - +10.0
     - 0
     - DRT-0255
     - 47,335
     - 53.5%
     - Slice A0 route 1
   * - slice-a0-route2
     - rsc_slice
     - detailed route, lost with its machine before it ended
     - -1.4 (global route)
     - -2.1
     - +10.0
     - 0
     - open
     - 47,335
     - 53.4%
     - Slice A0 route 1
   * - slice-a0-route3
     - rsc_slice
     - final, extracted
     - -2.2
     - -2.2
     - +6.1
     - 0
     - 0 router violations
     - 47,292
     - 53.4%
     - Slice A0 route 3
   * - slice-a0-route3, closing round (A0 database)
     - rsc_slice
     - final, extracted
     - +5.6
     - 0
     - +8.1
     - 0
     - 0 router violations
     - 47,307
     - 53.4%
     - Slice A0 route 3
   * - slice-b0-round1
     - rsc_slice
     - B0 round, final, extracted (1111 ps)
     - -15.5
     - -449.5
     - +10.0
     - 0
     - 0 router violations
     - 47,352
     - 53.4%
     - Slice B0 round 1
   * - slice-b0-run2
     - rsc_slice
     - B0, two rounds, final, extracted (1111 ps); database lost with its machine
     - -1.9
     - -1.9
     - +10.0
     - 0
     - 0 router violations
     - 47,402
     - not recorded
     - Slice B0 run 2
   * - slice-a0-route4
     - rsc_slice
     - final, extracted, closing round (A0 database), signed off
     - +6.1
     - 0
     - +8.1
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 46,878
     - 53.7%
     - Slice A0 route 4
   * - slice-a0-rebuild1
     - rsc_slice
     - final, extracted, closing round (A0 database), views
     - +6.1
     - 0
     - +8.1
     - 0
     - 0 router violations
     - 46,878
     - 53.7%
     - Slice A0 rebuild 1
   * - slice-a0-rebuild2
     - rsc_slice
     - final, extracted, closing round (A0 database), views
     - +6.5 (round's estimates)
     - 0
     - +8.1 (round's estimates)
     - 0
     - 0 router violations
     - 46,868 at the closing round, 18 added
     - not read
     - Slice A0 rebuild 2
   * - top-a0-early1
     - rsc_top
     - final (base, on views from the slice's global route), closing round in its route when recorded
     - +24.6 (extracted, before the round)
     - 0
     - -1.2
     - 0
     - 0 router violations at route; 493 after the round's first router pass
     - 19,195
     - not read
     - Top A0 rebuild 2
   * - top-a0-rebuild2
     - rsc_top
     - final (base); its closing round was stopped in its route, and run top-a0-close5 closed this base
     - +9.1 (extracted, before the round)
     - 0
     - -1.2
     - 0
     - 0 router violations at route
     - 19,323
     - not read
     - Top A0 rebuild 2
   * - top-a0-close5
     - rsc_top
     - two closing rounds on the base of top-a0-rebuild2, tree's rule off for the route, repair pass; final, extracted, signed off
     - +9.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS rsc_top-a0 on the second run (the first failed on levels alone)
     - 19,378
     - 48.1% (sign-off)
     - Top A0 closing round 5
   * - slice-b0-rebuild2
     - rsc_slice
     - B0, two rounds on slice-a0-rebuild2, final, extracted (1111 ps), views
     - +33.9
     - 0
     - +10.0
     - 0
     - 0 router violations
     - 46,895
     - not read
     - Slice B0 rebuild 2
   * - top-a0-close5-repeat
     - rsc_top
     - make top-close in one go on a copy of the base of top-a0-rebuild2; final, extracted
     - +9.2 (sign-off of the identical top-a0-close5)
     - 0
     - +10.0
     - 0
     - 0 router violations; netlist, DEF and extraction identical to top-a0-close5
     - 19,378
     - 48.1%
     - Top A0 closing round 5, repeated
   * - top-b0-run1
     - rsc_top
     - B0, one round on top-a0-close5, final, extracted (1111 ps), signed off
     - +24.6
     - 0
     - +10.0
     - 0
     - 0 router violations; SIGNOFF PASS rsc_top-b0 on the second run (the first failed on levels alone)
     - 19,378
     - 48.1% (sign-off)
     - Top B0 run 1
   * - top-a0-close6
     - rsc_top
     - second closing round again on round 1 of top-a0-close5, 40 ps setup margin, buffers at the slice pins; final, extracted
     - +6.1 (flat)
     - 0
     - +8.1 (flat)
     - 0
     - 0 router violations; one slew pin at 328.8 ps; sign-off stopped after its first groups
     - not read
     - not read
     - Top A0 closing round 6
   * - top-a0-close7
     - rsc_top
     - as top-a0-close6 with the buffers halfway; final, extracted, signed off
     - +27.9 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS rsc_top-a0; flat timing passes in both modes
     - 19,380
     - 48.1% (sign-off)
     - Top A0 closing round 7
   * - top-b0-run2
     - rsc_top
     - B0, one round on top-a0-close7, final, extracted (1111 ps)
     - +9.0 (round's report)
     - 0
     - +10.0 (round's report)
     - 0
     - 0 router violations; flat func setup -18.1 ps; its sign-off stopped after routing (superseded)
     - 19,381
     - not read
     - Top B0 run 2
   * - top-b0-run3
     - rsc_top
     - B0, one round with 40 ps margins on top-a0-close7, final, extracted (1111 ps), partial sign-off
     - +42.2 (sign-off, partial)
     - 0
     - +10.0 (sign-off, partial)
     - 0
     - 0 router violations; flat timing passes in both modes
     - 19,381
     - not read
     - Top B0 run 3
   * - clean-signoff1
     - both
     - ``make -j2 signoff`` from a clean checkout of ``2994794``: both levels and variants to GDS and sign-off
     - +27.9 (top A0 sign-off)
     - 0
     - +9.6 (top A0 sign-off)
     - 0
     - every flow figure as before; SIGNOFF PASS rsc_slice-a0, rsc_slice-b0, rsc_top-a0, and rsc_top-b0 in a hand-started run after make's was killed out of memory; reset check on netlists failed (mended)
     - 19,380 (top), 46,878 (slice)
     - 48.1% (top sign-off)
     - Clean sign-off 1
   * - clean-signoff2
     - both
     - ``make -j2 signoff`` from a fresh clone of ``f07e1e9``: every flow stage to the top's closing round, then a restart at ``8e97c87`` (sign-off stages at the final inputs), ended with no failed stage
     - +6.1 (slice A0 sign-off, first pass)
     - 0
     - +8.1 (slice A0 sign-off, first pass)
     - 0
     - every figure as in clean-signoff1; SIGNOFF PASS at every level and revision, all checks and flat timing pass
     - 19,380 (top), 46,878 (slice)
     - not read
     - Clean sign-off 2
   * - clean-signoff3
     - both
     - stage targets from an empty build folder on a new machine: slice to B0 views at ``d48646d``, slice sign-off at ``461e590``
     - +6.1 (slice A0 sign-off)
     - 0
     - +8.1 (slice A0 sign-off)
     - 0
     - slice figures equal to the record; SIGNOFF PASS rsc_slice-a0 and rsc_slice-b0
     - 46,878 (slice)
     - not read
     - Clean sign-off 3
   * - top-a0-reset1
     - rsc_top
     - closing round, stopped in its route (RTL of ``d48646d``, superseded)
     - +11.1 (closing round, before its route)
     - 0
     - +10.0
     - 0
     - 0 router violations at route
     - 15,797 (synthesized)
     - not read
     - Clean sign-off 3
   * - top-a0-reset2
     - rsc_top
     - both A0 closing rounds, final, B0 round (RTL of ``461e590``); sign-off fails clock slew (69.4 ps at typical, limit 60)
     - +32.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 router violations at route, after round 1's repair pass and in round 2; sign-off DRC and LVS pass
     - 15,816 (sign-off), 20,513 (B0)
     - not read
     - Clean sign-off 3
   * - top-a0-reset3
     - rsc_top
     - closing rounds again with the leaf step of ``ed79c01``, B0 round, SIGNOFF PASS rsc_top-a0 and rsc_top-b0; flat timing fails (fast skew 117.9 ps)
     - +31.5 (A0 sign-off), +42.0 (B0 sign-off)
     - 0
     - +6.7 (A0), +6.9 (B0)
     - 0
     - 0 router violations after each round (round 1 after one repair pass); sign-off DRC and LVS pass
     - 15,816 (sign-off), 20,516 (B0)
     - not read
     - Clean sign-off 3
   * - top-a0-reset4
     - rsc_top
     - closing rounds again with the memory clock step of ``c34f760``, B0 round, SIGNOFF PASS rsc_top-a0 and rsc_top-b0; flat timing passes (fast skew 93.8 ps A0, 93.7 ps B0)
     - +33.3 (A0 sign-off), +42.3 (B0 sign-off)
     - 0
     - +6.7 (A0), +6.8 (B0)
     - 0
     - 0 router violations after each round (round 1 after one repair pass); sign-off DRC and LVS pass
     - 15,816 (sign-off), 20,522 (B0)
     - not read
     - Clean sign-off 3
   * - top-a0-rebuild1
     - rsc_top
     - final (base), closing round stopped in its route
     - +9.1 (extracted, before the round)
     - 0
     - -1.2
     - 0
     - 0 router violations at route; 1,254 left by the closing round
     - 19,323
     - not read
     - Top A0 rebuild 1
   * - top-a0-route3
     - rsc_top
     - final, extracted (early slice views for placement, tree and route; final views for the finish)
     - +18.4 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0 router violations; DRC and LVS not run
     - 18,688 (global route)
     - not recorded
     - Top A0 route 3
   * - slice-b0-run3
     - rsc_slice
     - B0, two rounds (sizing and Vt), final, extracted (1111 ps), signed off
     - +33.9
     - 0
     - +10.0
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 46,895
     - not recorded
     - Slice B0 run 3
   * - top-a0-close1
     - rsc_top
     - closing round on route 3: clock windows, slew and hold, final, extracted
     - -27.8 (sign-off, one output port path)
     - -27.8
     - -4.9 (sign-off, input port paths)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 18,910
     - not recorded
     - Top A0 closing round 1
   * - top-a0-close2
     - rsc_top
     - closing round on route 3, stopped in its detailed route (hold margin 15 ps)
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 20,045 (1,361 added)
     - not recorded
     - Top A0 closing round 2
   * - top-a0-close3
     - rsc_top
     - closing round on route 3 with the mended clock step, final, extracted, signed off
     - +6.0 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 18,774
     - 48.1% (sign-off)
     - Top A0 closing round 3
   * - top-a0-close4
     - rsc_top
     - second closing round on close 3 (fast-corner clock floor), final, extracted, signed off
     - +27.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 18,794
     - 48.1% (sign-off)
     - Top A0 closing round 4
   * - top-a0-route1
     - rsc_top
     - detailed route, stopped (early slice views)
     - -4.3 (global route)
     - -7.3
     - +10.0
     - 0
     - 2 M5 pin shorts, stopped at iteration 24
     - 17,945
     - not recorded
     - Top A0 route 1
   * - top-a0-route2
     - rsc_top
     - final, extracted (final slice views), before the closing round
     - +12.7 (sign-off)
     - 0
     - -7.3 (sign-off)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 18,127
     - not recorded
     - Top A0 route 2
   * - top-a0-flow-trial
     - rsc_top
     - final, extracted (slice estimate)
     - +13.8
     - 0
     - -5.8
     - 0
     - 0 router violations
     - 17,511
     - not recorded
     - Top A0 flow trial

Function runs on the RTL, by ``signoff run signoff/rsc_top.toml --only lock,design,bench,mutants,coverage``:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage
     - Mutants (all, control)
     - Segments per cycle
     - In-order latency
   * - top-function-1
     - 16 of 16
     - pass
     - 25 of 30, 12 of 20
     - 1.0
     - 12 cycles
   * - top-function-2
     - 16 of 16
     - not rerun
     - 25 of 30, 16 of 20
     - 1.0
     - 12 cycles
   * - top-function-4 (bench with the second review's cases, RTL at freeze)
     - 16 of 16
     - pass
     - 27 of 30, pass
     - 1.0
     - 12 cycles
   * - top-function-6 (bench with the sequences for the survivors, commit cbda3ca)
     - 16 of 16
     - pass
     - 28 of 30, 18 of 20 control
     - 1.0
     - 12 cycles
   * - top-function-7 (registered reset ports and 9 response entries, RTL of 461e590, bench of b966117)
     - 16 of 16
     - pass
     - 28 of 30, 18 of 20 control
     - 1.0
     - 12 cycles
   * - slice-function-6 (the same bench on the slice)
     - 15 of 15
     - pass
     - 29 of 30, 20 of 20 control
     - 1.0
     - 12 cycles
   * - rsc_slice-a0 sign-off (bench as tested on the slice)
     - 15 of 15
     - pass
     - pass
     - 1.0
     - 12 cycles
