# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer, one word per
segment. Each slice keeps 128 flows with up to eight held segments each, in eight register files. The top holds the
512-flow policy table, the output FIFO and the reference tick. The target is ASAP7 at 870 MHz (A0), raised to 900 MHz
(B0) by timing ECO on the frozen A0 databases.

![Routed slice](runs/slice-a0-routed.png)

**State: not signed off.** The slice is signed off at A0: `signoff run signoff/rsc_slice.toml` gives SIGNOFF PASS
rsc_slice-a0 on the closed A0 slice of run slice-a0-route3. The top was placed, given its clock tree and routed
around the slice's early views (run top-a0-route1), which stopped on two pin shorts that its pin script now avoids.
Rebuilt with that fix and the final slice views, the top reached global route at +7.5 ps (run top-a0-route2). It has
no final database and no sign-off run yet, so the engine as a whole is open, and so is B0. Every figure below names
its run; the runs are described in `runs/`, and every open item stands in `signoff/pending` with its figure. RTL
freeze is declared at commit `9e31417` (later RTL changes need a reason from a report, a review or a failing test,
named in the commit). The figures come from runs of the RTL, bench and flows as committed up to `0312b67`; the top's
global-route figures come from the pin fix at `2cc752b`.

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
| Scan | 8 chains per slice, 4 at the top, balanced | slice 8 x 785 flops; all 36 top-level chains shift (top 1,562, 1,563, 1,563 and 8 flops) on a global-route top | `make check-scan-*`, A0 slice and top-a0-route1 |
| Clock gating | at least 90% of flops | slice 99.9% | `make check-gating-slice` on the A0 slice |
| B0 at 1111 ps | every target held, at most 4% of instances touched | slice, first round: -15.5 ps setup after extraction, 0.19% touched (**open**); top not run | slice-b0-round1 |
| Top timing at 1149 ps | no negative slack | +7.5 ps setup, +10.0 ps hold at global route with the final slice views (**open**, not routed) | top-a0-route2 |
| Top skew and insertion | 100 ps, 595 ps flat | not measured (**open**) | |
| Idle power | at most 15% of the workload | 16.5% on an earlier estimate (**open**, not measured on final databases) | top-a0-flow-trial |
| Top static IR drop, DRC, LVS | 1.4% top share; clean | not run (**open**) | |
| Four-state reset | no unknown control output | passes on RTL and synthesized netlists | `make check-reset` |
| Ordering models | no counterexample | both pass; every switched-off path gives one | `make model`, `make model-variants` |

## Known weaknesses

- A release backlog stops the input for a while (design review R37): one slice that releases 144 words at once
  keeps `in_ready` low for 124 of the next 300 cycles while records for it keep coming. Holding the backlog would
  need about 7 kbit per slice beyond the eight memories.
- `s2_ahead_half` in the slice is dead logic: the surviving mutant on it was shown by a SAT check of
  `rsc_slice_insert` to change no output, because a late and a beyond-window arrival are flushed alike. It is one
  flop and a compare per slice, left in the frozen A0 netlist.
- The top's chain 3 holds only the reference domain's flops, as the plan allows, so the three core chains (about
  1,560 flops each in the top flow trial) set the top's shift time. A lockup latch would let the four chains share
  the flops evenly.
- The top was placed and routed around the slice's early views, written from its global route (`make
  slice-views-early`); their LEF equals the final one, and the top's timing is to be judged with the final views.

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
