# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer, one word per
segment. Each slice keeps 128 flows with up to eight held segments each, in eight register files. The top holds the
512-flow policy table, the output FIFO and the reference tick. The target is ASAP7 at 870 MHz (A0), raised to 900 MHz
(B0) by timing ECO on the frozen A0 databases.

![Routed slice](runs/slice-a0-routed.png)

**State: not signed off.** The machine was replaced, and both levels were built again from RTL. The slice is
signed off at A0: `signoff run signoff/rsc_slice.toml --record` gives SIGNOFF PASS rsc_slice-a0 on the closed A0
slice of run slice-a0-route4 (setup +6.1 ps, hold +8.1 ps). The top was rebuilt with a clock balance against the
slice registers' mean arrival, a 45% slew margin from placement and M9 at an 8 um pitch (run top-a0-route3), and
routed clean. Its timing, layout and structure checks pass but for one pin 7 ps over the slew limit; setup is
+18.4 ps and hold +2.1 ps. Its drop with the slices' power, DRC, LVS and the function checks have not been run on
this top, nor its closing round, so the top has no frozen A0 database and B0 of the top has not been run. Flat
timing misses skew (139.9 ps slow, 107.2 ps fast): the balance now puts the top's registers about 40 ps after the
slices'. B0 of the slice was run twice on the earlier A0 slice (run slice-b0-run2, -1.9 ps) and not on this one.
Every figure below names its run; the runs are described in `runs/`, and every open item stands in
`signoff/pending` with its figure. RTL freeze is declared at commit `9e31417` (later RTL changes need a reason
from a report, a review or a failing test, named in the commit). The slice figures come from the flows as
committed at `ec3cbac` with the route check of this README's commit, the top's from `d825403` (grid, balance and
slew margin of `5bc8ba6` and `453da86`), the flat figures from the flat script of this README's commit, and the B0
slice figures from `6bb888b`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 segment per cycle (870 M/s at A0, 900 M/s at B0) | 1.0 segment per cycle | rsc_slice-a0 sign-off, bench run `workload` |
| Release backlog | each slice accepts a segment every cycle | `in_ready` low 124 of 300 cycles after one slice releases 144 words (**open**, design review R37) | rsc_slice-a0 sign-off, bench run `exhaust` |
| In-order latency | at most 13 cycles | 12 cycles | rsc_slice-a0 sign-off, bench run `latency` |
| Bench | every run passes | 12 of 12 runs pass, also at gate level from four starts | rsc_slice-a0 sign-off |
| Coverage | 90% of lines and branches | passes | rsc_slice-a0 sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30 and its control draw pass; slice passes | top-function-4, rsc_slice-a0 sign-off |
| Slice size | planned 22,000 cells (corrected to 46,000) | 45,203 cells synthesized, 46,878 placed and routed | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice setup at 1149 ps, SS | no negative slack | +6.1 ps, extracted | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice hold, FF | no negative slack | +8.1 ps, extracted | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice DRC, LVS, IR drop | clean; 0.6% drop in the slice | pass | rsc_slice-a0 sign-off (slice-a0-route4) |
| Slice utilization | 52% | 52.2% placed, 53.7% routed | slice-a0-route4 |
| Slice clock insertion | 270 ps budget inside the slice | 214.3 ps mean, 34 ps spread (slow, late, extracted); 218.2 ps to the latest register in flat timing | slice-a0-route4, top-a0-route3 |
| SLVT share | at most 32% per level, 20% planned at A0 | slice 13.3% (flow report); top 0.0% | slice-a0-route4; top-a0-route3 global route |
| Scan | 8 chains per slice, 4 at the top, balanced | slice 8 x 785 flops; all 36 top-level chains shift, 29,816 flops (top 1,562, 1,563, 1,563 and 8 flops) on the routed top | `make check-scan-*` on slice-a0-route3 and top-a0-route2; not run on the rebuilt levels |
| Clock gating | at least 90% of flops | slice 99.9% | `make check-gating-slice` on slice-a0-route3; not run on slice-a0-route4 |
| B0 at 1111 ps | every target held, at most 4% of instances touched | slice, two rounds at a 25 ps margin: -1.9 ps setup after extraction at one endpoint, hold +10.0 ps, 0.7% touched (**open**); top not run | slice-b0-run2 |
| Top timing at 1149 ps | no negative slack, slew at most 0.32 ns | +18.4 ps setup, +2.1 ps hold; 1 pin over the slew limit, 0.327 ns (**open**, closing round not run) | sign-off checks of top-a0-route3 |
| Flat timing, skew and insertion | no negative slack; 100 ps, 595 ps | func: setup -12.6 ps (a scan input of slice 3, timed against the flat mean arrival), hold +2.1 ps, skew 139.9 ps slow and 107.2 ps fast, insertion 594.8 ps; slice pins 316 to 340 ps against the plan's 290 ps (**open**) | `make top-flat-timing` on top-a0-route3 and slice-a0-route4 |
| Idle power | at most 15% of the workload | 3.1% (2.00 of 65.4 mW) on the global-route top with the extracted A0 slice (**open** on final databases) | `make check-idle-power`, top-a0-route2 at global route |
| Top static IR drop, DRC, LVS | 1.4% top share; clean | route 2: VSS 1.48% (**open**), DRC and LVS pass; route 3 (M9 at 8 um): not read with the slices' power, DRC and LVS not run | sign-off of top-a0-route2; top-a0-route3 |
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
- Flat timing finds 139.9 ps of skew on the rebuilt top (run top-a0-route3), against 122.6 ps on route 2. Route 2
  balanced the top's registers to the mean of the slice view's clock-tree paths (164.7 ps), which left them early;
  route 3 balances to the slice registers' mean arrival from the early views (193.2 ps, 178.5 ps in the final
  views) on placement estimates of the top's tree, which left them about 40 ps late. The trunk reaches the slice
  pins 316 to 340 ps after `clk`, over the plan's 290 ps, and a faster trunk would shorten what the bands must match.
- The slice's closing round needed two mends on the rebuilt slice: placement estimates where a global route was
  partial (RSZ-0074), and a split of slow loads that repair_design left over the slew limit.
- A scan input is timed in the functional mode against the mean clock arrival of the design being timed, so the
  flat check, whose mean includes the slices' registers, reads a setup miss on a scan input (24.0 ps on `scan_in[30]` in route 2, 12.6 ps on `scan_in[31]` in route 3) that the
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

CI (`.ci/run`) passed in 1,997 s (about 33 minutes) in a fresh clone of commit `4430bb4` on this machine. It does not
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
