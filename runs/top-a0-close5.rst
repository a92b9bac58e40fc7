Top A0 closing round 5: the rounds routed with the tree's rule taken off
=======================================================================

The closing rounds of ``make top-close THREADS=8`` on the base top of run top-a0-rebuild2 (its ``6_final.odb`` and
extraction, on the final views of the slice of run slice-a0-rebuild2), on the same machine, with the round's
detailed route changed twice:

- commit ``e570c7a``: ``ECO_CLEAR_NDR=1`` takes the clock tree's non-default rule off the 206 nets that keep their
  wires, before the route (record "Top A0 rebuild 2", last section);
- commit ``dca3b28``: ``ECO_ROUTE_REPAIRS=2`` takes the wires off the signal nets that the router's markers name
  after a route that ends with violations, and routes again, up to two times.

The result, flow variant a0, is the frozen A0 top that the sign-off and B0 read.

How it was run
--------------

The first round ran at commit ``e570c7a`` as ``make top-close THREADS=8``. Its clock step, repair and legalization
repeated run top-a0-rebuild2 (skew 119.7 to 87.2 ps at the slow corner, +9.1 ps setup and -1.2 ps hold before the
repair, 6 slow loads of ``u_merge.g_slice[0].u_queue.push_data[79]`` split onto ``eco_split_0``, 57 cells added,
0.29% of 19,323, 118 nets rerouted). Its route lost one start to ``DRT-1231`` on the queue flop's pin, as before,
then read 69, 29, 29, 28 and 28 violations and stayed at 23 from the sixth iteration to the last (45 in all, about
37 minutes), and the round stopped and wrote ``5_route_failed.odb``:

::

   23 markers: 16 shorts (7 M4, 6 M2, 3 M3), 6 end-of-line keep-outs, 1 end-of-line spacing
   10 of them name u_merge.g_slice[0].u_queue.push_data[79], the net of the load split, 8 of those against
   net6295 on one M4 track at y 37.97 um from x 299 to 331 um; the rest lie in the south band (y 37 to 48 um,
   x 290 to 465 um) and three in the north band's clock-gate cluster (y 170 to 207 um)

The repair pass of commit ``dca3b28`` was first run on that database in a scratch OpenROAD session (8 threads): it
read the 23 nets that the markers name, took their wires off and called ``eco::route`` as committed. The router read
41 violations after its first pass and 0 after its second (about 27 minutes). That session's database was then
finished in the flow's setting by a scratch script that runs the tail of ``eco/timing_round.tcl`` as committed
(``eco::check_routed``, the round's ``dont_touch`` taken off its 1,112 clock cells and nets, fill,
``global_connect``, ``check_placement``, ``5_route.odb`` and ``5_route.sdc``), and by ``make top-close-finish``, the
copy to ``build/rsc_top/close_round1`` and ``make top-close-round2 THREADS=8``, as ``make top-close`` runs them.
So the first round's result was not made by ``make top-close`` in one go: that target now runs the same steps in one
session, which was not run end to end. The round's list of changes (``eco_changes.txt``) was not written for the
first round, since its session stopped at the route; its log gives the counts above.

Second round
------------

