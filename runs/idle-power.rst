Idle power of A0 and B0
=======================

The requirements (Targets, Idle power) hold standard-cell power with no arrivals and no open flows to at most 15% of
the sustained-workload figure, with at least 90% of flops behind clock gates. ``make check-idle-power`` measures it
on the final databases of each revision. This record gives the measurement on the build of run clean-signoff1, split
by level, at commit ``4aff07d`` for A0 and ``ee2061e`` for B0 (the same bench, RTL and scripts), with the level
report of ``scripts/idle_power.tcl`` in the working tree.

Method
------

The check writes a netlist from the top's and the slice's final databases, builds the testbench on it with
Verilator and runs two tests at the revision's period. Each test runs twice: once to find its window from the
``FIGURE`` lines, then again traced over that window into a SAIF file. OpenSTA reads the netlists with the kit's
typical Liberty (TT, 0.7 V, 25 C), the top's SDC, the top's extraction and the slice's extraction on each of the four
instances, annotates the activity and runs ``report_power``. Standard-cell power is the report's total less its
macro and pad groups. The verdict is the engine's idle figure against 15% of its workload figure.

The check now also sums each leaf instance's power by level: the top's own cells (every leaf outside ``u_slice0``
to ``u_slice3``), each slice instance and the four slices together, with the memories apart. These lines are a
report only and take no part in the verdict. The check stops with a FAIL when the levels do not add up to the
report's sequential, combinational and clock groups within 0.01% (0.001 mW at least), or its memories to the
macro group.

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it does
     - Window, A0
     - Window, B0
   * - ``workload``
     - Writes a policy for 192 flows, then sends 9,000 segments of long aggregates (one in ten held back by one to
       three records so that the next one is held, PSH on one in 300) and 5,000 segments with PSH on every one.
       The engine takes one segment per cycle in both phases (``1.0000 segments per cycle``).
     - 497.5 to 16,583.5 ns (14,000 cycles)
     - 487.7 to 16,041.7 ns (14,000 cycles)
   * - ``idle``
     - Sends 300 segments over 32 flows, flushes every open flow, drains the output, reads each slice's registers
       and waits 100 cycles. The window is the next 6,000 cycles, with no record sent. The bench fails on any
       ``out_valid`` or a low ``in_ready`` in it. The reference clock runs, so the ticks reach the slices (7 ticks
       by the window's end).
     - 856.0 to 7,750.0 ns (6,000 cycles)
     - 834.4 to 7,500.4 ns (6,000 cycles)

Every pin was annotated from the SAIF files: 763,483 of 763,483 at A0 and 763,621 of 763,621 at B0, in both runs.

Results
-------

The engine's figures are those of the earlier runs on the same build (A0 2.1630 of 67.3656 mW, B0 2.2489 of
69.7392 mW)::

   idle_power: PASS idle 2.1630 mW is 3.2% of workload 67.3656 mW (limit 15.0%)
   idle_power: PASS idle 2.2489 mW is 3.2% of workload 69.7392 mW (limit 15.0%)

Standard-cell power of each level, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - A0 workload
     - A0 idle
     - A0 share
     - B0 workload
     - B0 idle
     - B0 share
   * - ``rsc_top`` own cells
     - 6.6479
     - 0.9266
     - 13.9%
     - 6.8772
     - 0.9576
     - 13.9%
   * - ``u_slice0``
     - 15.1511
     - 0.3103
     - 2.0%
     - 15.6856
     - 0.3241
     - 2.1%
   * - ``u_slice1``
     - 15.2590
     - 0.3091
     - 2.0%
     - 15.7984
     - 0.3227
     - 2.0%
   * - ``u_slice2``
     - 15.1151
     - 0.3103
     - 2.1%
     - 15.6490
     - 0.3240
     - 2.1%
   * - ``u_slice3``
     - 15.2113
     - 0.3101
     - 2.0%
     - 15.7482
     - 0.3238
     - 2.1%
   * - four slices
     - 60.7366
     - 1.2398
     - 2.0%
     - 62.8811
     - 1.2947
     - 2.1%
   * - engine (verdict)
     - 67.3656
     - 2.1630
     - 3.2%
     - 69.7392
     - 2.2489
     - 3.2%

