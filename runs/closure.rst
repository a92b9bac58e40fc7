Closure narrative and known weaknesses
======================================

This record keeps the account of how both levels were closed at A0 and B0, as the README gave it up to commit
``4372922``, and the weaknesses found along the way. The README now gives only the state and the figures. The runs
named here have their own records in this folder.

How the levels were closed
--------------------------

At commit ``c21bf1f`` (run top-a0-reset4, with the registered reset ports of ``461e590``) the top is signed off at
A0 (setup +33.3 ps, hold +6.7 ps) and B0 (+42.3 ps, +6.8 ps, 0.16% of cells touched), the slice at both revisions
(run clean-signoff3), and flat timing passes at both revisions (fast-corner skew 93.8 and 93.7 ps). The first full
sign-off of that top's predecessor, run top-a0-reset2, failed sign-off's clock slew at the typical corner (69.4 ps
against 60 ps on 15 registers of one leaf 47 um from its buffer); the first closing round now moves such leaf
buffers onto their registers (``eco/clock_leaves.tcl``). The next, run top-a0-reset3, signed off but failed flat
timing on 117.9 ps of fast-corner skew from FIFO memory 0's clock pins, which their clock gates drive directly; the
second closing round now delays such memory pins up to its fast-corner floor (``eco/memory_clocks.tcl``). The
account below is that of the earlier top, before the reset ports changed.

