Top A0 closing round 7: the second round with flat margins, buffer halfway
===========================================================================

At commit ``9b105c0``, ``make top-close-round2 THREADS=8`` ran the second closing round again on the first round of run
top-a0-close5 (``build/rsc_top/close_round1``), as in run top-a0-close6, with the buffer for slow loads of a slice
output placed halfway between the slice's pin and the loads' centre, and with the scan inputs into the slices listed as
a static crossing in sign-off. ``make top-close`` as committed runs the first round, which run top-a0-close5-repeat
showed to rebuild byte for byte, and then this second round.

The round (log lines as printed)::

   eco: 6 loads of u_merge.g_slice[0].u_queue.push_data[76] over 280.0 ps moved onto eco_slice_out_0
   eco: 6 loads of u_merge.g_slice[3].u_queue.push_data[124] over 280.0 ps moved onto eco_slice_out_1
   eco: 2 of 552 slice output nets buffered
   eco pre_repair: corner slow, worst setup slack 9.2 ps, worst hold slack 31.0 ps
   [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
   eco setup_repaired: corner slow, worst setup slack 42.3 ps, worst hold slack 31.0 ps
   eco hold_repaired: corner fast, worst setup slack 273.9 ps, worst hold slack 10.0 ps
   eco: 4 added, 8 resized, 2 moved: 0.07% of 19377 cells touched (limit 8.0%), SLVT 0.0% (limit 20.0%)
   eco: 16 nets rerouted
   [INFO DRT-0199]   Number of violations = 276.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route pass 0 left 0 violations

With the buffer halfway the round read no slew miss on its estimates, so no load was split. The round took 36 minutes
to its route's end and the finish 18 more (16:54 to 17:39 UTC, beside the slice's route of a clean ``make signoff``).

Flat timing
-----------

``scripts/flat_timing.tcl`` on this round's sign-off folder (``build/signoff/rsc_top-a0-close7``) and that of
slice-a0-rebuild2, at 1149 ps, the first flat run of the levels that passes::

   flat: func scan inputs reach 36 endpoints, each an SI pin with SE at 0
   flat: func worst setup slack 6.1 ps, worst hold slack 8.1 ps
   flat: func 0 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.5 ps, skew 84.6 ps
   flat: func fast 29880 registers, insertion 368.1 ps, skew 96.3 ps
   FLAT PASS: func
   flat: shift worst setup slack 3643.5 ps, worst hold slack 8.1 ps
   flat: shift 0 pins over their slew limit
   FLAT PASS: shift

The slice clock pins read 311.3 to 316.2 ps at the slow corner, still over the plan's 290 ps top share (reported, not
judged by the script), with the latest register 212.8 to 218.3 ps behind its pin, within the slice's 270 ps.

Sign-off and checks
-------------------

``signoff run signoff/rsc_top.toml -D variant=a0 --record`` on this round (17:39 to 20:05 UTC, 4 cores, beside the B0
rounds; the full lines are in ``runs/signoff/rsc_top-a0-close7.txt``)::

   PASS  crossings    5 of 5 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 859 s
   PASS  slack        42 of 42 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 5288 s
   PASS  drc          3 of 3 items passed, 8699 s
   SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +27.9 ps (func, SS), hold +9.6 ps (FF), worst static drop 1.065% (7.458 mV), 190.94 mW with the
slices' own power, 19,380 placed cells, 48.1% utilization.

``make check-vt-top check-gating-top check-scan-top`` on this round::

   vt_mix: PASS rsc_top SLVT 0.0% of 19380 cells (limit 32.0%)
   clock_gating: PASS rsc_top 4553 of 4700 flops gated, 96.9% (at least 90.0%)
   scan_check: PASS rsc_top, 36 chains, 29816 flops on chains

The idle-power check was not run again on this round.
