# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer. Each slice keeps
128 flows with up to eight held segments each, in eight register files. The top holds the 512-flow policy table,
the output FIFO and the reference tick. It is built in ASAP7 at 870 MHz (A0) and raised to 900 MHz (B0) by timing
ECO on the frozen A0 databases.

<img src="runs/top-a0-reset2-routed.png" width="640" alt="Closed A0 top with its four slices (run top-a0-reset2)">

## State

The figures here come from commit `461e590` unless a row names an earlier run.

The top's RTL changed at `461e590`: `rst_n` is sampled on `clk` by a two-stage synchronizer, so `in_ready` and
`out_valid` are flops that change only on clock edges, and top reads have 9 response entries, so that reads mixed
with segments never stop the input. The slice did not change.

- **Slice**: SIGNOFF PASS rsc_slice-a0 and rsc_slice-b0 at `461e590` with the bench of `fbba5ca`, built again from an empty build folder (run
  clean-signoff3), every figure equal to `runs/signoff.csv`.
- **Top**: laid out again from `461e590` (run top-a0-reset2, `runs/clean-signoff3.rst`). It is not yet signed off at
  either revision. Both A0 closing rounds passed (`make stage-top-close`): the first ended at +13.1 ps setup and
  +10.0 ps hold extracted, the second at +40.6 ps setup on its estimate, each routed to 0 violations. Sign-off's slack check alone
  (`--only slack`) reads +32.1 ps setup and +6.6 ps hold on the closed A0 top.
- **Function**: at `461e590` the top's bench passes 12 of 12 runs, coverage passes and the mutants reach 28 of 30
  and 18 of 20 in control logic.

The top's figures in the table below are those of the top before `461e590` (run clean-signoff2 at `8e97c87`,
RTL of `40e7b58`) and no longer describe the delivered top.

Open:
- **Release backlog** (design review R37). One slice that releases many held words keeps `in_ready` low while
  records for it keep coming: 124 of 300 cycles after a release of 144 words, the bound that the interface
  specification gives (section Release backlog) and the bench checks. Holding the backlog needs about 7 kbit per
  slice and is left for after release 1.0. It is the only row in `signoff/pending`.
- **Release 1.0** has not been run. A trial of `signoff run --release` on the A0 slice (`runs/release-trial.rst`)
  passed every check but the record of timed endpoints, which commit `c9965e8` renewed.
- **Top sign-off at `461e590`**: `signoff run` of rsc_top at A0 and B0, the top's B0 round, flat timing and the
  project's checks of both revisions have not run on the new top.
- **Hand-off views** were built by `make handoff` on the build of clean-signoff1 only, whose top is superseded.

Known weaknesses are listed in `runs/closure.rst`, with the account of how the levels were closed. The integration
notes (`doc/integration.rst`) give what the chip needs.

## Targets and results