The second round (``make top-close-round2 THREADS=8`` at commit ``dca3b28``) started from the first one's
extraction. Its clock step put ``eco_clock_5`` (BUFx3) ahead of ``u_slice2/clk`` (skew 88.0 to 83.5 ps at the slow
corner, from the top's views); the fast corner's floor (274.0 ps) moved nothing, at 97.3 ps of skew there. The round
read the first round's extraction at +9.2 ps of setup (slow) and +9.1 ps of hold (fast), with no slew or capacitance
miss, and its hold repair added 2 buffers (0.01% of 19,377 cells, setup +5.4 ps on its estimates). It rerouted 4
nets, and the router read 1, 1 and 1 violations and then none, with no repair pass. No net carried the tree's rule
any more, since the first round's database had it taken off.

Sign-off
--------

``signoff run signoff/rsc_top.toml --out build/signoff/rsc_top-a0 -j 8 --record`` at commit ``dca3b28`` (the
pending row ``rsc_top-a0:electrical`` removed first: a run started with it failed electrical on "nothing fails under
the pending row", and was stopped). The whole log is ``runs/signoff/rsc_top-a0-close5.txt``:

::

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        42 of 42 items passed, 142 s
   PASS  power        4 of 4 items passed, 1068 s
           note: the power of fakeregfile_128x64, fakeram7_256x32, rsc_slice is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 1311 s
   PASS  ir           2 of 2 items passed, 1888 s
   PASS  routing      5 of 5 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 4952 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rsc_top-a0 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna,
   rebuilt, faults, record

Every check of the top passes: setup +9.2 ps (func, SS, ``_24450_/ENA`` from ``u_ingress.read_pointer``), hold
+10.0 ps (FF), no slew, capacitance or fanout miss against slice views that hold each input to 320 ps, DRC and LVS
clean, 288,132 um of wire. ``levels`` fails because the slice built on this machine (run slice-a0-rebuild2) had no
full sign-off run of its own under ``build/signoff``: that folder held only a ``--only parasitics`` run, made for
flat timing. For the same reason the slices counted in power and IR drop with what their Liberty states rather than
with their own run's 41 mW each: the top read 26.93 mW in all, against 190.79 mW with the slices' runs (run
top-a0-close4), and its drop (0.60% on VDD, 0.72% on VSS in the check's log) is an underestimate. After this run,
``signoff run signoff/rsc_slice.toml --out build/signoff/rsc_slice-a0 -j 6 --record`` on the slice of run
slice-a0-rebuild2 gave SIGNOFF PASS rsc_slice-a0, 27 passed (``runs/signoff/rsc_slice-a0-rebuild2.txt``; every figure it
wrote to ``runs/signoff.csv`` equals that of the earlier slice), and ``signoff run signoff/rsc_top.toml --only levels``
on the top then passed ``levels`` (its only failing item was the pending row written for it, now replaced). The top's
full run has not been made again, so the top is not signed off.

Sign-off, second run
--------------------

Once the slice of run slice-a0-rebuild2 had its own sign-off, the top's full run was made again on the same
databases, beside the B0 top's run: ``signoff run signoff/rsc_top.toml --out build/signoff/rsc_top-a0 -j 7 --record``
at commit ``d502615``. Its first start was killed by the kernel for memory about an hour in, when a third job (the
repeat of this run's closing rounds, record "Top A0 closing round 5, repeated") had joined the two sign-off runs on
the 47 GB machine; the run was started again from the beginning. The whole log of the second start is
``runs/signoff/rsc_top-a0-close5-second.txt``:

::

   PASS  electrical   13 of 13 items passed, 258 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  power        4 of 4 items passed, 772 s
           note: each rsc_slice counts with the 41 mW of its own run
   PASS  lvs          7 of 7 items passed, 981 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 2412 s
   PASS  drc          3 of 3 items passed, 3924 s
           note: the deck ran on 313 of the die's 1564 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rsc_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure at 1149 ps
     - First run
     - Second run
   * - Setup (func, SS)
     - +9.2 ps
     - +9.2 ps, ``u_ingress.read_pointer`` to ``_24450_/ENA``
   * - Hold (FF)
     - +10.0 ps
     - +10.0 ps
   * - Worst slew
     - no miss
     - 290.5 ps at ``u_merge.g_slice[3].u_queue.entry[5][124]/D`` (SS), against 320 ps
   * - Power (TT, workload)
     - 26.93 mW, slices from Liberty
     - 190.94 mW, slices from their own run
   * - IR drop
     - 0.60% (VDD), 0.72% (VSS), without the slices' power
     - 0.948% (VDD, at ``u_slice3``), 1.065% (VSS, at ``u_slice0``), against 1.4%
   * - levels
     - fail, no slice sign-off
     - pass

The mutant check left the same five survivors at the top as the B0 run (20, 28, 29, 90 and 95).

Flat timing
-----------

``make top-flat-timing THREADS=2`` on the sign-off folders of this top and of the slice of run slice-a0-rebuild2
(the shift mode run by hand with the target's own command line, since the target stops after a failing functional
mode):

::

   flat: func worst setup slack -14.9 ps, worst hold slack 8.1 ps
   flat: func 6 pins over their slew limit
   flat: func slow 29880 registers, insertion 532.3 ps, skew 84.5 ps
   flat: func fast 29880 registers, insertion 367.8 ps, skew 96.0 ps
   flat: shift worst setup slack 3643.5 ps, worst hold slack 8.1 ps
   flat: shift 6 pins over their slew limit

The setup miss is the ``out_ready`` input into ``u_fifo0.u_read_gate.u_icg/ENA``: the flat check takes the port's
input delay against a slice register's clock pin (505.0 ps), the mean arrival of all 29,880 registers, where the
top's sign-off reads +13.0 ps on the same path against the top's own registers. The slew misses are
``u_merge.g_slice[3].u_queue.entry[0..5][124]/D``, 320.3 to 323.4 ps against 320 ps, behind a slice 3 output.
The slices' clock pins arrive 311.3 to 316.1 ps at the slow corner, against the plan's 290 ps for the top; the
latest slice register lies 212.8 to 218.3 ps behind its pin, within the slice's 270 ps.

After the second sign-off run, which writes the sign-off folder anew, both modes were run again with the target's
command line on one thread each, at commit ``f918abe``: every figure above came out the same.

Own checks
----------

``make check-gating-top``: 4,553 of 4,700 flops gated, 96.9%. ``make check-vt-top``: SLVT 0.0% of 19,378 cells.
``make check-scan-top``: all 29,816 scan flops on 36 chains, each shifted with 0 wrong bits, the top's chains of
1,562 to 1,563 flops and 8, the slices' of 785. ``make check-idle-power THREADS=4`` on this top and the slice of run
slice-a0-rebuild2, both with their extraction, at commit ``d502615`` (about 90 minutes beside two sign-off runs):

::

   workload: 763479 pins annotated from workload.saif, 0 not (100.0%)
   workload: standard cells 67.3653 mW (total 116.9818 mW, macros 49.6165 mW)
   idle: 763479 pins annotated from idle.saif, 0 not (100.0%)
   idle: standard cells 2.1627 mW (total 6.8031 mW, macros 4.6404 mW)
   idle_power: PASS idle 2.1627 mW is 3.2% of workload 67.3653 mW (limit 15.0%)
