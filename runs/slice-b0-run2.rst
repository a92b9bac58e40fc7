Slice B0 run 2: two timing rounds at a 25 ps margin
===================================================

``make slice-b0`` (8 threads, commit ``6bb888b``) ran two timing rounds (``eco/timing_round.tcl``) on the closed A0
slice of run slice-a0-route3 at 1111 ps, each judged against a setup margin of 25 ps, the gap between the repair's
estimates and the extraction that run slice-b0-round1 found. The first round started from the A0 database and its
extracted parasitics. The second started from the first one's routed and extracted database and repaired hold with
the same setup margin (``ECO_HOLD_SETUP_MARGIN_PS``), since the first round's hold repair had cost 15 ps of the
setup that its setup repair had won.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup (ps)
     - Setup TNS (ps)
     - Fast hold (ps)
     - Touched
   * - round 1, after setup repair, before routing
     - +25.0
     - 0
     -
     -
   * - round 1, after hold repair, before routing
     - +10.0
     - 0
     - +10.0
     - 0.63% of cells
   * - round 1, routed and extracted
     - -2.7
     - -15.9 over 11 endpoints
     - +10.0
     - 0.63% of cells
   * - round 2, after repair, before routing
     - +25.5
     - 0
     - +11.5 (flow mode)
     - 2 added, 33 resized, 6 moved
   * - round 2, routed and extracted
     - -1.9 (one endpoint, ``s3_next_expected[1]$_DFFE_PP_/D``)
     - -1.9
     - +10.0
     - 47,402 cells, SLVT 12.9%

Both routes ended with no violation. The shift mode passes at 1111 ps. The round still judges the nets that it
resizes or buffers on global-route estimates, which read about 25 ps better than their extraction even when the
round starts from an extracted database, so the margin is used up on the very nets that it touches: many
``s3_next_*`` endpoints ended between 0 and 10 ps. A further round, with a larger margin on that group, is needed
before the B0 sign-off (``signoff run signoff/rsc_slice.toml -D variant=b0``), which has not been run.

The run's databases were lost with its machine, before the copy to the B0 hand-off folder had been checked; the
figures above are the round's own report lines as read during the run, which were not committed.
