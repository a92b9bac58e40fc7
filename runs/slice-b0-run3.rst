Slice B0 run 3: two rounds on the rebuilt A0 slice, sizing and Vt only
=======================================================================

``make slice-b0 THREADS=8`` at commit ``ffa63f4`` (with ``eco/timing_round.tcl`` of commit ``769bc5c``) ran the two
B0 timing rounds at 1111 ps on the closed A0 slice of run slice-a0-route4: the first at a 25 ps setup margin from
the A0 database and its extraction, the second at 40 ps from the first one's extraction.

A first attempt stopped in the first round's rebuffering with RSZ-0074 (a net whose global route, rebuilt from the
routed database, reached one of its six pins), with placement estimates too. The rounds now estimate the nets
that they change from placement, with the closing round's slew margin and load split, and repair setup by sizing
and Vt alone (``ECO_SKIP_BUFFERING``). A second attempt was lost after the first round's route because the round's
script was edited while it ran; the figures below are from the third, which ran unchanged.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup (ps)
     - Fast hold (ps)
     - Changes
   * - frozen A0 slice at 1111 ps
     - -31.9 (TNS -2,665.2 over 249 endpoints)
     - +8.1
     -
   * - round 1, before routing
     - +25.0 after setup repair, +10.0 after hold repair (flow mode +7.7)
     - +10.0
     - 255 cells resized (91 up, 164 Vt), 14 hold buffers; 0.59% of 46,878 cells
   * - round 1, routed and extracted
     - +18.3
     - +9.8
     - 46,892 cells, SLVT 13.6%
   * - round 2, before routing
     - +32.8
     - +10.0
     - 327 resized (92 up, 235 Vt), 3 hold buffers; 0.75% of 46,892 cells
   * - round 2, routed and extracted
     - +33.9
     - +10.0
     - 46,895 cells, SLVT 14.1%

Every endpoint that failed on the frozen database passes (249 of 249). Shift mode reads +3,146.4 ps of setup and
+28.1 ps of hold. Each round's route took about 31 minutes (8 threads), with no violation left.

Unlike run slice-b0-run2, whose rounds buffered and lost about 25 ps between the estimate and the extraction, these
rounds only resized cells, and the extraction read within 7 ps of the estimate (round 1: +25.0 estimated before hold
repair, +18.3 extracted).

Sign-off
--------

``signoff run signoff/rsc_slice.toml -D variant=b0 -j 6 --record`` (configuration of commit ``1fd9b08``, with the
workload run at 1111 ps; a first run stopped in power and drop because the workload ran at 1149 ps):

::

   PASS  frozen       6 of 6 items passed, 324 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  power        3 of 3 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rsc_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +33.9 ps and hold +10.0 ps at 1111 ps; 1.28% of the frozen slice's cells touched (17 added, 502 resized,
81 moved), with logic, ports, clock tree, pins and outline unchanged; power 41.84 mW on the workload at 1111 ps; drop
0.43%.
