# Niesen-PIMC

Niesen-PIMC is a passive-intermodulation canceller for the receive path of an FDD radio unit. It
resamples the transmit signal onto the receive sample grid with a cubic Farrow interpolator,
forms the `x|x|^2` and `x|x|^4` basis terms, filters each with an adaptive NLMS filter and
subtracts the estimate from the received samples, while a rate loop tracks up to 100 ppm of drift
between the converters. Two interleaved receive branches share every unit at one complex sample
per cycle. The block `pimc` is taken from SystemVerilog RTL to an ASAP7 hard macro at 1.0 GHz with
the project's own Yosys and OpenROAD scripts. It holds about 61,000 cells after synthesis and
four `fakeregfile_128x64` SRAMs.

![routed pimc, wires coloured by metal](runs/10_routed.png)

The block is released as 1.0 from run 10 at commit 6ddaec9: one `make signoff` from an empty
build folder rebuilt every stage, the timing ECO included, and ended in **SIGNOFF PASS** with 28
checks passed, the locked limits and the frozen outline's area goal compared, and every own
script passed. The release bars, `signoff run signoff/pimc.toml --release` on the same build, gave **SIGNOFF
PASS** with 29 checks passed, the recorded figures of run 09 compared, and nothing open.

## RTL freeze

The RTL is frozen for closure as of run 06. Since then it has changed once: the freeze checks at
stages 22 to 24 of the update pipeline were removed before run 10, because they can change an
outcome only for a `COEF_FREEZE` pulse of at most three `clk` cycles, while two register
accesses are at least 80 cycles apart (specification, section Pipeline timing). A bench check in
every run shows that no such pulse occurs, and it fails on its bad input.

The outline is frozen. The floorplan stage builds it from its settings and reports beside it the
outline derived from the current netlist at 56% utilization and 1.6:1 (173.232 by 108.270 um in
run 10), and the floorplan check fails on any other die or core.

| outline | width | height | area |
|---|---|---|---|
| die | 173.664 um | 108.540 um | die_area_um2 18,849.5, goal at most 18,850 |
| core | 170.964 um | 105.840 um | 18,094.8 um2 |

## Targets and results

