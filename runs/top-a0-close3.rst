Top A0 closing round 3: clock windows on the mended step, then sign-off
=======================================================================

``make top-close THREADS=12`` at commit ``83c2b43`` (then a single round) on the routed top of run top-a0-route3,
with the final views of the A0 slice of run slice-a0-route4: the round, ``eco/connect_supplies.tcl``, fill,
extraction and GDS. Its database is the start of the second round, run top-a0-close4.

The round
---------

The clock step of ``b9e433d`` put the slices' delay buffers straight ahead of their clock pins, beside the branch
buffers, so that only short nets change, and the round read the start extraction without the 11 nets that the step
changed (``eco::filter_spef``). The step's prediction then held through the estimates (late arrivals, slow):

::

   eco_clock: added eco_clock_1 (BUFx2_ASAP7_75t_L) ahead of u_slice1/clk
   eco_clock: added eco_clock_2 (BUFx2_ASAP7_75t_L) ahead of u_slice2/clk
   eco_clock: added eco_clock_3 (BUFx12f_ASAP7_75t_L) ahead of u_slice3/clk
   eco_clock: removed 8 balance buffers (2 north, 3 north plain, 3 south plain), added eco_clock_4
   eco_clock after: skew 86.9 ps, insertion 552.1 ps (slow, late, slices from the given window)
   eco_clock annotated: skew 86.9 ps, insertion 552.1 ps (slow, late, slices from the given window)

At a slew margin of 15% the repair found one slew miss (one buffer), and at a hold margin of 10 ps 78 hold misses
(89 buffers): 94 cells added, 0.50% of 18,684, and 187 nets to reroute. Setup needed no repair (+7.7 ps on the
round's estimates). The router took 55 min on 12 threads, with 567, 499, 498, 6 and 0 violations, still over the
whole die. The round clears its own dont_touch before fill, and ``eco/connect_supplies.tcl`` found no cell flagged
and no supply pin open.

After extraction the slice pins read 335.0, 331.3, 330.7 and 337.2 ps against 334.9, 329.2, 329.1 and 336.1 ps
predicted (slow, late, the top's views).

Flat timing
-----------

``scripts/flat_timing.tcl`` on this sign-off's folder and that of rsc_slice-a0, both modes, 3 threads each:

::

   flat: func worst setup slack -4.9 ps, worst hold slack 8.1 ps
   flat: func slow 29880 registers, insertion 554.4 ps, skew 80.6 ps
   flat: func fast 29880 registers, insertion 403.4 ps, skew 106.8 ps
   FLAT FAIL: setup slack -4.9 ps, fast skew 106.8 ps over 100.0
   flat: shift worst setup slack 4025.7 ps, worst hold slack 8.1 ps
   FLAT FAIL: fast skew 106.8 ps over 100.0

The slow corner meets both limits. At the fast corner the south band's registers come first (296.6 ps) and slice 0's
latest register last (403.4 ps): the slices are reached over long trunk wires, whose delay the corners share, and the
top's registers over buffers, which speed up. The second round (run top-a0-close4) lifts the top's roots there.

The setup miss is ``scan_in[31]`` into ``u_slice3/reset_n_capture`` in the functional mode, where the top's own
sign-off reads +118.4 ps at the slice's pin ``scan_in[3]``. Flat, the top's BUFx3 repeaters drive the slice's long
input net, whose delay the slice's view took with an ideal driver: the hold buffer there reads 291.5 ps.

Sign-off
--------

``signoff run signoff/rsc_top.toml -j 8 --record`` on this database, the whole run (4,239 s for DRC, the longest
check):

::

   PASS  slack        42 of 42 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  routing      5 of 5 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 4239 s
   SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.0 ps (func, SS), hold +9.9 ps (FF), 18,774 placed cells, 190.78 mW, a drop of 1.065% (7.46 mV). The whole
log was committed as ``runs/signoff/rsc_top-a0.txt`` at commit ``1d7d6dc``; the sign-off of run top-a0-close4
replaced it there, and that file is now ``runs/signoff/rsc_top-a0-close4.txt``.
