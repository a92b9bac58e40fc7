Integration notes
=================

The NIC carries two coalescing engines, one per port. Each is one ``rsc_top`` hard macro with its own ports, clocks,
resets and scan chains, and the two share nothing. Place each engine between its port's packet parser, on its north
edge, and its DMA descriptor writer, on its south edge. The behaviour at the ports and registers is specified in
Interface, and the build is described in Plan.

Two revisions are delivered. A0 runs ``clk`` at 1149 ps (870 MHz). B0 runs it at 1111 ps (900 MHz) and was made by
timing ECO on the A0 databases, whose rounds may only resize cells, change their Vt and add buffers. Outline, pins,
power grid and clock tree are the same in both, so one footprint serves either revision.

.. table:: Sign-off of the delivered databases

   =====================  ========  ==========  ==========  =============================================
   Level                  Revision  Setup (SS)  Hold (FF)   Run
   =====================  ========  ==========  ==========  =============================================
   ``rsc_slice``          A0        +6.1 ps     +8.1 ps     SIGNOFF PASS rsc_slice-a0, run clean-signoff3
   ``rsc_slice``          B0        +33.9 ps    +10.0 ps    SIGNOFF PASS rsc_slice-b0, run clean-signoff3
   ``rsc_top``            A0        +33.3 ps    +6.7 ps     SIGNOFF PASS rsc_top-a0, run top-a0-reset4
   ``rsc_top``            B0        +42.3 ps    +6.8 ps     SIGNOFF PASS rsc_top-b0, run top-a0-reset4
   =====================  ========  ==========  ==========  =============================================

Each level is signed off at both revisions, and flat timing of the engine passes at both (see Clocks). Figures of the
top below that name a run before top-a0-reset3 (clean-signoff1, clean-signoff2 or an earlier top-a0 or top-b0 run)
were read on the top with the earlier reset ports, which is not delivered, and stand where the new top's runs did not
measure them again. Run top-a0-reset4 repeats run top-a0-reset3 up to its second closing round, and figures that name
top-a0-reset3 were not measured again on it. The release backlog of design review R37 is open (see Back-pressure).

Outline and pins
----------------

The engine is a 3:1 rectangle of 670.842 x 223.83 um. Its four slices stand in a row across the middle. Ingress and
the policy memories fill a band along the north edge, the merge and the FIFO memories a band along the south edge,
and the reference domain and the scan logic sit at the west end. Plan, section Floorplan, derives these sizes.

Positions are in um from the engine's lower-left corner. They come from the abstract that ``make handoff`` wrote on
the build of run top-a0-reset4, which is the same file for A0 and B0.

.. table:: Pins

   ============================  =========  ======  ========  =====  =========================
   Port                          Direction  Width   Side      Layer  Position (um)
   ============================  =========  ======  ========  =====  =========================
   ``clk``                       in         1       north     M5     x = 335.421, edge centre
   ``rst_n``                     in         1       north     M5     x = 333.405
   ``in_valid``, ``in_data``     in         1, 128  north     M5     x = 320.7 to 375.4
   ``in_ready``                  out        1       north     M5     x = 340.7
   ``out_valid``, ``out_data``   out        1, 128  south     M5     x = 308.7 to 364.6
   ``out_ready``                 in         1       south     M5     x = 339.3
   ``ref_clk``                   in         1       west      M4     y = 171.9
   ``ref_rst_n``                 in         1       west      M4     y = 171.7
   ``scan_en``                   in         1       west      M4     y = 184.6
   ``scan_in``                   in         36      west      M4     y = 41.8 to 175.3
   ``scan_out``                  out        36      west      M4     y = 1.7 to 162.7
   ``VDD``, ``VSS``              supply             top face  M9     straps, see Power
   ============================  =========  ======  ========  =====  =========================

The stream pins are held within 80 um around the centre of their edge, so that the parser's and the DMA writer's
interface registers can sit close to them. Stream and scan pin shapes are 0.024 x 0.084 um and lie inside the
outline. The ``clk`` and ``rst_n`` shapes are 0.024 x 0.2 um and are centred on the north edge, so they reach 0.1 um
beyond it in the GDS and in the abstract. The GDS read-back of ``make handoff`` reports it (``pins of 50/251 reach
0.100 um beyond the outline``). Keep 0.1 um clear north of the engine and reach both pins from the north.

Layers
------

