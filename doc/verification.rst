============
Verification
============

The block is verified at the top level against a bit-exact reference model. The model in
``model/pimc_model.py`` was written from the specification alone, steps one ``clk`` cycle at a
time and reproduces every rounding point and every feedback timing of the specification's
pipeline timing table. ``model/cases.py`` drives it with deterministic transmit and receive
signals and writes each case's stimulus and expected output beats to ``tests/cases/``. The
testbench ``tb/pimc_tb.sv`` was written from the specification by a different author than the
RTL. It reads the cases, drives the streams and the register port, and compares every output
beat in order, checks the latency of every beat and checks every register read.

Running
=======

==========================================  =====================================================
command                                     what it does
==========================================  =====================================================
``python3 model/test_model.py``             self-checks of the model's arithmetic
``python3 model/cases.py --check``          regenerates every case and fails on any difference
``tb/run.sh [RUN ...]``                     builds the bench with Verilator and runs it, printing
                                            one line per run and ``N passed, N failed``
``make test-function``                      ``signoff run signoff/pimc.toml --only
                                            lock,design,bench,mutants``, the sign-off command's
                                            lock, design, bench and mutant checks
==========================================  =====================================================

Runs
====

A vector run is named after its case. Each runs the block from reset, and the bench performs
each register access after 64 idle cycles, so the adaptive loops are drained and the model's
register accesses land at the same state. The directed runs generate their own traffic and check
properties where the cycle of a clock-domain crossing decides the result.

===================  =========================================================================
run                  contents
===================  =========================================================================
``workload``         sustained traffic at one sample per cycle on both streams, both branches,
                     over five buffer wraps per branch, adaptation and rate loop on; prints
                     ``FIGURE samples_per_cycle``
``startup``          both streams in the first cycle after reset, transmit before receive with a
                     lead of 100, a lead of 256 with transmit one sample ahead, where a window
                     would need samples not written since reset
``lead``             register reset values and field widths, lead change in mid-traffic, leads
                     outside the legal range, ``LEAD_ERR`` set and cleared, re-centring
``rate``             nominal step at +100 and -100 ppm against drift the other way, repeated
                     even positions, the rounding half point and the 511 wrap
``ratio``            ratios of 1.6 and 0.75, moves of two samples from even positions with a
                     nonzero phase, repeated even positions after re-centring
``saturation``       full-scale inputs saturating the interpolation, basis, estimate, residual
                     and update, irregular branch tags and TVALID gaps on both streams
``lowpower``         low transmit level with the uplink present, then a step to full power, with
                     the default and a programmed power floor
``reset_core``       core resets in mid-traffic with nonzero coefficients, unfrozen and with both
                     freeze bits set for a reset of one cycle, read-back of reset values
``freeze``           coefficient freeze with writes and read-back, a long rate freeze at a
                     constant ratio with a noisy residual, release
``csr_reset``        register port reset alone in mid-traffic, a request held across it, an
                     access in the first ``cfg_clk`` cycle after it, unmapped and read-only
                     addresses
``core_reset_csr``   core reset in each half of a write and of a read, swept across the access,
                     an access in the first cycle after the core reset
``freeze_directed``  three coefficient freezes and two rate freezes in mid-traffic, coefficient
                     writes and read-back while frozen, release with idle streams
===================  =========================================================================

At commit 7483b12 the test command's sign-off part gave, from a fresh clone::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 325 s
            note: survivor 97 (control): rtl/pimc_nlms.sv:310: u_csr.coef_freeze stuck at 0 in
            '!coef_freeze', in the logic of u_nlms.commit
    figures: bench_samples_per_cycle=1 bench_cycles=8137

Of the 50 mutants drawn, the two earlier survivors (a one-cycle reset behind a closed gate, and a
fault in the second history entry) were answered with the one-cycle frozen reset in
``reset_core`` and the ratio of 1.6 in ``ratio``.

Planted faults
==============

The bench was run on copies of the RTL with one planted fault each. Every fault below was caught,
except the last.

================================================  ==========================================
fault                                             caught by
================================================  ==========================================
output one cycle late                             every run
estimate rounded half down                        every vector run
``STEP`` or ``LEAD1`` reset value changed         reset-value reads in several runs
``csr_ack`` raised twice, or never held           every run
done level cleared by core reset                  ``core_reset_csr``
access started during core reset                  ``core_reset_csr``
``csr_rdata`` kept through register port reset    ``csr_reset``
unmapped tap addresses aliased                    ``csr_reset``, ``startup``, ``saturation``
receive sample accepted during reset              ``startup``, ``reset_core``
``COEF_FREEZE`` ignored by the update pipeline    ``freeze_directed``
``RATE_FREEZE`` ignored                           ``reset_core``, ``freeze``
frozen accumulator adding ``corr``                ``reset_core``, ``freeze``
update in flight at ``COEF_FREEZE`` not dropped   none
================================================  ==========================================

Known gaps
==========

* Collisions at one edge are not exercised: an update in flight when a freeze bit is set, a
  coefficient write and a commit to the same coefficient, a ``STATUS`` clear against a new lead
  error, and a lead write against a re-centring. The vector cases perform every access on a
  drained pipeline, and the directed runs cannot know the core cycle at which a write lands. The
  mutant of the final freeze check at the commit survives for this reason.
* ``cfg_clk`` runs at a fixed phase to ``clk``, so every access was acknowledged after four
  ``cfg_clk`` cycles.
* Scan mode is not simulated by the bench, and ``scan_en`` is held low.
* The vector runs trust the model. The model's self-checks cover the arithmetic functions, the
  interpolation of a cubic, the update against floating point, the latency and the reset timing.
