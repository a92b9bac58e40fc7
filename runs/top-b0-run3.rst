Top B0 run 3: the B0 round with 40 ps margins on the top of run top-a0-close7
==============================================================================

At commit ``1048f73``, ``make top-b0 THREADS=8 ECO_TOP_WORK=...`` ran the top's B0 round on the A0 top of run
top-a0-close7, with the B0 slice of run slice-b0-rebuild2, at 1111 ps, in a work folder of its own while the sign-off
of run top-b0-run2 still read the folder of that run (19:11 to 20:10 UTC). The round repairs setup to 40 ps and keeps
hold buffers off paths within 40 ps. Its result then took the place of run top-b0-run2 in ``build/rsc_top/eco``.

The round (log lines as printed)::

   eco frozen_func: corner slow, worst setup slack -10.1 ps, worst hold slack 31.0 ps
   eco setup_repaired: corner slow, worst setup slack 41.7 ps, worst hold slack 31.0 ps
   eco setup_repaired: corner fast, worst setup slack 264.5 ps, worst hold slack 6.1 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco hold_repaired: corner slow, worst setup slack 41.5 ps, worst hold slack 31.0 ps
   eco hold_repaired: corner fast, worst setup slack 264.7 ps, worst hold slack 10.0 ps
   eco: 1 added, 37 resized, 5 moved: 0.22% of 19380 cells touched (limit 4.0%), SLVT 0.0% (limit 32.0%)
   [INFO DRT-0199]   Number of violations = 575.
   [INFO DRT-0199]   Number of violations = 0.
   eco final_func: corner slow, worst setup slack 42.9 ps, worst hold slack 31.0 ps
   eco final_func: corner fast, worst setup slack 265.2 ps, worst hold slack 10.0 ps
   eco final_shift: corner slow, worst setup slack 4222.3 ps, worst hold slack 37.2 ps

The hold buffer went elsewhere: in the final netlist ``out_ready`` drives ``hold8537`` alone, as on the A0 top.

``signoff run signoff/rsc_top.toml -D variant=b0 --only parasitics,slack,electrical`` (the full sign-off was not run
in the time left)::

   PASS  electrical   13 of 13 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  slack        42 of 42 items passed, 89 s
   SIGNOFF PARTIAL rsc_top-b0 (not signed off): 3 passed

Its figures: setup +42.2 ps (func, SS), hold +10.0 ps (func, FF).

Flat timing (``scripts/flat_timing.tcl`` on that folder and the sign-off folder of slice-b0-rebuild2, at 1111 ps)::

   flat: func scan inputs reach 36 endpoints, each an SI pin with SE at 0
   flat: func worst setup slack 15.8 ps, worst hold slack 10.0 ps
   flat: func 0 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.6 ps, skew 84.3 ps
   flat: func fast 29880 registers, insertion 368.2 ps, skew 96.4 ps
   FLAT PASS: func
   flat: shift worst setup slack 3643.5 ps, worst hold slack 10.0 ps
   FLAT PASS: shift

