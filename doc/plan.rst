Plan
====

The receive segment coalescing engine restores TCP sequence order on the receive path of a 400G NIC port and
coalesces in-order segments into aggregates. It takes one 128-bit segment record per cycle from the packet parser,
steers it by flow index to one of four identical slices, and merges the slices' in-order words into one 128-bit
stream to the DMA descriptor writer. Each segment leaves as exactly one word, with the aggregate descriptor folded
into those words. The NIC carries two engines, one per port.

The engine is built in ASAP7 at 1149 ps (870 MHz) for the A0 revision. B0 runs at 1111 ps (900 MHz) and is reached
by timing ECO on the frozen A0 databases. Both revisions are delivered. What you see at the ports and registers is
specified in Interface. This page covers how the engine is built.

Levels
------

The slice is a hardened partition, built once and placed four times. The top holds ingress steering,
configuration, the output merge, the reference clock domain and the four slice instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (estimate)
     - Memories
   * - ``rsc_slice``
     - ``u_slice0`` to ``u_slice3``
     - insert and merge pipeline, flow context, slot lists, handle table, flush control
     - 46,000
     - 8
   * - ``rsc_top``
     - one per engine
     - ingress, policy table, steering, register access, output merge and FIFO, reference tick
     - 16,000
     - 4

The requirements estimated 22,000 cells for a slice and 10,000 for the top. The first synthesis of the full slice
gave 46,058 cells (run record "Slice A0 trial"), mainly in the output record queue, the S3 insert logic, the 128
timeout countdowns and the input queue, and the top's RTL maps to about 12,300 cells without the slices, most of
the excess in the six-word merge queues. The planned sizes above are corrected to those figures. Nothing was added
or removed to move them. The top's sign-off later counted 14,979 synthesized cells, and 15,816 once its response
path held nine entries (rsc_top-a0 sign-off, run top-a0-reset3), so its planned size is corrected again, to 16,000.

Slice *k* owns the flows with ``flow[1:0]`` = *k*, 128 of them. The sign-off configurations are ``rsc_slice`` and
``rsc_top``, each with the variants ``a0`` and ``b0``.

Slot count
~~~~~~~~~~

``SLOTS`` in the slice package sets the held segments per flow. It is 8, and 6 to 8 are accepted. It sets the slice
size more than anything else (the S3 comparators and the slot rows) but not the throughput, because every
comparison is made at once.

The slice was synthesized at both ends of the range at commit ``f07e1e9`` (``make slice-synth``, the run at 6 in a
build folder of its own with only the package changed, which was not committed).

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Area
     - Flops
     - Register files
   * - 8
     - 45,211
     - 7,878.6 um2
     - 6,280
     - 8
   * - 6
     - 40,305
     - 6,988.2 um2
     - 5,865
     - 7

``SLOTS`` stays at 8. The four 128x64 slot memories hold eight 32-bit slots in a row, two to each memory, so at 6
the fourth slot memory is left unread and synthesis removes it, while the three others stay full size. The saving
is 4,906 cells and 890 um2 a slice (11%), which does not bring the slice near the specification's estimate of
22,000 cells, and the slice outline and the memory places are laid out for eight memories. At 8, a flow can hold
two more out-of-order segments before an arrival finds every slot in use and flushes the flow with cause resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Use
   * - ``clk``, A0
     - 1149 ps
     - 34.5 ps (3.0%)
     - 8 ps
     - core
   * - ``clk``, B0
     - 1111 ps
     - 34.5 ps (3.1%)
     - 8 ps
     - core
   * - ``ref_clk``
     - 10,000 ps
     - 300 ps
     - 8 ps
     - chip timer, asynchronous to ``clk``
   * - ``clk``, ``ref_clk`` in shift
     - 10,000 ps
     - 300 ps
     - 8 ps
     - scan shift

B0 keeps A0's 34.5 ps, which is slightly more than 3% of its period. Setup and hold are checked at SS, 0.63 V,
100 C, and hold also at FF, with 5% on-chip variation on cells and nets. The kit's memories have typical views
only, so their arcs carry 10% each way at every corner and every figure that passes through them is an estimate.

