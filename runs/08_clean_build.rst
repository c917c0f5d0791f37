=================================================
Run 08: make signoff from an empty build folder
=================================================

Run 08 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 128d8ba,
with an empty build folder. It rebuilt every stage from synthesis to GDS, wrote the hand-off
views, ran the whole sign-off and then the project's own scripts, in 124 minutes 42 seconds.

Three changes since run 06 went into it. The flow SDC keeps the hold checks of the register
port's crossings, which shift mode times from one tester clock, so that the flow repairs them.
The clock tree stage delays the ``cfg_clk`` root by whole ``BUFx4_ASAP7_75t_L`` while the
crossings into the core are worse off than those out of it. Detailed placement repairs setup in
a second pass with a 10 ps margin.

.. image:: 08_routed.png

The picture is the GDS from ``make route-image``, coloured as in run 06.

Stages
======

==============  ========  ==============================  ==========  ==========  ============
stage           time      setup SS                        hold SS     hold FF     utilization
==============  ========  ==============================  ==========  ==========  ============
1_synth         82 s      60,802 cells
4_gpl           382 s     -117.4 ps                       --          --          55.34%
5_dpl           629 s     +9.9 ps, TNS 0                  --          --          55.40%
6_cts, tree     435 s     -23.0 ps, TNS -1059.1 ps        -42.6 ps    -34.2 ps
6_cts, repair             -1.0 ps, TNS -2.7 ps            13.6 ps     9.0 ps      56.54%
7_grt, route    585 s     -40.3 ps, TNS -6043.5 ps        22.1 ps     7.6 ps
7_grt, repair             -6.4 ps, TNS -13.5 ps           17.6 ps     9.6 ps      56.66%
8_route         3149 s    router violations 0, unrouted nets 0
9_final         124 s     +16.1 ps, TNS 0                 5.6 ps      -3.2 ps     56.66%
==============  ========  ==============================  ==========  ==========  ============

The stage figures are the flow's own, against the flow SDC. The first repair pass of detailed
placement stopped at the resizer's limit at -17.9 ps, as in run 06, and the second took it to
+9.9 ps with 436 resized cells and 13 buffers. The clock tree stage then delayed the
``cfg_clk`` root by 8 buffers::

    cfg_clk crossings: into clk -132.8 ps, out of it 127.1 ps      (no delay)
    cfg_clk: 8 delay buffers at the root; crossings into clk 11.9 ps, out of it 8.7 ps

Hold repair added 1,037 buffers in the clock tree stage and 72 at global route. Global route
had no overflow, with M2 at 39.3% of its resources. The clock tree report (``make
clock-report``, extracted parasitics, one corner a session) gave::

    clock tree at SS   clk flip-flops 5193: 233.5 .. 270.2 ps, mean 252.3, skew 36.6
                       cfg_clk flip-flops 87: 286.0 .. 298.6 ps, mean 292.5
    clock tree at FF   clk flip-flops 5193: 141.2 .. 164.5 ps, mean 153.5, skew 23.4
                       cfg_clk flip-flops 87: 168.4 .. 180.4 ps, mean 175.1

The ``cfg_clk`` tree now reaches its registers about 40 ps after the core tree at SS, where run
06 had it 165 ps before.

Sign-off
========

``signoff run signoff/pimc.toml -j 8 --record`` took 22 minutes::

    PASS  size, placement, design, structure, grid, parasitics, electrical, corners, crossings,
          lvs, equiv, macros, bench, constrained, clocks, exceptions, sdc, coverage, power,
          gatesim, routing, ir, drc, mutants, rtl, goals
    OPEN  slack        34 of 36 items passed
            fail hold/shift/TT: -0.001206 ns, u_csr.held_read_data[3]_reg/QN to u_csr.csr_rdata[3]_reg/D; 2 of 10880 endpoints miss
            fail hold/shift/FF: -0.003172 ns, same path; 12 of 10880 endpoints miss
    FAIL  record       nothing fails under the pending row pimc:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    N/A   lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: record; open: slack

======================  ==============  ======================  ==============
figure                  value           figure                  value
======================  ==============  ======================  ==============
setup, func SS          +16.1 ps        power                   59.44 mW
hold, func SS           +9.1 ps         of it the SRAMs         30.08 mW
hold, func FF           +7.3 ps         leakage                 0.63 mW
hold, shift SS          +5.6 ps         static IR drop          1.78%, 12.5 mV
hold, shift FF          -3.2 ps         DRC                     0, 18,721 stock
port skew               13.9 ps         wire length             238,503 um
clock slew              52.9 ps         placed cells            70,707
======================  ==============  ======================  ==============

The shift misses are now the other direction of the crossing, from the core's held read data to the
register port's ``csr_rdata`` flip-flops, by at most 3.2 ps at FF. The flow's final report showed
the same path at -3.2 ps. The ``lock`` check had nothing to compare in that clone and read N/A. The
``record`` check failed only on the pending row, which a recorded run no longer needs.
``runs/signoff.csv`` holds this run's figures.

The own scripts of ``make signoff`` all passed: the placement checks with stage balance
(resampler stages 1 to 8 at 98.3% to 98.9% of the period, all 20 stages between 61.8% and
98.9%), the clock tree report, ``SCAN SHIFT PASS 16 chains`` on the final netlist (126 s of
simulation), ``RESET X PASS`` and each own check on its bad input.

Mutant 97 still survived here, because the accesses in flight that catch it came after commit
128d8ba.
