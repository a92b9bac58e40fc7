Top B0 run 1: the timing round at 1111 ps on the closed A0 top
==============================================================

``make top-b0 THREADS=6`` at commit ``dca3b28`` on the frozen A0 top of run top-a0-close5, with the B0 slice of
run slice-b0-rebuild2 (its views written by ``make slice-b0-views THREADS=4``, one corner a session): the frozen
database's reports at 1111 ps, one timing round (``eco/timing_round.tcl``), fill, extraction, GDS and the final
reports, in both modes. The round's settings are those of ``mk/eco.mk``: placement estimates, sizing and Vt only, a
30% slew margin, a 10 ps hold margin, the tree's rule taken off the nets that keep their wires and up to two repair
passes after the route.

::

   eco frozen_func: corner slow, worst setup slack -28.8 ps, worst hold slack 31.0 ps
   eco frozen_func: corner fast, worst setup slack 238.9 ps, worst hold slack 10.0 ps
   eco frozen_func: setup tns -351.3 ps over 28 endpoints, hold tns 0.0 ps over 0 endpoints
   eco setup_repaired: corner slow, worst setup slack 25.1 ps, worst hold slack 31.0 ps
   eco: 0 added, 25 resized, 7 moved: 0.17% of 19378 cells touched (limit 4.0%), SLVT 0.0% (limit 32.0%)
   eco: 35 nets rerouted
   eco final_func: corner slow, worst setup slack 24.6 ps, worst hold slack 31.0 ps
   eco final_func: corner fast, worst setup slack 255.1 ps, worst hold slack 10.0 ps
   eco final_func: slew misses 0, capacitance misses 0
   eco final_func: of the endpoints that failed on the frozen database, 28 pass and 0 still fail
   eco final_shift: corner slow, worst setup slack 4207.4 ps, worst hold slack 37.2 ps
   eco final_shift: corner fast, worst setup slack 4439.5 ps, worst hold slack 11.4 ps

The repair needed no buffer and no Vt change: 25 cells were sized up, and the extraction read within 0.5 ps of the
round's estimate. The router read 561 violations after its first pass (about 19 minutes on 6 threads), then 8, 1 and
0, with no repair pass. Why its first pass found so many on this database, against 1 in the A0 top's second round,
was not looked into.

``signoff run signoff/rsc_top.toml -D variant=b0 --out build/signoff/rsc_top-b0 -j 8 --record`` was started on
this top, after the pending rows ``rsc_top-b0:*`` that stood for a round not yet run were taken out; it was running
when this record was written.
