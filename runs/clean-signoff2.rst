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
   * - top-synth to top-cts
     - 07:44
     - 9 min
     -
   * - top-route
     - 07:52
     -
     - running when this record was last written

The grid and slice stages took longer than in clean-signoff1 (global route 15 against 10 minutes), because other
jobs shared the cores.

Restart at the final sign-off inputs
------------------------------------

The commits after ``f07e1e9`` change only inputs of the sign-off stages (``signoff/``, ``mk/checks.mk``,
``mk/signoff.mk``, ``scripts/``, ``tb/``, ``tests/``, ``constraints/shift_scan_enable.sdc``), none of the inputs of a
flow stage (``mk/signoff.mk`` lists them). The run is to be restarted at the last of them once the top's closing
round has passed: ``scripts/stage.sh`` then skips every flow stage whose inputs are unchanged and runs every sign-off
stage at the new inputs.