The reference domain counts ``ref_clk`` cycles and toggles a flop every 100 of them, once per 1 us tick. The toggle enters ``clk`` through
a three-stage synchronizer wrapper and becomes a one-cycle ``tick``, which is registered once in the top and once
at each slice input. The synchronizer and its edge detector are outside the core reset, so a core reset makes no
extra tick. The crossing is constrained to one core period with no hold check, and the reason is written in the
top's constraints.

Each reset enters through its own two-stage synchronizer wrapper. The reference reset's asserts asynchronously and
releases on the second edge. Its two flops are the only ones with an asynchronous reset, and they stay out of the scan
chains. The core reset's samples ``rst_n`` on the rising edge of ``clk``, at its assertion as at its release, because
the parser and the DMA writer sample ``in_ready`` and ``out_valid`` on ``clk`` and keep running through a core reset.
Both ports are flops that fall on the edge after the synchronizer's output falls, and the top's logic enters reset one
edge later, from the pipelined copy below, so a record or word transferred on that edge is taken by logic out of reset
and dropped with the rest. Every other flop has a synchronous reset, because the kit's scan flops have none. The core
reset is pipelined once in the top and registered once more at each slice, so every level leaves reset on the same
edge. A reset clears flops, not memories. Each slice therefore keeps a valid bit per flow in flops and the top keeps a
written bit per policy row. Memory contents after power-up or scan shift are never used. The behaviour of each reset
alone and its minimum width of 16 cycles are given in Interface, section Resets.

Pipeline and latency
--------------------

An in-order segment without contention reaches ``out_data`` 12 cycles after ``in_data`` is captured, one less than
the specification's 13.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - input register, skid buffer behind ``in_ready``
   * - 1
     - top
     - policy memory read, record decode
   * - 2
     - top
     - steer, ``seg_`` register toward the slice
   * - 3
     - slice
     - S0 input register
   * - 4
     - slice
     - S1 context, slot and reference memories read, reference reserved
   * - 5
     - slice
     - S2 read data registered, forwarding select, window compare, slot ends precomputed
   * - 6
     - slice
     - S3 compare, insert and mark the filled hole
   * - 7
     - slice
     - S4 release, write-back, reference return, ``ent_`` register
   * - 8
     - top
     - merge input register
   * - 9
     - top
     - arbitration, FIFO write
   * - 10
     - top
     - FIFO read
   * - 11
     - top
     - output skid buffer, ``out_data`` valid
   * - 12
     -
     - one cycle in reserve

Both sides of every slice port are registered, so a path between the levels is one flop, a wire and one flop. The
streams therefore run on credits. The top holds 8 ``seg_`` credits per slice against the slice's 8-entry input
queue. The slice holds 6 ``ent_`` credits against a 6-word queue per slice in the merge, because the credit loop
takes at least 4 cycles and one lost arbitration must not stall the slice.

Reads that the top answers (``POLICY``, ``ID``, ``FLUSH`` and unlisted addresses) reserve an entry of a 9-entry
response queue when they leave the input skid buffer, and give it back when the merge takes the response. A response
is ready for arbitration 2 edges after its read leaves the skid buffer, a slice word 8 edges after its record, so a
response can meet the words of the 6 records that left before it. With one record per cycle, one word or response
per record and the FIFO never full, the merge takes one item on every edge of a busy period, while at most the
records of that period and of the 6 edges before it bring items. At most 6 items therefore wait after any edge, and
at most 2 reads are between the skid buffer and the queue, so at most 8 entries are reserved when the next read
comes, and a read never waits for an entry. Held words and timeout flushes bring extra words, which Interface,
section Release backlog, accounts for.

The engine takes one record per cycle: 870 M segments/s at A0 and 900 M at B0, above the 595 M packets/s of
minimum frames at 400GbE.

Slice data path
~~~~~~~~~~~~~~~

