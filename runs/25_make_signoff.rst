=====================================================
Run 25: make signoff at f914aab
=====================================================

Run 25 is one ``make signoff THREADS=8 T2_THREADS=7 SIGNOFF_ARGS=--record`` in a fresh clone of
commit f914aab, with an empty build folder, ``pimc`` at 8 threads beside ``pimc_t2`` at 7, started
at 01:13 and ended at 03:47 after about 9,200 s with ``1 failed``. Both sources hold the
correlation of the specification's section Rate estimator (the residual and the centred
difference projected on the direction of the estimate between them), and the derivative takes
its update order from a 16-bit LFSR per branch (specification, section Update order). This is
release 1.4 of ``pimc``. The derivative's flow ran with the settings of its own file as they stand
at f914aab, among them the setup margin of 16 ps in its timing ECO, and both lanes ran every
stage in one invocation.

``pimc`` gave SIGNOFF PASS with 28 checks, and every own script passed on its final database.
``pimc_t2`` gave SIGNOFF PASS with 28 checks, and its final-database checks failed on utilization
(57.91%), on the floorplan check, whose one failure is that utilization, and on fanout (two
branch-tag copies of 38 and 32 sinks). Its other own scripts passed. The single failure of the
invocation is that step, ``final-checks_t2``.

Later commits change documents and run records only.

``pimc``
========

.. image:: 25_routed.png

=============  ======  =============================================================
stage          time    figures from the stage's report
=============  ======  =============================================================
1_synth        69 s    61,228 cells, 8,967.1 um2 (the sign-off counts 61,224)
4_gpl          262 s   56.13%
5_dpl          507 s   56.24%, setup +9.4 ps on the placement estimate
6_cts          318 s   57.50%, setup -1.3 ps, hold +18.0 ps SS, +6.3 ps FF
7_grt          442 s   57.66%, setup -7.1 ps, hold +16.0 ps SS, +8.1 ps FF
8_route        1812 s  0 router violations
8_eco          1409 s  see below
9_final        95 s    56.99%, 70,456 cells, setup +16.8 ps SS, hold +17.3 ps SS, +8.2 ps FF
=============  ======  =============================================================

The timing ECO (``build/pimc/reports/8_eco.change.rpt``)::

    routed: setup 16.2 ps, hold -6.5 ps over the corners
    area recovery: goal 210.1 um2; 1602 placement buffers removed (119.3 um2) of 2014 candidates,
    595 beyond the span, 306 kept by setup, 0 by hold, 87 by slew, 17 by fanout, 2 by span;
    7 unloaded cells removed (0.3 um2); 224 tie cells merged (9.8 um2); 106 s
    recovered: setup 16.2 ps, hold -6.5 ps over the corners, merged nets estimated
    100 buffers added, 0 cells resized, 1816 nets routed again, 0 retries
    router violations 0

The sign-off (``--record``, so ``record`` is not applicable)::

    PASS  lock, placement, size, structure, grid, design, crossings, macros, parasitics,
          electrical, slack, corners, equiv, lvs, bench, exceptions, clocks, constrained, sdc,
          power, coverage, rtl, ir, routing, gatesim, drc, mutants, goals
    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=61224 cell_area_um2=9119.2 power_mw=59.975 setup_slack_ns=0.016804
    hold_slack_ns=0.008173

Worst paths: setup +16.8 ps at SS from ``u_nlms.stage21_residual[0][17]_reg`` to
``u_nlms.stage22_product[2][24]_reg``; hold +9.9 ps in ``func`` at FF inside the resampler's
first stage, +8.2 ps in ``shift`` at FF from ``u_csr.held_read_data[13]_reg`` to
``u_csr.csr_rdata[13]_reg``, +15.7 ps at SS from ``scan_in[4]``. IR drop 1.78% (12.4 mV) on
``VSS`` and 1.71% on ``VDD``, 59.97 mW on the workload at TT, coverage 99.7% of lines and 99.5% of
branches, mutants 30 of 30 and 20 of 20.

The own scripts on the final database, in the same invocation::

    PASS: utilization 56.99% (target 56.0% within 1.0 points; cells, taps and macros 10311.5 um2
          over core 18094.8 um2; decap 3280.9 um2 apart)
    PASS: Vt mix of 70456 cells: LVT 66006, RVT 1463, SLVT 2987 (4.2%, at most 32%)
    PASS: floorplan 173.664 x 108.540 um, utilization 56.99%, 0 failures
    PASS: fanout of 660 branch-tag, phase and coefficient registers ...: worst 24 sinks
          (u_basis.stage14_branch_reg, branch tag), 0 over 24
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
          (62.5% to 98.2%)
    view read-back: every port of four instances within 5.08 ps in both modes and corners, and
    the three broken models fail
    clock tree at SS: clk 231.6 to 276.3 ps, skew 44.7 ps; cfg_clk 313.0 to 323.2 ps
    SCAN SHIFT PASS 16 chains (14 of 345 and 2 of 346 flip-flops); RESET X PASS
    check-cases: every own check fails on its bad input

