Top A0 route 3: the top rebuilt with the fixes of route 2
=========================================================

The machine that held run top-a0-route2 was replaced, so the top was built again, and the fixes that route 2's
sign-off called for went into the flow (commits ``5bc8ba6`` and ``453da86``):

- The slice's views state the mean clock arrival of its registers behind the clock pin, and the top balances
  against it. Route 2 had balanced against the mean of the view's clock-tree paths (164.7 ps), and flat timing
  then read 122.6 ps of skew.
- repair_design keeps a 45% slew margin from placement on, for the stream nets along the slices, whose
  extraction read 20 to 42% slower than the wire model (65 slew misses on route 2).
- M9 runs at an 8 um pitch instead of 10 um, for the VSS drop into slice 0 (1.48% on route 2).

To finish within the session, the top was placed, given its tree and routed (7 threads) around the early views
of the slice of run slice-a0-route4, written from its global route (``make slice-views-early``), while the slice
was routed. Their LEF equals the final one. The final stage, the GDS and the sign-off read the final views.

Drop of the grid variants
-------------------------

``flow/rsc_top/ir_grid.tcl`` rebuilds the grid of the placed top from a grid script and runs the flow's drop
analysis from bumps 40 um apart, with 20 mW a slice and 2 mW a memory:

.. list-table::
   :header-rows: 1

   * - M9 pitch
     - VDD drop
     - VSS drop
   * - 10.0 um (route 2)
     - 0.87%
     - 1.00%
   * - 8.0 um
     - 0.80%
     - 0.87%

Clock tree
----------

With the early views' 193.2 ps of slice insertion (slow, global route), the balance delayed the top's registers
from a mean of 347.9 ps to 494.8 ps with 26 buffers, and left every slice within 8.9 to 12.9 ps of them:

::

   balance: rsc_slice_slow.insertion gives an insertion delay of 193.2 ps
   balance: register mean 347.9 ps, block offsets 162.6 113.2 110.5 160.6 ps
   balance: register mean 494.8 ps, block offsets 12.9 11.2 8.9 11.3 ps
   balance: 26 buffers added, block offsets from 8.9 to 12.9 ps

The slice clock pins are reached 268 to 317 ps after ``clk`` (slow, estimated), the outer two slices later than
the inner two, against the plan's 290 ps for the trunk and branches.

Placement, repair and routing
-----------------------------

At the 45% margin, repair_design found 287 slew misses after placement (169 buffers) and 467 after global route
(439 buffers). Global route had no overflow and read +10.8 ps of setup and +10.0 ps of hold, with one slew miss
left on the estimate (``place5778/A``, 416.8 ps, at the end of a 186 um repeater net); the top had 18,688 cells.
The router reached no violation in five iterations and 2 h 12 min, on a machine shared with the slice's route:

::

   [INFO DRT-0199]   Number of violations = 7685.
   [INFO DRT-0199]   Number of violations = 756.
   [INFO DRT-0199]   Number of violations = 538.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the routed top
--------------------------

``signoff run signoff/rsc_top.toml --only`` with the timing, layout and structure checks (6 threads; lock, the
function checks, equiv, rtl, antenna, drc, lvs, levels, goals and record were left out) read the final database
with the slice views of the first closing round of run slice-a0-route4, which had four open nets inside the slice.
The timing checks were run again on the views of the second closing round and gave the same figures:

::

   PASS  structure, parasitics, corners, placement, crossings, exceptions, constrained, clocks, sdc, power, grid, macros, routing
   fail slew/func/SS: 1 pins over; worst place5778/A 0.3272 ns (at most 0.32)
   error drop/VSS: power.sources: ['M9', 39.08, 32.0] lies on no wire of VSS
   figures: power_mw=26.768 period_ns=1.149 setup_slack_ns=0.018439 hold_slack_ns=0.002059

Setup is +18.4 ps (to a FIFO memory's data input) and hold +2.1 ps (a scan path from the merge queue to the
steering stage at FF), against +12.7 ps and -7.3 ps on route 2. One slew miss is left, against 65. The drop check
stopped because the bump file still held the feed points of route 2's grid; ``make top-bumps`` wrote them again
from this grid.

A second ``--only ir`` run on the new feed points read 0.78% on VSS and VDD, but it ran before the slice's
sign-off run existed, so the slices drew no power in it (the top's power read 26.8 mW against 191.3 mW on route 2).
That figure is not a measurement of the drop and is not used; the drop with the slices' power has not been read.

The final GDS was merged again with the slice of the second closing round.

.. image:: top-a0-route3-routed.png

Flat timing
-----------

``make top-flat-timing`` on the sign-off folders of this top and of the A0 slice of run slice-a0-route4:

::

   flat: func worst setup slack -12.6 ps, worst hold slack 2.1 ps
   flat: func slow 29880 registers, insertion 594.8 ps, skew 139.9 ps
   flat: func slow u_slice0 pin 340.0 ps (top budget 290.0), latest register 213.6 ps behind it (slice budget 270.0)
   flat: func slow u_slice1 pin 316.1 ps (top budget 290.0), latest register 218.2 ps behind it (slice budget 270.0)
   flat: func fast 29880 registers, insertion 403.3 ps, skew 107.2 ps
   FLAT FAIL: setup slack -12.6 ps, slow skew 139.9 ps over 100.0, fast skew 107.2 ps over 100.0
   flat: shift worst setup slack 3957.8 ps, worst hold slack 1.8 ps

The balance overshot: the latest register is now a top register at 594.8 ps, about 40 ps after the slices'
latest (about 554 ps), where route 2 had the top's registers early. The balance judged the top's tree on placement
estimates at the clock-tree stage, and the early views' 193.2 ps of slice insertion is 14.7 ps above the final
178.5 ps. The trunk reaches the slice pins 316 to 340 ps after ``clk``, over the plan's 290 ps, so the top's
registers have to wait for them. The setup miss is again a scan input timed in functional mode against the flat
mean arrival (``scan_in[31]`` into slice 3, through a hold buffer of the slice that drives 291.6 ps of wire).