The slice follows the sorting pipeline of "Cost-Effective Network Reordering Using FPGA", Section 4.2 (Sorting
Pipeline). The arrival is compared with every slot in parallel, the insertion point is where the comparator results
change, the slots behind it move up by one, and an expected-sequence count decides what is released. Unlike the
reference, whose pipeline holds one flow in registers, a slice keeps the list of each of its 128 flows in a 256-bit
memory row.

The same-flow update cannot be pipelined, so S3 is the slice's hard timing path. A second arrival of a flow in the
next cycle reads stale memory, so S3 takes the flow's state from its own previous result through a two-way select,
compares the arrival with all ``SLOTS`` slots at once, inserts it in order and marks the run that it makes
contiguous. S3's result is the flow's complete next state: the list with released slots marked, the expected
sequence, the reference of a held arrival and the effect of a flush. S4 only emits, compacts, writes back and frees.
S2 forwards S3 and S4 results to ops of flows still being written. The memories return old data when one address is
read and written in the same cycle, and the wrapper models do the same.

Slot positions are the sequence number modulo 2^16, and held data lies within 2^15 bytes of the expected sequence,
so a 16-bit subtract-and-sign compare orders the slots. S2 sorts out arrivals behind or beyond the window with a
full 32-bit compare and precomputes every slot's end, so that no adder sits in the loop. The aggregate's start and
counts are kept in S4 and forwarded from S4 to S4.

Buffer handles follow "Cost-Effective Network Reordering Using FPGA", Section 4.3 (Method for Memory
Optimization). Slots carry 7-bit references into a 128-entry table of 40-bit handles, and a free-address allocator
hands out references. In place of the reference's FIFO of free addresses, the slice keeps a 128-bit free map with
a find-first search, which needs 128 flops where a FIFO needs a 128 x 7 store. As in Section 4.4 (Multiple Flows
Implementation), the flows of a slice share its handle table. Every arrival reserves a reference at S1 against a
count of free references less those reserved in flight, and S4 returns it unless the arrival is held, so S3 knows
before it inserts whether one exists. A held segment keeps its PSH or FIN in a bit beside its reference, so that
the release closes the aggregate at that slot.

A gap timeout comes from a per-flow age count in flops, advanced by ``tick``. A due flow's flush is inserted into a
pipeline bubble. If none comes within 64 cycles, the slice withholds one input credit to make one.

Memories
--------

All memories are the kit's macros behind project wrappers. Each wrapper gates its memory's clocks by the port
enables.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macro
     - Size (um)
     - Content
   * - top
     - ``u_policy0``, ``u_policy1``
     - ``fakeram7_256x32``, one read-write port
     - 8.36 x 42.0
     - 512-flow policy table, split by flow bit 8
   * - top
     - ``u_fifo0``, ``u_fifo1``
     - ``fakeregfile_128x64``, one read and one write port
     - 8.36 x 33.6
     - 128-entry output FIFO, bits 63:0 and 127:64
   * - slice
     - ``u_ctx0``, ``u_ctx1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - expected sequence, aggregate start and counts, last-arrival time
   * - slice
     - ``u_slot0`` to ``u_slot3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one 256-bit row per flow, 8 slots of offset 16 and length 16
   * - slice
     - ``u_slotref``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8 references per flow, 7 bits and a PSH/FIN bit each
   * - slice
     - ``u_handle``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - handle 40, length 16 and flags 8 for each of 128 references

That is 8 per slice and 4 at the top, 36 in all. The policy table uses a single-port memory because a
configuration write takes the cycle of its own record. The slice memories need a read and a write every cycle.

Floorplan
---------

Slice
~~~~~

The slice's width is set by its row of memories and by the top's channel rule, and its height by the cell area
at the specification's 52% utilization, counted as standard cells, taps and macros over the core. The flow sizes
the core from the synthesized netlist with its scan flops. The figures below come from the run record "Slice A0
trial".

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - cell area
     - 6,135 um2
     - 5,677 um2 synthesized (45,211 cells), plus 458 um2 for the scan flops
   * - memory area
     - 2,247 um2
     - 8 x 8.36 x 33.6
   * - core area
     - 16,335 um2
     - cells, taps and memories over 0.52, in whole rows
   * - narrowest row
     - 114.9 um
     - 8 x 8.36 + 8 x 6, every memory with its own 6 um channel
   * - core width
     - 150.12 um
     - wide enough for a 10.4 um channel on the west of each memory
   * - core height
     - 108.81 um
     - the area over 150.12 um, rounded up to whole rows of 0.27 um
   * - die
     - 151.2 x 109.89 um
     - core with a two-row margin (0.54 um) on each side

