# Kerala-RSC receive segment coalescing engine

Kerala-RSC restores TCP sequence order on the receive path of a 400G NIC port and coalesces in-order segments into
aggregates. It takes one 128-bit segment record per cycle from the packet parser, steers it by flow index to one of
four hardened slices, and merges their words into one 128-bit stream to the DMA descriptor writer. Each slice keeps
128 flows with up to eight held segments each, in eight register files. The top holds the 512-flow policy table,
the output FIFO and the reference tick. It is built in ASAP7 at 870 MHz (A0) and raised to 900 MHz (B0) by timing
ECO on the frozen A0 databases.

<img src="runs/top-a0-reset4-routed.png" width="640" alt="Closed A0 top with its four slices (run top-a0-reset4)">

## State

The figures here come from commit `c21bf1f` (top, run top-a0-reset4) and `461e590` with the bench of `fbba5ca`
(slice, run clean-signoff3) unless a row names an earlier run.

- **Slice**: SIGNOFF PASS rsc_slice-a0 and rsc_slice-b0 (run clean-signoff3, and again at `c21bf1f`), every
  figure equal to `runs/signoff.csv`.
- **Top**: SIGNOFF PASS rsc_top-a0 (setup +33.3 ps, hold +6.7 ps) and rsc_top-b0 (+42.3 ps, +6.8 ps, 0.16% of
  cells touched by its round), run top-a0-reset4 (`runs/clean-signoff3.rst`). The project's checks pass at both
  revisions (`make checks-a0`, `checks-b0`), and `make handoff` built and read back the views of both (at
  `df067ed`).
- **Flat timing** through the slices passes at A0 and B0 in both modes: clock skew 87.9 and 93.8 ps at the slow
  and fast corners at A0 (limit 100 ps), 88.7 and 93.7 ps at B0.
- **Function**: the top's bench passes 12 of 12 runs, coverage 100% of lines and branches, mutants 28 of 30 and 18
  of 20 in control logic.
- **Build folder**: every stage of `make signoff` passed on the build of these runs, but commit `df067ed` changed
  the hand-off timing check in `flow/`, which the sign-off stages count among their inputs without reading it, so a
  later `make signoff` on that build runs the sign-offs, checks and flat timing again.

Open:
- **Release backlog** (design review R37). One slice that releases many held words keeps `in_ready` low while
  records for it keep coming: 124 of 300 cycles after a release of 144 words, the bound that the interface
  specification gives (section Release backlog) and the bench checks. Holding the backlog needs about 7 kbit per
  slice and is left for after release 1.0. It stands in `signoff/pending` as `backlog_stall`.
- **Release 1.0** has not been run. A trial of `signoff run --release` on the A0 slice (`runs/release-trial.rst`)
  passed every check but the record of timed endpoints, which commit `c9965e8` renewed.

Known weaknesses are listed in `runs/closure.rst`, with the account of how the levels were closed. The integration
notes (`doc/integration.rst`) give what the chip needs.

## Targets and results

