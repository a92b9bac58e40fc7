Integration notes
=================

The NIC carries two coalescing engines, one per port. Each is one ``rsc_top`` macro with its own ports, clocks,
resets and scan chains, and the two share nothing. Place each engine between its port's packet parser, on its north
edge, and its DMA descriptor writer, on its south edge. The behaviour at the ports and registers is given in
Interface, and the build in Plan.

Hand-off views
--------------

Both revisions are delivered: A0 closed at 1149 ps, and B0 at 1111 ps, made by timing ECO on the A0 database. The
Makefile builds every view from a clean checkout (``make help`` lists the targets). Views are built, never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the top with its four slices merged
   * - LEF
     - abstract with pins and obstructions
   * - Liberty
     - one file per corner: slow (SS, 0.63 V, 100 C), typical and fast (FF)
   * - netlist
     - final Verilog, with scan chains stitched
   * - SPEF
     - one file per corner, slow and fast
   * - SDC
     - one file per mode, ``func`` and ``shift``

The kit ships no layout for its memories, so all 36 (``fakeram7_256x32`` and ``fakeregfile_128x64``) stream as
empty cells in the GDS. Their Liberty views are typical only, so every arc through a memory is an estimate that
carries 10% each way.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - You provide
   * - ``clk``
     - 1149 ps for A0 or 1111 ps for B0, 10,000 ps in scan shift
   * - ``ref_clk``
     - 100 MHz from the chip timer, asynchronous to ``clk``, also in scan shift
   * - ``rst_n``
     - active low, asserted asynchronously, at least 16 ``clk`` cycles
   * - ``ref_rst_n``
     - active low, asserted asynchronously, at least 16 ``ref_clk`` cycles
   * - ``scan_en``
     - low in functional mode, high to shift

Inside the engine, ``clk`` has at most 595 ps of insertion delay and 100 ps of skew at every corner, measured flat.
Balance the parser's and the DMA writer's clocks to that insertion delay, because the port budgets assume the outside
registers are clocked at the engine's mean arrival.

Each reset may be asserted alone at any time. While ``rst_n`` is asserted, ``in_ready`` and ``out_valid`` are low.
They fall as soon as ``rst_n`` falls, through an asynchronous path from the ``rst_n`` pin. After the release,
``in_ready`` rises within 8 cycles. A core reset drops the records and words in flight and clears every flow, policy
and counter. A reference reset stops the ticks and can give one extra tick.

Reference clock and tick
~~~~~~~~~~~~~~~~~~~~~~~~

``ref_clk`` feeds a prescaler that divides it by 100 and gives one timeout tick every 1 us at 100 MHz. Policy
timeouts are counted in these ticks. The tick crosses into ``clk`` through a three-stage synchronizer, and the
top's constraints bound the crossing to one core period without a hold check. If you run ``ref_clk`` at another
frequency, the tick period scales with it and so does every timeout. Without ``ref_clk``, no flow ever times out.

Port timing
-----------

Every engine port is registered at the boundary, except ``out_ready``, which drives the select of the output skid
buffer directly. The outside logic gets the same share of the period in both revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Outside share
     - A0
     - B0
   * - ``in_valid``, ``in_data`` (in), ``in_ready`` (out)
     - north
     - 40.05%
     - 460 ps
     - 445 ps
   * - ``out_ready`` (in), ``out_valid``, ``out_data`` (out)
     - south
     - 49.95%
     - 574 ps
     - 555 ps

An input's figure is the latest arrival after the clock edge, and an output's is the time the outside logic needs
before the next edge. Minimum delays are 0, so the engine meets hold at its ports. The constraints drive the inputs
from a ``BUFx2`` and load ``in_ready`` with 2 fF and the ``out_`` outputs with 6 fF.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Side
     - Placement
   * - ``clk``, ``rst_n``
     - north
     - centre, on M5
   * - ``in_valid``, ``in_ready``, ``in_data``
     - north
     - 80 um around the centre
   * - ``out_valid``, ``out_ready``, ``out_data``
     - south
     - 80 um around the centre
   * - ``ref_clk``, ``ref_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     -

The engine is 670.8 x 223.8 um and routes its signals on M1 to M7. M8 and M9 over it carry its power grid, so
route no chip signal across it.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``. Its grid runs M8 straps (1.6 um at a 5.4 um pitch for each
rail) and M9 straps (1.9 um at an 8.0 um pitch for each rail). Connect micro-bumps at sites 40 um apart on M9 for
each rail, both rails in the same columns (x = 20 um + 40 um k) and offset by half a pitch along them: VDD rows at
y = 20 um + 40 um j, VSS rows at y = 40 um + 40 um j. ``signoff/rsc_top.bumps.toml`` lists the feed points.

The specification allows 2% static IR drop per rail, counted from the bump sites and assuming 2 mW per memory. It is
shared between the levels: 1.4% in the top from the bumps to the slice pins, and 0.6% in each slice from its M6
pins. The drop outside the engine, up to its bumps, is not part of this budget. At 0.63 V the memories alone draw
about 114 mA (36 x 2 mW).

Scan
----

The engine has 36 chains, shifted at 100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate. The
kit's scan flops have only an inverted output, so each chain inverts at every stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 2
     - top, core domain
     - ``clk``
   * - 3
     - top, reference domain
     - ``ref_clk``
   * - 4 + 8 *k* to 11 + 8 *k*
     - ``u_slice``\ *k*, *k* = 0 to 3
     - ``clk``

Chain lengths come from the flow's stitching step, and the runs/ record of each level gives them. The two reset
synchronizers are outside the chains.

What you must not do
--------------------

* Assert a reset for fewer than 16 cycles of its own clock.
* Drive ``scan_en`` high in functional mode. It opens every clock gate and switches every flop to its scan input.
* Start functional traffic after scan shift without asserting both resets. Flops then hold shift data, and memory
  contents are never trusted.
* Run ``clk`` faster than the revision's period: 1149 ps for A0, 1111 ps for B0.
* Take ``out_ready`` from logic that uses more than the outside share, because it reaches the skid select inside
  without a register.
* Expect a word that was in flight when ``rst_n`` was asserted. It is dropped.
* Assume the ticks continue while ``ref_rst_n`` is asserted or ``ref_clk`` is stopped. Open flows then wait for
  their timeouts.

State of sign-off
-----------------

The engine is signed off when one ``make signoff`` run gives SIGNOFF PASS at every level for both revisions and the
project's own checks pass. Each cell below is filled in from the record of that run in runs/. A cell marked open
has no such figure recorded, and what is not met stands in the pending list with its figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict
     - Setup WNS
     - Hold WNS
     - IR drop
     - DRC
   * - ``rsc_slice``
     - A0
     - open
     - open
     - open
     - open
     - open
   * - ``rsc_top``
     - A0
     - open
     - open
     - open
     - open
     - open
   * - ``rsc_slice``
     - B0
     - open
     - open
     - open
     - open
     - open
   * - ``rsc_top``
     - B0
     - open
     - open
     - open
     - open
     - open

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - flat timing, skew and insertion
     - open
     - open
   * - scan shift through every chain
     - open
     - open
   * - four-state reset simulation
     - open
     - open
   * - idle power against the sustained workload
     - open
     - open
   * - Vt mix and clock-gating share
     - open
     - open
