Top A0 rebuild 2: where the closing round's route stalls
========================================================

Two tops were built on the third machine, both at commit ``a9bc5c3`` with the round's diagnostic writes of commit
``a7f95af``:

- top-a0-early1, a diagnostic top only: ``make slice-views-early`` on the slice of run slice-a0-rebuild2 (views
  from its global route), then ``top-synth`` to ``top-final`` with ``BUILD`` in a scratch folder and
  ``TOP_SLICE_VIEWS`` on those views, 6 threads, and ``make top-close ... ECO_ROUTE_END_ITER=16``. Its GDS merge
  failed, as it had to, since it was given no slice GDS. It started the top 1 h 25 min before the slice's final views
  existed, to read the closing round's route early.
- top-a0-rebuild2, the top on the final views of run slice-a0-rebuild2: ``top-synth`` to ``top-final`` at 8 threads,
  then ``make top-close THREADS=8 ECO_ROUTE_END_ITER=12``.

top-a0-rebuild2 repeats top-a0-rebuild1: the router's violations by iteration were 7,491, 823, 489, 9 and 0, and
the round's clock step and first report read the same figures:

::

   eco_clock before: skew 119.7 ps, insertion 549.0 ps (slow, late, slices from the given window)
   eco_clock after: skew 87.2 ps, insertion 525.5 ps (slow, late, slices from the given window)
   eco before: corner slow, worst setup slack 9.1 ps, worst hold slack 23.4 ps
   eco before: corner fast, worst setup slack 282.1 ps, worst hold slack -1.2 ps
   eco before: setup tns 0.0 ps over 0 endpoints, hold tns -3.4 ps over 4 endpoints
   eco before: slew misses 6, capacitance misses 0
   eco: 19323 placed cells, 1545 may be touched

Neither closing round ended before this record was written, and neither can end within the session: on this machine
an iteration of the round's detailed route takes 20 to 25 minutes on 6 threads. top-a0-early1's round reached the
router with 59 cells added (0.31% of 19,195) and 117 nets to reroute, and its router read 493 violations after its
first pass and 478 half-way through the second.

What lies where the route stalled
---------------------------------

The violations that stopped run top-a0-rebuild1 lay within x 300 to 360 um and y 180 to 200 um. The database that
top-a0-early1's round wrote before its detailed route (``5_preroute.odb``, same die, slices and band placement)
was read there with a short OpenROAD script (not committed; its listing is summarized here):

- The box x 300 to 365, y 175 to 205 um holds 3,470 cells: 679 scan flops, 67 ``ICGx1`` clock gates, each with a
  tree of three ``BUFx8`` (``clkbuf_0_*`` and two ``clkbuf_1_*``), the north band's root ``clock_north`` with its
  balance buffers and the round's ``eco_clock_5``, and about 100 hold buffers, of which the 8 named ``hold84*``
  are the round's. The cells fill 28% of the box (550 of 1,950 um2); the boxes of the same size at x 100 and x 500
  in the north band hold 169 and 118 cells (0.3% and 0.2%), and one at x 300 in the south band 2,718 cells (21.6%). The north band's logic sits under the ``in_`` pins.
- 206 nets of the top carry the tree's non-default rule (double spacing), the clock gates' output nets (``_14177_``
  on) among them. The nets named in the rebuild 1 markers, ``clknet_0__14228_`` and ``clknet_0__14230_``, are the
  first nets of two gated trees below such gates.
- Of the round's 117 rerouted nets, 12 have a pin in the box: the two nets of the chain ahead of ``clock_north``
  (``balance_band_3_clock_north_net``, ``eco_clock_5_net``), 5 nets of the round's hold buffers (``net8442`` to
  ``net8479``) and 5 logic nets, ``in_valid`` among them.

This places the stall in the north band's clock-gate cluster, where the round changes the chain ahead of the band's
root and puts hold buffers among the gated trees, whose wires the router then has to rip up and route again. It does
not prove the cause: the markers of this build's rounds were not read, since neither round reached the end of its route.