The eight memories stand in one row along the south edge, all in the N orientation, so that each has its own pin
channel on its west side. A 6 um channel holds 291 vertical tracks (166 on M3, 125 on M5) for a memory's 210
signal pins, and the 10.4 um channels hold about 500. The channels also hold the hold buffers of the memory inputs. The
slot memories are in the middle of the row, under the insert logic, with the context pair on the west and the
reference and handle tables on the east.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Placement
   * - ``clk``, ``rst_n``, ``tick``, ``seg_valid``, ``seg_credit``, ``scan_en``
     - north
     - within 4 um of the centre, ``clk`` at the centre
   * - ``seg_data``
     - north
     - spread over the edge
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - over the middle of chain *k*'s stripe
   * - ``ent_valid``, ``ent_credit``, ``ent_data``
     - south
     - an equal share over each memory

Pins are on M5. Signals route on M2 to M6, clocks on M4 to M6. The grid has M1 and M2 rails and M5 and M6 straps
at a 5.4 um pitch. The M6 straps are the slice's supply pins, and M5 drops onto the memories' M4 supply bars.

Top
~~~

The top is a 3:1 rectangle, 670.8 x 223.8 um, with the four slices in a row between a north band and a south band.
The sizes follow from the slice's abstract (151.2 x 109.89 um), as the top's floorplan script computes them. The
figures are those that ``scripts/check_floorplan_top.tcl`` reads back from the placed and final databases of run
top-a0-reset3, the same as on every earlier top, since the floorplan did not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - die
     - 670.8 x 223.8 um
     - the slice row and the two ends set the width, the 3:1 shape the height (whole sites and rows)
   * - slice row
     - 638.5 um
     - 4 x 151.2 + 3 x 11.23 channels, from x = 19.9 um
   * - channels
     - 11.23 um
     - at most 12 um, on the slices' 0.432 um placement grid
   * - west end
     - 19.9 um
     - reference domain, reset synchronizers, scan pins
   * - east end
     - 11.4 um
     - the rest of the 668.7 um core, which has a 1.08 um margin on each side
   * - south band
     - 48.9 um
     - merge and FIFO memories (33.6 um tall), 14.2 um clear of the slices
   * - north band
     - 62.9 um
     - the core height less the south band and the slice
   * - north clearance
     - 19.4 um
     - policy memories (42.0 um tall) 1.47 um below the north core edge, on their 2.16 um pin grid, above the slice row

The policy memories stand in the north band, mirrored in a pair 60 um apart and centred under the ``in_`` pins,
with ingress and configuration between and around them. The FIFO memories stand in the south band the same way,
centred over the ``out_`` pins, with the merge. ``clk`` and ``rst_n`` are at the north centre. The ``in_`` pins
are spread over 80 um around the north centre, the ``out_`` pins over 80 um around the south centre, and
``ref_clk``, ``ref_rst_n`` and the ``scan_`` pins are on the west edge. Signals route on M1 to M7, with only M7
over the slices. M8 and M9 carry the top's grid, and M7 straps reach the slices' M6 pins.

Clock tree
----------

The specification allows 100 ps of skew and 595 ps of insertion delay, measured flat through the hierarchy at
every corner.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Measured, slow
     - Measured, fast
   * - ``clk`` port to the slice clock pins, trunk and branches
     - 290 ps
     - 315.9 to 318.7 ps
     - 206.2 to 232.3 ps
   * - slice clock pin to its latest flop or memory, root clock gate included
     - 270 ps
     - 213.6 to 218.3 ps
     - 150.2 to 151.8 ps
   * - reserve
     - 35 ps
     - 57.0 ps left
     - 212.4 ps left
   * - insertion delay, flat
     - 595 ps
     - 538.0 ps
     - 382.6 ps
   * - skew, flat
     - 100 ps
     - 87.9 ps
     - 93.8 ps

