Clean sign-off 2: make signoff from a fresh clone
=================================================

This run is to show one ``make -j2 signoff`` from a fresh clone with an empty build folder that ends with no failed
stage: every level and revision to GDS, SIGNOFF PASS rsc_slice-a0, rsc_slice-b0, rsc_top-a0 and rsc_top-b0, every
project check on both revisions and flat timing on both.

Set-up
------

``git clone`` of commit ``f07e1e9`` (the locked outline goals added to the limits) into a folder of its own, with
``build`` linked to an empty folder, then::

   /usr/bin/time -v make -j2 signoff THREADS=8

started at 05:35 UTC on 2026-12-24, on the 15-core, 47 GB machine. Nothing else large ran beside it: the other
jobs of the day (CI trials, checks on the build of run clean-signoff1, bench and proof runs) were kept under about
8 GB each and were started with a raised OOM score, so that the kernel would pick them first. A sampler logs the
resident memory of the run's process tree every 20 s.

Flow stages
-----------

Each stage repeated the figures of run clean-signoff1, which built the same flow inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Started (UTC)
     - Time
     - Figures
   * - slice-synth
     - 05:35
     - 3 min
     - 45,211 cells (``synth_stat.txt``)
   * - slice-floorplan
     - 05:38
     - 2 min
     - core 150.120 x 108.810 um for 52% utilization
   * - slice-place
     - 05:40
     - 9 min
     -
   * - slice-cts
     - 05:49
     - 4 min
     -
   * - slice-grt
     - 05:53
     - 15 min
     -
   * - slice-route
     - 06:08
     - 50 min
     - violations 18894, 3223, ... as in clean-signoff1
   * - slice-final
     - 06:58
     - 4 min
     -
   * - slice-close
     - 07:01
     - 24 min
     -
   * - slice-views
     - 07:25
     - 2 min
     -
   * - run-slice-a0
     - 07:27
     - 17 min
     - at the inputs of ``f07e1e9``
   * - slice-b0
     - 07:25
     - 71 min
     - rounds of 0.59% and 0.75% of cells (14 added, 222 resized, 40 moved; 3, 307, 43), SLVT 14.1%
   * - slice-b0-views
     - 08:36
     - 2 min
     -
   * - run-slice-b0
     - 08:38
     - 21 min
     - at the inputs of ``f07e1e9``
   * - top-synth to top-cts
     - 07:44
     - 9 min
     -
   * - top-route
     - 07:52
     - 68 min
     - violations 7491, 823, 489, 9, 0
   * - top-final
     - 09:00
     - 8 min
     -
   * - top-close
     - 09:08
     - 90 min
     - round 1: 57 added, then 23 router violations and one repair pass to 0; round 2: 4 added, 8 resized, 2 moved

Every figure in the last column equals that of clean-signoff1. Both slice sign-off stages gave SIGNOFF PASS
(rsc_slice-a0, 28 passed, setup +6.1 ps, hold +8.1 ps; rsc_slice-b0, 29 passed, +33.9 ps and +10.0 ps), at the
sign-off inputs of ``f07e1e9``. The lock check was not applicable in the clone, which has no lock folder beside it.
The stages took longer than in clean-signoff1 (global route 15 against 10 minutes, the top's closing rounds 90
against 78), because other jobs shared the cores. The resident memory of the run's process tree peaked at 34.0 GB
(08:28 UTC, the top's detailed route beside the slice's B0 round).

Restart at the final sign-off inputs
------------------------------------

The commits after ``f07e1e9`` change only inputs of the sign-off stages (``signoff/``, ``mk/checks.mk``,
``mk/signoff.mk``, ``scripts/``, ``tb/``, ``tests/``, ``constraints/shift_scan_enable.sdc``) and files outside every
stage's inputs (``doc/``, ``runs/``, ``README.md``); ``git diff f07e1e9 8e97c87`` over the inputs of the flow stages
is empty. The first pass was therefore stopped by hand at 10:38 UTC, as soon as the top's closing round had passed
and before any later stage had got under way, and ``make -j2 signoff THREADS=8`` was started again at 10:43 UTC in
the same clone, pulled to commit ``8e97c87``. By 10:44 UTC it had skipped every slice stage and the top's first
two, each with a line such as::

   stage slice-b0: inputs unchanged since it passed on 2026-12-24 08:36 UTC, skipped

It then runs the top's B0 round and every sign-off stage (the slice's again, now at the final sign-off inputs), the
checks of both revisions and flat timing.

Result
------

The restart ran from 10:43 to 13:33 UTC (2 h 49 min, largest process 16.6 GB, process tree at most 38.5 GB) and
``make signoff`` ended with status 0, no stage failed::

   SIGNOFF PASS rsc_slice-a0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsc_slice-b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   stage top-b0: passed in 31 min
   SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   stage checks-a0: passed in 75 min
   stage checks-b0: passed in 76 min
   SIGNOFF PASS rsc_top-b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
   stage flat-a0: passed in 5 min
   stage flat-b0: passed in 5 min
   exit 0

Each sign-off's record check compares its figures with ``runs/signoff.csv`` and none differs: setup +6.1, +33.9,
+27.9 and +42.2 ps, hold +8.1, +10.0, +9.6 and +10.0 ps, B0 touching 1.28% (slice) and 0.22% (top). The checks:
SLVT 13.3% and 0.0% (A0), 14.1% and 0.0% (B0); gated flops 99.9% and 96.9%; idle power 3.2% at both (2.1630 of
67.3656 mW, 2.2489 of 69.7392 mW); frozen check and top floorplan check pass. Flat timing: A0 func +6.1 / +8.1 ps,
B0 +15.8 / +10.0 ps, skew 84.6 and 96.3 ps (A0) and 84.3 and 96.4 ps (B0), ``scan_en`` +3,643.5 ps at 29,988 SE pins.

The whole run from the fresh clone took 5 h 03 min of flow (05:35 to 10:38) and 2 h 49 min of sign-off after the
restart. The lock check was not applicable in the clone, which has no lock folder beside it; CI and the working
checkout compare it.
