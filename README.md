# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer, one word per
segment. Each slice keeps 128 flows with up to eight held segments each, in eight register files. The top holds the
512-flow policy table, the output FIFO and the reference tick. The target is ASAP7 at 870 MHz (A0), raised to 900 MHz
(B0) by timing ECO on the frozen A0 databases.

![Routed slice](runs/slice-a0-routed.png)

**State: not signed off.** The slice is signed off at A0: `signoff run signoff/rsc_slice.toml` gives SIGNOFF PASS
rsc_slice-a0 on the closed A0 slice of run slice-a0-route3. The top was routed to GDS around the final slice views
(run top-a0-route2). Its whole sign-off run passed DRC, LVS, gate-level simulation, equivalence and the mutants,
and left three misses: 65 long stream nets over the slew limit, five slice scan inputs short of hold by up to
7.3 ps, and a VSS drop of 1.48% against the top's 1.4%. The top's closing round (`make top-close`), which repairs
the first two, was started and had not finished, so the top has no closed A0 database and B0 of the top has not
been run. Flat timing through the hierarchy misses setup by 24.0 ps and skew by 22.6 ps. Every figure below names
its run; the runs are described in `runs/`, and every open item stands in `signoff/pending` with its figure. RTL
freeze is declared at commit `9e31417` (later RTL changes need a reason from a report, a review or a failing test,
named in the commit). The slice figures come from the RTL, bench and flows as committed up to `0312b67`, the top's
route and sign-off figures from `c8cea25` (its crossings and constrained checks from the SDC of `4a7b7be`), and the
B0 slice figures from `6bb888b`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 segment per cycle (870 M/s at A0, 900 M/s at B0) | 1.0 segment per cycle | rsc_slice-a0 sign-off, bench run `workload` |
| Release backlog | each slice accepts a segment every cycle | `in_ready` low 124 of 300 cycles after one slice releases 144 words (**open**, design review R37) | rsc_slice-a0 sign-off, bench run `exhaust` |
| In-order latency | at most 13 cycles | 12 cycles | rsc_slice-a0 sign-off, bench run `latency` |
| Bench | every run passes | 12 of 12 runs pass, also at gate level from four starts | rsc_slice-a0 sign-off |
| Coverage | 90% of lines and branches | passes | rsc_slice-a0 sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and its control draw pass; slice passes | top-function-4, rsc_slice-a0 sign-off |
| Slice size | planned 22,000 cells (corrected to 46,000) | 46,050 cells synthesized, 47,307 placed and routed | rsc_slice-a0 sign-off |
| Slice setup at 1149 ps, SS | no negative slack | +5.6 ps, extracted | rsc_slice-a0 sign-off |
| Slice hold, FF | no negative slack | +8.1 ps, extracted | rsc_slice-a0 sign-off |
| Slice DRC, LVS, IR drop | clean; 0.6% drop in the slice | pass | rsc_slice-a0 sign-off |
| Slice utilization | 52% | 51.9% placed, 53.4% routed | slice-a0-route3 |
| Slice clock insertion | 270 ps budget inside the slice | 219.8 ps mean, 33 ps spread (slow, extracted) | slice-a0-route3 |
| SLVT share | at most 32% per level, 20% planned at A0 | slice 12.6% | `make check-vt-slice` on the A0 slice |
| Scan | 8 chains per slice, 4 at the top, balanced | slice 8 x 785 flops; all 36 top-level chains shift, 29,816 flops (top 1,562, 1,563, 1,563 and 8 flops) on the routed top | `make check-scan-*`, A0 slice and top-a0-route2 |
| Clock gating | at least 90% of flops | slice 99.9% | `make check-gating-slice` on the A0 slice |
| B0 at 1111 ps | every target held, at most 4% of instances touched | slice, two rounds at a 25 ps margin: -1.9 ps setup after extraction at one endpoint, hold +10.0 ps, 0.7% touched (**open**); top not run | slice-b0-run2 |
| Top timing at 1149 ps | no negative slack, slew at most 0.32 ns | +12.7 ps setup; hold -7.3 ps at five slice scan inputs; 65 pins over the slew limit, worst 0.430 ns (**open**, closing round not finished) | sign-off of top-a0-route2 |
| Flat timing, skew and insertion | no negative slack; 100 ps, 595 ps | func: setup -24.0 ps (a scan input of slice 3, timed against the flat mean arrival), hold -1.8 ps, skew 122.6 ps slow and 124.1 ps fast, insertion 548.9 ps (**open**) | `make top-flat-timing` on top-a0-route2 and the A0 slice |
| Idle power | at most 15% of the workload | 3.1% (2.00 of 65.4 mW) on the global-route top with the extracted A0 slice (**open** on final databases) | `make check-idle-power`, top-a0-route2 at global route |
| Top static IR drop, DRC, LVS | 1.4% top share; clean | VDD passes, VSS 1.48% (**open**); DRC and LVS pass | sign-off of top-a0-route2 |
| Four-state reset | no unknown control output | passes on RTL and synthesized netlists | `make check-reset` |
| Ordering models | no counterexample | both pass; every switched-off path gives one | `make model`, `make model-variants` |