The measured columns are the A0 flat timing of run top-a0-reset4 with the slice of run clean-signoff3
(``scripts/flat_timing.tcl`` on the sign-off folders of both levels). B0 reads the same within 1 ps (539.0 ps and
88.7 ps slow, 382.6 ps and 93.7 ps fast), because its rounds leave the clock tree as it is. The top's share is 26 to
29 ps over its budget. The trunk runs about 250 um from the die centre to the outer slices on long wires, and the
closing round places the four slice pins within 3 ps of each other at the slow corner and centres the band roots on
the slices' windows, instead of making each pin as early as it can be. The slices stay 52 to 56 ps under their own
budget, so the flat insertion keeps 57.0 ps of margin at the slow corner. Skew is the tighter limit, at the fast
corner above all: the slice pins spread over 26 ps there (slice 0's branch is the longest wire, and wires keep
their delay while buffers speed up), and the slices' own sinks over about 80 ps. The clock pins of FIFO memory 0,
which their clock gates drive with no tree below, would come about 25 ps ahead of every top register, so the second
closing round delays such memory pins (below), and the fast corner keeps 6.2 ps of margin.

The top tree starts with a trunk buffer placed by script at the die centre, which falls in the channel between
``u_slice1`` and ``u_slice2``. A branch buffer sits 2 um north of each slice's clock pin, and one branch feeds
each band. Trees are built under the band branches, under every gated clock and under ``ref_clk``. The band
registers must come within 100 ps of the slice registers, so their trees are balanced to the slice's latency: the
mean clock arrival of the slice's registers behind its pin, which the slice's views state at each corner. The
memories are clocked from the register tree with the flops around them, not from a separate macro tree.

Flat timing judges the late arrival at every sink, memories included, and a slice's sinks span 134 to 218 ps behind
its pin (slow), so the slices alone take about 80 ps of the 100 ps. The top's closing round therefore aligns windows
of late arrivals on the extraction rather than means (``eco/clock_window.tcl``): the slice pins are brought together
and each band root is centred on the slices' windows at the slow corner (run top-a0-close3). The slices are reached
over long trunk wires, whose delay the corners share, and the bands over buffers, which speed up at the fast corner,
so a second round lifts the band roots there to within the skew of the slices' latest sinks, as long as the slow
corner stays within it too (run top-a0-close4: 85.1 ps slow, 94.1 ps fast, flat). That step moves whole roots. A
memory clock pin that its clock gate drives directly arrives a leaf buffer's delay ahead of the registers below the
same root, so the second round then puts BUFx4 buffers ahead of each memory clock pin that arrives below the step's
fast-corner floor, one at a time, until it reaches it (``eco/memory_clocks.tcl``). On run top-a0-reset4 that took
three buffers ahead of FIFO memory 0's write clock and two ahead of its read clock (264.3 and 280.8 ps to 290.2 and
292.2 ps fast, on the round's estimate).

The memories' 50 ps input hold (55 ps derated) at FF against the launch of a scan flop costs about 1,300 hold
buffers per slice if it is met by buffers alone (estimate). Clocking the memories slightly
earlier than their drivers, measured flat, is the first remedy, and the cell estimate allows for the rest. runs/ records the count after the
slice's clock tree repair.

Scan
----

The flow swaps every flop for its ``SDFH`` scan twin and stitches chains by location. The kit's scan flops have
only an inverted output, like the plain flops that synthesis maps to, so the chains invert at every stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Order
   * - 0 to 2
     - top, core domain
     - ``clk``
     - split by height, each a loop from the west edge
   * - 3
     - top, reference domain
     - ``ref_clk``
     - the reference-domain flops alone
   * - 4 + 8 *k* to 11 + 8 *k*
     - ``u_slice``\ *k*
     - ``clk``
     - 8 vertical stripes, balanced to within one flop

