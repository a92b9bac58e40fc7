# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer, one word per
segment. Each slice keeps 128 flows with up to eight held segments each, in eight register files. The top holds the
512-flow policy table, the output FIFO and the reference tick. The target is ASAP7 at 870 MHz (A0), raised to 900 MHz
(B0) by timing ECO on the frozen A0 databases.

![Routed slice](runs/slice-a0-routed.png)

![Routed top, A0 (run top-a0-close7)](runs/top-a0-close7-routed.png)

**State: both levels are signed off at A0 and at B0; flat timing
passes at A0 and B0; `make signoff` from a clean checkout built and signed off every level but has not yet ended
without a failed stage; the release backlog of design review R37 is open.** `signoff run` gives SIGNOFF PASS rsc_slice-a0 on the
closed A0 slice of run slice-a0-rebuild2 (setup +6.1 ps, hold +8.1 ps at 1149 ps), rsc_slice-b0 on its B0 rounds
(run slice-b0-rebuild2: +33.9 ps and +10.0 ps at 1111 ps, 1.28% of cells touched) and rsc_top-a0 on the top of run
top-a0-close7 (setup +27.9 ps, hold +9.6 ps, IR drop 1.065%, 190.94 mW with the slices' own power). The B0 round on that top gives SIGNOFF PASS rsc_top-b0 (run clean-signoff1, which repeats run top-b0-run3: setup +42.2 ps, hold +10.0 ps at 1111 ps, 0.22% of cells touched, 194.92 mW).
Flat timing of the levels (`make top-flat-timing`) passes in both modes at A0 (top-a0-close7 with
slice-a0-rebuild2: func setup +6.1 ps, hold +8.1 ps, no slew miss; skew 84.6 ps slow and 96.3 ps fast, insertion
532.5 ps) and at B0 (top-b0-run3 with slice-b0-rebuild2: func setup +15.8 ps, hold +10.0 ps, no slew miss; skew
84.3 and 96.4 ps, insertion 532.6 ps). The B0 round before it, with the slices' 25 ps margin (run top-b0-run2), put
a hold buffer on `out_ready` and read -18.1 ps flat; the top's B0 round now works to 40 ps and keeps hold buffers off
paths within 40 ps (commit `1048f73`).
The second A0 closing round now repairs setup to 40 ps, since flat timing takes a port's budget against the mean
clock arrival of all 29,880 registers, the slices' included, and reads the `out_ready` paths about 28 ps worse than
the top alone; it buffers halfway along the wire the loads of the two slice outputs that read over 280 ps on the top
alone (both tied low inside the slice, which the slice's view reads 11% faster than flat timing). The top's SDC takes
setup from the scan inputs out in the functional sign-off mode, hold kept, and flat timing proves on the final
netlists that every endpoint that a scan input reaches is an SI pin with SE at 0.
`make signoff` skips each stage whose inputs' content matches its last passing run (`scripts/stage.sh`), so that
it restarts where it stopped. On a newly laid machine, from the checkout of commit `2994794` with an empty build
folder, `make -j2 signoff` (run clean-signoff1) built both levels and both variants to GDS, and every flow stage
repeated the figures of the runs that it replaces (router violations iteration by iteration, cells added, slacks).
Its sign-off runs gave SIGNOFF PASS rsc_slice-a0, rsc_slice-b0 and rsc_top-a0, every figure equal to
`runs/signoff.csv`. Two stages did not pass: the B0 top's sign-off was killed out of memory by a third job started
beside it by hand, and the checks stage's reset check on netlists read a netlist that the closing rounds' folder
does not hold (mended in `982f3d6`); so `make signoff` has not yet run to its end without a failure. The third
job, the full `signoff run` of the B0 top on the same build with `--record`, gave SIGNOFF PASS rsc_top-b0 and wrote
its figures to `runs/signoff.csv` in place of those of the superseded run top-b0-run1; flat timing on it passes.
Every figure below names its run; the runs are described in `runs/`, and every open item stands in
`signoff/pending` with its figure. RTL freeze is declared at commit `9e31417` (later RTL changes need a reason
from a report, a review or a failing test, named in the commit). The slice A0 figures come from the flows as
committed at `ec3cbac`, the B0 slice figures from `ffa63f4` with the round script of `769bc5c`, the top's A0 from
commit `9b105c0` (run top-a0-close7: the first round of run top-a0-close5 from `dca3b28`, the base top from
`a9bc5c3`, and the second round again), the B0 top from `1048f73` (run top-b0-run3, signed off in run clean-signoff1 at `2994794`), the flat figures from the flat
script of `84a5789`. The top of run top-a0-close5 and its B0 round top-b0-run1, both signed off at `d502615` with
the SDC before the scan false path, are superseded; their records stay in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 segment per cycle (870 M/s at A0, 900 M/s at B0) | 1.0 segment per cycle | rsc_slice-a0 sign-off, bench run `workload` |
| Release backlog | each slice accepts a segment every cycle | `in_ready` low 124 of 300 cycles after one slice releases 144 words (**open**, design review R37) | rsc_slice-a0 sign-off, bench run `exhaust` |
| In-order latency | at most 13 cycles | 12 cycles | rsc_slice-a0 sign-off, bench run `latency` |
| Bench | every run passes | 12 of 12 runs pass, also at gate level from four starts | rsc_slice-a0 sign-off |
| Coverage | 90% of lines and branches | passes | rsc_slice-a0 sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20 control, slice 29 of 30 and 20 of 20, with the bench of commit `cbda3ca`; the sign-off runs, made with the bench before it, passed at 27 of 30 (top) | top-function-6, slice-function-6 |
| Slice size | planned 22,000 cells (corrected to 46,000) | 45,203 cells synthesized, 46,878 placed and routed | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice setup at 1149 ps, SS | no negative slack | +6.1 ps, extracted | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice hold, FF | no negative slack | +8.1 ps, extracted | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice DRC, LVS, IR drop | clean; 0.6% drop in the slice | pass | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice utilization | 52% | 52.2% placed, 53.7% routed | slice-a0-route4 |
| Slice clock insertion | 270 ps budget inside the slice | 214.3 ps mean, 34 ps spread (slow, late, extracted); 218.2 ps to the latest register in flat timing | slice-a0-route4, top-a0-route3 |
| SLVT share | at most 32% per level, 20% planned at A0 | slice 13.3% of 46,878 cells, B0 14.1%; top 0.0% of 19,380, B0 0.0% | `make check-vt-slice` on slice-a0-route4, B0 from slice-b0-run3; `make check-vt-top` on top-a0-close7, B0 from the round's report of top-b0-run2 |
| Scan | 8 chains per slice, 4 at the top, balanced | slice 8 x 785 flops, all 6,280 on chains; top 36 chains shift, 29,816 flops (top chains of 1,562, 1,563, 1,563 and 8) | `make check-scan-slice` on slice-a0-route4; `make check-scan-top` on top-a0-close7 |
| Clock gating | at least 90% of flops | slice 99.9% (6,276 of 6,280); top 96.9% (4,553 of 4,700) | `make check-gating-slice` on slice-a0-route4, `make check-gating-top` on top-a0-close7 |
| B0 at 1111 ps | every target held, at most 4% of instances touched | slice: +33.9 ps setup and +10.0 ps hold after extraction, two rounds of 0.59% and 0.75% of cells, SLVT 14.1%; SIGNOFF PASS rsc_slice-b0 with 1.28% of the frozen slice's cells touched. Top: one round of 0.22% of cells (37 resized, 1 added) on top-a0-close7; SIGNOFF PASS rsc_top-b0: setup +42.2 ps, hold +10.0 ps, no slew miss, 194.92 mW | slice-b0-run3, rsc_slice-b0 sign-off; rsc_top-b0 sign-off (clean-signoff1, repeating top-b0-run3) |
| Top timing at 1149 ps | no negative slack, slew at most 0.32 ns | setup +27.9 ps (func, SS), hold +9.6 ps (FF), no slew or capacitance miss against slice views that hold each input to 320 ps | rsc_top-a0 sign-off (top-a0-close7) |
| Flat timing, skew and insertion | no negative slack; 100 ps, 595 ps | A0 passes in both modes: func setup +6.1 ps and hold +8.1 ps, shift setup +3,643.5 ps and hold +8.1 ps, no slew miss, skew 84.6 ps slow and 96.3 ps fast, insertion 532.5 ps slow; slice pins 311.3 to 316.2 ps slow against the plan's 290 ps (reported). B0 at 1111 ps passes in both modes: func setup +15.8 ps, shift +3,643.5 ps, hold +10.0 ps, no slew miss, skew 84.3 and 96.4 ps, insertion 532.6 ps | `make top-flat-timing` on top-a0-close7 and slice-a0-rebuild2; B0 on top-b0-run3 and slice-b0-rebuild2, again on clean-signoff1 with the same figures |
| Idle power | at most 15% of the workload | 3.2% (standard cells 2.1630 of 67.3656 mW, every pin annotated; 2.1627 of 67.3653 mW on top-a0-close5) | `make check-idle-power` in the checks stage of clean-signoff1, on the top of top-a0-close7 as that run repeats it, and slice-a0-rebuild2, extracted |
| Top static IR drop, DRC, LVS | 1.4% top share; clean | DRC and LVS pass; worst drop 1.065% of the supply (7.458 mV), with each slice's power from its own run (190.94 mW in all); the DRC deck ran on 313 of the die's 1,564 windows | rsc_top-a0 sign-off (top-a0-close7) |
| Four-state reset | no unknown control output | passes on RTL and synthesized netlists (in_ready and out_valid known in 2,016 checked cycles) | `make check-reset`; `make check-reset-netlist` on the netlists of clean-signoff1 at `982f3d6` |
| Ordering models | no counterexample | both pass; every switched-off path gives one | `make model`, `make model-variants` |

## Known weaknesses

- A release backlog stops the input for a while (design review R37): one slice that releases 144 words at once
  keeps `in_ready` low for 124 of the next 300 cycles while records for it keep coming. Holding the backlog would
  need about 7 kbit per slice beyond the eight memories.
- Four mutants survive the bench without any output difference found, by reasoning only and with no formal check
  (record "Function run 6"): at the top, a timeout that is no longer blocked while its flow's own flush is in S3 or S4
  (29, 90) and an output-stage copy that loads on every word (94); in the slice, a root clock gate that also runs
  while the wait count is 0 (30), which costs only idle power.
- `s2_ahead_half` in the slice is dead logic: the surviving mutant on it was shown by a SAT check of
  `rsc_slice_insert` to change no output, because a late and a beyond-window arrival are flushed alike. It is one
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
  `scan_in[3]` net, and the functional mode reads -7.8 ps of setup from `scan_in[31]` (run top-a0-close4) where the
  top's sign-off reads +96.6 ps. The path carries scan data, which the flops take only in shift mode (+4,045.1 ps);
  since commit `84a5789` the SDC takes setup from the scan inputs out in the functional mode, and flat timing checks
  that the scan inputs reach only SI pins with SE at 0. The views of commit `ffff49c` on hold each slice input to 320 ps of slew, so that the top's own repair
  sees those nets, but their setup and hold checks stay scalar, taken with an ideal driver.
- The slice's output model reads its outputs faster than the flat design: 37 of the top's queue flops behind slice
  outputs read near 344 ps of slew flat and 213.8 to 313 ps in the top alone (run top-a0-close4), so the top's own
  sign-off can pass a slew that flat timing fails; on top-a0-close5, 6 such flops behind slice 3 were 0.3 to 3.4 ps
  over the limit flat. The two nets over 280 ps on the top alone carry word bits that the slice ties low, so the
  view has no arc to them; the top's rounds buffer those loads halfway along the wire (`eco/slice_outputs.tcl`), a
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
  (`ECO_CLEAR_NDR`). The rule's double spacing then binds no later route: the wires laid with it stay, but nets
  that a round reroutes, the tree's among them, get the default spacing. The router's behaviour was measured, not
  explained.
- The top's first closing round still stopped at 23 router violations, shorts between the load split's net and its
  neighbours among them, which the router's own passes did not clear; a repair pass that takes the wires off the
  nets that the markers name cleared them (`ECO_ROUTE_REPAIRS`). That pass was run on the round's failed database in
  a new session and the round finished from it. Run inside the round's own session, as `make top-close` first did,
  the same pass ended on the same 23 markers twice, because the router keeps its own copy of the design between
  calls and put the destroyed wires back; each pass now runs in a session of its own (`eco/route_repair.tcl`). The
  B0 round's router read 561 violations after its first pass on the closed A0 top, then 8, 1 and 0; that first
  count was not looked into.
- The timing rounds set the clock network dont_touch and clear it before fill and global_connect, which skips
  dont_touch cells (ODB-0383); `eco/connect_supplies.tcl` still checks every supply pin after the top's rounds.
- The B0 rounds repair setup by sizing and Vt alone (`ECO_SKIP_BUFFERING`), since rebuffering on the routed slice
  stopped on a partial global route (RSZ-0074); a path that only a buffer would mend stays open.
- The slice's closing round needed two mends on the rebuilt slice: placement estimates where a global route was
  partial (RSZ-0074), and a split of slow loads that repair_design left over the slew limit. The top's closing
  round uses placement estimates too, after the same stop in repair_design. On the top's B0 round the stop came on
  a net that met its limits, with the database's guides and after a fresh global route alike, so since commit
  `9132ec2` every round holds the nets within their limits dont_touch while repair_design runs.
- A scan input is timed in the functional mode against the mean clock arrival of the design being timed, so the
  flat check, whose mean includes the slices' registers, reads port paths differently from the top's own sign-off.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and,
for `make model` only, `rumur` (`make model-tools` installs it).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the Debian packages it uses, then `make -j4 ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on the RTL of both levels, the slice through placement with its floorplan and scan check, and `signoff run --early` on the placed slice and on the top's synthesized netlist, with the slice as a black box (`-D variant=early`); `.ci/run` runs these steps side by side (`make -j4`, four threads each) |
| `make -j2 signoff` | every level from RTL to GDS with both B0 rounds, then `signoff run` on each level and variant, the project's checks and flat timing (hours); each stage is skipped when its inputs' content and its upstream stages are those of its last passing run in the build folder (`scripts/stage.sh`), so a stopped run restarts where it stopped, and stages without a path between them run side by side, `THREADS` threads each |
| `make slice` | the slice from RTL to hand-off views, stage by stage (`slice-synth` to `slice-final`, then the closing round `slice-close` and `slice-views`) |
| `make top-all` | the top from RTL to GDS, once the slice views exist |
| `make slice-b0`, `make top-b0` | the B0 timing ECO round on the frozen A0 database |
| `make checks` | the project's own checks: four-state reset, scan shift, Vt mix, clock-gating share, idle power |
| `make model` | the Murphi models of the flow rules and the slice pipeline (outside CI) |
| `signoff run signoff/rsc_slice.toml` | sign-off of the slice (`-D variant=b0` for B0); then the top |

CI (`.ci/run`, empty HOME) passed in 1,038 s in a fresh clone of commit `f07e1e9` with the CI change of `7548cee`
applied, beside the clean `make -j2 signoff` run clean-signoff2 (load average 14 to 21 on 15 cores). Its longest
chain is the slice's placement and its early run (966 and 68 s). Run one step at a time, the steps take 1,916 s.

Make `build/` a link to a folder with room (for example under `/var/cache`) before a long run. `make -j2 signoff`
holds up to two large jobs at once (a detailed route takes about 17 GB, a top's `signoff run` about 12 GB); on the
47 GB machine of run clean-signoff1, a third such job beside it had the kernel kill one of them. The whole run took
6 h 16 min there with 8 threads per stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the register file and RAM macros |
| `tb/`, `tests/cases/` | self-checking testbench with its reference model, and the checks' own test inputs |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `mk/` | flow scripts per level and the shared Tcl library, and the make fragments |
| `eco/` | the B0 timing ECO round |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `scripts/` | the project's own checks |
| `model/` | Murphi models |
| `doc/` | plan, interface, integration notes, design review, models |
| `runs/` | run table, run records and layout pictures |