## Known weaknesses

- A release backlog stops the input for a while (design review R37): one slice that releases 144 words at once
  keeps `in_ready` low for 124 of the next 300 cycles while records for it keep coming. Holding the backlog would
  need about 7 kbit per slice beyond the eight memories.
- `s2_ahead_half` in the slice is dead logic: the surviving mutant on it was shown by a SAT check of
  `rsc_slice_insert` to change no output, because a late and a beyond-window arrival are flushed alike. It is one
  flop and a compare per slice, left in the frozen A0 netlist.
- The top's chain 3 holds only the reference domain's flops, as the plan allows, so the three core chains (1,562 to
  1,563 flops each on the routed top) set the top's shift time. A lockup latch would let the four chains share
  the flops evenly.
- The flow's wire model reads the long stream nets along the slices 20 to 42% faster than their extraction, so the
  flow left 65 of them over the slew limit. The closing round repairs them with a 45% margin, which touches about
  5% of the top's cells; a top built again should carry that margin from placement.
- The VSS path from the M9 bumps into slice 0 drops 1.48% against the top's 1.4%, and VDD passes. The top's grid
  over the slices needs more VSS, which means a rebuild from the floorplan.
- Flat timing finds 122.6 ps of skew across the engine's registers, against 100 ps. The top's tree was balanced
  for 164.7 ps of insertion inside each slice, the mean of the clock-tree paths in the slice's slow view, while the
  slice's registers see 219.8 ps on average (run slice-a0-route3), with 33 ps of spread among them.
- A scan input is timed in the functional mode against the mean clock arrival of the design being timed, so the
  flat check, whose mean includes the slices' registers, reads 24.0 ps of setup miss on `scan_in[30]` that the
  top's own sign-off, with the top's registers alone, does not.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and,
for `make model` only, `rumur` (`make model-tools` installs it).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the Debian packages it uses, then `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on the RTL of both levels, the slice through placement with its floorplan and scan check, and `signoff run --early` on the placed slice |
| `make signoff` | every level from RTL to GDS with both B0 rounds, then `signoff run` on each level and variant, the project's checks and flat timing (hours) |
| `make slice` | the slice from RTL to hand-off views, stage by stage (`slice-synth` to `slice-final`, then the closing round `slice-close` and `slice-views`) |
| `make top-all` | the top from RTL to GDS, once the slice views exist |
| `make slice-b0`, `make top-b0` | the B0 timing ECO round on the frozen A0 database |
| `make checks` | the project's own checks: four-state reset, scan shift, Vt mix, clock-gating share, idle power |
| `make model` | the Murphi models of the flow rules and the slice pipeline (outside CI) |
| `signoff run signoff/rsc_slice.toml` | sign-off of the slice (`-D variant=b0` for B0); then the top |

CI (`.ci/run`) passed in 2,081 s (about 35 minutes) on the landing check of commit `c8cea25`. It does not
yet run `signoff run --early` on the top, because the top's synthesis needs the slice's
Liberty view, which only a routed slice gives; run it by hand with `signoff run signoff/rsc_top.toml --early
build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v`, which passes lock, sdc, constrained and exceptions.

Make `build/` a link to a folder with room (for example under `/var/cache`) before a long run.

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