| Target | Specification | A0 (1149 ps) | B0 (1111 ps) | Run |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | no negative slack | slice +6.1 ps, top +33.3 ps | slice +33.9 ps, top +42.3 ps | sign-off of each level (slice: clean-signoff3; top: top-a0-reset4) |
| Hold, FF | no negative slack | slice +8.1 ps, top +6.7 ps | slice +10.0 ps, top +6.8 ps | as above |
| Flat timing through the slices | no negative slack, in both modes | func +6.1 / +6.7 ps, shift +4,108.2 / +7.5 ps | func +19.9 / +6.6 ps, shift +4,108.2 / +7.6 ps | flat-a0, flat-b0 of top-a0-reset4 |
| `scan_en` in shift | timed with its port budget | +4,108.2 ps setup, +7.9 ps hold at 30,286 SE pins | +4,108.2 ps, +8.0 ps | flat-a0, flat-b0 of top-a0-reset4 |
| Clock skew and insertion, flat | at most 100 ps and 595 ps | 87.9 ps slow, 93.8 ps fast; 538.0 ps | 88.7 ps, 93.7 ps; 539.0 ps | flat-a0, flat-b0 of top-a0-reset4 |
| Throughput | 1 segment per cycle | 1.0 | 1.0 | bench run `workload` |
| In-order latency | at most 13 cycles | 12 cycles | 12 cycles | bench run `latency` |
| Release backlog | each slice accepts a segment every cycle | **open**: `in_ready` low 124 of 300 cycles after a release of 144 words | same | bench run `exhaust` |
| SLVT share | at most 32% per level | slice 13.3%, top 0.0% | slice 14.1%, top 0.0% | `make checks-a0`, `checks-b0` (top-a0-reset4) |
| Idle power | at most 15% of the workload | 3.2% (2.1714 of 67.3762 mW) | 3.2% (2.2578 of 69.7496 mW) | `make check-idle-power` (top-a0-reset4; split by level in runs/idle-power.rst, run clean-signoff1) |
| Gated flops | at least 90% | slice 99.9%, top 96.9% (4,838 of 4,993) | same | `make check-gating-slice`, `check-gating-top` (checks of top-a0-reset4) |
| Scan | 8 chains per slice, 4 at the top | slice 8 x 785 flops; top 1,660, 1,660, 1,661 and 8 | same | `make check-scan-slice`, `check-scan-top` (checks of top-a0-reset4) |
| Static IR drop | at most 2% (slice 0.6%, top 1.4%) | slice 0.42%, top 1.07% | slice 0.43%, top 1.09% | sign-off of each level (as for setup) |
| DRC, LVS | clean | pass | pass | sign-off of each level |
| Outline | slice at most 16,800 um2, top at most 150,200 um2, 3:1 | 16,615.4 um2; 150,155 um2 (670.8 x 223.8 um) | same | sign-off, `make check-floorplan-top` |
| Floorplan | four slices in a row, channels at most 12 um | 11.23 um channels; policy memories north, FIFO south; pins on their sides | same | `make check-floorplan-top` |
| Layers | slices M1 to M6, top M1 to M7, M8 and M9 power | pass | pass, M8 and M9 frozen | sign-off, `make check-floorplan-top` |
| Slice utilization | 52% | 52.2% placed | | slice-a0-route4 |
| ECO rounds | at most 4% of instances per level, frozen design | | slice 1.28%, top 0.16%; macros and grid unchanged, largest step 1.35 um in the slice | rsc_slice-b0, rsc_top-b0, runs/b0-rounds.rst |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of mutants, 70% of control | 12 of 12 runs; 100% of lines and branches at both levels; slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20; each survivor decided by an own check (one proved harmless, one killed by `make check-root-gate`, two change the words within the interface's freedom) | same RTL | sign-off of clean-signoff3 (slice) and top-a0-reset4 (top), runs/mutants-survivors.rst |
| Cells | slice about 46,000, top about 16,000 (both corrected) | slice 45,203 synthesized, 46,878 routed; top 15,816 synthesized, 20,516 routed | | sign-off figures, closing round |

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

`bash .ci/run` passed in 11 min 32 s in a fresh clone of `25ae760` with an empty HOME, with no other run on the
machine.
`make -j2 signoff` takes about 6 h 20 min on 15 cores with 8 threads a stage, and up to two large jobs at once
(a detailed route takes about 17 GB, a top's `signoff run` about 12 GB): start no third one beside it.

The folders: `rtl/` (SystemVerilog), `models/` (memory models), `tb/` and `tests/` (testbench, check inputs,
proofs), `constraints/`, `flow/` and `mk/` (flow scripts and make fragments), `eco/` (B0 rounds), `signoff/`
(configurations, locked limits, pending items), `scripts/` (own checks), `model/` (Murphi models), `doc/` (plan,
interface, integration notes, design review) and `runs/` (run table, records, pictures).
