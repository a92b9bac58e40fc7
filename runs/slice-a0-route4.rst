Slice A0 route 4: the slice rebuilt on a new machine
====================================================

The machine that held run slice-a0-route3 was replaced, so the slice was built again from RTL to GDS with ``make
slice`` (8 threads) from commit ``4430bb4``. The RTL, constraints and slice flow are those of route 3 (unchanged
since ``0312b67``), yet the tools on this machine gave another placement: the tree repair ended at +10.9 ps
against +27.5 ps in route 3, and the slice has 432 fewer cells after global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Fast hold (ps)
     - Hold buffers
     - Cells
     - Utilization
     - SLVT
   * - placed
     -
     -
     - 0
     - 45,289
     - 52.2%
     - 11.4%
   * - tree, repaired
     - +10.9
     - +12.0
     - 618
     - 46,630
     - 53.5%
     - 12.6%
   * - global route, repaired
     - +25.4
     - +12.0
     - 775
     - 46,860
     - 53.6%
     - 13.3%
   * - final, extracted (flow report)
     - +6.5
     - +6.8
     - 775
     - 46,860
     - 53.6%
     - 13.3%
   * - closing round, final, extracted (A0 database)
     - +6.1
     - +8.1
     - 778
     - 46,878
     - 53.7%
     - 13.3%

Global route had no overflow. The router reached no violation in ten iterations and 1 h 33 min:

::

   [INFO DRT-0199]   Number of violations = 18894.
   [INFO DRT-0199]   Number of violations = 3223.
   [INFO DRT-0199]   Number of violations = 2782.
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.

Closing round
-------------

The closing round (``make slice-close``) found 49 load pins over the 320 ps slew limit after extraction, on two
nets that repair buffers drive (58 and 73 loads, up to 335.9 ps). Two attempts stopped and were mended before the
round ran through:

- repair_design stopped with RSZ-0074 on a net whose global route reached one of its five pins, so the round now
  estimates the nets that it changes from placement on this slice (``ECO_ESTIMATE``).
- repair_design, even at a 20% slew margin, left 30 loads of the larger net at up to 333.8 ps. The round now moves
  the slow loads of each net with at least four of them onto a buffer of their own, at their centre.

::

   eco before: slew misses 49, capacitance misses 0
   eco design_repaired: slew misses 30, capacitance misses 0
   eco: 30 slow loads of net7228 moved onto eco_split_0
   eco loads_split: slew misses 0, capacitance misses 0
   eco hold_repaired: corner fast, worst setup slack 131.5 ps, worst hold slack 8.1 ps
   eco: 18 added, 0 resized, 0 moved: 0.04% of 46868 cells touched (limit 4.0%), SLVT 13.3% (limit 20.0%)

The incremental route ended with no violation, and the final report read:

::

   report final: registers clock arrival, late 202.1 to 236.3 mean 214.2 ps, early 108.3 to 137.8 mean 117.6 ps
   report final: corner slow, worst setup slack 6.1 ps, worst hold slack 30.5 ps
   report final: corner fast, worst setup slack 131.4 ps, worst hold slack 8.1 ps

The views (``make slice-views``) state the registers' mean clock arrival behind the clock pin, without a driver
on it: 178.5 ps slow, 139.6 ps typical and 119.7 ps fast. The early views from the global route, which the top of
run top-a0-route3 was built around, gave 193.2 ps slow.

A first closing round estimated from placement left four nets that its repair had made without a route (the
sign-off's LVS and parasitics checks found them open), because the incremental global route started after the
repair. The round now starts it before the repair when it estimates from placement, and stops if any signal net
has no wire after the route (``eco: every signal net with two or more pins has a wire``); the figures above are
from the second closing round.

Sign-off
--------

``signoff run signoff/rsc_slice.toml -D variant=a0 --record`` (10 threads, about 50 minutes) on the closed A0
database:

::

   figures: synth_cells=45203 power_mw=41.003 period_ns=1.149 setup_slack_ns=0.006112 hold_slack_ns=0.008071
   SIGNOFF PASS rsc_slice-a0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
