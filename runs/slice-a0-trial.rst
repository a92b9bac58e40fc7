Slice A0 trial: first synthesis of the full slice
=================================================

This run took the complete slice RTL through synthesis, floorplan, placement, clock tree and global route with the
slice flow as it stood, on 4 threads (``make slice-synth slice-floorplan slice-place slice-cts slice-grt
SLICE_BUILD=build/slice_real THREADS=4``). It decided the planned size of the slice and whether the flow could go on
to detailed routing.

Size
----

Synthesis mapped the slice to 46,058 cells (7,953 um2, of which 8 register files take 2,247 um2) with 6,280 flops
and 17.7% SLVT. The plan's estimate was 22,000 cells. The difference is in the design, not in padding: the output
record queue and serializer (about 10,800 cells), the S3 insert logic (6,100), the 128 timeout countdowns with their
due search (6,000) and the input queue (4,700). Yosys infers no leaf clock gates in this flow, so about 6,000 cells
are enable multiplexers. The planned size is therefore corrected to about 46,000 cells per slice, which the
specification's limits already allow (``cells = 44000``, synthesized netlist at most 1.5 times that).

::

   floorplan: cells 5751.7 um2, scan growth 457.8 um2, memories 2247.2 um2
   floorplan: core 150.120 x 109.890 um for 52% utilization

Timing
------

Placement met 1149 ps with ideal clocks by 2.6 ps. The worst path is the S3 loop, from ``s3_forward`` through the
insert and release decision back into the S2 register (1,083 ps of logic). The clock tree and its repair left the
slow corner 38 ps short, and global routing 43 ps short, with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Slow TNS (ps)
     - Fast hold (ps)
     - Overflow
     - Cells
     - Utilization
   * - placement (ideal clock)
     - +2.6
     - 0
     -
     -
     - 45,772
     - 52.0%
   * - clock tree, repaired
     - -37.8
     - -37.8
     - +10.0
     -
     - 46,889
     - 53.2%
   * - global route
     - -42.9
     - -43.1
     - +10.0
     - 0
     - 47,021
     - 53.2%

The register clock arrives 236 ps late at the slow corner (budget 270 ps) with 23 ps of spread, and the memories'
clocks lead the registers by about 60 ps, which left no hold miss at a memory pin. Hold repair added 489 buffers,
below the plan's allowance of about 1,300.

Decision
--------

The size is corrected in the plan, and the flow goes on to detailed routing with the same floorplan. The 43 ps
left at global route is within the margin that the kit's detailed routing and extraction usually return. The S3
loop sets the B0 margin: at 1111 ps it must gain about 40 ps more, by Vt swaps and sizing in the ECO.

Not checked in this run: detailed routing, DRC, extraction, power and IR drop.

Slot count at both ends
-----------------------

At commit ``f07e1e9`` the slice was synthesized again at ``SLOTS`` = 8 (the slice-synth stage of run clean-signoff2)
and once at ``SLOTS`` = 6, with ``make slice-synth THREADS=4`` in a build folder of its own and only the slice
package changed. The change at 6 was not committed. From each run's ``synth_stat.txt``::

   SLOTS 8:  45211 7.88E+03 cells      6280 DFFHQNx1_ASAP7_75t_L      8 fakeregfile_128x64
   SLOTS 6:  40305   6988.2 cells      5865 DFFHQNx1_ASAP7_75t_L      7 fakeregfile_128x64

The RTL has changed since this trial's 46,058 cells, so the count at 8 now reads 45,211. At 6 the fourth slot memory
is left unread and removed. The plan's slot-count section gives the reason that 8 stays.
