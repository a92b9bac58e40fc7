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

The full sign-off, the B0 round, flat timing and the checks of both revisions have not run; the session ended
before them.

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
