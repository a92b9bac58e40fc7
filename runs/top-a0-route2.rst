Top A0 route 2: the top routed around the final slice views
=============================================================

The top was built from synthesis with the closed slice's final views and the pin fix of route 1 (``make top-all``
as far as global route, then ``make top-step`` for the detailed route and ``make top-final``, 8 threads). Global
route had no overflow, +7.5 ps of setup at the slow corner and +10.0 ps of hold at the fast one. The tree balanced
the four slices to -10.3 to +1.8 ps of the top's registers.

Detailed route
--------------

The router reached no violation in six iterations and 1 h 46 min, on a machine shared with a slice ECO round:

::

   [INFO DRT-0199]   Number of violations = 7441.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 811.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 519.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 9.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 5)

The final stage placed 254,337 fill and decap cells and wrote the GDS with the slices' layout merged in. The
picture shows every layer of the routed top: the four slices in a row under the M7 to M9 mesh, the policy memories
in the north band and the FIFO memories in the south band, and the pins on the west edge and at the middle of the
north and south edges.

.. image:: top-a0-route2-routed.png

Sign-off of the routed top
--------------------------

A whole ``signoff run signoff/rsc_top.toml`` (6 threads, 2 h, most of it in DRC) on this database gave SIGNOFF FAIL
with these misses:

::

   fail unlisted/func: 360 crossings with no [[crossing]] entry: u_slice0.ent_data[79] (asynchronous) to
        u_merge.g_slice[0].u_queue.entry[5][79] (clk), ...
   fail endpoints/func: 360 endpoints are unconstrained: u_merge.g_slice[0].u_queue.entry[0][114]$_DFFE_PP_/D, ...
   fail slew/func/SS: 65 pins over; worst _23499_/Y 0.4303 ns (at most 0.32), place5179/Y 0.4144 ns (at most 0.32)
   fail hold/func/FF: -0.007254 ns (at least 0), scan_in[5] to u_slice0/scan_in[1]; 5 of 9977 endpoints miss
   fail drop/VSS: 1.4759 % (at most 1.4), 10.3 mV at u_slice0 (95.472, 105.003)
   PASS  drc          3 of 3 items passed, 6959 s
   PASS  lvs          7 of 7 items passed, 1418 s

Every other check passed, among them gatesim, equiv, rtl, mutants, levels, macros and routing. Setup was +12.7 ps
at 1149 ps. The run was also missing its row in ``runs/signoff.csv``, which only a recorded run writes.

The first two misses have one cause. Every slice ties 15 word bits low (its sign-off lists them as constant
outputs), so its timing view has no arc to them, and the 360 queue flops that store them looked unconstrained and
fed from an asynchronous source. The top SDC now states the constant by case analysis on those slice pins, and
``signoff run signoff/rsc_top.toml --only crossings,constrained`` then passed both checks.

The slew misses are on the long stream nets that run along the four slices, such as ``seg_data[17]`` (487 um, four
slice pins). The flow's repair judged them on its wire model, which read them 20 to 42% faster than their
extraction:

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Extracted slew (ps)
     - Placement estimate (ps)
   * - ``_23499_/Y`` (``seg_data[17]``)
     - 430.3
     - 295.4
   * - ``place5161/Y``
     - 409.3
     - 248.4
   * - ``place5037/Y``
     - 382.7
     - 223.6

The hold miss is on the chain inputs of slice 0. The scan inputs are timed against the mean clock arrival at the top's
registers (256.5 ps at the fast corner), and the clock reaches slice 0's pin 24 ps before that.

The VSS drop of 1.48% at slice 0, against the top's share of 1.4%, is left open. VDD passes. The VSS bumps are
offset by half a pitch from the VDD bumps, so there are 80 VSS sites against 85 VDD sites, and the point of worst
drop lies between four VSS bumps over the slice. The fix is in the top's grid over the slices and needs a rebuild
from the floorplan.

Closing round
-------------

``make top-close`` runs the scripted timing round (``eco/timing_round.tcl``) on the final database at 1149 ps, in
the same way as the slice's closing round, and writes flow variant a0. It repairs slew with a margin of 45%, which
covers the model's error on the worst net, and hold with a margin of 10 ps. Two attempts were stopped and mended
before the round ran through:

- repair_design stopped with RSZ-3006, since it could not put a buffer before the scan-enable pin of a clock gate
  that the round holds dont_touch. The other input nets of the frozen clock cells are now held too while the
  repair runs.
- The new buffers cost 48 ps of setup (-35.9 ps), so a setup repair now follows the slew repair.

The round's estimates before routing:

::

   eco before: corner slow, worst setup slack 12.7 ps, worst hold slack 18.9 ps
   eco before: corner fast, worst setup slack 277.3 ps, worst hold slack -7.2 ps
   eco before: slew misses 65, capacitance misses 0
   eco hold_repaired: corner slow, worst setup slack 7.5 ps, worst hold slack 31.1 ps
   eco hold_repaired: corner fast, worst setup slack 262.3 ps, worst hold slack 10.0 ps
   eco hold_repaired: slew misses 21, capacitance misses 0
   eco: 529 added, 256 resized, 95 moved: 4.85% of 18127 cells touched (limit 8.0%)

The 21 slew misses left on the estimate are on repeaters that repair_design put on a few long nets
(``max_cap7375/Y`` at 444.7 ps). The round's own touch limit is 8%, because the 4% of the specification binds B0.
