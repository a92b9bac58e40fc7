Slice B0 rebuild 2: the B0 rounds on the slice of run slice-a0-rebuild2
=======================================================================

``make slice-b0 THREADS=6`` on the closed A0 slice of run slice-a0-rebuild2, at commit ``e570c7a``; the second
round ran with ``eco/timing_round.tcl`` and ``eco/lib.tcl`` of commit ``dca3b28``, whose changes to the route
(``ECO_CLEAR_NDR`` and ``ECO_ROUTE_REPAIRS``) the slice's rounds do not set. Then ``make slice-b0-views THREADS=4``
wrote the B0 slice's LEF and Liberty, one corner a session, for the top's B0 round.

The first round's session ended with an error after it had written its routed database and its list of changes:
``eco/timing_round.tcl`` had been edited while the round was sourcing it, and the session read on into the
longer file (``invalid command name "ment"``). The round's own writes were complete, so the rest of the target's
recipe (``do-finish``, the round 1 reports, the copy to ``round1`` and ``make slice-b0-round2``) was run from
``make -n slice-b0``'s listing, unchanged.

Every figure repeats run slice-b0-run3, which ran at 8 threads:

::

   eco frozen_func: corner slow, worst setup slack -31.9 ps, worst hold slack 30.4 ps
   eco frozen_func: setup tns -2665.2 ps over 249 endpoints, hold tns 0.0 ps over 0 endpoints
   eco: 14 added, 222 resized, 40 moved: 0.59% of 46878 cells touched (limit 4.0%), SLVT 13.6% (limit 32.0%)
   eco round1_func: corner slow, worst setup slack 18.3 ps, worst hold slack 28.5 ps
   eco round1_func: corner fast, worst setup slack 263.3 ps, worst hold slack 9.8 ps
   eco: 3 added, 307 resized, 43 moved: 0.75% of 46892 cells touched (limit 4.0%), SLVT 14.1% (limit 32.0%)
   eco final_func: corner slow, worst setup slack 33.9 ps, worst hold slack 28.5 ps
   eco final_func: corner fast, worst setup slack 263.3 ps, worst hold slack 10.0 ps
   eco final_func: 46895 placed cells, SLVT 14.1%
   eco final_func: of the endpoints that failed on the frozen database, 249 pass and 0 still fail
   eco final_shift: corner slow, worst setup slack 3146.4 ps, worst hold slack 56.6 ps
   eco final_shift: corner fast, worst setup slack 3362.4 ps, worst hold slack 28.1 ps

The second round's router read 3,201, 250, 148, 7 and 0 violations. Later, on the same machine, ``signoff run signoff/rsc_slice.toml -D
variant=b0 --out build/signoff/rsc_slice-b0 -j 6 --record`` at commit ``272762a`` gave SIGNOFF PASS rsc_slice-b0
(``runs/signoff/rsc_slice-b0-rebuild2.txt``). It ended after the B0 top's sign-off, which therefore failed levels.
