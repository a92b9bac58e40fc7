Top A0 closing round 1: clock windows, slew and hold on the routed top
======================================================================

``make top-close THREADS=6`` at commit ``769bc5c`` on the routed top of run top-a0-route3, with the final views of
the A0 slice of run slice-a0-route4, then ``make top-close-finish`` (commit ``f9c5a51``) for the supplies,
fill, extraction and GDS. The result, flow variant a0, is what the A0 sign-off of the top reads.

What the round was for
----------------------

Flat timing of route 3 read 139.9 ps of skew (slow) and 594.8 ps of insertion. A closer look at the late arrivals
(slow corner) on route 3 showed why:

- the plain registers' roots sat 40 to 70 ps after the gated ones, since the flow's balance counted only the
  registers whose names have no brackets when it compared them;
- the flow's balance timed the slice pins late and the registers midway, about 5% apart;
- the north band's gated registers ran 479 to 595 ps and the south band's 479 to 535 ps, the same number of
  balance buffers on each band after trunk paths of different lengths;
- a slice's sinks span 134 to 218 ps behind its pin, memories earliest, so that the slices alone spread 79 ps.

The two flow faults are mended in ``flow/lib/clock_balance.tcl`` for the next build from the tree; this round mends
the routed top instead. Its first step (``eco/clock_window.tcl``) times the tree on the route's extraction, brings
the slice pins together and centres each top root's window of late arrivals on the slices' windows, taking balance
buffers out of a root's chain or adding one.

The step, as the round's log gives it (late arrivals, slow; a slice's window is its pin plus 136 to 216 ps):

::

   eco_clock before: skew 147.1 ps, insertion 594.8 ps (slow, late, slices from the given window)
   eco_clock: added eco_clock_1 (BUFx4_ASAP7_75t_L) ahead of balance_pin_0_13935/A
   eco_clock: added eco_clock_2 (BUFx4_ASAP7_75t_L) ahead of balance_pin_0_13936/A
   eco_clock: added eco_clock_3 (BUFx4_ASAP7_75t_L) ahead of clock_slice3/A
   eco_clock: added eco_clock_4 (BUFx4_ASAP7_75t_L) ahead of clock_slice3/A
   eco_clock: added eco_clock_5 (BUFx6f_ASAP7_75t_L) ahead of clock_slice3/A
   eco_clock: removed 8 balance buffers (2 north, 3 north plain, 3 south plain), added eco_clock_6 and eco_clock_7
   eco_clock after: skew 82.1 ps, insertion 553.0 ps (slow, late, slices from the given window)

Repair, route and supplies
--------------------------

Two tool stops came first. Edits after an estimate left the estimator inconsistent (EST-0104 in repair_design), so
the step runs before any estimate, on the extraction alone. repair_design then stopped on a partial global route
(RSZ-0074), as on the slice, so the round estimates the nets that it changes from placement and repairs setup by
sizing and Vt alone.

The round found 227 slew misses at its 45% margin (133 buffers, 72 cells resized) and 79 hold misses (90 buffers):
setup +29.5 ps and hold +10.0 ps on its estimates, no slew miss, 230 cells added, 72 resized and 28 moved (1.77% of
18,687). The router rerouted the 580 changed nets in 2 h 00 min on 6 threads, but its iterations ran over the
whole die as in a first route: 5,108, 703, 645, 7 and 0 violations.

The round sets the clock network dont_touch for its repairs, and global_connect then skipped the seven new clock
buffers (ODB-0383), whose supply pins stayed open. ``eco/connect_supplies.tcl`` clears the flags, connects the
supplies again and fails on any open supply pin; it connected them (1,103 cells cleared, no pin left open), and on a
copy with the connection rules removed and one buffer's VDD taken off it failed as it must:

::

   connect_supplies: 0 cells cleared of dont_touch, 1 supply pins unconnected
   Error: connect_supplies.tcl, 33 connect_supplies: unconnected supply pins, such as eco_clock_1/VDD

Sign-off and flat timing
------------------------

