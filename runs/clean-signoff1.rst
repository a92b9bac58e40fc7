Clean sign-off 1: make signoff from a clean checkout
===================================================

The machine was laid anew with an empty ``/var/cache``, so the checkout of commit ``2994794`` had no build folder.
``build`` was made a link to an empty folder under ``/var/cache`` and ``make -j2 signoff`` (``THREADS`` 8, the
default) was started at 21:21 UTC on 2026-12-23, alone on the machine except for CI in a fresh clone during its
first 26 minutes. Every stage ran from the RTL; none was skipped.

Stages
------

The stage lines of ``scripts/stage.sh`` as printed (start times in UTC)::

   stage slice-synth: passed in 3 min            (21:21)
   stage slice-floorplan: passed in 2 min        (21:24)
   stage slice-place: passed in 9 min            (21:26)
   stage slice-cts: passed in 4 min              (21:35)
   stage slice-grt: passed in 10 min             (21:39)
   stage slice-route: passed in 44 min           (21:49)
   stage slice-final: passed in 4 min            (22:33)
   stage slice-close: passed in 25 min           (22:38)
   stage slice-views: passed in 2 min            (23:03)
   stage slice-b0: passed in 59 min              (23:03)
   stage run-slice-a0: passed in 14 min          (23:05)
   stage top-synth: passed in 1 min              (23:19)
   stage top-floorplan: passed in 1 min          (23:19)
   stage top-place: passed in 4 min              (23:20)
   stage top-cts: passed in 2 min                (23:24)
   stage top-route: passed in 54 min             (23:26)
   stage slice-b0-views: passed in 2 min         (00:02)
   stage run-slice-b0: passed in 15 min          (00:04)
   stage top-final: passed in 7 min              (00:20)
   stage top-close: passed in 78 min             (00:27)
   stage top-b0: passed in 29 min                (01:46)
   stage checks: FAIL exit status 2 after 77 min         (02:14)
   stage run-top-a0: passed in 44 min            (01:46)
   stage run-top-b0: FAIL exit status 137 after 14 min   (02:29)
   stage flat-a0: passed in 5 min                (03:32)
   stage flat-b0: passed in 5 min                (03:32)

``make`` then stopped with ``make: *** [mk/signoff.mk:38: signoff] Error 1`` at 03:37, after 6 h 16 min, since two
stages had failed.

The slice
---------

The slice's detailed route read the violations of runs slice-a0-rebuild2 and slice-a0-route4, iteration by
iteration::

   18894 3223 2782 147 36 1 1 1 1 0

Its closing round added the same 18 hold buffers (``eco: 18 added, 0 resized, 0 moved: 0.04% of 46868 cells
touched``), and its B0 rounds touched 0.59% and 0.75% of the cells, as in run slice-b0-rebuild2 (final: setup
+33.9 ps, hold +10.0 ps at 1111 ps, SLVT 14.1%).

``signoff run`` on each (from ``make signoff``, without ``--record``)::

   SIGNOFF PASS rsc_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rsc_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of their ``figures:`` lines, 20 for A0 and 21 for B0, equals the one in ``runs/signoff.csv`` to the
five digits that the line prints (setup +6.1 ps and hold +8.1 ps at A0, +33.9 ps and +10.0 ps at B0, 1.28% of the
cells touched by B0). The A0 sign-off counts 28 passed against the 27 of run slice-a0-rebuild2's sign-off: its
``record`` item, not applicable there, now passes (22 of 22 items); every other item has the same verdict.

The top
-------

The top's route and finish repeated run top-a0-rebuild2. Its first closing round repeated the first round of run
top-a0-close5 (57 cells added, 0.29% of 19,323, 118 nets rerouted, the rule taken off 206 nets): the router lost a
start to ``DRT-1231`` on ``u_merge.g_slice[0].u_queue.entry[3][47]``, which the round handles, then stopped at 23
violations; the repair pass of ``ECO_ROUTE_REPAIRS`` took the wires off the 23 nets that the markers name, and the
router left none::

   eco: detailed route pass 0 left 23 violations
   eco: repair pass 1: 23 nets named by 23 markers lose their wires
   eco: detailed route pass 1 left 0 violations
   eco: every signal net with two or more pins has a wire

So ``make top-close`` has now made the first round in one session, which run top-a0-close5 did in pieces. The
second round repeated that of run top-a0-close7 (two slice outputs buffered, ``eco: 4 added, 8 resized, 2 moved:
0.07% of 19377 cells touched``, 16 nets rerouted).

The top's B0 round repeated run top-b0-run3 (``eco: 1 added, 37 resized, 5 moved: 0.22% of 19380 cells touched``;
final +42.9 ps setup and +10.0 ps hold on the round's extraction, shift +4,222.3 ps).

``signoff run`` on the A0 top::

   SIGNOFF PASS rsc_top-a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each of its 21 figures equals the one in ``runs/signoff.csv`` (setup +27.9 ps, hold +9.6 ps, 190.94 mW, 20,260
timed endpoints, 10 exceptions); the 30 against the 29 of run top-a0-close7's sign-off is again the ``record``
item, which passes here.

Stages that did not pass
------------------------

