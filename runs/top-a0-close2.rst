Top A0 closing round 2: stopped before routing
==============================================

``make top-close THREADS=12`` at commit ``88a4c3a`` on the routed top of run top-a0-route3, with the final views of
the A0 slice of run slice-a0-route4. The round was stopped during its detailed route, and its database is not used.

It ran the mended clock step of ``b9e433d``, a slew margin of 15% in place of 45%, and a hold margin of 15 ps in place
of 10 ps. Two faults showed in its log before the route:

- The clock step predicted 86.9 ps of skew (slow, late), as its dry run had, but the round then read 113.5 ps once it
  had estimated the changed nets and read the start extraction again: slices 1 and 2 came 39 ps late. A buffer put
  between ``balance_pin_0_13935`` and ``u_slice1/clk`` left the old net on the buffer's input, and the old net's
  extraction still named the slice pin, whose 10 fF the timer then counted on that 1 um net (``report_net``: wire
  capacitance 9.9 fF). Since then the round reads the start extraction without the nets that the clock step changed
  (``eco::filter_spef``), and a dry run of the step on route 3 reads 86.9 ps both before and after the estimates.
- At a 15 ps hold margin the repair found 1,313 endpoints and added 1,356 buffers: 1,361 cells added, 7.29% of
  18,684, and 2,704 nets to reroute. The margin is back at 10 ps.

The slew margin of 15% found one slew miss (one buffer), against 227 at 45% in run top-a0-close1.