The top and the slices together come to 67.3845 and 2.1664 mW at A0 and 69.7583 and 2.2522 mW at B0, slightly
above the engine's line. The levels are summed in double precision, and so are the report's groups (67.3833 and
2.1663 mW at A0). The report's total, from which the engine's line is taken, is summed in single precision and reads
up to 0.15% low (idle run). The verdict does not change.

The slices idle at about 2% of their workload, because each root clock gate stays closed between ticks. The top's
own cells idle at 13.9%, close to the limit if it applied to the top alone. Its clock trunk, the branches to the
four slice clock pins and its 147 ungated flops (credit counters, FIFO pointers and the reference domain) run in
every cycle. The requirement sets the limit on the engine, so this is no miss.

Clock gating, from ``make check-gating-slice`` and ``make check-gating-top`` on each revision (B0 gives the same
lines)::

   clock_gating: PASS rsc_slice 6276 of 6280 flops gated, 99.9% (at least 90.0%)
   clock_gating: PASS rsc_top 4553 of 4700 flops gated, 96.9% (at least 90.0%)

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Behind a clock gate
     - Share
   * - ``rsc_slice`` (each instance)
     - 6,280
     - 6,276
     - 99.9%
   * - ``rsc_top`` own flops
     - 4,700
     - 4,553
     - 96.9%
   * - engine
     - 29,820
     - 29,657
     - 99.5%

The engine's row adds four slices to the top.

Memories
--------

The kit's memories have a typical-only Liberty view, so every memory figure below is an estimate. Memory power is
left out of the ratio, because the requirement defines it on standard cells. The memories' pin loads also come from
those views, so the switching power of the nets that drive them rests on them as well.

.. list-table::
   :header-rows: 1

   * - Level
     - A0 workload
     - A0 idle
     - B0 workload
     - B0 idle
   * - ``rsc_top`` (4 memories)
     - 12.2118
     - 0.5156
     - 12.6119
     - 0.5156
   * - each slice (8 memories)
     - 9.20 to 9.53
     - 1.0312
     - 9.48 to 9.82
     - 1.0312
   * - all 36 memories
     - 49.6165
     - 4.6404
     - 51.1549
     - 4.6404

In the idle window the memories show leakage alone (4.6404 mW at both revisions), since every wrapper holds its
memory's clock off.

Commands
--------

::

   make check-idle-power CHECKS_BUILD=build/dev/idlepower/checks
   make check-idle-power CHECK_REVISION=b0 CHECKS_BUILD=build/dev/idlepower/checks

The B0 run passed as shown. The first A0 run was stopped by the kernel in its Verilator build (about 7 GB) while the
machine was short of memory, and was started again. The second A0 run passed both simulations and the engine's
figures, but its level check stopped it with ``the levels' standard cells add up to 67.3845 mW, not the report's
67.3656 mW``, because that check then compared with the single-precision total. With the check held to the groups,
the power step alone (``sta -no_init -exit scripts/idle_power.tcl`` under ``scripts/run_check.sh``, with the
environment that ``scripts/idle_power.sh`` gives it) was run again on the A0 run's own SAIF files and gave the A0
figures above. The whole A0 target has not been run again with the final script.

What is not covered
-------------------

* Power is taken at the typical corner only, from zero-delay simulation, so glitches are not counted.
* The idle window holds the ticks of the reference clock, which open each slice's root clock gate for a few cycles,
  as in service. No window with ``ref_clk`` stopped was measured.
* The level check was seen to fail once, on the report of a small scratch design whose sequential group had been
  lowered by 5 mW by hand. No committed case makes it fail.