- ``run-top-b0``: killed by the kernel out of memory (``Out of memory: Killed process ... (python3)
  anon-rss:12648560kB``) 14 minutes in. Beside it ran the ``checks`` stage and a third job started by hand in the
  same build, ``signoff run signoff/rsc_top.toml -D variant=b0 -j 6 --record --out
  build/signoff/rsc_top-b0-record``, which was meant to write the B0 top's figures to ``runs/signoff.csv`` in place
  of those of the superseded run top-b0-run1 (its ``record`` item compares the figures within 2%). The third job
  was the cause: the sign-off of a top needs about 12 GB, and this machine has 47 GB. The stage has no stamp, so
  the next ``make signoff`` runs it again.
- ``checks``: ``check-reset-netlist`` failed with ``reset_check: FAIL cannot read netlist
  .../rsc_top/a0/1_2_yosys.v``: since commit ``8692743`` the checks read the closing rounds' folder, which holds no
  synthesis output, and earlier build folders still held an older copy there. Commit ``982f3d6`` reads the base
  flow's synthesized netlists; ``make check-reset-netlist`` with it passes on this build (``reset_check: PASS
  in_ready and out_valid known in 2016 checked cycles``). The other checks of the stage, as printed::

     reset_check: PASS in_ready and out_valid known in 2016 checked cycles            (RTL)
     scan_check: PASS rsc_slice, 8 chains, 6280 flops on chains
     scan_check: PASS rsc_top, 36 chains, 29816 flops on chains
     vt_mix: PASS rsc_slice SLVT 13.3% of 46878 cells (limit 32.0%)
     vt_mix: PASS rsc_top SLVT 0.0% of 19380 cells (limit 32.0%)
     clock_gating: PASS rsc_slice 6276 of 6280 flops gated, 99.9% (at least 90.0%)
     clock_gating: PASS rsc_top 4553 of 4700 flops gated, 96.9% (at least 90.0%)
     idle_power: PASS idle 2.1630 mW is 3.2% of workload 67.3656 mW (limit 15.0%)

  This is the first idle-power run on the top of run top-a0-close7, as this build repeats it: 2.1630 of 67.3656 mW
  against 2.1627 of 67.3653 mW on run top-a0-close5, which differs from it by 4 added and 8 resized cells.

The B0 top's sign-off
---------------------

The third job of the list above ran to its end on the build of this run, at commit ``2994794`` (02:33 to 03:27 UTC,
6 threads); its whole log is ``runs/signoff/rsc_top-b0-clean-signoff1.txt``::

   PASS  slack        42 of 42 items passed, 93 s
   PASS  drc          3 of 3 items passed, 3316 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +42.2 ps (func, SS), hold +10.0 ps (FF) at 1111 ps, 194.92 mW, 0.22% of cells touched, 20,260
timed endpoints, 10 exceptions. They took the place of the figures of run top-b0-run1 in ``runs/signoff.csv``.

Flat timing on it, ``make top-flat-timing FLAT_VARIANT=b0 FLAT_TOP=build/signoff/rsc_top-b0-record`` with the
slice's B0 sign-off folder of this run, repeated run top-b0-run3::

   flat: func worst setup slack 15.8 ps, worst hold slack 10.0 ps
   flat: func 0 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.6 ps, skew 84.3 ps
   flat: func fast 29880 registers, insertion 368.2 ps, skew 96.4 ps
   FLAT PASS: func
   flat: shift worst setup slack 3643.5 ps, worst hold slack 10.0 ps
   FLAT PASS: shift

Flat timing in ``make signoff``
-------------------------------

Both flat stages passed with the figures of runs top-a0-close7 and top-b0-run3 (A0: func setup +6.1 ps, hold
+8.1 ps, skew 84.6 ps slow and 96.3 ps fast, insertion 532.5 ps; B0: +15.8 ps, +10.0 ps, 84.3 and 96.4 ps, 532.6
ps; shift +3,643.5 ps at both). The B0 stage read the folder of the killed B0 sign-off, whose layout and
parasitics had been written before the kill (its parasitics group had passed at 82 s); it reads the same netlist
and extraction as the full run above.

Restart
-------

With ``signoff/pending`` (row ``b0_top`` removed) and ``mk/checks.mk`` changed, ``make -j2 signoff`` was started
again at 03:37 on the same build folder. It skipped every flow stage (``inputs unchanged since it passed``) and ran
the sign-off stages, whose inputs had changed, again.

By 05:04 UTC the restart had passed ``run-slice-a0`` (SIGNOFF PASS rsc_slice-a0, 13 min), ``run-slice-b0``
(SIGNOFF PASS rsc_slice-b0, 13 min) and ``run-top-a0`` (SIGNOFF PASS rsc_top-a0, 43 min). In its ``checks`` stage,
``check-reset-netlist`` now passed inside ``make signoff`` (``reset_check: PASS in_ready and out_valid known in 2016
checked cycles``), with every other check but the idle power, which was still running; ``run-top-b0``, started at
04:33, was still running. Both were likely to be stopped by the end of the session before they ended. Nothing of
them is counted here; the next ``make signoff`` on a build folder that keeps their stamps runs them again.