``signoff run signoff/rsc_top.toml -j 12 --record`` on the closed top, the whole run (3,306 s for DRC, the
longest check). Every check passes but slack, whose misses are two port paths:

::

   FAIL  slack        39 of 42 items passed, 114 s
           fail output_setup/func/SS: -0.027766 ns (at least 0), u_slice3/scan_out[7] to scan_out[35]; 1 of 166 endpoints miss, by 0.02777 ns in all
           fail hold/func/FF: -0.004922 ns (at least 0), scan_in[5] to u_slice0/scan_in[1]; 3 of 9977 endpoints miss, by 0.01219 ns in all
           fail hold/shift/FF: -0.004922 ns (at least 0), scan_in[5] to u_slice0/scan_in[1]; 3 of 9977 endpoints miss, by 0.01219 ns in all
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1321 s
   PASS  routing      5 of 5 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 3306 s
   SIGNOFF FAIL rsc_top-a0 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The drop is 1.065% on VSS (7.46 mV, into slice 0) and 0.948% on VDD, against the top's 1.4%, with the bump pattern
of commit ``e52d8d3``; the power is 190.8 mW; there is no slew miss. The output path runs from slice 3, whose clock
pin the round put about 65 ps later than it judged (below). The input hold path enters slice 0, whose pin the
reroute moved 17.6 ps later; the round had repaired hold to +10 ps on its own timing.

Own checks on this top: ``make check-vt-top`` 0.0% SLVT of 18,910 cells, ``make check-gating-top`` 96.9% of flops
gated (4,553 of 4,700), ``make check-scan-top`` 36 chains shift, 29,816 flops on chains (with the slice of run
slice-a0-route4), and ``make check-idle-power`` on both final databases with their extraction (57 minutes):

::

   workload: standard cells 67.2766 mW (total 116.8931 mW, macros 49.6165 mW)
   idle: standard cells 2.1771 mW (total 6.8175 mW, macros 4.6404 mW)
   idle_power: PASS idle 2.1771 mW is 3.2% of workload 67.2766 mW (limit 15.0%)

.. image:: top-a0-close1-routed.png

Flat timing of this top with the A0 slice of run slice-a0-route4 (``make top-flat-timing``; shift mode run by hand
with ``FLAT_MODE=shift`` after the functional mode failed, +4,020.2 ps setup and +4.4 ps hold):

::

   flat: func worst setup slack 4.4 ps, worst hold slack 0.4 ps
   flat: func slow 29880 registers, insertion 619.3 ps, skew 146.3 ps
   flat: func slow u_slice0 pin 357.6 ps (top budget 290.0), latest register 213.8 ps behind it (slice budget 270.0)
   flat: func slow u_slice1 pin 342.6 ps (top budget 290.0), latest register 218.2 ps behind it (slice budget 270.0)
   flat: func slow u_slice2 pin 334.2 ps (top budget 290.0), latest register 218.2 ps behind it (slice budget 270.0)
   flat: func slow u_slice3 pin 406.5 ps (top budget 290.0), latest register 212.8 ps behind it (slice budget 270.0)
   flat: func fast 29880 registers, insertion 438.0 ps, skew 141.5 ps
   FLAT FAIL: slow insertion 619.3 ps over 595.0, slow skew 146.3 ps over 100.0, fast skew 141.5 ps over 100.0

The round made skew worse, for two reasons read from the sign-off paths:

- Slice 3's three buffers went ahead of its branch buffer, on the long net from the trunk's repeater. The route's
  extraction had no node for the moved load, and the timer left out most of that net's wire delay: the round read
  slice 3's pin at 336.9 ps, sign-off at 402.2 ps (``eco_clock_3`` alone 100.1 ps with the wire).
- The router's whole-die iterations rerouted clock nets that the round had not touched: slice 0's pin, whose
  branch was not changed, moved from 340.0 to 357.6 ps in flat timing.

The step now puts a slice's buffer straight ahead of its pin and takes window buffers out only where the changed
nets stay short (commit ``b9e433d``); a dry run on the routed top of route 3 predicts 86.9 ps. It has not been
routed. Keeping the router off the nets that the round did not change is the other half, and is open.
