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

Sign-off
--------

``signoff run signoff/rsc_top.toml -D variant=b0 --out build/signoff/rsc_top-b0 -j 8 --record`` at commit
``dca3b28``, after the pending rows ``rsc_top-b0:*`` that stood for a round not yet run were taken out (the whole log
is ``runs/signoff/rsc_top-b0-run1.txt``):

::

   PASS  slack        42 of 42 items passed, 191 s
   PASS  frozen       6 of 6 items passed, 294 s
   PASS  ir           2 of 2 items passed, 2085 s
   PASS  routing      5 of 5 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2853 s
   PASS  drc          3 of 3 items passed, 4729 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL rsc_top-b0 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults,
   record

Setup +24.8 ps (func, SS, at 1111 ps), hold +10.0 ps (FF), 0.17% of the frozen top's cells touched
(``eco_touched_pct``), 27.56 mW, all with the slices counted from their Liberty alone. ``levels`` fails, as on the
A0 top, because the B0 slice of run slice-b0-rebuild2 had no sign-off run of its own; the pending row written for it
during the run was not read, since the run had read the pending file when it started.

Sign-off, second run
--------------------

Once the B0 slice of run slice-b0-rebuild2 had its own sign-off (SIGNOFF PASS rsc_slice-b0), the top's run was made
again on the same databases: ``signoff run signoff/rsc_top.toml -D variant=b0 --out build/signoff/rsc_top-b0 -j 7
--record`` at commit ``d502615``, beside the A0 top's run. The whole log is
``runs/signoff/rsc_top-b0-run1-second.txt``:

::

   PASS  slack        42 of 42 items passed, 149 s
   PASS  frozen       6 of 6 items passed, 227 s
   PASS  power        4 of 4 items passed, 1033 s
           note: each rsc_slice counts with the 41.84 mW of its own run
   PASS  lvs          7 of 7 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 5167 s
           note: the deck ran on 313 of the die's 1564 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rsc_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure at 1111 ps
     - First run
     - Second run
   * - Setup (func, SS)
     - +24.8 ps
     - +24.8 ps, ``u_ingress.read_pointer`` to ``u_policy0.u_gate.u_icg/ENA``
   * - Hold (FF)
     - +10.0 ps
     - +10.0 ps
   * - Worst slew
     - no miss
     - 290.5 ps at ``u_merge.g_slice[3].u_queue.entry[5][124]/D`` (SS), against 320 ps
   * - Power (TT, workload)
     - 27.56 mW, slices from Liberty
     - 194.92 mW, slices from their own run
   * - IR drop
     - counted without the slices' power
     - 1.087% on VSS at ``u_slice0``, 0.968% on VDD at ``u_slice3``, against 1.4%
   * - Cells touched
     - 0.17%
     - 0.17% (25 resized, 7 moved, 58 nets rerouted)

The mutant check again left five survivors at the top (20, 28, 29, 90 and 95, listed in the log), within the bars.

Flat timing
-----------

The target's command line of ``make top-flat-timing FLAT_VARIANT=b0``, run for each mode by hand on one thread each,
side by side, on the sign-off folders of this top and of the B0 slice of run slice-b0-rebuild2 (the target stops
after a failing functional mode):

::

   flat: func worst setup slack -17.4 ps, worst hold slack 10.0 ps
   flat: func 6 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.6 ps, skew 84.4 ps
   flat: func fast 29880 registers, insertion 368.2 ps, skew 96.4 ps
   flat: shift worst setup slack 3643.5 ps, worst hold slack 10.0 ps
   flat: shift 6 pins over their slew limit
   FLAT FAIL: setup slack -17.4 ps, 6 pins over their slew limit

The functional setup miss is the scan path from ``scan_in[33]`` through five BUFx3 repeaters at the top into
``u_slice3/u_queue.entry[71]/SI``, timed at 1111 ps against a slice register's clock (505.3 ps) as the port's
reference. The flops take that data only in shift mode, where it has +3,643.5 ps; no exception is written for it,
and the top's own sign-off, which times the slice's inputs with an ideal driver, does not see it. The ``out_ready``
paths into ``u_fifo0`` and ``u_fifo1``, which missed by 14.9 and 12.7 ps flat on the A0 top at 1149 ps, read +0.9
and +1.0 ps here, after the round's sizing and the 20% input budget of the shorter period. The slew misses are the
same six queue flops behind slice 3 as at A0 (320.3 to 323.4 ps). The slices' clock pins arrive 311.4 to 316.2 ps at
the slow corner, against the plan's 290 ps for the top.
