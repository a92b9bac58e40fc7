Top B0 run 2: the B0 round on the top of run top-a0-close7
===========================================================

At commit ``9b105c0``, ``make top-b0 THREADS=8`` ran the top's B0 round on the A0 top of run top-a0-close7, with the B0
slice of run slice-b0-rebuild2, at 1111 ps (17:39 to 18:40 UTC, beside that top's A0 sign-off).

The round (log lines as printed)::

   eco frozen_func: corner slow, worst setup slack -10.1 ps, worst hold slack 31.0 ps
   eco frozen_func: setup tns -82.6 ps over 16 endpoints, hold tns 0.0 ps over 0 endpoints
   eco: 19380 placed cells, 775 may be touched
   eco: 0 of 552 slice output nets buffered
   [INFO RSZ-0051] Resized 16 instances: 7 up, 0 up match, 0 down, 9 VT
   eco setup_repaired: corner slow, worst setup slack 25.3 ps, worst hold slack 31.0 ps
   eco setup_repaired: corner fast, worst setup slack 263.7 ps, worst hold slack 6.1 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco hold_repaired: corner slow, worst setup slack 2.0 ps, worst hold slack 31.0 ps
   eco: 1 added, 15 resized, 5 moved: 0.11% of 19380 cells touched (limit 4.0%), SLVT 0.0% (limit 32.0%)
   [INFO DRT-0199]   Number of violations = 418.
   [INFO DRT-0199]   Number of violations = 0.
   eco final_func: corner slow, worst setup slack 9.0 ps, worst hold slack 31.0 ps
   eco final_func: corner fast, worst setup slack 251.2 ps, worst hold slack 10.0 ps
   eco final_func: of the endpoints that failed on the frozen database, 16 pass and 0 still fail
   eco final_shift: corner slow, worst setup slack 4188.5 ps, worst hold slack 37.2 ps

The setup repair sped up a path that then read 6.1 ps of hold at the fast corner, and the one hold buffer
(``hold8592``) went on the ``out_ready`` input net, which took the slow corner's setup from 25.3 to 2.0 ps on the
round's estimates and to +9.0 ps after extraction.

Flat timing (``scripts/flat_timing.tcl`` on this round's sign-off folder ``build/signoff/rsc_top-b0-run2`` and that of
slice-b0-rebuild2, at 1111 ps)::

   flat: func scan inputs reach 36 endpoints, each an SI pin with SE at 0
   flat: func worst setup slack -18.1 ps, worst hold slack 10.0 ps
   flat: func 0 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.6 ps, skew 84.4 ps
   flat: func fast 29880 registers, insertion 368.2 ps, skew 96.4 ps
   FLAT FAIL: setup slack -18.1 ps
   flat: shift worst setup slack 3643.6 ps, worst hold slack 10.0 ps
   FLAT PASS: shift

The failing path runs from ``out_ready`` through ``hold8592``, ``hold8537`` and ``input345`` into
``u_out_fifo.read_addr[6]``, against a reference register in slice 2 whose clock arrives at 505.3 ps; the next two
paths (-12.6 and -10.3 ps) start at ``out_ready`` too. The scan false path and the slice-output buffers did their
part: no scan input path and no slew pin fails. Commit ``1048f73`` gives the top's B0 round the A0 second round's 40 ps
setup margin and keeps its hold buffers off paths within 40 ps (run top-b0-run3).
