=====================================================
Run 22: make signoff at d4abcd4
=====================================================

Run 22 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d4abcd4, with an
empty build folder, ``pimc`` at 8 threads beside ``pimc_t2`` at 7, started at 14:21. ``pimc_t2`` is
built from the source with three copies of the filter centre's select and packed product
registers with stage prefixes. ``pimc``'s source and flow are those of runs 17 and 20.

The ``pimc`` lane lost its detailed route at 15:04 to the kernel's out-of-memory killer, because a
trial ECO of about 20 GB (run 21's recovery with tighter margins, at nice 19) had been started
beside both lanes. The lane's later steps then ran on no
database and failed, so the invocation's summary fails for ``pimc``. The trial was stopped and the
``pimc`` lane's steps were run again by hand in the same clone, at 8 threads, from the detailed
route on: ``make BUILD_DIR=build/pimc gds views``, ``signoff run signoff/pimc.toml -j 8`` without
``--record`` and the own scripts. Its databases came out as in runs 17 and 20 (routed setup
+14.2 ps and hold -11.8 ps, 105 hold buffers and 209 nets rerouted by the ECO, 71,599 cells,
57.10%), and the sign-off compared every recorded figure.

Results
=======

``pimc``, resumed lane::

    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    PASS  rtl          7 of 7 items passed, 663 s
    FAIL: utilization 57.10% (target 56.0% within 1.0 points; cells, taps and macros 10331.4 um2 over core 18094.8 um2; decap 3337.1 um2 apart)
    PASS: Vt mix of 71599 cells: LVT 67196, RVT 1313, SLVT 3090 (4.3%, at most 32%)
    FAIL: floorplan 173.664 x 108.540 um, utilization 57.10%, 1 failures
    PASS: fanout of 650 branch-tag, phase and coefficient registers ...: worst 24 sinks
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
    PASS  view-readback, clock-report, scan-shift, reset-x, check-cases

``pimc_t2`` lane::

    8_route: 2067 s, routed setup +8.9 ps, hold -7.5 ps over the corners
    make[1]: *** [Makefile:141: build/pimc_t2/8_eco.odb] Error 1

The derivative's timing ECO, which routes the whole design again, was killed by the
out-of-memory killer at 15:52 in its detailed route (25.9 GB), while the resumed ``pimc`` lane's
ECO routed beside it. The invocation ended at 15:52 after 5,446 s with ``14 failed``: every step
of both lanes after the failed builds reported ``not run``, and ``check-cases`` passed. Up to
global route the derivative's stages are below, against run 20.

=========  ======  =====================
stage      time    run 20
=========  ======  =====================
1_synth    76 s    95 s
4_gpl      245 s   300 s
5_dpl      546 s   903 s
6_cts      429 s   580 s
7_grt      791 s   1039 s
8_route    2067 s  2186 s
=========  ======  =====================

Its source synthesizes to 71,790 cells. A stage run of the same source at 7 threads outside this
record reached 55.71% at global placement, 55.81% at detailed placement and 57.17% at global
route (run 20: 56.03%, 56.18% and 57.68%), with setup -9.9 ps at global route.

The derivative's lane was then resumed by hand in the same clone at 14 threads, from the ECO on
(``make BUILD_DIR=build/pimc_t2 THREADS=14 gds views``, then ``signoff run signoff/pimc_t2.toml
-j 14 --record`` and ``make final-checks``), with nothing else on the machine::

    191 buffers added, 0 cells resized, all nets routed again, 0 retries
    router violations 0
    slow: setup wns 10.1 ps, tns 0.0 ps; hold wns 10.2 ps, tns 0.0 ps
    fast: setup wns 229.3 ps, tns 0.0 ps; hold wns 6.2 ps, tns 0.0 ps
    FAIL: utilization 57.24% (target 56.0% within 1.0 points; cells, taps and macros 12051.3 um2 over core 21055.3 um2; decap 3899.0 um2 apart)
    PASS: Vt mix of 84298 cells: LVT 78256, RVT 1782, SLVT 4260 (5.1%, at most 32%)
    FAIL: floorplan 187.056 x 116.910 um, utilization 57.24%, 1 failures
    PASS: fanout of 875 branch-tag, phase and coefficient registers ...: worst 24 sinks (u_buffer.stage00_branch_sel[0]_reg)
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range

The three copies of the centre's select and the stage prefixes of the product registers mend the
fanout and stage-balance misses of run 20, and utilization fell from 57.70% to 57.24%, still
outside the target. The ECO ran at 14 threads where ``make signoff`` runs it at 7. The two lanes
together need about 45 GB in their detailed routes, which leaves no room for a third job on this
machine.

``pimc``'s layout is that of run 17.

.. image:: 17_routed.png

The resumed sign-off of ``pimc_t2`` (``--record``, so ``record`` is not applicable)::

    PASS  equiv, gatesim, lvs, drc, slack, corners, clocks, power, ir, mutants, coverage and 16 more
    FAIL  rtl          7 of 8 items passed, 741 s
          fail pending/registers: nothing fails under the pending row pimc_t2:rtl:registers: remove the row
          note: not a full proof: 698 of 20509 compare points rest on 20000 random cycles
    SIGNOFF FAIL pimc_t2 (not signed off): 27 passed; failed: rtl
    figures: synth_cells=71786 cell_area_um2=10848 power_mw=61.419 setup_slack_ns=0.010134 hold_slack_ns=0.000314

The ``rtl`` check's registers now match the RTL on the layout. The check fails only because the
clone's ``signoff/pending`` still held the row for run 20's failure, which has since been removed.
No sign-off has been run with the row removed, so the derivative is not signed off. The
sign-off's worst hold is +0.3 ps, against the flow's +6.2 ps at FF. That gap was not examined.
``runs/signoff.csv`` holds this run's figures for ``pimc_t2``.
