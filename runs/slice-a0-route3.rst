Slice A0 route 3: the slice routed clean and closed by a scripted round
===========================================================================

The slice was taken from RTL to GDS on a fresh machine (``make slice``, 8 threads; route 2 was lost with its
machine before its detailed route ended). Repair aims at the B0 period: ``SETUP_SLACK_MARGIN`` is 38 ps and
``HOLD_SLACK_MARGIN`` 12 ps. The M5 straps are at a 2.7 um pitch.

Clock tree
----------

The first tree repair, with a hold margin of 15 ps, stalled on one scan input for 1,450 iterations and added a
buffer in each without gaining anything:

::

   1500 |       0 |    1500 |            0 |    +1.3% |  -0.981 |  -0.981 | u_queue.entry[731]$_DFFE_PP_/SI
   report tree: cells 47903, flops 6280, buffers and inverters 8076, hold buffers 1558, taps 3460

It also left one setup miss of -39.7 ps, from ``seg_valid`` to the enable of the root clock gate. The gate sits at
the slice's clock pin, so it captures about 210 ps ahead of the registers, and the port's 60% outside budget left
the enable 176 ps for five levels of logic. ``seg_valid`` now leaves the top 40% of the period: the top drives it
from a register at the slice's edge. With that and a hold margin of 12 ps, the tree was repaired again:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Fast hold (ps)
     - Hold buffers
     - Cells
     - Utilization
     - SLVT
   * - tree, repaired
     - +27.5
     - +12.0
     - 719
     - 47,054
     - 53.2%
     - 12.2%
   * - global route, repaired
     - +28.8
     - +12.0
     - 888
     - 47,292
     - 53.4%
     - 12.6%
   * - final, extracted (flow report)
     - -2.2
     - +6.1
     - 888
     - 47,292
     - 53.4%
     - 12.6%

Global route had no overflow, with M2 at 46% and M3 at 37% of their tracks. The flow's routing-usage picture of
the final database shows the densest tiles above the memory row and in the channels between the memories, none of
them full:

.. image:: slice-a0-congestion.png

Detailed route
--------------

The router reached no violation in seven iterations and 68 minutes, with no DRT-0255 at the register files:

::

   [INFO DRT-0199]   Number of violations = 18853.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3072.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 2352.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 85.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)

Sign-off of the routed slice
----------------------------

A whole ``signoff run signoff/rsc_slice.toml`` on this database (flow variant base) left these misses:

::

   fail setup/func/SS: -0.002164 ns (at least 0), s2_finish[5]$_DFFE_PP_/QN to s3_next_start[19]$_DFFE_PP_/D
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail constant_output: 15 constant outputs not listed under [[allow]] what = "constant_output": ent_data[114], ...
   fail synth/test=workload: fails from seed2, ones: %Error: rsc_steer.sv:285: Assertion failed

The constant outputs are the word bits that every word kind leaves zero and the two flow bits that the top fills
in, now listed under ``[[allow]]``. The gate-level runs failed at the first clock edges, before any reset had
acted: the bench now drops both resets 0.1 ns in and the slice's assertions wait for the first reset.

Closing round
-------------

``make slice-close`` runs the timing round (``eco/timing_round.tcl``) at 1149 ps on the final database: it
buffers the eight ``scan_out`` ports, repairs setup with a 5 ps margin and hold with 8 ps, reroutes the touched
nets and writes flow variant a0, the frozen A0 slice.

::

   eco: 8 output ports matching scan_out* buffered with BUFx2_ASAP7_75t_R
   eco hold_repaired: corner slow, worst setup slack 5.3 ps, worst hold slack 15.8 ps
   eco hold_repaired: corner fast, worst setup slack 129.9 ps, worst hold slack 8.1 ps
   eco: 15 added, 1 resized, 0 moved: 0.03% of 47300 cells touched (limit 4.0%), SLVT 12.6% (limit 20.0%)
