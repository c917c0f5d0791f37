# Niesen-PIMC

Niesen-PIMC is a passive-intermodulation canceller for the receive path of an FDD radio unit. It
resamples the transmit signal onto the receive sample grid with a cubic Farrow interpolator,
forms the `x|x|^2` and `x|x|^4` basis terms, filters each with an adaptive NLMS filter and
subtracts the estimate from the received samples, while a rate loop tracks up to 100 ppm of drift
between the converters. Two interleaved receive branches share every unit at one complex sample
per cycle. The block `pimc` is taken from SystemVerilog RTL to an ASAP7 hard macro at 1.0 GHz with
the project's own Yosys and OpenROAD scripts. It holds 61,694 cells after synthesis (run 24) and
four `fakeregfile_128x64` SRAMs.

![routed pimc, run 24, wires coloured by metal](runs/24_routed.png)

The current source is release 1.3: release 1.2 with the rate loop's centred correlator, the
coefficient update normalized by the power of both basis terms (specification, sections
Coefficient update and Rate estimator), and branch copies of the saved residual's write enables.
Run 24 (`runs/24_make_signoff.rst`), one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 8d6ec0c with an empty build folder, laid `pimc` out from synthesis with the area
recovery at the start of the timing ECO. On its final database `signoff run signoff/pimc.toml`
ended in **SIGNOFF PASS** with 28 checks passed, and every own script passed, utilization at
56.88% among them. The same invocation failed for the derivative `pimc_t2`, whose global-route
stage stopped on a tool error (section Derivative pimc_t2), so it ended with `7 failed`, and the
design is not signed off as a whole: that needs one `make signoff` in which every level passes.
The flow changes made since 8d6ec0c for the derivative act only where its settings select them,
so `pimc`'s stages run as in run 24.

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
coefficient update and the write enables of the saved residual. The update pipeline has no freeze checks at stages 22 to 24, because they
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

