Top A0 rebuild 1: the top built again on the limited slice views
=================================================================

The frozen A0 top of run top-a0-close4 went with its machine, so the top was built again from RTL with ``make
top-all THREADS=8`` at commit ``9132ec2``, on the views of run slice-a0-rebuild1, which hold each slice input to
320 ps of slew. Route 3 and the closing rounds of top-a0-close1 to close4 had been built on early views, at 7, 12
and 8 threads and at several commits, so this build is a new top, not a copy of the signed-off one.

Build
-----

Synthesis to the end of the detailed route took 44 minutes (14:13 to 14:57), the finish 6 more. The global route's
repair found 483 slew violations, against the views' new input limits among them, and inserted 760 buffers in 461
nets. The router reached no violation in five iterations (7,491, 823, 489, 9, 0).

The closing round's first report, on this route's extraction at 1149 ps, read +9.1 ps of setup at the slow corner,
-1.2 ps of hold at the fast corner (4 endpoints) and 6 pins over the slew limit, and its clock step (136 to 216 ps
behind a slice's pin, as for route 4's slice) predicted the skew down from 119.7 ps to 87.2 ps:

::

   eco_clock before: skew 119.7 ps, insertion 549.0 ps (slow, late, slices from the given window)
   eco_clock after: skew 87.2 ps, insertion 525.5 ps (slow, late, slices from the given window)

Closing round: stopped twice
----------------------------

The first ``make top-close`` stopped in the load split on six queue flops behind ``u_slice0``
(``u_merge.g_slice[0].u_queue.entry[*][79]``, up to 412.9 ps): ``findITerm`` did not take the timer's escaped
name of a flattened instance and returned NULL. Commit ``5348853`` takes the instance pin from the timer's pin
object. The second run (commit ``5348853``) moved those loads onto one buffer and left one pin over the limit on its
estimates:

::

   eco: 6 slow loads of u_merge.g_slice[0].u_queue.push_data[79] moved onto eco_split_0
   eco_split_08536/A                     320.00  333.58  -13.58 (VIOLATED)
   eco hold_repaired: corner slow, worst setup slack 9.1 ps, worst hold slack 30.9 ps
   eco hold_repaired: corner fast, worst setup slack 263.9 ps, worst hold slack 10.0 ps
   eco: 57 added, 0 resized, 0 moved: 0.29% of 19323 cells touched (limit 8.0%), SLVT 0.0% (limit 20.0%)
   eco: 118 nets rerouted

Its detailed route did not converge: 1,298 violations at the start of its last pass, then 1,254 for the last of
64 iterations, and the round stopped (``eco: detailed route left 1254 violations``). Of those, 1,211 are metal
spacing on M1 and M2, most of them within x 300 to 360 um and y 180 to 200 um; among the sources that the report
lists first are the clock nets ``clknet_0__14228_`` (against VSS) and ``clknet_0__14230_`` (against signal nets).
That region and those nets have not been read further: whether the clock step's new buffers or the split buffer
were placed where the router cannot reach their pins is open. The A0 top of this build is therefore not closed.
The round writes no database when its route fails, so only the log and ``eco_drc.rpt`` are left of it.

The picture ``top-a0-rebuild1-routed.png`` shows the routed top of this build before the closing round
(``6_final.odb`` of the base variant), drawn by ``flow/rsc_top/image.tcl`` with ``IMAGE_VIEW=all``.