Figures are from run 10 (commit 6ddaec9, `runs/10_release.rst`): the whole `signoff run
signoff/pimc.toml` in `make signoff` on the final database, with extracted parasitics and 5%
OCV, unless the row says otherwise. TAPS is 1, the value that brings synthesis nearest 50,000
cells (60,806 cells at 1, 70,379 at 2, 81,164 at 3, run 03).

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +15.1 ps worst slack, func mode | met |
| hold at SS, TT and FF, func | 8 ps uncertainty | +18.1 ps SS, +13.6 ps TT, +10.1 ps FF | met |
| hold in shift | 8 ps uncertainty | +18.1 ps SS, +13.6 ps TT, +5.7 ps FF | met |
| port budgets, drivers, loads, derates | as in the specification | `sdc`, `constrained`, `exceptions`, `clocks` pass; port skew 16.2 ps | met |
| clock tree | built, slew and skew within limits | clock slew 38.8 ps; clk 232.7 to 268.9 ps at SS, 36.2 ps across its flip-flops (`make clock-report`) | met |
| SLVT share | at most 32% of cells | 4.3% of 71,041 cells on the final database, taps, decap and fill aside | met |
| latency, buffer read to output | at most 21 cycles, equal for both branches | 20 (22 port to port), every beat checked by the bench | met |
| stage balance | 55% to 100% of the period at SS | 66.4% to 98.5% on the final database, extracted, propagated clocks | met |
| utilization | 56% | 56.85% of cells, taps and macros on the final database; decap 18.55% apart | met |
| decap | placed | 19,908 cells, 3,356.3 um2, before detailed routing | met |
| static IR drop | 3% per rail, each SRAM at 2 mW | 1.78% (12.5 mV) at 59.64 mW | met |
| DRC and LVS | no marker beyond a stock block's | 0 violations; LVS traced clean | met |
| throughput | at least 1.0 sample per cycle | 1.0000 (`workload` run) | met |
| scan | 16 chains within 5% | 16 chains of 330 flip-flops; `make scan-shift` passes on the final netlist | met |
| coverage | 90% of lines and branches | 99.4% of lines, 97.7% of branches (sign-off's `coverage`); 98.3% and 96.0% by `tb/coverage.sh` at the same RTL | met |
| mutants | as the sign-off command sets | 30 of 30 caught, 20 of 20 in control logic | met |
| outline | 18,850 um2 at most, frozen | 18,849.5 um2, frozen die and core | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed, `lock` and `goals` included; `--release`: SIGNOFF PASS, 29 passed, `record` compared | met |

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
the timing ECO in the chain. Later commits change only the records, the documents and the CI
targets of the Makefile, none of which a stage of the flow reads. What stays open is listed
below.

## Open points

- The ECO's retry after DRT-1231, which strips the wire of the pin's net and routes again, was
  not needed in runs 09 and 10 (0 retries). In a trial on run 06's routed database the retry
  passed the point where the first route had stopped, but it has not been seen to finish clean.
- The ECO extracts with the via resistances of the technology LEF, while the sign-off command
  sets its own. In run 10 the ECO's routed figures (setup +15.1 ps at SS) and the sign-off's
  (+15.1 ps) agree.
- The kit's RVT FF Liberty is a newer version than its SS one, and OpenSTA warns (STA-1111) on
  a few cells.
- DRC runs on 40 of the die's 198 windows, as the sign-off command draws them.
- The timing models carry one clock-to-output arc, the late one, so hold at the outputs and at
  chain joints between instances must be checked at the top level on the netlists (integration
  notes, section Read-back of the views).
- The bench's open points are listed in the verification document, section Known gaps.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macro and the clock-gate cell |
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
lock,design,bench,mutants`, the line and branch coverage of the RTL (at least 90% each), and the
flow through detailed placement. On the placed database seven jobs of two threads then run side
by side: the constraint checks in both modes and on a bad SDC, `signoff run --early`, the
floorplan, Vt and fanout checks, the scan shift and the four-state reset simulations of the
placed netlist, the reset run with an early core release, which must fail, and each own check on
its bad input.
`.ci/run` in a fresh clone at d103a92, with an empty HOME, passed (3 passed, 0 failed) in 29
minutes, while a 22-minute sign-off run with 8 threads shared the machine: the flow to detailed
placement took 24 minutes of it and the placed checks 4.

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make grt` | clock tree with setup and hold repair, global route with repair |
| `make route`, `make finish`, `make gds` | detailed route, the timing ECO, fill and final database, GDS |
| `make eco` | the timing ECO on the routed database: hold and setup repair with extracted parasitics, where either misses its floor, then incremental routing |
| `make views` | hand-off views in `build/pimc/views/`: timing and LVS netlists, LEF, SPEF, SDC per mode, Liberty models of each mode at SS and FF, GDS |
| `make view-readback` | a top of four instances linked against the LEF and each model, its port timing compared with the block's own within 6 ps, and two broken models that must fail |
| `make signoff` | every stage to GDS, the timing ECO included, and the views, `signoff run signoff/pimc.toml`, then the own scripts (final-database checks, view read-back, clock report, scan shift, reset run, bad-input cases), into `build/pimc/reports/signoff_summary.txt`; `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make final-checks` | utilization, Vt mix, floorplan and fanout on the final database, stage balance with its extracted parasitics and propagated clocks; the stage-balance and fanout reports go into the views |
| `make checks PLACED=build/pimc/5_dpl.odb` | utilization, Vt mix, floorplan, fanout and stage balance at placement |
| `make clock-report` | insertion delay and skew of each clock at SS and at FF, one corner a session |
| `make scan-shift`, `make reset-x` | scan shift through all 16 chains and the four-state reset run, on the final netlist |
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
