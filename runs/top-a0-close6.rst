Top A0 closing round 6: the second round with flat margins, buffer at the slice's pin
======================================================================================

At commit ``1f65804``, ``make top-close-round2 THREADS=8`` ran the second closing round again on the first round of
run top-a0-close5 (``build/rsc_top/close_round1``, which run top-a0-close5-repeat had shown ``make top-close`` to
rebuild byte for byte), with the slice views of run slice-a0-rebuild2. The round's new settings answer the two misses
of flat timing on top-a0-close5: setup repaired to 40 ps, with hold buffers kept off paths within 40 ps, for the
``out_ready`` port path that flat timing reads 28 ps worse than the top alone; and the slow loads of slice outputs
(over 280 ps on the top alone) moved onto a buffer at the slice's pin (``eco/slice_outputs.tcl``). The SDC of commit
``84a5789`` also takes setup from the scan inputs out in the functional sign-off mode.

The round (log lines as printed)::

   eco: 6 loads of u_merge.g_slice[0].u_queue.push_data[76] over 280.0 ps moved onto eco_slice_out_0
   eco: 6 loads of u_merge.g_slice[3].u_queue.push_data[124] over 280.0 ps moved onto eco_slice_out_1
   eco: 2 of 552 slice output nets buffered
   eco pre_repair: slew misses 12, capacitance misses 0
   [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
   eco setup_repaired: corner slow, worst setup slack 42.3 ps, worst hold slack 31.0 ps
   eco: 6 slow loads of eco_slice_out_0_net8588 moved onto eco_split_0
   eco: 6 slow loads of eco_slice_out_1_net8589 moved onto eco_split_1
   eco hold_repaired: corner fast, worst setup slack 273.9 ps, worst hold slack 10.0 ps
   eco: 6 added, 8 resized, 2 moved: 0.08% of 19377 cells touched (limit 8.0%), SLVT 0.0% (limit 20.0%)
   eco: detailed route pass 0 left 0 violations

The buffers at the pins left the whole wire to a BUFx8: the placement estimate read the six loads at 437 to 463 ps,
the round's load split put a second buffer at their centre, and after extraction the input of that buffer on slice 3's
bit 124 read 328.8 ps. Both nets are word bits that every slice ties low (a TIELOx1 inside the slice), which
repair_design passes over as constant nets.

Flat timing (``scripts/flat_timing.tcl`` on this round's sign-off folder and that of slice-a0-rebuild2, at 1149 ps)::

   flat: func scan inputs reach 36 endpoints, each an SI pin with SE at 0
   flat: func worst setup slack 6.1 ps, worst hold slack 8.1 ps
   flat: func 1 pins over their slew limit
   eco_split_18592/A                     320.0  328.8   -8.8 (VIOLATED)
   flat: func slow 29880 registers, insertion 532.5 ps, skew 84.6 ps
   flat: func fast 29880 registers, insertion 368.1 ps, skew 96.3 ps
   flat: shift worst setup slack 3643.3 ps, worst hold slack 8.1 ps
   FLAT FAIL: 1 pins over their slew limit

So the setup margin closed the ``out_ready`` path flat (-14.9 ps on top-a0-close5, +6.1 ps here), and the buffer's place
did not close the slew.

``signoff run signoff/rsc_top.toml -D variant=a0 --record`` on this round was stopped after 21 minutes, once the
groups below had reported, since the round was to be run again; it wrote no record. Its lines::

   FAIL  crossings    3 of 4 items passed, 104 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[35] (asynchronous) to u_slice3.scan_in[7] (clk).
   FAIL  electrical   11 of 13 items passed, 737 s
           fail slew/func/SS: 1 pins over; worst eco_split_18592/A 0.3288 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst eco_split_18592/A 0.3288 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 739 s

The false path makes the scan inputs asynchronous to sign-off's crossing search, so commit ``9b105c0`` lists them as a
static crossing into the slices; ``signoff run ... --only crossings`` then passed on the same database (5 of 5, the
entry printed as not verified). The same commit moves the buffer halfway between the pin and the loads (run
top-a0-close7).

At the same time, ``make -j2 signoff`` in a fresh clone was running the slice's detailed route; with this round's B0
round and its sign-off beside it, the kernel ran out of memory and killed that route (its ``oom_score_adj`` was set so
that it went first). The stage is restarted by the next ``make signoff``.
