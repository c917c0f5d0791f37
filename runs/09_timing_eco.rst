========================================
Run 09: timing ECO and SIGNOFF PASS
========================================

Run 09 continues run 08's build with the timing ECO stage of commit 9d0797a (``make eco
THREADS=8``), then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 57f67cf, which
reran fill, the GDS, the views, the whole sign-off and the own scripts. Every stage up to
detailed route kept run 08's database, since none of its inputs changed.

.. image:: 09_routed.png

The picture is the GDS from ``make route-image``, coloured as in run 06.

Timing ECO
==========

The stage extracts the routed database in a session of its own, reads the parasitics at SS and
FF, and repairs where setup or hold misses its floor (2 ps and 3 ps). Hold repair works to a
10 ps margin, so it also took endpoints that were positive but under the margin. The stage took
36 minutes with 8 threads::

    routed: setup 16.1 ps, hold -3.2 ps over the corners
    77 buffers added, 0 cells resized, 154 nets routed again, 0 retries
    router violations 0

Only the new buffers were legalized. The router's optimization passes left 206, 82 and 87
markers, and the final pass none. Fill and the final report followed:

==============  ========  ==============================  ==========  ==========  ============
stage           time      setup SS                        hold SS     hold FF     utilization
==============  ========  ==============================  ==========  ==========  ============
8_route         3149 s    run 08: +16.1 ps                5.6 ps      -3.2 ps     56.66%
8_eco           2215 s    77 hold buffers, router violations 0
9_final         155 s     +16.1 ps, TNS 0                 16.8 ps     9.0 ps      56.69%
==============  ========  ==============================  ==========  ==========  ============

The figures are the flow's own against the flow SDC, which keeps the crossing hold checks of
the ``shift`` mode. The clock tree report of ``make signoff`` gave::

    clock tree at SS   clk flip-flops 5193: 233.7 .. 270.3 ps, mean 252.4, skew 36.6
                       cfg_clk flip-flops 87: 286.2 .. 299.0 ps, mean 292.8
    clock tree at FF   clk flip-flops 5193: 141.3 .. 164.6 ps, mean 153.5, skew 23.3
                       cfg_clk flip-flops 87: 168.6 .. 180.6 ps, mean 175.3

Sign-off
========

``signoff run signoff/pimc.toml -j 8 --record`` took 21 minutes::

    PASS  size, structure, design, placement, electrical, parasitics, slack, corners,
          crossings, lvs, grid, bench, equiv, macros, clocks, constrained, exceptions, sdc,
          routing, coverage, power, gatesim, drc, mutants, ir, rtl, goals
    N/A   rebuilt, frozen, lock, antenna, levels, faults, record
    SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
          faults, record

The ``lock`` check had nothing to compare in that clone, and ``record`` wrote the run's figures
to ``runs/signoff.csv`` without comparing them. The whole run was then repeated in the project's
own checkout, on a copy of run 09's build folder and with those figures committed, as
``signoff run signoff/pimc.toml -j 12``. It took 18 minutes and compared both::

    PASS  lock         2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================  ==============  ======================  ==============
figure                  value           figure                  value
======================  ==============  ======================  ==============
setup, func SS          +16.1 ps        power                   59.45 mW
hold, func SS           +9.7 ps         of it the SRAMs         30.08 mW
hold, func FF           +7.8 ps         leakage                 0.63 mW
setup, shift SS         +641.1 ps       static IR drop          1.78%, 12.5 mV
hold, shift SS          +9.7 ps         DRC                     0, 18,727 stock
hold, shift TT          +9.4 ps         wire length             238,556 um
hold, shift FF          +7.8 ps         placed cells            70,784
port skew               14.3 ps         clock slew              52.9 ps
mutants                 30 of 30        control mutants         20 of 20
======================  ==============  ======================  ==============

The worst hold paths in both modes are now scan inputs into the resampler's scan flip-flops,
and the held read data paths that missed in run 08 are no longer the worst. The own scripts of
``make signoff`` all passed: the placement checks and stage balance (as in run 08), the clock
tree report, ``SCAN SHIFT PASS 16 chains`` on the final netlist (163 s of simulation),
``RESET X PASS`` and each own check on its bad input.
