# Niesen-PIMC

Niesen-PIMC is a passive-intermodulation canceller for the receive path of an FDD radio unit. It
resamples the transmit signal onto the receive sample grid with a cubic Farrow interpolator,
forms the `x|x|^2` and `x|x|^4` basis terms, filters each with an adaptive NLMS filter and
subtracts the estimate from the received samples, while a rate loop tracks up to 100 ppm of drift
between the converters. Two interleaved receive branches share every unit at one complex sample
per cycle. The block `pimc` is taken from SystemVerilog RTL to an ASAP7 hard macro at 1.0 GHz with
the project's own Yosys and OpenROAD scripts. It holds 61,228 cells after synthesis (run 25) and
four `fakeregfile_128x64` SRAMs.

![routed pimc, run 25, wires coloured by metal](runs/25_routed.png)

The current source is release 1.4: release 1.3 with the rate loop's correlation taken on the
direction of the estimate, so that a common phase error of the coefficients no longer moves the
loop (specification, section Rate estimator). Run 25 (`runs/25_make_signoff.rst`), one `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of f914aab with an empty build folder, laid
out both levels from synthesis. `signoff run signoff/pimc.toml` ended in **SIGNOFF PASS** with 28
checks passed, and every own script passed on `pimc`'s final database, utilization at 56.99%
among them. `signoff run signoff/pimc_t2.toml` also ended in **SIGNOFF PASS** with 28 checks, but
the derivative's final-database checks failed on utilization (57.91%) and on fanout (two
branch-tag copies of 38 and 32 sinks), so the invocation ended with `1 failed` and the design is
not signed off as a whole: that needs one `make signoff` in which every level and every own
script passes. Later commits change documents and run records only.

Release 1.0 is commit 6ddaec9, signed off by run 10 with **SIGNOFF PASS** (28 passed, `--release`
29 passed). Release 1.1 adds `BYPASS` (`CONTROL` bit 2) as a functional ECO on release 1.0's final
database and is released from run 14 at commit 8035236 (`pimc_eco` **SIGNOFF PASS**, 30 passed,
`--release` 30 passed). Both releases miss the fanout target that the check by connectivity
measures (section Release 1.0). Release 1.2 (run 17) missed the utilization target at 57.10%.

## RTL freeze

The RTL is frozen for closure. Release 1.2 took release 1.1's bypass into `rtl/`, added
branch-tag copies as modules of their own for the fanout target (specification, section Pipeline
timing), and stops elaboration at any `TAPS` but 1, since two and three taps need the
derivative's rules. Release 1.3 changes only the rate loop's correlator, the normalization of the
coefficient update and the write enables of the saved residual, and release 1.4 only the rate
loop's correlation and its pipeline after the output (stages 21 to 26). The update pipeline has no freeze checks at stages 22 to 24, because they
could change an outcome only for a `COEF_FREEZE` pulse of at most three `clk` cycles, while two
register accesses are at least 80 cycles apart, at least 20 with a register port reset between
them, or 10 when a core reset also holds the first access (specification, section Pipeline
timing). A bench check in every run shows that no such pulse occurs, and it fails on its bad
input.

The outline is frozen. The floorplan stage builds it from its settings and reports beside it the
outline derived from the current netlist at 56% utilization and 1.6:1 (173.232 by 108.270 um in
run 10), and the floorplan check fails on any other die or core.

| outline | width | height | area |
|---|---|---|---|
| die | 173.664 um | 108.540 um | die_area_um2 18,849.5, goal at most 18,850 |
| core | 170.964 um | 105.840 um | 18,094.8 um2 |

## Targets and results

Figures are from run 25 (`runs/25_make_signoff.rst`), release 1.4: `signoff run
signoff/pimc.toml --record` on the final database, with extracted parasitics and 5% OCV, and the
own scripts on that database, in one `make signoff` from a clean checkout, unless the row says
otherwise. TAPS is 1, the value that brings synthesis nearest 50,000 cells (60,806 cells at 1,
70,379 at 2, 81,164 at 3, run 03).

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +16.8 ps worst slack, func mode | met |
| hold at SS, TT and FF, func and shift | 8 ps uncertainty | +15.7 ps SS, +14.1 ps TT, +8.2 ps FF | met |
| port budgets, drivers, loads, derates | as in the specification | `sdc`, `constrained`, `exceptions`, `clocks` pass | met |
| clock tree | built, slew and skew within limits | clk 231.6 to 276.3 ps at SS, 44.7 ps across its flip-flops (`make clock-report`) | met |
| SLVT share | at most 32% of cells | 4.2% of 70,456 cells on the final database | met |
| latency, buffer read to output | at most 21 cycles, equal for both branches | 20 (22 port to port), every beat checked by the bench | met |
| stage balance | 55% to 100% of the period at SS | 62.5% to 98.2% on the final database, extracted, propagated clocks | met |
| fanout | at most 24 sinks on the branch-tag, phase and coefficient nets | worst 24 (`u_basis.stage14_branch`), registers found by connectivity | met |
| utilization | 56% | 56.99% of cells, taps and macros on the final database, within the check's 1 point; decap 18.13% apart | met |
| static IR drop | 3% per rail, each SRAM at 2 mW | 1.78% (12.4 mV) at 59.97 mW | met |
| DRC and LVS | no marker beyond a stock block's | pass; LVS traced | met |
| throughput | at least 1.0 sample per cycle | 1.0000 (`workload` run) | met |
| scan | 16 chains within 5% | 16 chains of 345 to 346 flip-flops; `make scan-shift` passes on the final netlist | met |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches (sign-off's `coverage`) | met |
| mutants | as the sign-off command sets | 30 of 30 caught, 20 of 20 in control logic | met |
| outline | 18,850 um2 at most, frozen | 18,849.5 um2, frozen die and core | met |
| views | read back within 6 ps | every port of four instances within 5.08 ps, three broken models fail | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, in one `make signoff` from a clean checkout (run 25) | met for `pimc`; in the same invocation `pimc_t2` passed the sign-off and failed its utilization and fanout checks |

## Release 1.0

Release 1.0 is commit 6ddaec9, signed off by run 10 (`runs/10_release.rst`):

- `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone at 6ddaec9, from an empty build
  folder, took 180 minutes on a shared machine and ended with `0 failed`: SIGNOFF PASS, 28
  passed, and every own script passed on the final database.
