Slice A0 rebuild 1: the slice built again on a new machine
==========================================================

The machine that held runs slice-a0-route4, slice-b0-run3 and top-a0-close4 was replaced with their databases, so
the slice was built again from RTL to hand-off views with ``make slice THREADS=8``, started at commit ``8c7b2ed``.
The closing round ran after commit ``9132ec2`` had landed, so it used that commit's ``eco/timing_round.tcl``, which
holds the nets within their limits dont_touch while repair_design runs. The RTL, constraints and slice flow are
those of route 4 apart from that round and the views' slew limit of commit ``ffff49c``.

The build took 64 minutes, 25 of them in the detailed router, against 1 h 33 min of routing for route 4 on a loaded
machine.

Comparison with route 4
-----------------------

Every figure compared matches route 4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Rebuild 1
   * - synthesized cells, memories left out
     - 45,203
     - 45,203 (45,211 with the eight register files, ``synth_stat.txt``)
   * - router violations by iteration
     - 18,894, 3,223, 2,782, 147, 36, ..., 0 (ten iterations)
     - 18,894, 3,223, 2,782, 147, 36, 1, 1, 1, 1, 0 (ten iterations)
   * - closing round
     - 18 added, 0.04% of 46,868 cells, SLVT 13.3%
     - 18 added, 0.04% of 46,868 cells, SLVT 13.3%
   * - clock insertion in the views (slow, typical, fast)
     - 178.5, 139.6, 119.7 ps (views of ``ffff49c``)
     - 178.5, 139.6, 119.7 ps
   * - closed slice, slow setup and fast hold (``report final``)
     - +6.1 ps, +8.1 ps
     - +6.1 ps, +8.1 ps
   * - frozen slice at 1111 ps, slow setup
     - -31.9 ps
     - -31.9 ps (first report of ``make slice-b0``)

The closing round's log on this build:

::

   eco: 46868 placed cells, 1874 may be touched
   eco: 406 clock tree cells and their nets set dont_touch
   eco: 7 nets left to repair_design below 256.0 ps, 46789 held
   eco: 30 slow loads of net7228 moved onto eco_split_0
   eco: 18 added, 0 resized, 0 moved: 0.04% of 46868 cells touched (limit 4.0%), SLVT 13.3% (limit 20.0%)
   eco: 35 nets rerouted
   eco: detailed route left 0 violations
   eco: every signal net with two or more pins has a wire

The views hold each of the 155 input pins to 320 ps:

::

   views: 155 input pins held to 320 ps
   views: 6280 registers, mean clock arrival 178.5 ps at the slow corner

The clock step of the top's closing rounds takes a slice's window behind its pin from flat timing of route 4 (136 to
216 ps slow, 85 to 156 ps fast). They were not measured again on this build, whose views give the same insertion.

B0 rounds
---------

``make slice-b0 THREADS=6`` at commit ``9132ec2`` on this slice repeated run slice-b0-run3's figures: round 1 added
14 cells and resized 222 (0.59% of 46,878 with the moves), +18.3 ps after extraction; round 2 added 3 and resized 307
(0.75% of 46,892), and the final report reads +33.9 ps of setup and +10.0 ps of hold at 1111 ps, 46,895 cells, SLVT
14.1%, with the 249 endpoints that failed on the frozen slice all passing. Neither round met an electrical miss, so
the held-nets repair of ``9132ec2`` did not run in them.

Sign-off
--------

``signoff run signoff/rsc_slice.toml -j 3`` on this build (record check against runs/signoff.csv, not renewed):

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rsc_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/rsc_slice.toml -D variant=b0 -j 6`` on its B0 rounds:

::

   figures: ... power_mw=41.84 period_ns=1.111 setup_slack_ns=0.03391 hold_slack_ns=0.010021 ... eco_touched_pct=1.2795
   SIGNOFF PASS rsc_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