The engine routes signals on M1 to M7, with only M7 over the slices, whose own signals stay on M6 and below. M8 and M9
carry the engine's power grid and no signal wire, which the top's floorplan check confirms on the A0 and B0 final
databases of run top-a0-reset4. The B0 round keeps each shape of the A0 grid (frozen check in the run record "B0
rounds"). The abstract obstructs M1 to M9 over the whole outline, so route none of your signals and run none of
your grid across the engine. On M8 and M9 you connect only the supply, at the bump sites of section Power.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``. Its top grid runs M8 straps 1.6 um wide at a 5.4 um pitch and
north-south M9 straps 1.9 um wide at an 8.0 um pitch, each pitch for one rail. Note that the abstract lists the whole
grid with its vias, M1 to M9, as ``VDD`` and ``VSS`` pin shapes. Connect only the M9 sites below.

The static IR-drop figures assume micro-bumps 40 um apart on M9 for each rail. Both rails use the same columns and
are offset by half a pitch along them, so each column alternates between VDD and VSS every 20 um. A site is a 16 um
pad on the M9 strap of its rail nearest the column, fed at five points 4 um apart. ``flow/rsc_top/bumps.tcl`` writes
these points from the grid into ``signoff/rsc_top.bumps.toml`` (425 for each rail), and the sign-off analysis holds
each of them at the ideal supply.

.. table:: Bump sites

   =======  ===============================  =======================  =====
   Rail     Strap centres, x (um)            Site centres, y (um)     Sites
   =======  ===============================  =======================  =====
   ``VDD``  20.08 + 40 *k*, *k* = 0 to 16    20, 60, 100, 140, 180    85
   ``VSS``  16.08 + 40 *k*, *k* = 0 to 16    40, 80, 120, 160, 200    85
   =======  ===============================  =======================  =====

The specification allows a static drop of 2% per rail, with each memory drawing 2 mW. The drops of the two levels
add, so the budget is shared between them. The drop ahead of the bumps, in the package and the chip, is outside this
budget.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - Worst drop, A0
     - Worst drop, B0
     - Run
   * - ``rsc_top``
     - 1.4%
     - the bump points
     - 1.065% (7.46 mV, VSS), VDD 0.948%
     - 1.087% (7.61 mV, VSS), VDD 0.968%
     - sign-offs of run top-a0-reset4
   * - ``rsc_slice``
     - 0.6%
     - the slice's M6 straps
     - 0.42% (2.93 mV, VDD), VSS 0.30%
     - 0.43%
     - sign-offs on the build of run clean-signoff1

The worst path through both levels therefore drops at most 1.49% at A0 and 1.52% at B0. The analysis takes the kit's
nominal 0.7 V as the supply and each slice at the power of its own workload run (41.0 mW at A0). Against the slow
corner's 0.63 V, the A0 drops of the top and the slice are 1.18% and 0.47%. The engine draws 190.96 mW at A0 and
194.94 mW at B0 on the sustained workload (power groups of the rsc_top-a0 and rsc_top-b0 sign-offs above).

Clocks
------

Flat timing of both levels measures the clock from the engine's ``clk`` pin to each of its 30,173 registers on
``clk``, memories included, at the slow and the fast corner. ``make top-flat-timing`` gave these figures on the
sign-off folders of run top-a0-reset4 (top) and run clean-signoff3 (slice).

.. table:: ``clk`` insertion and skew, flat

   ===================================  ========  ========  ========  ========  ======
   Figure (ps)                          A0 slow   A0 fast   B0 slow   B0 fast   Limit
   ===================================  ========  ========  ========  ========  ======
   latest register (insertion delay)    538.0     382.6     539.0     382.6     595
   earliest register                    450.1     288.8     450.3     288.9
   skew                                 87.9      93.8      88.7      93.7      100
   ===================================  ========  ========  ========  ========  ======

The fast corner keeps 6.2 ps of the limit at A0. Its latest sinks are slice 0's registers, behind the slice pin
that the longest trunk wire reaches, and its earliest a top register. The write and read clocks of FIFO memory 0
(``u_fifo0.u_mem``), which their clock gates drive directly, reach 290.9 and 293.0 ps at the fast corner through
buffers that the closing round put ahead of them (Plan, section Clock tree).

The port budgets are taken against the mean clock arrival of the engine's registers. Balance the clock of the
parser's and the DMA writer's interface registers to the engine's insertion delay, so that they are clocked with
that mean, because any difference comes out of the port budgets. The engine's timing view is written with its tree
propagated from the ``clk`` pin, so add no latency of your own for the engine's registers.

The insertion delay splits between the levels as Plan, section Clock tree, gives it. At A0, from ``clk`` to the four
slice clock pins the top takes 315.9 to 318.7 ps slow (206.2 to 232.3 ps fast) against a budget of 290 ps. From a
slice pin to its latest register the slice takes 213.6 to 218.3 ps slow (150.2 to 151.8 ps fast) against 270 ps. The
top's share is over its budget, but the slices' margin keeps the total 57.0 ps under the limit. B0 reads within
1 ps of these figures, because its rounds left the tree as it was.

``ref_clk`` comes from the chip timer at 100 MHz and is asynchronous to ``clk``. The reference domain divides it by
100 into one timeout tick every 1 us, and policy timeouts are counted in these ticks. The tick enters ``clk`` through
a three-stage synchronizer, and the constraints bound that crossing to one core period with no hold check. If you run
``ref_clk`` at another frequency, every timeout scales with it. Without ``ref_clk``, no flow ever times out.
``ref_clk`` needs no balancing against ``clk``.

Port budgets
------------

Every engine port is registered at the boundary, except ``out_ready``, which drives the select of the two-entry
output skid buffer directly. The outside logic gets the same share of the period in both revisions. An input's figure
is the latest arrival after the clock edge, and an output's is the time the outside logic needs before the next
edge. Minimum delays are 0, so the engine meets hold at its ports by itself. The constraints drive the inputs from a
``BUFx2`` and load ``in_ready`` with 2 fF and the ``out_`` outputs with 6 fF.

.. table:: Functional budgets

   ============================================  =======  ==========  ==========  =========  =========
   Ports                                         Share    Outside A0  Outside B0  Inside A0  Inside B0
   ============================================  =======  ==========  ==========  =========  =========
   ``in_valid``, ``in_data``, ``in_ready``       40.05%   460.2 ps    445.0 ps    654 ps     631 ps
   ``out_ready``, ``out_valid``, ``out_data``    49.95%   573.9 ps    554.9 ps    540 ps     521 ps
   ============================================  =======  ==========  ==========  =========  =========

Inside is the period less the outside share and the 34.5 ps setup uncertainty, and Plan, section Port budgets,
derives the shares. The locked entries are the ``in_*`` and ``out_*`` ports of ``signoff/rsc_top.limits.toml``, and
the parser and DMA writer groups of ``constraints/rsc_top.sdc`` apply them. Take ``out_ready`` from logic that stays
within its 49.95%, since it reaches the skid select without a register.

.. list-table:: Other ports
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 20% of the period, with no setup check from ``scan_in`` because ``scan_en`` is held at 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 40% of 10,000 ps (4,000 ps), chain 3's pins against ``ref_clk``
   * - ``in_`` and ``out_`` streams
     - shift
     - 40.05% and 49.95% of 10,000 ps
   * - ``rst_n``
     - both
     - asynchronous, with one ``clk`` period from the pin to its synchronizer and no hold check
   * - ``ref_rst_n``
     - both
     - asynchronous, with one ``ref_clk`` period from the pin to its synchronizer

In shift, ``constraints/shift_scan_enable.sdc`` frees ``scan_en``, so that its fall before a capture edge and its
rise after it are timed at each scan flop and clock gate. Flat timing on the sign-off folders of run
top-a0-reset4 reaches 30,286 SE pins from it, with +4,108.2 ps of setup and +7.9 ps of hold at A0 and +4,108.2 ps and
+8.0 ps at B0.

Reset
-----

``rst_n`` resets the core domain and ``ref_rst_n`` the reference domain. Both are active low and may be asserted
asynchronously. Each enters through its own two-flop synchronizer. The core's samples ``rst_n`` on the rising edge of
``clk``, at its assertion as at its release, so ``in_ready`` and ``out_valid`` change only on clock edges. The
reference domain's asserts at once and releases on the second edge of ``ref_clk``. Its two flops are the only ones
with an asynchronous reset, and they are on no scan chain. The core reset is then pipelined once in the top and once
more in each slice, so every level leaves reset on the same edge. All other flops reset synchronously.

To bring an engine up:

#. Run ``clk`` and ``ref_clk``.
#. Assert ``rst_n`` and ``ref_rst_n`` for at least 16 cycles of their own clocks.
#. Release both, in either order.
#. Wait for ``in_ready``. It rises after the fifth ``clk`` edge that follows the release of ``rst_n``, so the first
   record can be taken on the sixth. The specification allows 8 cycles. The bench measured 5 after each core reset
   of its ``core_reset`` run (rsc_top-a0 sign-off of run top-a0-reset4).
#. Write the policy of each flow that is to be coalesced. A flow whose policy row is unwritten passes uncoalesced.

The first tick comes 100 ``ref_clk`` cycles after ``ref_rst_n`` is released. Each reset may also be asserted alone
at any time. A core reset drops the records and words in flight and clears every flow, policy row and counter, while
the reference domain runs on. ``in_ready`` and ``out_valid`` fall on the third ``clk`` edge after ``rst_n`` falls,
and a record taken up to that edge is dropped.
A reference reset stops the ticks, so open flows wait for their timeouts, and clearing the prescaler's toggle can
give one extra tick. The core runs on and keeps taking records. Interface, section Resets, gives the rules. The bench
tests them in its ``core_reset`` run (mid-traffic, with the FIFO full, and an access in the first cycle after each
reset) and its ``ref_reset`` run (flows one tick short of their timeout), both passing in each sign-off above.

After scan shift the flops hold shift data, so assert both resets before any functional traffic.

Back-pressure
-------------

With ``out_ready`` held high, the engine takes one record per cycle and gives one word per segment. ``in_ready``
falls when the output backs up, or when a record is bound for a slice that has no input credit left. A release of
held segments gives a burst of up to 9 words from one slice, which the slice's output queue absorbs.

A longer release keeps ``in_ready`` low for a while (design review R37, open). The held words leave on top of the
one word that each record brings, and the output takes at most one word per cycle for all four slices together, so
each held word keeps one record out at the input, less the 4 that the engine stores. With ``out_ready`` high and
records offered on every cycle, ``in_ready`` is low for at most *H* - 4 cycles, where *H* counts the held words that
leave the slices from the release until you first pause, or *H* - 3 where they leave through a flush. A slice
holds at most 128 words, so the largest backlog of one slice costs 124 cycles, or 125 where its words leave through
flushes. These cycles need not be consecutive.

.. table:: Bound on the stall, ``SLOTS`` = 8

   ======================  ==================  ========================
   Words released          Held words (*H*)    Cycles with ``in_ready``
                                               low, at most
   ======================  ==================  ========================
   8                       7                   3
   32                      28                  24
   144                     128                 124
   ======================  ==================  ========================

In the bench's ``exhaust`` run, one slice releases 144 words after sixteen hole fills while in-order records keep
coming, and ``in_ready`` is low for 124 of the next 300 cycles, at the bound (``backlog_stall_cycles`` in
``runs/signoff.csv``, the same at both levels and revisions). No record or word is lost or reordered. Size the
parser's buffer to hold one record for each cycle in which ``in_ready`` is low while it has a record to offer. Each
cycle in which the DMA writer holds ``out_ready`` low and each timeout flush in that time can add one cycle.
Interface, section Release backlog, derives the bound and states its assumptions.

Configuration
-------------

The engine is configured in band. Register writes and reads are typed records on the same ``in_`` stream as the
segments, with the record type in bits 127:126 (0 segment, 1 register write, 2 register read, 3 reserved). Records
take effect in the order in which they are transferred, so a segment uses the policy written last before it. Each
read is answered by one read-response word on the ``out_`` stream, which carries the read's address and an 8-bit tag
of your choice. The ``ID`` register at 0x0200 reads 0x52534301, which makes a simple first access after reset. The
per-flow ``POLICY`` words, the ``FLUSH`` command and the per-slice counters are specified in Interface, sections
Ingress records, Output words, Registers and Order.

Scan
----

The engine has 36 scan chains. The kit's scan flops have only an inverted output, so each stage inverts, and a chain
of even length is non-inverting end to end. The lengths and polarities come from ``make check-scan-slice`` and
``make check-scan-top`` on the routed databases (checks of run top-a0-reset4).

.. table:: Chains

   ========================  ==================  ===========  ===================  ===========================
   Chains                    Level               Clock        Flops per chain      End to end
   ========================  ==================  ===========  ===================  ===========================
   0, 1, 2                   top, core domain    ``clk``      1,660, 1,660, 1,661  0 and 1 non-inverting, 2
                                                                                   inverting
   3                         top, reference      ``ref_clk``  8                    non-inverting
                             domain
   4 + 8 *k* to 11 + 8 *k*   ``u_slice``\ *k*    ``clk``      785                  inverting
   ========================  ==================  ===========  ===================  ===========================

That is 30,109 flops on chains, and a load of the longest chain takes 1,661 shift cycles. Chain 3 holds the reference
domain alone, so no chain crosses a clock domain and none needs a lockup latch.

To shift:

#. Hold ``rst_n`` and ``ref_rst_n`` deasserted.
#. Raise ``scan_en``. It also opens every clock gate, so that shift reaches every flop.
#. Pulse ``clk`` and ``ref_clk`` at 100 MHz. Because each chain lies in one domain, the two clocks may pulse
   together, as the shift simulation drives them from one source, or in either order.
#. Drive ``scan_in`` and sample ``scan_out`` within the 40% budgets above. A load takes 1,661 pulses, and the
   shorter chains take the last bits of it, so pad their data at the front.
#. Lower ``scan_en`` before a capture edge. In a capture cycle, pulse one domain at a time, because the crossing from
   ``ref_clk`` into ``clk`` is timed without a hold check.

Only shift has been simulated (the scan check of run top-a0-reset4), and no capture pattern has been run. Hold
``scan_en`` low in functional mode, because it opens every clock gate and switches each flop to its scan input.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, and ``make handoff-a0`` or ``make handoff-b0`` those of one. It
reads the signed-off databases that ``make signoff`` leaves in the build folder (``BUILD``) and writes the views to
``HANDOFF_OUT/REV/LEVEL/``, by default under ``build/handoff``. It first checks that every input is there, and stops
before it writes anything if one is missing. It ends with ``HANDOFF_OUT/REV/MANIFEST.txt``, which lists each file's
SHA-256, size and path, the git commit (marked ``-dirty`` where the working tree differs from it) and the build
folder. On the build of run top-a0-reset4, at commit ``df067ed``, both revisions together took 11 min 40 s and
each gave 29 views; on that of run top-a0-reset3 they took at most 1.15 GB a process. Views are built, never
committed.

.. list-table:: Views of each level and revision
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - database
     - ``LEVEL.odb``
     - copied from the signed-off A0 database or the B0 round's database
   * - GDS
     - ``LEVEL.gds``
     - copied. The top's stream contains the four slices, and the 36 memories are empty cells
   * - LEF
     - ``LEVEL.lef``
     - the slice's from its flow, the top's from ``write_abstract_lef -bloat_occupied_layers`` on its final database
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. The slice's come from its flow. The top's come from
       ``write_timing_model``, one corner per OpenROAD run, over the top's database and SPEF with the same
       revision's slice Liberty, using the top's constraints without their driving cells, with each input held to
       320 ps of slew
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` without taps, decaps and fillers, tie cells kept
   * - netlist for LVS
     - ``LEVEL_physical.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the one extraction of the final database, copied three times (see What is an estimate)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraint files with the revision's period, as its sign-off configuration sets them, then
       ``write_sdc``, with ``clk`` at 1149 or 1111 ps in func and 10,000 ps in shift
   * - insertion
     - ``rsc_slice_slow.insertion`` and the other corners
     - copied from the slice's flow, the mean clock arrival of the slice's registers behind its pin (A0: 178.5,
       139.6 and 119.7 ps)

Each view is then read back. OpenROAD reads the database, the LEF, the Liberty, both netlists, the SPEF and the SDC,
and KLayout reads the GDS. The SDC is timed again and must give the worst slacks that it was written with. The
abstract must have the database's outline and signal pins, and the stream must draw the abstract's outline with only
the memories empty. ``make handoff-check-bad`` damages each kind of view in a copy of the slice's views and expects
its check to fail. It passed on the A0 views of the same build.

Note these limits of the views:

* The written SDC gives each port budget as a number against the clock pin of one register, the one nearest the mean
  arrival (``-reference_pin``). At chip level, prefix that pin with the engine's instance path.
* The top's database has no ``VDD`` and ``VSS`` ports, so its Liberty has no supply pins, and the abstract takes the
  whole grid as supply pin shapes (a 14.3 MB LEF).
* The abstract's obstruction covers (0, 0) to (669.762, 223.93). It leaves the empty 1.08 um core margin along the
  east edge open.
* The top has no insertion file. Use the flat figures of section Clocks.
* The top's timing model has scalar setup and hold checks and was written with ideal drivers on its inputs.

What is an estimate
-------------------

* The kit's memories have a typical Liberty view only. Each arc through one of the 36 memories carries a 10% derate
  each way at every corner, so timing through them is an estimate.
* The kit ships no layout for the memories. They stream as empty cells, and DRC and LVS take them as black boxes at
  their LEF pins. The kit has no LVS deck either, so LVS traces the metal and vias to the cells' pins and extracts no
  device. The top's DRC deck ran on 313 of the die's 1,564 windows (rsc_top-a0 sign-off, run top-a0-reset4).
* The idle power, 3.2% of the sustained workload (standard cells 2.1714 of 67.3762 mW at A0, checks of run
  top-a0-reset4), counts the standard cells alone. The memories' own idle power is not in it, and the loads of their
  pins come from the typical-only models. Each power figure that includes the memories, and the IR drop with its
  2 mW a memory, is an estimate.
* The kit's extraction rules hold one RC model. The flow and the sign-off extract every corner with it, so the slow,
  typical and fast SPEF are one extraction and the corners differ in their cells alone.