- `signoff run signoff/pimc.toml --release` on that build, against run 09's recorded figures:
  SIGNOFF PASS, 29 passed, nothing open. `runs/signoff.csv` now holds run 10's figures.
- The hand-off views (`make views`) are built from that run's final database and read back by
  `make view-readback` (integration notes, section Read-back of the views).

Closed at this release: the frozen outline as a floorplan setting with its check and area goal,
stage balance and fanout reported from the final database, the lockup latch's flow-only hold
check, decap before detailed routing, the register port at a walking `cfg_clk` phase, accesses
in flight that clear `COEF_FREEZE`, set and clear `RATE_FREEZE` and write `NOMINAL_STEP`, the
removal of the freeze checks that could not decide, and one invocation of `make signoff` with
the timing ECO in the chain.

The fanout report of releases 1.0 and 1.1 gave a worst of 24 sinks, but its check picked the
registers by name. The check that finds them by connectivity (verification document, section
Fanout check) fails release 1.0's detailed placement, rebuilt at commit b411967 whose `rtl/` and flow
are release 1.0's: `u_nlms.stage15_branch` drives 137 sinks and `u_fir.stage20_branch` 133, against
the limit of 24. Release 1.1's ECO left both registers as they were, so both releases miss the
fanout target. Releases 1.2 and 1.3 copy them.

## Release 1.1

While `BYPASS` is set, `out_tdata` carries each beat's receive sample unchanged, with the same
`out_tvalid`, `out_tuser` and latency of 20 on both branches, and the estimate, residual,
coefficient update and rate loop run exactly as with the bit clear. A core reset clears the bit.
A write at edge R+19 of a sample changes that sample's beat (specification, sections Output bypass
and Pipeline timing). In release 1.0 the bit reads 0.