At commit ``4372922`` both levels were signed off at A0 and at B0, and flat timing passed at both. ``make signoff``
from a clean checkout had built and signed off every level but had not yet ended without a failed stage, and the
release backlog of design review R37 was open. ``signoff run`` gives SIGNOFF PASS rsc_slice-a0 on the
closed A0 slice of run slice-a0-rebuild2 (setup +6.1 ps, hold +8.1 ps at 1149 ps), rsc_slice-b0 on its B0 rounds
(run slice-b0-rebuild2: +33.9 ps and +10.0 ps at 1111 ps, 1.28% of cells touched) and rsc_top-a0 on the top of run
top-a0-close7 (setup +27.9 ps, hold +9.6 ps, IR drop 1.065%, 190.94 mW with the slices' own power). The B0 round on that top gives SIGNOFF PASS rsc_top-b0 (run clean-signoff1, which repeats run top-b0-run3: setup +42.2 ps, hold +10.0 ps at 1111 ps, 0.22% of cells touched, 194.92 mW).
Flat timing of the levels (``make top-flat-timing``) passes in both modes at A0 (top-a0-close7 with
slice-a0-rebuild2: func setup +6.1 ps, hold +8.1 ps, no slew miss; skew 84.6 ps slow and 96.3 ps fast, insertion
532.5 ps) and at B0 (top-b0-run3 with slice-b0-rebuild2: func setup +15.8 ps, hold +10.0 ps, no slew miss; skew
84.3 and 96.4 ps, insertion 532.6 ps). The B0 round before it, with the slices' 25 ps margin (run top-b0-run2), put
a hold buffer on ``out_ready`` and read -18.1 ps flat; the top's B0 round now works to 40 ps and keeps hold buffers off
paths within 40 ps (commit ``1048f73``).
The second A0 closing round now repairs setup to 40 ps, since flat timing takes a port's budget against the mean
clock arrival of all 29,880 registers, the slices' included, and reads the ``out_ready`` paths about 28 ps worse than
the top alone; it buffers halfway along the wire the loads of the two slice outputs that read over 280 ps on the top
alone (both tied low inside the slice, which the slice's view reads 11% faster than flat timing). The top's SDC takes
setup from the scan inputs out in the functional sign-off mode, hold kept, and flat timing proves on the final
netlists that every endpoint that a scan input reaches is an SI pin with SE at 0.
``make signoff`` skips each stage whose inputs' content matches its last passing run (``scripts/stage.sh``), so that
it restarts where it stopped. On a newly laid machine, from the checkout of commit ``2994794`` with an empty build
folder, ``make -j2 signoff`` (run clean-signoff1) built both levels and both variants to GDS, and every flow stage
repeated the figures of the runs that it replaces (router violations iteration by iteration, cells added, slacks).
Its sign-off runs gave SIGNOFF PASS rsc_slice-a0, rsc_slice-b0 and rsc_top-a0, every figure equal to
``runs/signoff.csv``. Two stages did not pass: the B0 top's sign-off was killed out of memory by a third job started
beside it by hand, and the checks stage's reset check on netlists read a netlist that the closing rounds' folder
does not hold (mended in ``982f3d6``); so ``make signoff`` has not yet run to its end without a failure. The third
job, the full ``signoff run`` of the B0 top on the same build with ``--record``, gave SIGNOFF PASS rsc_top-b0 and wrote
its figures to ``runs/signoff.csv`` in place of those of the superseded run top-b0-run1; flat timing on it passes.
Every figure below names its run; the runs are described in ``runs/``, and every open item stands in
``signoff/pending`` with its figure. RTL freeze is declared at commit ``9e31417`` (later RTL changes need a reason
from a report, a review or a failing test, named in the commit). The slice A0 figures come from the flows as
committed at ``ec3cbac``, the B0 slice figures from ``ffa63f4`` with the round script of ``769bc5c``, the top's A0 from
commit ``9b105c0`` (run top-a0-close7: the first round of run top-a0-close5 from ``dca3b28``, the base top from
``a9bc5c3``, and the second round again), the B0 top from ``1048f73`` (run top-b0-run3, signed off in run clean-signoff1 at ``2994794``), the flat figures from the flat
script of ``84a5789``. The top of run top-a0-close5 and its B0 round top-b0-run1, both signed off at ``d502615`` with
the SDC before the scan false path, are superseded; their records stay in ``runs/``.


Known weaknesses
----------------


- A release backlog stops the input for a while (design review R37): one slice that releases 144 words at once
  keeps ``in_ready`` low for 124 of the next 300 cycles while records for it keep coming. Holding the backlog would
  need about 7 kbit per slice beyond the eight memories.
- Four mutants survive sign-off's mutant check. At ``461e590`` the draw numbers the top's 29, 90 and 96 (94 below) and
  28 (``s2_ahead_half``); the sign-offs of run top-a0-reset3, on the same RTL with 8 jobs rather than 4, number the
  output stage's ``copy_handle`` mutant 95 and the others alike. Record "Mutant survivors" decides each with an own
  check: top 94 is proved without effect on the output stage's outputs, slice 30 is killed by the root clock gate
  check of ``make check-root-gate`` (sign-off's bench may not bind the probe it needs, so sign-off still counts it as
  a survivor), and top 29 and 90 change the words at the ports in an order that the interface specification leaves
  free, so no check written from it can kill them. The proof of 94 assumes that the output stage is never pushed while
  full, which the stage's assertions check in every bench run but which is not proved.
- The bench's core reset check takes the third edge after ``rst_n`` falls as exact, as zero-delay simulation gives it,
  so it does not accept the fourth edge that Interface, section Resets, allows where ``rst_n`` falls within the setup
  and hold window. Its checks that records taken after ``rst_n`` fell leave no word never act on the RTL before
  ``d48646d``, which refused every record at once, and were seen to fail only on an ingress altered by hand to keep
  its records through a reset, outside the repository. Whether the block pattern of the read-mix case stalls the
  unmended steering depends on which source the output merge served last, so the case starts after an
  identification read.
- At power-up the core's flops run for up to three edges with ``rst_n`` low before the reset reaches them, so
  ``in_ready`` and ``out_valid`` are undefined until then, as Interface, section Resets, states.
- ``s2_ahead_half`` in the slice is dead logic: the surviving mutant on it was shown by a SAT check of
  ``rsc_slice_insert`` to change no output, because a late and a beyond-window arrival are flushed alike. It is one
  flop and a compare per slice, left in the frozen A0 netlist.
- The top's chain 3 holds only the reference domain's flops, as the plan allows, so the three core chains (1,562 to
  1,563 flops each on the routed top) set the top's shift time. A lockup latch would let the four chains share
  the flops evenly.
- The flow's wire model reads the long stream nets along the slices 20 to 42% faster than their extraction. Route 3
  carries a 45% slew margin from placement and left one pin over the limit. A closing round reads the extraction on
  every net that it does not change, so it uses 15%: one miss in run top-a0-close3, against 227 misses (133
  buffers in 155 long nets) at 45% in run top-a0-close1, where the rerouting beside the trunk added 9 fF of
  coupling to clock_slice0's input net and made that slice's pin 15 ps later.
- The flat clock depends on a closing round. Route 3's balance counted only the registers whose names have no
  brackets when it compared plain and gated roots, and timed the slice pins late against the registers' midway
  arrivals; both are mended in the flow's balance but have not been run by a build from the tree. The closing
  round's clock step aligns the windows of late arrivals on the extraction (86.9 ps predicted at the slow corner,
  slice pins within 2.1 ps of their prediction after routing in run top-a0-close3). It balances one corner: the
  trunk wires to the slices keep their delay at the fast corner while the top's buffers speed up, so the fast corner
  read 106.8 ps there. The second round lifts the top's roots at the fast corner within the slow corner's skew
  (run top-a0-close4: 85.1 ps slow, 94.1 ps fast), which leaves 5.9 ps of margin at the fast corner.
- The clock step takes a slice's window behind its pin as constants from one flat run (136 to 216 ps slow, 85 to
  156 ps fast, late, as the top's views time the pin); a slice built again needs them measured again.
- The slice's views time its inputs with an ideal driver. Flat, the top's BUFx3 repeaters drive slice 3's long
  ``scan_in[3]`` net, and the functional mode reads -7.8 ps of setup from ``scan_in[31]`` (run top-a0-close4) where the
  top's sign-off reads +96.6 ps. The path carries scan data, which the flops take only in shift mode (+4,045.1 ps);
  since commit ``84a5789`` the SDC takes setup from the scan inputs out in the functional mode, and flat timing checks
  that the scan inputs reach only SI pins with SE at 0. The views of commit ``ffff49c`` on hold each slice input to 320 ps of slew, so that the top's own repair
  sees those nets, but their setup and hold checks stay scalar, taken with an ideal driver.
- The slice's output model reads its outputs faster than the flat design: 37 of the top's queue flops behind slice
  outputs read near 344 ps of slew flat and 213.8 to 313 ps in the top alone (run top-a0-close4), so the top's own
  sign-off can pass a slew that flat timing fails; on top-a0-close5, 6 such flops behind slice 3 were 0.3 to 3.4 ps
  over the limit flat. The two nets over 280 ps on the top alone carry word bits that the slice ties low, so the
  view has no arc to them; the top's rounds buffer those loads halfway along the wire (``eco/slice_outputs.tcl``), a
  rule taken from one top's figures (280 ps on the top alone against 320 ps flat) and not derived for other nets.
- Flat timing reads port paths against the mean clock arrival of every register, the slices' included, about 28 ps
  later than the top alone measures it; the top's rounds keep 40 ps of setup margin for it rather than timing the
  ports against the engine's mean, which the top alone, with the slices as macros, can't measure.
- The router's iterations run over the whole die in every closing round: 2 h 00 min for 580 changed nets on 6
  threads (run top-a0-close1), 73 min for 40 on 8 (run top-a0-close4), and on the slower machine of run
  top-a0-close5 about 13 minutes a full pass on 8 threads, however few nets changed.
- Run again over its own routed top with the clock tree's non-default rule on the nets, the router marks hundreds
  of spacing violations between those nets and the power rails that its own route had left clean (record "Top A0
  rebuild 2"), so the top's rounds take the rule off the nets that keep their wires before they route
  (``ECO_CLEAR_NDR``). The rule's double spacing then binds no later route: the wires laid with it stay, but nets
  that a round reroutes, the tree's among them, get the default spacing. The router's behaviour was measured, not
  explained.
- The top's first closing round still stopped at 23 router violations, shorts between the load split's net and its
  neighbours among them, which the router's own passes did not clear; a repair pass that takes the wires off the
  nets that the markers name cleared them (``ECO_ROUTE_REPAIRS``). That pass was run on the round's failed database in
  a new session and the round finished from it. Run inside the round's own session, as ``make top-close`` first did,
  the same pass ended on the same 23 markers twice, because the router keeps its own copy of the design between
  calls and put the destroyed wires back; each pass now runs in a session of its own (``eco/route_repair.tcl``). The
  B0 round's router read 561 violations after its first pass on the closed A0 top, then 8, 1 and 0; that first
  count was not looked into.
- The timing rounds set the clock network dont_touch and clear it before fill and global_connect, which skips
  dont_touch cells (ODB-0383); ``eco/connect_supplies.tcl`` still checks every supply pin after the top's rounds.
- The B0 rounds repair setup by sizing and Vt alone (``ECO_SKIP_BUFFERING``), since rebuffering on the routed slice
  stopped on a partial global route (RSZ-0074); a path that only a buffer would mend stays open.
- The slice's closing round needed two mends on the rebuilt slice: placement estimates where a global route was
  partial (RSZ-0074), and a split of slow loads that repair_design left over the slew limit. The top's closing
  round uses placement estimates too, after the same stop in repair_design. On the top's B0 round the stop came on
  a net that met its limits, with the database's guides and after a fresh global route alike, so since commit
  ``9132ec2`` every round holds the nets within their limits dont_touch while repair_design runs.
- A scan input is timed in the functional mode against the mean clock arrival of the design being timed, so the
  flat check, whose mean includes the slices' registers, reads port paths differently from the top's own sign-off.
- The slice's floorplan check (``scripts/check_floorplan.tcl``) reads wires with a method that this OpenROAD's
  ``dbWire`` lacks. It runs only on the placed slice, which has no wires, so it has never failed, but it would stop
  with an error on a routed slice. It is an input of the slice's flow stages and has not been mended. The top's
  check reads wires with the wire decoder.
- The ``clk`` and ``rst_n`` pin shapes of the top reach 0.1 um beyond its north edge, because the pin script centres
  a 0.2 um pin on the die edge. The hand-off GDS check reports it without failing.
- The top database has no supply ports, so its hand-off Liberty has no supply pins and its abstract takes the whole
  grid (M1 to M9) as the VDD and VSS pin shapes (a 14.3 MB LEF).
- The bench checks the release backlog against its bound at one point (144 words released), where the bound is met
  exactly. The bound's other points and mixes rest on the derivation in the interface specification.
- The tail of ``eco/route_repair.tcl`` repeats that of ``eco/timing_round.tcl``. Merging them changes inputs of the
  top's closing and B0 stages, so it waits for a rebuild that has another reason.
- The fast corner's flat skew keeps 6.2 ps of its 100 ps at A0 (run top-a0-reset4). Its latest sinks are slice
  0's registers, behind the slice pin at the end of the longest trunk wire, 26 ps later than slice 2's there; the
  second closing round's fast-corner step lifts whole band roots within a slow-corner ceiling and gave up on the
  south gated root (544.2 ps against 541.8 ps). The memory clock step (``eco/memory_clocks.tcl``) reaches its floor
  in steps of about 15 ps at the fast corner, so a pin may end up to 4 ps (half the clock step's tolerance of 8 ps)
  under it or most of a step over it; its 30 ps bound on a buffer's slow-corner step and its trial figures come from
  one top. Its stop on a missing floor variable was seen to fail in a scratch session; its stop at the slow ceiling
  was not exercised, since no pin came near it (483.2 ps against 536.5 ps). Like the leaf step, it mends after
  routing what clock tree synthesis left; a buffer below each memory's clock gate at the tree's build
  (``flow/rsc_top/post_cts.tcl``) would be the general place, and would rerun the top from its tree on. Its
  ``eco::clk_late`` repeats the arrival lookup of ``eco_clock::late`` (``eco/clock_window.tcl``, loaded in the same
  round), which it could call with the pin's name instead; that edit reruns the top's closing rounds and everything
  after them (about 3 h), so it waits for a rebuild that has another reason.
- Nothing before sign-off measures clock slew at the typical corner: the flow's repairs and the rounds hold clock
  nets to the Liberty limit only, and the 60 ps limit was first met in sign-off (run top-a0-reset2).
- The clock pins of the south band's clock gates read up to 159.4 ps of slew at the typical corner (the net
  ``clknet_2_2_0_clock_south_net``, one BUFx12f for 14 gates over 63 um; run top-a0-reset3). Sign-off's 60 ps limit
  binds register clock pins, not gates, and the Liberty limit of 320 ps is met, so nothing fails; the leaf step
  moves only buffers whose loads are registers.
- The leaf step's 30 um threshold comes from one survey of the top (the failing leaf at 46.6 um, one at 40.4 um
  reading 50.8 ps); it moved five buffers, two of which (30.0 and 32.5 um) read under 40 ps before.
- The top's scan enable keeps +7.9 ps of hold at A0 in flat shift timing (30,286 SE pins), against +65.2 ps on the
  earlier top; the worst pin is inside slice 0. It passes, and the cause of the drop was not looked into.
