Top A0 closing round 4: the fast corner's clock floor
=====================================================

``make top-close-round2 THREADS=8`` at commit ``b1e1dae`` on the closed top of run top-a0-close3 (its final
database and extraction, copied to ``build/rsc_top/close_round1`` as ``make top-close`` now does), with the final
views of the A0 slice of run slice-a0-route4: the round, ``eco/connect_supplies.tcl``, fill, extraction and GDS.
The result, flow variant a0, is what the A0 sign-off of the top reads; it replaces the database of run
top-a0-close3.

What the round was for
----------------------

Flat timing of run top-a0-close3 met both clock limits at the slow corner (80.6 ps of skew, 554.4 ps of insertion)
but read 106.8 ps of skew at the fast one: the south band's registers came first there (296.6 ps) and slice 0's
latest register last (403.4 ps). The slices are reached over long trunk wires, whose delay the corners share, and
the top's registers over buffers, which speed up at the fast corner. The round's clock step (``ECO_CLOCK_FLOOR="fast
85 156 95"``) puts a buffer ahead of each top root whose earliest sink lies below a floor at the fast corner (the
slices' latest sink less 95 ps), unless the root's latest sink at the slow corner would then come more than 95 ps
after the earliest sink there. At a tolerance of 8 ps the slow step left the tree as it was.

A dry run (``ECO_DRY_RUN=1``) gave the same figures as the round's log (late arrivals, the top's views):

::

   eco_clock before_floor: skew 107.4 ps, insertion 404.0 ps (fast, late, slices from the given window)
   eco_clock: floor 309.0 ps at fast, ceiling 561.7 ps at slow
   eco_clock: added eco_clock_5 (BUFx6f_ASAP7_75t_L) ahead of clock_north/A
   eco_clock: added eco_clock_6 (BUFx2_ASAP7_75t_L) ahead of clock_south/A
   eco_clock after_floor: skew 95.5 ps, insertion 404.0 ps (fast, late, slices from the given window)
   eco_clock after_floor: skew 91.2 ps, insertion 557.9 ps (slow, late, slices from the given window)

An earlier form of the step capped the slow corner at the slices' latest sink; in the first dry run it took both
buffers out again, since each would have put its band 3.5 to 4.7 ps after that.

Repair and route
----------------

Setup needed no repair (+27.1 ps on the round's estimates). The later bands left 20 hold misses at a 10 ps margin
(17 buffers): 20 cells added, 0.11% of 18,776, and 40 nets to reroute. The router took 73 min on 8 threads, with
300, 278, 271 and 0 violations, again over the whole die. ``eco/connect_supplies.tcl`` found no cell flagged and no
supply pin open. After extraction the bands' windows read within 1 ps of the prediction (fast: north from 312.8 ps,
south from 309.4 ps; slow: north to 558.8 ps).

Flat timing
-----------

``scripts/flat_timing.tcl`` on this round's sign-off folder and that of rsc_slice-a0, both modes, 3 threads each:

::

   flat: func worst setup slack -7.8 ps, worst hold slack 8.1 ps
   flat: func slow 29880 registers, insertion 558.8 ps, skew 85.1 ps
   flat: func fast 29880 registers, insertion 403.4 ps, skew 94.1 ps
   FLAT FAIL: setup slack -7.8 ps
   flat: shift worst setup slack 4045.1 ps, worst hold slack 8.1 ps
   flat: shift slow 29880 registers, insertion 558.8 ps, skew 85.1 ps
   flat: shift fast 29880 registers, insertion 403.4 ps, skew 94.1 ps
   FLAT PASS: shift

Skew and insertion now meet their limits at both corners. The setup misses are ``scan_in[31]`` (-7.8 ps) and
``scan_in[33]`` (-7.3 ps) into slice 3's scan flops in the functional mode, 2.9 ps worse than in run
top-a0-close3 since the later bands moved the mean clock arrival that the port budgets follow. The top's sign-off
reads +96.6 and +164.9 ps at the slice pins: flat, the top's BUFx3 repeaters drive the slice's long input net,
which the slice's view timed with an ideal driver.

The pictures were drawn by ``flow/rsc_top/image.tcl`` from this round's ``6_final.odb`` (``IMAGE_VIEW=all`` and
``clock``) and scaled to 1,400 pixels wide with ImageMagick's ``convert``.

.. image:: top-a0-close4-routed.png

.. image:: top-a0-close4-clock.png

Sign-off and own checks
-----------------------

``signoff run signoff/rsc_top.toml -j 8 --record`` on this database, the whole run (4,470 s for DRC, the longest
check):

::

   PASS  slack        42 of 42 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1468 s
   PASS  routing      5 of 5 items passed, 1982 s
   PASS  drc          3 of 3 items passed, 4470 s
   SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +27.8 ps (func, SS), hold +8.9 ps (FF), 18,794 placed cells, 190.79 mW, a drop of 1.065% (7.46 mV). The whole
log is ``runs/signoff/rsc_top-a0-close4.txt``.

The project's own checks on this database (``make check-vt-top check-gating-top check-scan-top check-idle-power``):

::

   vt_mix: PASS rsc_top SLVT 0.0% of 18794 cells (limit 32.0%)
   clock_gating: PASS rsc_top 4553 of 4700 flops gated, 96.9% (at least 90.0%)
   scan_check: PASS rsc_top, 36 chains, 29816 flops on chains
   idle_power: PASS idle 2.1747 mW is 3.2% of workload 67.2864 mW (limit 15.0%)
