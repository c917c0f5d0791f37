======================================================
Run 23: area recovery with short nets and wide margins
======================================================

Run 23 takes run 17's routed database of ``pimc`` through the timing ECO, which now starts with
the area recovery of ``flow/area_recover.tcl``, and then through the final stage. Two trials
were run with different limits. Both pass the utilization check, and setup and hold stay within
0.2 ps of run 17's at both corners. The settings of trial 2 are in the flow.

Both trials ran the scripts of commit 56a2425, trial 2 with its own limits below. Each copied
run 17's ``8_route.odb`` and ``lib/`` into an empty build folder, extracted it once with
``flow/eco_extract.tcl``, and ran ``flow/eco.tcl`` and ``flow/finish.tcl`` with
``BUILD_DIR=build/pimc``, ``SDC_FILE=constraints/pimc_flow.sdc`` and ``THREADS`` at 6 (trial 1)
or 4 (trial 2), then ``scripts/check_utilization.tcl`` on the final database. The picture is
trial 2's final placement, coloured by unit (``make image``).

.. image:: 23_layout.png

Cause and method
================

Run 21 judged each removal with the merged net's extracted wire capacitance as a lumped load,
without resistance, on nets of any length, and ended at -11.6 ps. Run 23 keeps that estimate but
takes only buffers whose merged net (the driver, its other loads and the buffer's loads) spans
a short half perimeter. With the platform's signal wire of 32 ohm/um and 0.17 fF/um, a net of
20 um adds about 3 ps at its far end with 3 fF of pins, well inside the setup slack that the
driver must keep with the merged load. The merged net keeps 24 loads or fewer and a slew under
150 ps, and hold at the driver and at the buffer's loads must stay at 20 ps or no worse than
before, at both corners. The largest buffers are tried first, and the recovery stops when cells,
taps and macros are down to 56.5% of the core. The write-mask ties are shared by eight as in
run 21, and cells whose outputs drive nothing are removed unless they sit on a clock net.

=====================================  ==========  ==========
limit                                  trial 1     trial 2
=====================================  ==========  ==========
driver setup slack before the move     60 ps       50 ps
driver setup slack with merged load    40 ps       35 ps
span of the merged net                 25 um       20 um
=====================================  ==========  ==========

In trial 1, ``worst_slack`` read -342.4 ps right after the recovery, while the worst path of
every group was unchanged at +14.2 ps. It keeps endpoints of deleted cells, which also explains
run 21's reading of -315.2 ps. The change report now takes the worst path of each group.

Results
=======

::

    area recovery: goal 100.2 um2; 785 placement buffers removed (58.6 um2) of 1039 candidates,
    447 beyond the span, 115 kept by setup, 1 by hold, 100 by slew, 37 by fanout, 1 by span;
    12 unloaded cells removed (0.6 um2); 224 tie cells merged (9.8 um2); 60 s
    recovered: setup 14.2 ps, hold -11.8 ps over the corners, merged nets estimated
    104 buffers added, 0 cells resized, 1026 nets routed again, 0 retries
    router violations 0
    slow: setup wns 14.4 ps, tns 0.0 ps; hold wns 22.8 ps, tns 0.0 ps
    fast: setup wns 246.4 ps, tns 0.0 ps; hold wns 5.7 ps, tns 0.0 ps
    PASS: utilization 56.71% (target 56.0% within 1.0 points; cells, taps and macros 10262.4 um2
    over core 18094.8 um2; decap 3337.1 um2 apart)

Trial 1 ran with 6 threads, trial 2 with 4. The lines of trial 2::

    area recovery: goal 100.2 um2; 1198 placement buffers removed (89.9 um2) of 1634 candidates,
    544 beyond the span, 176 kept by setup, 1 by hold, 82 by slew, 19 by fanout, 0 by span;
    12 unloaded cells removed (0.6 um2); 224 tie cells merged (9.8 um2); 92 s
    recovered: setup 14.2 ps, hold -11.8 ps over the corners, merged nets estimated
    104 buffers added, 0 cells resized, 1434 nets routed again, 0 retries
    router violations 0
    slow: setup wns 14.3 ps, tns 0.0 ps; hold wns 22.8 ps, tns 0.0 ps
    fast: setup wns 247.0 ps, tns 0.0 ps; hold wns 6.0 ps, tns 0.0 ps
    PASS: utilization 56.54% (target 56.0% within 1.0 points; cells, taps and macros 10231.1 um2
    over core 18094.8 um2; decap 3337.1 um2 apart)

=====================  ==========  ==========  ==========  ==========
figure                 run 17      run 21      trial 1     trial 2
=====================  ==========  ==========  ==========  ==========
utilization            57.10%      55.99%      56.71%      56.54%
buffers removed        --          2,524       785         1,198
cells                  71,599      68,837      70,577      70,164
setup, slow            +14.2 ps    -11.6 ps    +14.4 ps    +14.3 ps
hold, slow             +22.7 ps    +23.0 ps    +22.8 ps    +22.8 ps
setup, fast            +246.6 ps   +246.5 ps   +246.4 ps   +247.0 ps
hold, fast             +5.8 ps     +5.5 ps     +5.7 ps     +6.0 ps
router violations      0           0           0           0
ECO stage              1,001 s     2,324 s     1,518 s     2,285 s
ECO peak memory        --          --          21.1 GiB    20.4 GiB
=====================  ==========  ==========  ==========  ==========

The ECO's hold repair added 53 buffers in both trials, as in run 21, and its setup repair found
nothing to do. The incremental route left 1,566 (trial 1) and 1,768 (trial 2) violations after
its first iteration and none after its fourth. The final stage took 94 and 114 s. Memory is the
largest resident size of the session, almost all of it in the detailed route.

On trial 2's final database the fanout check passes (worst 24 sinks, the same 165 other select and
operand registers above 24 as in run 17), and the Vt mix (4.4% SLVT) and floorplan checks pass.

Not run
=======

``pimc_t2``, which needs about 45 um2 less area, was not laid out with the recovery, and no
``make signoff`` or ``signoff`` run has read either trial's database. Global-route parasitics of
the merged nets, which would check each move with its wire resistance before it is kept, were
not tried, since the span limit kept the worst path unchanged.
