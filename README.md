# Niesen-PIMC

Niesen-PIMC is a passive-intermodulation canceller for the receive path of an FDD radio unit. It
resamples the transmit signal onto the receive sample grid with a cubic Farrow interpolator,
forms the `x|x|^2` and `x|x|^4` basis terms, filters each with an adaptive NLMS filter and
subtracts the estimate from the received samples, while a rate loop tracks up to 100 ppm of drift
between the converters. Two interleaved receive branches share every unit at one complex sample
per cycle. The block `pimc` is taken from SystemVerilog RTL to an ASAP7 hard macro at 1.0 GHz with
the project's own Yosys and OpenROAD scripts. It holds about 61,000 cells after synthesis and
four `fakeregfile_128x64` SRAMs.

![placed pimc, registers coloured by unit](runs/03_placed.png)

The design is **not signed off**. It has been placed, a clock tree and a global route have been
built once, and detailed routing, scan stitching and the full sign-off run have not been done yet.

## Targets and results

Figures are from run 03 (commit 601b7e5, `runs/03_fanout_copies.rst`) at the SS corner with 5%
OCV, placement parasitics and ideal clocks, unless the row says otherwise. TAPS is 1, the value
that brings synthesis nearest 50,000 cells (60,806 cells at 1, 70,379 at 2, 81,164 at 3).

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | -0.1 ps worst slack after placement | placed only |
| hold at SS and FF | met, 8 ps uncertainty | +28.6 ps at SS, +8.6 ps at FF at global route (run 04, on run 02's placement) | met before detailed routing |
| setup after clock tree and global route | as above | -43.8 ps, 521 endpoints, no overflow (run 04) | open |
| port budgets, drivers, loads, derates | as in the specification | `signoff run --early`: `sdc`, `constrained`, `exceptions` pass | early only |
| SLVT share | at most 32% of cells | 1.2% | met at placement |
| latency, buffer read to output | at most 21 cycles, equal for both branches | 20 (22 port to port), every beat checked by the bench | met |
| stage balance | 55% to 100% of the period at SS | 58.7% to 100.0% | met at placement |
| fanout on the named nets | at most 24 sinks after placement | worst 24, of 601 registers | met at placement |
| utilization | 56% | 55.49% | met at placement |
| outline | 1.6:1, fixed at RTL freeze | die 174.960 x 109.350 um | not frozen |
| static IR drop | 3% per rail, each SRAM at 2 mW | not run | open |
| throughput | at least 1.0 sample per cycle | 1.0000 (`workload` run) | met |
| scan | 16 chains within 5% | flip-flops swapped to scan flip-flops, chains not stitched | open |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass (one survivor of 50); the rest not run | open |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected output, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks: utilization, Vt mix, floorplan, fanout, stage balance, constraints |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and Yosys
with `read_slang`, OpenROAD, Verilator, KLayout's Python module, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's self-checks and the case check, `signoff run signoff/pimc.toml --only
lock,design,bench,mutants`, the flow through detailed placement with the constraint checks in
both modes, `signoff run --early` on the placed database, the floorplan and Vt checks, and each
own check on its bad input. A fresh clone took 30 minutes on this machine's 15 cores with other
jobs running beside it.

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global and detailed placement into `build/pimc/` |
| `make cts`, `make grt` | clock tree with setup and hold repair, global route |
| `make checks PLACED=build/pimc/5_dpl.odb` | utilization, Vt mix, floorplan, fanout and stage balance |
| `make check-cases` | each own check on its bad input, which must fail |
| `tb/run.sh` | the bench in Verilator, outside the sign-off command |
| `python3 model/cases.py` | regenerates the vector cases |
| `make image` | the placement picture |

A stage reruns when the checksum of its inputs changes. `THREADS` (default 8) sets the tools'
threads.
