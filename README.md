# Niesen-PIMC

Niesen-PIMC is a passive-intermodulation canceller for the receive path of an FDD radio unit. It
resamples the transmit signal onto the receive sample grid with a cubic Farrow interpolator,
forms the `x|x|^2` and `x|x|^4` basis terms, filters each with an adaptive NLMS filter and
subtracts the estimate from the received samples, while a rate loop tracks up to 100 ppm of drift
between the converters. Two interleaved receive branches share every unit at one complex sample
per cycle. The block `pimc` is taken from SystemVerilog RTL to an ASAP7 hard macro at 1.0 GHz with
the project's own Yosys and OpenROAD scripts. It holds about 61,000 cells after synthesis and
four `fakeregfile_128x64` SRAMs.

![routed pimc, wires coloured by metal](runs/09_routed.png)

The design is signed off at its targets: the whole `signoff run signoff/pimc.toml` on run 09's
routed database ended in **SIGNOFF PASS** with 29 checks passed, the locked targets and the
recorded figures compared, and no pending item. Run 08 rebuilt every stage with `make signoff`
from an empty build folder in 125 minutes and missed hold in the `shift` mode by 3.2 ps at FF.
Run 09 took that build through the timing ECO stage, which added 77 hold buffers on the routed
database, and then through fill, GDS, the hand-off views and the whole sign-off. One `make
signoff` from an empty build folder with the timing ECO in the chain has not been run yet.

## RTL freeze

The RTL is frozen for closure as of run 06. From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit and its run record. The frozen outline
comes from 56% utilization of cells, taps and macros at 1.6:1. The floorplan sizes the core for
8,181.8 um2 of synthesized cells with scan flip-flops, grown by 1.09 for placement, and 1,123.6
um2 of SRAMs. At detailed placement in run 06 that was 10,020.9 um2 of cells, taps and macros
for 68,978 cells, 55.38% of the core. Runs 07 to 09 needed no RTL change.

| outline | width | height | area |
|---|---|---|---|
| die | 173.664 um | 108.540 um | die_area_um2 18,849.5 |
| core | 170.964 um | 105.840 um | 18,094.8 um2 |

## Targets and results

Figures are from run 09 (flow of commit 9d0797a, sign-off at 57f67cf, `runs/09_timing_eco.rst`):
the whole `signoff run signoff/pimc.toml` on the routed database, with extracted parasitics and
5% OCV, unless the row says otherwise. TAPS is 1, the value that brings synthesis nearest 50,000
cells (60,806 cells at 1, 70,379 at 2, 81,164 at 3).

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +16.1 ps worst slack, func mode | met |
| hold at SS, TT and FF, func | 8 ps uncertainty | +9.7 ps SS, +9.4 ps TT, +7.8 ps FF | met |
| hold in shift | 8 ps uncertainty | +9.7 ps SS, +9.4 ps TT, +7.8 ps FF | met |
| port budgets, drivers, loads, derates | as in the specification | `sdc`, `constrained`, `exceptions`, `clocks` pass; port skew 14.3 ps | met |
| clock tree | built, slew and skew within limits | clock slew 52.9 ps; clk 233.7 to 270.3 ps at SS, skew 36.6 ps (`make clock-report`) | met |
| SLVT share | at most 32% of cells | 4.4% of 70,784 cells on the final database, taps and fill aside (`scripts/check_vt_mix.tcl`) | met |
| latency, buffer read to output | at most 21 cycles, equal for both branches | 20 (22 port to port), every beat checked by the bench | met |
| stage balance | 55% to 100% of the period at SS | 61.8% to 98.9% at detailed placement (run 08) | met |
| utilization | 56% | 55.40% at detailed placement, 56.69% routed | met |
| static IR drop | 3% per rail, each SRAM at 2 mW | 1.78% (12.5 mV) at 59.45 mW | met |
| DRC and LVS | no marker beyond a stock block's | 0 violations; LVS traced clean | met |
| throughput | at least 1.0 sample per cycle | 1.0000 (`workload` run) | met |
| scan | 16 chains within 5% | 16 chains of 330 flip-flops; `make scan-shift` passes on the final netlist | met |
| coverage | 90% of lines and branches | 98.3% of lines, 96.0% of branches (`tb/coverage.sh`) | met |
| mutants | as the sign-off command sets | 30 of 30 caught, 20 of 20 in control logic | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed, `lock` and `record` included | met |

## Open points

- One `make signoff` from an empty build folder at the current commit, with the timing ECO in
  the chain, has not been run. Run 08 ran at 128d8ba, and run 09 continued its build.
- The timing ECO's retry after DRT-1231, which strips the wire of the pin's net and routes again,
  was not needed in run 09. In a trial on run 06's routed database with 142 hold buffers, the
  first route stopped with DRT-1231 on the `SI` pin of run 07, the retry stripped that net, and
  the second route passed the point where the first had stopped (205 markers after its third
  pass). That trial was still routing when this was written, so the retry has not yet been seen
  to finish clean.
- The ECO extracts with the via resistances of the technology LEF, while the sign-off command
  sets its own. Their worst setup slack agreed within 0.1 ps on runs 06 and 08, and so did the
  worst shift-mode hold of run 08.
- The flow times the path from the lockup latch to the first `clk` flip-flop of chain 0 against
  a `clk` edge that shift mode does not have, so hold repair puts a few buffers there.
- The kit's RVT FF Liberty is a newer version than its SS one, and OpenSTA warns (STA-1111) on
  a few cells.
- Decap cells are not placed.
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
lock,design,bench,mutants`, the line and branch coverage of the RTL (at least 90% each), the flow
through detailed placement with the constraint checks in both modes, `signoff run --early` on
the placed database, the floorplan, Vt and fanout checks, the scan shift and four-state reset
simulations of the placed netlist, and each own check on its bad input. `.ci/run` in a fresh clone
at 079f98d, with an empty HOME, passed in 30 minutes on this machine's 15 cores, beside a
4-thread routing run.

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make grt` | clock tree with setup and hold repair, global route with repair |
| `make route`, `make finish`, `make gds` | detailed route, the timing ECO, fill and final database, GDS |
| `make eco` | the timing ECO on the routed database: hold and setup repair with extracted parasitics, where either misses its floor, then incremental routing |
| `make views` | hand-off views in `build/pimc/views/`: netlist, LEF, SPEF, SDC per mode, Liberty at slow and fast |
| `make signoff` | every stage to GDS, the timing ECO included, and the views, `signoff run signoff/pimc.toml`, then the own scripts, into `build/pimc/reports/signoff_summary.txt`; `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make checks PLACED=build/pimc/5_dpl.odb` | utilization, Vt mix, floorplan, fanout and stage balance |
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
check: the scan shift through every chain, the four-state reset, the clock tree report and the
placement checks of the specification.