| Target | Specification | A0 (1149 ps) | B0 (1111 ps) | Run |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | no negative slack | slice +6.1 ps, top +27.9 ps | slice +33.9 ps, top +42.2 ps | sign-off of each level (slice-a0-rebuild2, top-a0-close7, slice-b0-rebuild2, clean-signoff1) |
| Hold, FF | no negative slack | slice +8.1 ps, top +9.6 ps | slice +10.0 ps, top +10.0 ps | as above |
| Flat timing through the slices | no negative slack, in both modes | func +6.1 / +8.1 ps, shift +3,643.5 / +8.1 ps | func +15.8 / +10.0 ps, shift +3,643.5 / +10.0 ps | flat-a0, flat-b0 of clean-signoff1 |
| `scan_en` in shift | timed with its port budget | +3,643.5 ps setup, +65.2 ps hold at 29,988 SE pins | | `scripts/flat_timing.tcl` at `3cf5a78` |
| Clock skew and insertion, flat | at most 100 ps and 595 ps | 84.6 ps slow, 96.3 ps fast; 532.5 ps | 84.3 ps, 96.4 ps; 532.6 ps | flat-a0, flat-b0 of clean-signoff1 |
| Throughput | 1 segment per cycle | 1.0 | 1.0 | bench run `workload` |
| In-order latency | at most 13 cycles | 12 cycles | 12 cycles | bench run `latency` |
| Release backlog | each slice accepts a segment every cycle | **open**: `in_ready` low 124 of 300 cycles after a release of 144 words | same | bench run `exhaust` |
| SLVT share | at most 32% per level | slice 13.3%, top 0.0% | slice 14.1%, top 0.0% | `make checks-a0`, `checks-b0` |
| Idle power | at most 15% of the workload | 3.2% (2.1630 of 67.3656 mW) | 3.2% (2.2489 of 69.7392 mW) | `make check-idle-power`, runs/idle-power.rst |
| Gated flops | at least 90% | slice 99.9%, top 96.9% | same | `make check-gating-slice`, `check-gating-top` |
| Scan | 8 chains per slice, 4 at the top | slice 8 x 785 flops; top 1,562, 1,563, 1,563 and 8 | same | `make check-scan-slice`, `check-scan-top` |
| Static IR drop | at most 2% (slice 0.6%, top 1.4%) | slice 0.42%, top 1.07% | slice 0.43%, top 1.09% | sign-off of each level |
| DRC, LVS | clean | pass | pass | sign-off of each level |
| Outline | slice at most 16,800 um2, top at most 150,200 um2, 3:1 | 16,615.4 um2; 150,155 um2 (670.8 x 223.8 um) | same | sign-off, `make check-floorplan-top` |
| Floorplan | four slices in a row, channels at most 12 um | 11.23 um channels; policy memories north, FIFO south; pins on their sides | same | `make check-floorplan-top` |
| Layers | slices M1 to M6, top M1 to M7, M8 and M9 power | pass | pass, M8 and M9 frozen | sign-off, `make check-floorplan-top` |
| Slice utilization | 52% | 52.2% placed | | slice-a0-route4 |
| ECO rounds | at most 4% of instances per level, frozen design | | slice 1.28%, top 0.22%; macros and grid unchanged, largest step 1.35 um | rsc_slice-b0, rsc_top-b0, runs/b0-rounds.rst |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of mutants, 70% of control | 12 of 12 runs; 100% of lines and branches at both levels; slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20; each survivor decided by an own check (one proved harmless, one killed by `make check-root-gate`, two change the words within the interface's freedom) | same RTL | sign-off of clean-signoff1, runs/mutants-survivors.rst |
| Cells | slice about 46,000 (corrected), top about 12,500 | slice 45,203 synthesized, 46,878 routed; top 14,979 synthesized | | sign-off figures |

## Building

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, and
for `make model` only `rumur` (`make model-tools` installs it). Make `build/` a link to a folder with room (for
example under `/var/cache`) before a long run.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the Debian packages it uses, then `make -j4 ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks on the RTL of both levels, the slice through placement with its floorplan and scan check, and `signoff run --early` on the placed slice and on the top's synthesized netlist |
| `make -j2 signoff` | every level from RTL to GDS with the B0 rounds, then `signoff run` on each level and revision, every project check on both revisions and flat timing; a stage is skipped when its inputs are those of its last pass in the build folder (`scripts/stage.sh`) |
| `make handoff` | the hand-off views of both revisions and levels, with a manifest |
| `make checks` | the project's own checks on both revisions |
| `make rounds` | the endpoint lists of each B0 round (`runs/b0-rounds/`) |
| `make check-mutant-proofs`, `check-root-gate`, `check-mutant-races` | the checks of the surviving mutants (`runs/mutants-survivors.rst`) |

CI passed in 954 s in a fresh clone of `8e97c87` with an empty HOME. At `461e590` its top steps were run one by one
(lock, design, bench, coverage and mutants; the early check of the synthesized top), not `.ci/run` as a whole.
`make -j2 signoff` takes about 6 h 20 min on 15 cores with 8 threads a stage, and up to two large jobs at once
(a detailed route takes about 17 GB, a top's `signoff run` about 12 GB): start no third one beside it.

The folders: `rtl/` (SystemVerilog), `models/` (memory models), `tb/` and `tests/` (testbench, check inputs,
proofs), `constraints/`, `flow/` and `mk/` (flow scripts and make fragments), `eco/` (B0 rounds), `signoff/`
(configurations, locked limits, pending items), `scripts/` (own checks), `model/` (Murphi models), `doc/` (plan,
interface, integration notes, design review) and `runs/` (run table, records, pictures).