Release 1.1 was built as an ECO. Its change to the RTL, the model, the bench and the cases is
`eco/bypass.patch`, which `make eco-src` applied to a copy in `build/eco/src`. With
`BUILD_DIR=build/pimc_eco`, make synthesized the patched RTL and ran `flow/bypass_patch.tcl` on
release 1.0's final database: it added the 33 flip-flops and their gates by query on the netlist,
placed them in free row runs with every release 1.0 cell locked (taking out decap only where a
scan flip-flop needed the sites), hung far new loads of release 1.0 nets behind new buffers,
stitched the flip-flops into three chains as strings of 11 with one buffer at each string's head,
clocked them from one new buffer beside an ungated leaf, and routed incrementally.
`flow/bypass_eco.tcl` then repaired only the patch's cells with extracted parasitics, and release
1.0's finish stage wrote the final database and GDS.

Releases 1.2 and 1.3 hold the bypass in `rtl/` and are laid out from synthesis, so their layouts
need none of this. The ECO's scripts stay in the tree, outside the build and CI: `eco/bypass.patch`,
`flow/bypass_patch.tcl`, `flow/bypass_eco.tcl`, `flow/bypass_place.tcl`, `flow/settings/bypass.tcl`,
`flow/eco_image.py`, `scripts/report_eco_clock.tcl`, `scripts/compare_eco_clock.py` with its cases
`tests/cases/checks/eco_clock_*.tsv`, and `signoff/pimc_eco.toml`. They run at commit 8035236, whose
`make signoff` rebuilds releases 1.0 and 1.1; at later commits `rtl/` holds a later release's
source.

Figures are from run 14 (`runs/14_release.rst`), `signoff run signoff/pimc_eco.toml` in `make
signoff` at commit 8035236 on release 1.1's final database, unless the row says otherwise:

| target | specification | release 1.1, run 14 | status |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `pimc_eco`: SIGNOFF PASS, 30 passed, `--release`: SIGNOFF PASS, 30 passed; `pimc` on release 1.0: SIGNOFF PASS, 29 passed, `--release` passed | met |
| core clock, setup at SS | 1.0 GHz | +15.1 ps | met |
| hold, func and shift | 8 ps uncertainty | +17.7 ps SS, +12.0 ps TT, +2.4 ps FF (release 1.0's own path from `stage20_residual[2]` to `u_rate.stage21_residual[2]`) | met |
| ECO | release 1.0 kept | 148 cells added, 0 removed, resized or moved; 27 decap cells taken out; 395 nets rerouted; `frozen` 7 of 7 | met |
| clock of the new flip-flops | no clock gate, 1.0 sinks kept | largest move of a 1.0 sink +5.77 ps at SS, +3.86 ps at FF; port skew 14.9 ps | met |
| scan | 16 chains within 5% | 13 of 330 and 3 of 341 flip-flops; `make scan-shift` passes | met |
| utilization | 56% | 56.98% of cells, taps and macros; decap 18.51% apart | met |
| static IR drop, power | 3% | 1.78% at 59.76 mW | met |
| DRC and LVS | as release 1.0 | 0 violations; LVS traced clean | met |
| coverage, mutants | 90%, as the sign-off command sets | 99.4% and 97.7%; 30 of 30 and 20 of 20 | met |
| views | read back within 6 ps | every mode and corner within 4.75 ps, output hold and resets compared, three broken models fail | met |

## Derivative pimc_t2

`pimc_t2` is `pimc`'s design with memory taps, two per term by default and three accepted, a macro
of its own for radio units that need them. Its source is `rtl/` with `derivative/pimc_t2.patch`,
applied by `make t2-src`, and it builds with `make BUILD_DIR=build/pimc_t2 THREADS=7`. The patch
holds the rules that memory taps need (specification, section Derivative pimc_t2): the correlator
skip over the tap delay line, a leak of the memory taps, and updates normalized by the running
power over every term and tap, and an update order taken from a 16-bit LFSR per branch (section
Update order), since a fixed order diverged at two taps on legal signals. The convergence bench, in
CI, runs 42 cases on `pimc` at `TAPS` 1 and on the derivative at `TAPS` 2 and 3 (verification
document, section Convergence). At commit f914aab it passes 35 runs with 8 listed misses at `TAPS`
1 and 82 runs with 3 listed misses at `TAPS` 2 and 3. The misses are channel memory at one tap
(six), the two `tones_e` cases at 44.7 dB against 45 dB, and two channels with memory on a wide
band whose memory taps the leak pulls towards zero (28.1 to 29.8 dB at `TAPS` 2 and 3). They
stand in `tests/cases/converge.misses`, and the bench fails on any other.

It is laid out in the outline frozen at run 15 (die 187.056 x 116.910 um, 21,868.7 um2, core
184.356 x 114.210 um), with its own settings in `flow/settings/pimc_t2.tcl`: its global-route
stage repairs on the placement estimate with a setup margin 24 ps higher and routes the whole
design again afterwards, and its timing ECO routes every net again, without the incremental
router, without the area recovery, with the decap cells free to move and with a setup margin of
16 ps. These settings follow the errors and the last setup miss of run 24
(`runs/24_make_signoff.rst`).

In run 25 its source synthesized to 73,518 cells and every stage ran in the one `make signoff`.
The final database holds 85,603 cells at 57.91%, with setup +7.9 ps at SS and hold +3.6 ps at FF.
`signoff run signoff/pimc_t2.toml` gave **SIGNOFF PASS** with 28 checks; the view read-back (5.13
ps), clock report, scan shift and reset run passed; the final-database checks failed on
utilization, on the floorplan check through that utilization, and on fanout, where two branch-tag
copies of the commit's coefficient read drive 38 and 32 sinks against 24. The derivative is
therefore not signed off.

![routed pimc_t2, run 25, wires coloured by metal](runs/25_t2_routed.png)

## Open points

- `pimc_t2` is not signed off. In run 25 its utilization misses the target (57.91% against 56%
  within 1 point): the placer's buffers, the clock tree and hold repair come on top of the
  synthesized area of its frozen outline, which was derived from 72,000 cells where its source
  now synthesizes to 73,518. Its recorded attempts are the stage prefixes and centre-select copies
  of run 22 (57.70% to 57.24%) and, in run 24, the area recovery of the timing ECO, which removed
  113.2 um2 of its 294.5 um2 goal before the resizer stopped the repair after it (RSZ-0074); the
  derivative's ECO now runs without the incremental router, inside whose session alone the
  recovery has run. That is two attempts, not the three that the requirements ask for. Its fanout
  check fails on two branch-tag copies of the commit's coefficient read (38 and 32 sinks), a
  failure new in run 25 whose cause is not analysed. The rows stand in `signoff/pending`.
- The convergence bench's listed misses: channel memory at one tap, which one tap cannot
  represent or which biases the rate loop on a narrow band (six runs), `tones_e` at 44.7 dB at
  one tap, and channel memory on a wide band at two and three taps, where the memory-tap leak costs
  depth (`held_out_04` 28.1 and 29.0 dB, `held_out_22` 29.8 dB on one branch). A leak scaled with
  `STEP` passed `held_out_04` and failed two other runs (verification document, section
  Convergence); it is not in the design.
- The flow's sessions read the SDC before the parasitics. On a port path whose input delay is
  referred to a clock pin this reads hold better than the sign-off: +6.2 ps against +0.3 ps on
  run 22's derivative. On run 24's `pimc` the worst hold path starts at a flip-flop and both read
  +9.9 ps (run 24's record, section Hold at FF). In run 25 the flow's report and the sign-off
  read the same worst hold on both levels (+8.2 ps and +3.6 ps at FF). The recorded figure is the
  sign-off's.
- The fanout check by connectivity misses branch tags that pass through logic and phase or
  coefficient values more than one stage of logic from their loop state (verification document,
  section Fanout check). Outside its three kinds of net, select and operand registers drive
  more than 24 sinks in run 25 (156, worst `u_buffer.stage00_bank_swap_reg`, 321), which the
  specification does not limit.
- The ECO extracts with the via resistances of the technology LEF, while the sign-off command
  sets its own. In run 25 the ECO's routed setup (+16.2 ps at SS, before its repair) and the
  sign-off's (+16.8 ps) lie within 0.6 ps.
- The kit's RVT FF Liberty is a newer version than its SS one, and OpenSTA warns (STA-1111) on
  a few cells.
- DRC runs on 40 of the die's 198 windows, as the sign-off command draws them.
- The early timing models keep the late tables' slope against load and the late output slews,
  so they are exact only at the 10 fF load (integration notes, section Read-back of the views).
- The integration notes give release 1.0's figures (run 10); release 1.4's are in run 25's record.
- The bench's open points are listed in the verification document, section Known gaps.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macro and the clock-gate cell |
| `eco/` | release 1.1's patch of the RTL, model, bench and cases (section Release 1.1), and `area_recover.patch`, run 21's first area recovery with its wider margins, which applies with `patch -p1` at commit d4abcd4; both kept out of the build and CI |
| `derivative/` | the derivative's patch of the RTL, model, bench and cases |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking top-level testbench, coverage script, gate-level scan shift and reset benches |
| `tests/cases/` | generated stimulus and expected output, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's constraints with `scan_en` free |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and reports: utilization, Vt mix, floorplan, fanout, stage balance, constraints, clock tree, scan shift, reset run |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys
with `read_slang`, OpenROAD, Verilator with `verilator_coverage`, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-checks and the case check, `signoff run signoff/pimc.toml --only
lock,design,bench,mutants`, the line and branch coverage of the RTL (at least 90% each), the
convergence bench at `TAPS` 1, and the flow through detailed placement. On the placed database
seven jobs of two threads then run side by side: the constraint checks in both modes and on a bad SDC, `signoff run --early`, the
floorplan, Vt and fanout checks, the scan shift and the four-state reset simulations of the
placed netlist, the reset run with an early core release, which must fail, and each own check on
its bad input. For the derivative it runs the model's self-checks and the case check of the copy
that `make t2-src` writes, `signoff run signoff/pimc_t2.toml --only lock,design,bench,mutants`,
the coverage of that copy's RTL, the convergence bench at `TAPS` 2 and 3, and the flow through
global placement, on which
`signoff run signoff/pimc_t2.toml --early` follows. The floorplan check is not run there: it
wants a legal placement, and on the global placement it fails on repair buffers that stand inside
the macros' keep-out (CI at 6c9a3a9).

`make test` runs these targets one after another at `THREADS`. `.ci/run` runs the same targets
laid out on the 15 cores with pinned thread counts, the longest first, as in the table below, and
fails when `make test` holds a target that the layout does not run. Each job writes its log to
`build/ci/<job>.log`. The run prints each job's result with its time and key lines, then the time
of the whole run and the count of passed and failed jobs, and exits nonzero when any job failed.
A check on a placement that failed is not run and counts as failed.

| threads | jobs in order, each with its `THREADS` |
|---|---|
| 8 | `test-place` (8), `pimc` through detailed placement |
| 7 | `test-flow-t2` (7), `pimc_t2` through global placement, then the two lanes below |
| 3 of those 7 | `test-function` (3), `test-flow-t2-early` (3) |
| 4 of those 7 | `test-function-t2` (4), `test-coverage-t2`, `test-coverage`, `test-converge`, `test-converge-t2`, `test-model-t2`, `test-model` |
| 14, once all of the above are done | `test-flow`, the seven placed checks of `pimc` at 2 threads each |

The coverage runs build with 4 threads, and the model checks use one.
`.ci/run` in a fresh clone at e33e636, with an empty HOME and the machine otherwise idle, took
1241 s (21 minutes) against the aim of 20 and ended with 13 passed and 0 failed. At f59331e it
took 1021 s and ended with 12 passed and 0 failed. At d846001 it
took 964 s while the derivative's timing ECO ran beside it with 7 threads (CI at nice 10). `pimc`'s placement took 830 s of it and its placed checks 134 s,
so `pimc`'s own chain sets the time; the derivative's flow through global placement took 434 s.
`signoff run` found no `../shared` beside that clone, so its `lock` check was not applicable
there. The layout has not been timed on an idle machine.

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make grt` | clock tree with setup and hold repair, global route with repair |
| `make route`, `make finish`, `make gds` | detailed route, the timing ECO, fill and final database, GDS |
| `make eco` | the timing ECO on the routed database: hold and setup repair with extracted parasitics, where either misses its floor, then incremental routing |
| `make views` | hand-off views in `$(BUILD_DIR)/views/`, each named after the design (`pimc` or `pimc_t2`): timing and LVS netlists, LEF, SPEF, SDC per mode, a late and an early Liberty model of each mode at SS and FF, GDS |
| `make view-readback` | a top of four instances linked against the LEF and each model pair, its port timing (output hold and resets included) compared with the block's own within 6 ps, and three broken models that must fail |
| `make signoff` | two lanes within the 15 cores. The first builds every stage of `pimc` to GDS and views at `THREADS` (8), and runs `signoff run signoff/pimc.toml` and the own scripts on its database (final-database checks, view read-back, clock report, scan shift, reset run, bad-input cases). The second runs `make t2-src`, builds `pimc_t2` from synthesis to GDS and views at `T2_THREADS` (7), and runs `signoff run signoff/pimc_t2.toml -j 7` and the same own scripts on its database except the cases. Every result goes into `build/pimc/reports/signoff_summary.txt`, those of `pimc_t2` under names ending in `_t2`. `SIGNOFF_ARGS=--record` records both runs' figures in `runs/signoff.csv` |
| `make t2-src` | applies `derivative/pimc_t2.patch` to a copy in `build/t2/src`, regenerates its cases at two taps and writes its design file |
| `make BUILD_DIR=build/pimc_t2 THREADS=7 gds views` | the derivative `pimc_t2` from synthesis to GDS and views, once `make t2-src` has run. The stage targets, `checks`, `final-checks`, `view-readback`, `clock-report`, `scan-shift`, `reset-x` and `image` take the same `BUILD_DIR` and use the flow folder `build/t2/flow`, in which each settings file is followed by `flow/settings/pimc_t2.tcl` |
| `make test-converge` | the convergence bench on `pimc` at `TAPS` 1, every case of `tests/cases/converge.cases` and the generated `tests/cases/converge_held_out.cases`, at most six runs at a time |
| `make test-converge-t2` | the same bench and cases on the derivative's copy at `TAPS` 2 and 3 |
| `make final-checks` | utilization, Vt mix, floorplan and fanout on the final database, stage balance with its extracted parasitics and propagated clocks; the stage-balance and fanout reports go into the views |
| `make checks PLACED=build/pimc/5_dpl.odb` | utilization, Vt mix, floorplan, fanout and stage balance at placement |
| `make clock-report` | insertion delay and skew of each clock at SS and at FF, one corner a session |
| `make scan-shift`, `make reset-x` | scan shift through all 16 chains and the four-state reset run, on the final netlist. The bench instantiates the netlist's only module, or the one that `NETLIST_TOP` names |
| `make test-coverage` | `tb/coverage.sh`, line and branch coverage of the RTL |
| `make check-cases` | each own check on its bad input, which must fail |
| `make image`, `make route-image` | the placement picture and the routed picture |
| `tb/run.sh` | the bench in Verilator, outside the sign-off command |
| `python3 model/cases.py` | regenerates the vector cases |

A stage reruns when the checksum of its inputs changes. `THREADS` (default 8) sets the tools'
threads; the runs recorded in `runs/` used 8.

The sign-off command is the project's sign-off, and the own scripts only cover what it does not
check: the scan shift through every chain, the four-state reset, the clock tree report, the
view read-back and the floorplan, utilization, Vt, fanout and stage-balance checks of the
specification.