That is 8 per slice and 4 at the top, 36 in all. Because chain 3 holds the reference domain alone, no chain
crosses a clock domain and no lockup latch is needed. ``scan_en`` is the test enable of every clock gate, so shift
reaches every flop. A chain never ends on the first stage of a synchronizer. Shift runs at 100 MHz on both clocks.
Chain lengths come from the stitching step, and runs/ records them.

``scan_en`` is timed in the shift sign-off mode as an input with the shift budget (40% of the 10 ns period outside
at the top, 60% at a slice): its fall must reach every SE pin before the capture edge, and its rise must come after
that edge's hold. The block constraints hold it at 1 in shift, and ``constraints/shift_scan_enable.sdc`` frees it
for sign-off. Flat timing reports these paths on their own. At A0 (run top-a0-reset3's sign-off folders) it reaches
30,286 SE pins, flops and clock gates together, with +4,108.4 ps of setup and +7.9 ps of hold. The functional mode
holds it at 0.

Power
-----

Synthesis puts the kit's integrated clock gates on every enable group, so that at least 90% of flops are gated.
Leaf gates alone leave the idle figure far above the specification's 15% of the sustained-workload power, because
the tree above them, the gates' own clock pins and the memory clocks keep running (design review, R12). Each slice
therefore has one root clock gate at its clock pin. It is enabled while the slice holds an operation, an open flow,
an output word, a credit or a pending tick, or is in reset. Each memory wrapper gates each port's clock by its
enable. The root gates are in the A0 clock tree, which B0 keeps. Idle power is measured on the idle window of the
testbench against its sustained workload.

The static IR-drop limit of 2% per rail is shared between the levels, because their drops add. Every memory is
counted at 2 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured from
     - Memory load
   * - slice
     - 0.6%
     - 3.8 mV
     - the slice's M6 strap pins
     - 8 x 2 mW
   * - top
     - 1.4%
     - 8.8 mV
     - the bump sites to the slice pins
     - 36 x 2 mW, 114 mA before cell power

The top's grid runs M5 and M6 straps matched to the slices, M7 straps 0.544 um wide at a 5.4 um pitch, M8 straps
1.6 um wide at 5.4 um and M9 straps 1.9 um wide at 8.0 um, each pitch for one rail. Micro-bump sites for each rail
are 40 um apart on M9, both rails in the same columns and offset by half a pitch along the north-south M9 straps. At a
10.0 um M9 pitch, the VSS drop into slice 0 read 1.48% (run top-a0-route2). At 8.0 um it read 1.427% with the rails
offset by half a pitch both ways, and 1.065% (VDD 0.948%) with the rails sharing the columns (sign-off ``--only ir``
runs on top-a0-route3).

Timing and Vt
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - period
     - 1149 ps
     - 1111 ps
   * - built by
     - the full flow
     - timing ECO rounds on the routed A0 databases
   * - SLVT cells per level
     - at most 20% (plan)
     - at most 32% (specification)
   * - instances touched per level
     -
     - at most 4% per round
   * - frozen
     -
     - logic, floorplan, pins, macros, power grid, clock tree

LVT is free. The slice may use SLVT and the top uses LVT and RVT only. A0 keeps SLVT at 20% or less so that B0 has
room under the 32% cap, since a Vt swap is the main ECO move. Every path within 38 ps of zero slack at A0 (1149 -
1111) needs repair for B0. The slice's synthesis therefore maps for 1111 ps, and the placed slow-corner timing of
its first netlist, with scan flops, clock gates, variation and uncertainty in, must come within about 5% of the
period (a worst slack no worse than -57 ps at A0) before the flow goes on.

The routed slice is closed at A0 by one scripted round of the same kind, on its final database, which also buffers
the scan outputs that the chain stitch tied straight to flops. Its result is the frozen A0 slice.

The B0 rounds resize, re-Vt and buffer cells, moving them only to nearby legal sites. Each round is proved
equivalent to the frozen netlist and signed off at 1111 ps with every target held. The frozen RTL and scripts stay
as they are, so that make rebuilds the A0 database, and an ECO's RTL or test change is a patch in eco/. Note that
the root clock gates add insertion delay that the frozen tree carries into B0.

Port budgets
------------

Every top port is registered at the boundary, except ``out_ready``, which drives the select of the two-entry output
skid buffer directly. The outside logic takes the same share of the period in both revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
     - Outside, A0
     - Outside, B0
     - Inside, A0
     - Inside, B0
   * - ``in_valid``, ``in_data`` in, ``in_ready`` out
     - 40.05%
     - 460 ps
     - 445 ps
     - 654 ps
     - 631 ps
   * - ``out_ready`` in, ``out_valid``, ``out_data`` out
     - 49.95%
     - 574 ps
     - 555 ps
     - 540 ps
     - 521 ps

Inside is the period less the outside share and the setup uncertainty, rounded down. It holds the register's clock-to-output or
setup and, for ``out_ready``, the skid select. Minimum delays are 0, so hold is met inside. The slice's ports each
meet a top register across one wire, so the slice constraints give the top 60% of the period for its register and
the wire and the slice 40% (460 ps at A0). ``seg_valid`` is the exception: it also opens the slice's root clock
gate, which captures about 210 ps ahead of the registers, so the top keeps 40% for it and drives it from a register
at the slice's edge.

Verification
------------

The specification (Interface) and a SystemVerilog reference model come before the RTL. Two Murphi models run
outside CI with ``make model``: the flow's ordering rules at two flows and three slots, and the slice pipeline with
its forwarding, cycle by cycle. Their findings go into the specification, and each counterexample becomes a bench
case.

One self-checking top-level testbench, written from the specification independently of the RTL, tests the slices
where they stand. Every run is made at ``+period_ns=1.149`` and ``+period_ns=1.111``, on the RTL
and on the netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Figure
   * - ``+test=workload``
     - 192 flows at one record per cycle, long aggregates, then PSH on every segment, activity for power
     - ``segments_per_cycle`` at least 1.0
   * - ``+test=latency``
     - in-order segments of each slice without contention
     - ``inorder_latency_cycles`` at most 13
   * - ``+test=reorder``
     - hole fills at distances 1 to 3, PSH and FIN on held segments, sequence wrap, random reordering
     -
   * - ``+test=order``
     - retransmits, overlaps, arrivals at and beyond the window edge
     -
   * - ``+test=flush``
     - every close cause, timeouts against their deadlines
     -
   * - ``+test=backpressure``
     - random, toggling and burst ``out_ready``, full FIFO
     -
   * - ``+test=exhaust``
     - slots and references exhausted, back-to-back arrivals
     -
   * - ``+test=config``
     - registers, unmapped addresses, reserved records, reads inside traffic, ``POLICY`` reads among segments at
       one record per cycle with ``in_ready`` never low
     -
   * - ``+test=core_reset``
     - core reset in mid-traffic and with the FIFO full, an access in the first cycle after it, and ``rst_n`` alone
       at five points of the cycle with both ports changing only on edges
     -
   * - ``+test=ref_reset``
     - reference reset with flows one tick short of their timeout
     -
   * - ``+test=idle``
     - idle window with no arrivals and no open flows
     - idle window for idle power
   * - ``+test=random``
     - random mix of every record kind and short timeouts
     -

The project's own checks cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - scan shift simulation through every chain
     - 36 chains shift
   * - four-state reset simulation (Icarus)
     - no control output unknown after reset
   * - flat timing across the hierarchy (``make top-flat-timing``)
     - setup and hold in each mode, skew 100 ps, insertion 595 ps
   * - floorplan and scan check (``make slice-check``)
     - utilization 52%, keep-outs, pin sides, macro orientation, chains, routing layers
   * - Vt mix
     - SLVT at most 20% (A0) and 32% (B0) per level
   * - clock-gating share
     - at least 90% of flops gated
   * - idle power
     - at most 15% of the sustained-workload figure

CI runs the sign-off groups ``lock``, ``design`` and ``bench`` and the flow through global placement, with the
early sign-off on every level. ``make signoff`` builds every level from a clean checkout to GDS, ECOs included, and
runs the command and the checks above. runs/ keeps the table of runs and a record of each one that decided
something. Until a level passes, each miss stands in the pending list with its figure.