Figures are from run 24 (`runs/24_make_signoff.rst`), release 1.3: `signoff run
signoff/pimc.toml --record` on the final database, with extracted parasitics and 5% OCV, and the
own scripts on that database, in one `make signoff` from a clean checkout, unless the row says
otherwise. TAPS is 1, the value that brings synthesis nearest 50,000 cells (60,806 cells at 1,
70,379 at 2, 81,164 at 3, run 03).

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +17.5 ps worst slack, func mode | met |
| hold at SS, TT and FF, func and shift | 8 ps uncertainty | +12.4 ps SS, +13.1 ps TT, +9.9 ps FF | met |
| port budgets, drivers, loads, derates | as in the specification | `sdc`, `constrained`, `exceptions`, `clocks` pass | met |
| clock tree | built, slew and skew within limits | clk 235.0 to 269.8 ps at SS, 34.8 ps across its flip-flops (`make clock-report`) | met |
| SLVT share | at most 32% of cells | 3.7% of 70,244 cells on the final database | met |
| latency, buffer read to output | at most 21 cycles, equal for both branches | 20 (22 port to port), every beat checked by the bench | met |
| stage balance | 55% to 100% of the period at SS | 64.2% to 98.2% on the final database, extracted, propagated clocks | met |
| fanout | at most 24 sinks on the branch-tag, phase and coefficient nets | worst 24 (`u_basis.stage14_branch`), registers found by connectivity | met |
| utilization | 56% | 56.88% of cells, taps and macros on the final database, within the check's 1 point; decap 18.21% apart | met |
| static IR drop | 3% per rail, each SRAM at 2 mW | 1.77% (12.4 mV) at 59.80 mW | met |
| DRC and LVS | no marker beyond a stock block's | pass; LVS traced | met |
| throughput | at least 1.0 sample per cycle | 1.0000 (`workload` run) | met |
| scan | 16 chains within 5% | 16 chains of 343 to 345 flip-flops; `make scan-shift` passes on the final netlist | met |
| coverage | 90% of lines and branches | 99.4% of lines, 97.9% of branches (sign-off's `coverage`) | met |
| mutants | as the sign-off command sets | 30 of 30 caught, 20 of 20 in control logic | met |
| outline | 18,850 um2 at most, frozen | 18,849.5 um2, frozen die and core | met |
| views | read back within 6 ps | every port of four instances within 4.05 ps, three broken models fail | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, in one `make signoff` from a clean checkout (run 24) | met for `pimc`; the invocation failed for `pimc_t2` |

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
power over every term and tap. The convergence bench, in CI, runs 41 cases on `pimc` at `TAPS` 1
and on the derivative at `TAPS` 2 and 3 (verification document, section Convergence). At commit
3666b5a every case of the earlier bench and the seven narrow, one-sided, wide and memory signals
pass at `TAPS` 2 and 3, and at `TAPS` 1 all but the two `tones_e` cases, which cancel 44.7 dB
against 45 dB. Of the 24 held-out cases 12, 16 and 11 fail at `TAPS` 1, 2 and 3, most of them
narrow bands on one side of the centre. The failing runs stand in `tests/cases/converge.misses`
as listed misses, and the bench fails on any other.

It is laid out in the outline frozen at run 15 (die 187.056 x 116.910 um, 21,868.7 um2, core
184.356 x 114.210 um), with its own settings in `flow/settings/pimc_t2.tcl`: its global-route
stage repairs on the placement estimate with a setup margin 24 ps higher and routes the whole
design again afterwards, and its timing ECO routes every net again, without the incremental
router, without the area recovery and with the decap cells free to move. These settings follow
the errors of run 24, where the incremental router stopped the global-route repair (GRT-0229)
and the resizer the ECO's setup repair (RSZ-0074), and a resized register found no site among
locked cells (DPL-0036) (`runs/24_make_signoff.rst`).

In run 24 its source synthesized to 73,913 cells. The `make signoff` of that run stopped in the
derivative's global-route stage. Resumed by hand from that stage with the settings above, global
route gave 57.90% and setup -30.5 ps on global routes, detailed route 0 violations and setup
-6.5 ps and hold -4.9 ps extracted.
The timing ECO, which routes the whole design again, stopped eight times on tool and script
errors before it repaired, legalized and routed from ed6ee67 with 0 violations. The final
database holds 85,672 cells at 57.93%, with hold +6.4 ps at FF and one endpoint 5.8 ps short of
setup at SS in the flow's report (`scan_in[0]` to `u_csr.coef_index[0]_reg`). Its sign-off has
no result in the run's record, so the derivative is not signed off from this source.

![routed pimc_t2, run 24's resumed lane, not signed off, wires coloured by metal](runs/24_t2_routed.png)

## Open points

- `pimc_t2` is not signed off: the `make signoff` of run 24 stopped in its global-route stage on
  a tool error, and the lane resumed by hand is recorded in run 24's record. Its utilization
  misses the target (57.90% at global route, against 56% within 1 point): the placer's buffers,
  the clock tree and hold repair come on top of the synthesized area of its frozen outline, which
  was derived from 72,000 cells where its source now synthesizes to 73,913 (57.93% on the final
  database of the resumed lane). Its attempts were the
  stage prefixes and centre-select copies of run 22 (57.70% to 57.24%) and, in run 24, the area
  recovery of the timing ECO, which removed 113.2 um2 of its 294.5 um2 goal before the resizer
  stopped the repair after it (RSZ-0074, which stopped it without the recovery too). The
  derivative's ECO now runs without the incremental router, inside whose session alone the
  recovery has run, and without the recovery. Both rows stand in `signoff/pending`.
- The flow's sessions read the SDC before the parasitics. On a port path whose input delay is
  referred to a clock pin this reads hold better than the sign-off: +6.2 ps against +0.3 ps on
  run 22's derivative. On run 24's `pimc` the worst hold path starts at a flip-flop and both read
  +9.9 ps (run 24's record, section Hold at FF). The recorded figure is the sign-off's.
- The fanout check by connectivity misses branch tags that pass through logic and phase or
  coefficient values more than one stage of logic from their loop state (verification document,
  section Fanout check). Outside its three kinds of net, select and operand registers drive
  more than 24 sinks in run 24 (154, worst `u_buffer.stage00_bank_swap_reg`, 321), which the
  specification does not limit.
- The leak of the memory taps costs depth on a channel with true memory: 41 to 43 dB against 53
  to 54 dB without it in the model's case C (verification document, section Convergence).
- The ECO extracts with the via resistances of the technology LEF, while the sign-off command
  sets its own. In run 24 the ECO's routed setup (+17.8 ps at SS, before its repair) and the
  sign-off's (+17.5 ps) lie within 0.3 ps.
- The kit's RVT FF Liberty is a newer version than its SS one, and OpenSTA warns (STA-1111) on
  a few cells.
- DRC runs on 40 of the die's 198 windows, as the sign-off command draws them.
- The early timing models keep the late tables' slope against load and the late output slews,
  so they are exact only at the 10 fF load (integration notes, section Read-back of the views).
- The integration notes give release 1.0's figures (run 10); release 1.3's are in run 24's record.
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
`.ci/run` in a fresh clone at f59331e, with an empty HOME and the machine otherwise idle, took
1021 s (17 minutes) against the aim of 20 and ended with 12 passed and 0 failed. At d846001 it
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