Markers of the round's route on top-a0-early1
---------------------------------------------

Its round was stopped, and its ``5_preroute.odb`` routed again by ``detailed_route -droute_end_iter 2
-drc_report_iter_step 1`` in a scratch session on 6 threads, to read the markers after the router's second pass (463
violations, after 493 in the first):

::

   463 markers
   [('Metal Spacing', 454), ('Short', 9)]
   [(('Metal Spacing', 'M2'), 322), (('Metal Spacing', 'M1'), 132), (('Short', 'M2'), 9)]
   bins [((320, 190), 40), ((340, 190), 32), ((330, 180), 30), ((320, 180), 29), ((310, 190), 26), ...]
   nets [('net:VDD', 188), ('net:VSS', 178), ('net:clknet_0__14252_', 12), ('net:clknet_0__14229_', 6), ...,
         ('net:clknet_0_clock_north_net', 6), ...]

Most markers are M1 and M2 spacing between the power rails and the gated clock nets, the nets that carry the tree's
non-default rule (``clknet_0_*`` and the gates' outputs ``_142*_``), within x 300 to 350 um and y 180 to 200 um: the
clock-gate cluster above. Those nets are not among the round's rerouted nets, and the base route ended with no
violation, so the router reads spacing misses on wires that it had left clean once they are loaded from the database
with their rule. The 9 shorts lie elsewhere, three of them between the slice pin nets of the clock step
(``balance_pin_0_13935_net``, ``eco_clock_2_net``, ``eco_clock_3_net``) and signal wires near x 258 um, y 161 um.
The round on top-a0-rebuild2 also lost one pass: 14 minutes into its first, the router stopped on a queue flop's pin
without access (``DRT-1231``, ``u_merge.g_slice[0].u_queue.entry[3][47]``, beside the load split's buffer), and
started again after that net lost its wires, to read 823 violations after that pass; it was stopped there when
the session landed, so it wrote no database.

The router over its own route, with and without the tree's rule
---------------------------------------------------------------

Later, on the same machine, four scratch OpenROAD sessions on 6 threads each ran ``detailed_route
-droute_end_iter 2 -drc_report_iter_step 1 -verbose 1`` on databases of top-a0-rebuild2:

- A: the base route ``5_2_route.odb`` as it stands, unchanged;
- B: the round's ``5_preroute.odb`` with ``$net setNonDefaultRule NULL`` on the 206 nets that carry the tree's rule
  (all of them keep their wires: the round reroutes none of them);
- A2 and B2: A and B with that rule taken off, and the net of ``u_merge.g_slice[0].u_queue.entry[3][47]``'s ``D``
  pin (``net6217``) without its wires, as the round's retry does after ``DRT-1231``.

The router's counts in its first pass:

::

   A   (unchanged route, rule kept)      30%: 155   50%: 325   60%: stopped, DRT-1231 on entry[3][47]/D
   B   (round, rule off)                 30%: 14    50%: 23    60%: stopped, DRT-1231 on entry[3][47]/D
   A2  (unchanged route, rule off)       30%: 0     60%: 1     100%: 15 (7 M2, 6 M3 and 1 M4 recheck, 1 V3 cut spacing)
   B2  (round, rule off)                 30%: 15    60%: 24    100%: 46 (no M1 or M2 spacing); second pass 26 at 60%
   round of top-a0-rebuild2, rule kept                       100%: 823

So the router, run again over the route that it had itself ended with no violation, marks hundreds of violations
while the rule is on the nets, and 15 once it is off; and ``DRT-1231`` on the queue flop's pin comes with the
unchanged route too, not from the load split's buffer beside it. The rule is taken off only for the round's route
(``ECO_CLEAR_NDR=1``, commit ``e570c7a``): the wires that the tree's route laid with double spacing stay as they are,
and the rerouted nets, none of which carries the rule, are routed with the default rule as before. A2 and B2 were
stopped after these readings, so that the closing round itself could use the cores.
