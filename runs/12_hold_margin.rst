=====================================
Run 12: hold margin at the patch pins
=====================================

Run 12 repeats run 11 in a clone at commit f2d13d3, whose timing check after extraction buffers
every pin under 5 ps of hold that a patch cell has or drives, even when both floors hold. It
started from the same rebuilt release 1.0 database, ran ``make BUILD_DIR=build/pimc_eco
THREADS=8`` from synthesis of the patched RTL to GDS, then ``signoff run
signoff/pimc_eco.toml`` (without ``--record``, so ``record`` compared run 11's figures) beside
the views, the ECO clock report, the scan shift, the reset run, the final-database checks and the
clock report.

The patch stage took 2004 s and repeated run 11's placement (148 cells, 27 decap cells taken
out). The timing check found five pins under the margin and buffered them::

    routed: setup 15.1 ps, hold 0.3 ps over the corners; 5 pins of the patch under the 5 ps hold margin
    5 buffers added, 0 cells resized, 10 nets routed again, 0 retries
    router violations 0

That check took 1875 s, nearly all of it in the detailed route of ten nets. The close view of
``flow/eco_image.py`` was not made for this run: the five hold buffers are missing from its cell
list under the names that the DEF gives them.

Sign-off
========

::

    FAIL  frozen       6 of 7 items passed
            fail listed: 27 frozen.except names that match no change: DECAP_180_2443, ...
    SIGNOFF FAIL pimc_eco (not signed off): 29 passed; failed: frozen

Every other check passed, ``record`` with 17 of 17 figures within 2% of run 11's. The 27 decap
names that commit f2d13d3 had added to ``except`` match no change, because ``[frozen]`` counts no
decap as a start cell (run 11 passed without them). They are taken out of ``except`` again, and
``signoff run signoff/pimc_eco.toml --only frozen,goals`` on run 12's build with that
configuration passed ``frozen``; ``goals`` failed there only because a partial run measures no
area or bench figure. The whole configuration has not run again on run 12's build.

==================  ============  ============
figure              run 11        run 12
==================  ============  ============
hold, func FF       +0.34 ps      +2.6 ps
hold, func TT       +8.9 ps       +11.7 ps
hold, func SS       +17.6 ps      +18.4 ps
setup, func SS      +15.1 ps      +15.1 ps
cells added         189           194
nets rerouted       486           490
port skew           14.8 ps       14.7 ps
power               59.79 mW      59.79 mW
utilization         57.004%       57.006%
==================  ============  ============

The worst hold at FF is now release 1.0's own path from ``u_fir.stage20_residual[2]_reg`` to
``u_rate.stage21_residual[2]_reg`` (+2.6 ps, +10.1 ps worst in release 1.0): taking the output
port's buffer off the residual register's net shortened it. It ends at a release 1.0 pin that no
patch cell drives, so the check leaves it.

Own scripts: the ECO clock report passes (largest move of a release 1.0 sink +6.4 ps at SS, +4.4
ps at FF, no new flip-flop behind a clock gate), scan shift and reset run pass, the read-back
passes within 4.75 ps and its three broken models fail. The utilization and floorplan checks fail
at 57.01%, as in run 11.
