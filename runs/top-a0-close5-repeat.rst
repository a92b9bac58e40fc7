Top A0 closing round 5, repeated: make top-close in one go
==========================================================

``make top-close THREADS=8`` was run again on a copy of the base top of run top-a0-rebuild2 (its ``6_final.odb`` and
``6_final.spef``), with the slice views of run slice-a0-rebuild2, in a build folder of its own, so that the signed-off
databases of run top-a0-close5 stayed as they were. It was run twice.

In the round's own session
--------------------------

At commit ``d502615`` the repair passes ran inside the round's session. The round repeated run top-a0-close5 exactly up
to its route: the same clock step (skew 119.7 to 87.2 ps), 57 cells added, 118 nets rerouted, and the router's report
after 45 iterations equal, marker for marker, to that of run top-a0-close5 (23 markers, 10 of them on
``u_merge.g_slice[0].u_queue.push_data[79]``). Each repair pass then took the wires off the 23 named nets and routed
again, and each ended on the same 23 markers (the report files of pass 0 and pass 1 are identical). The router keeps its
own copy of the design between calls in one session, so it put the destroyed wires back. The run was stopped during
the second pass.

In a new session
----------------

Commit ``4377844`` moves each repair pass into a session of its own (``eco/route_repair.tcl``, looped by make up to
``ECO_ROUTE_REPAIRS``). ``make top-close`` then ran from start to end without a hand step (08:40 to 10:44 UTC, beside
other runs):

::

   eco: detailed route pass 0 left 23 violations
   eco: the routed database with its violations written to .../a0/5_route_failed.odb
   eco: repair pass 1: 23 nets named by 23 markers lose their wires
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route pass 1 left 0 violations
   eco: dont_touch taken off 2224 cells and nets
   eco: round written to .../a0/5_route.odb after repair pass 1

The second round again put ``eco_clock_5`` ahead of ``u_slice2/clk``, read +9.2 ps of setup and +9.1 ps of hold before
its repair, added 2 hold buffers and routed clean.

.. list-table::
   :header-rows: 1

   * - Result against run top-a0-close5
     - Compared
   * - First round's extraction (``close_round1/6_final.spef``)
     - identical apart from the date line
   * - Final extraction (``6_final.spef``)
     - identical apart from the date line
   * - Final netlist (``6_final.v``) and DEF (``6_final.def``)
     - byte for byte identical

So the signed-off A0 top is what ``make top-close`` builds at 8 threads from the base of run top-a0-rebuild2. The base
itself was not built again in this run, and ``make signoff`` has not been run in one go from a clean checkout.