The utilization passes by 0.01 point: the correlator is smaller than release 1.3's (standalone
synthesis of the rate unit 1,008.3 against 1,025.2 um2), but the clock tree, the global route's
repair and the ECO's buffers end 0.11 point above run 24.

``pimc_t2``
===========

.. image:: 25_t2_routed.png

=============  ======  =============================================================
stage          time    figures from the stage's report
=============  ======  =============================================================
1_synth        86 s    73,518 cells (the sign-off counts 73,514)
4_gpl          367 s   56.41%
5_dpl          594 s   56.50%, setup +10.5 ps on the placement estimate
6_cts          378 s   57.72%, setup -6.6 ps, hold +18.6 ps SS, +6.2 ps FF
7_grt          345 s   57.84%, setup -33.7 ps on global routes, hold +19.0 ps SS, +7.5 ps FF
8_route        2409 s  0 router violations
8_eco          2622 s  see below
9_final        106 s   57.91%, 85,603 cells, setup +7.9 ps SS, hold +9.4 ps SS, +3.6 ps FF
=============  ======  =============================================================

The global route repaired on the placement estimate and routed the whole design again, as its
settings select, and did not meet the tool error of run 24 (GRT-0229). The timing ECO::

    routed: setup -3.3 ps, hold -14.7 ps over the corners
    area recovery: off for pimc_t2
    recovered: setup -3.3 ps, hold -14.7 ps over the corners, merged nets estimated
    177 buffers added, 140 cells resized, all nets routed again, 0 retries
    router violations 0

With the setup margin of 16 ps the endpoint that missed by 5.8 ps after run 24's ECO is met, and
the final worst setup is +7.9 ps.

The sign-off::

    SIGNOFF PASS pimc_t2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record
    figures: synth_cells=73514 cell_area_um2=10989 power_mw=62.4 setup_slack_ns=0.007855
    hold_slack_ns=0.003617

Worst paths: setup +7.9 ps at SS from ``u_basis.stage14_b3[15]_reg`` to
``u_nlms.stage15_own_power[42]_reg``; hold +3.6 ps at FF and +5.9 ps at TT from
``u_nlms.stage21_residual[0][23]_reg`` to ``u_fir.stage20_estimate[21]_reg/SI``, +11.3 ps at SS
from ``scan_in[7]``. IR drop 2.05% (14.4 mV) on ``VSS`` and 1.72% on ``VDD``, 62.4 mW, coverage
100% of lines and branches, mutants 30 of 30 and 20 of 20.

The own scripts on the final database::

    FAIL: utilization 57.91% (target 56.0% within 1.0 points; cells, taps and macros 12192.3 um2
          over core 21055.3 um2; decap 3822.0 um2 apart)
    PASS: Vt mix of 85603 cells: LVT 80159, RVT 1746, SLVT 3698 (4.3%, at most 32%)
    FAIL: floorplan 187.056 x 116.910 um, utilization 57.91%, 1 failures
    FAIL: fanout of 880 branch-tag, phase and coefficient registers ...: worst 38 sinks
          (u_nlms.g_stage24_branch\[0\].g_half\[1\].u_copy.copy_reg, branch tag), 2 over 24
      u_nlms.g_stage24_branch\[1\].g_half\[1\].u_copy.copy_reg drives 32 sinks
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
          (68.1% to 98.9%)
    view read-back: every port of four instances within 5.13 ps, the broken models fail
    clock tree at SS: clk 232.4 to 286.8 ps, skew 54.5 ps
    SCAN SHIFT PASS 16 chains (406 to 408 flip-flops); RESET X PASS

The fanout misses are new. The two registers are the branch-tag copies that select the upper
half of each coefficient part for the read of the commit in stage 25. In run 22 the derivative's
fanout check passed with a worst of 24. f914aab did not change that read, and changed the update
order that feeds the term and tap compares beside it; why synthesis now hangs more sinks on these
two copies was not analysed. Mending them takes more copies in the RTL and a new layout, which
this session does not have time for.

The utilization miss stands as in runs 22 and 24: the outline was frozen at 72,000 cells, and the
source synthesizes to 73,518. It stays in ``signoff/pending`` with the fanout miss.

Stage times and figures are read from ``build/*/reports/*.rpt`` and ``*.time`` of the run, the
sign-off lines from ``build/pimc/reports/signoff_signoff.txt`` and ``signoff_signoff_t2.txt``,
and the own scripts' lines from ``build/pimc/reports/signoff_summary.txt`` and the step reports
beside it. The figures of both levels are in ``runs/signoff.csv``.
