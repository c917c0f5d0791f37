=========================================
Run 13: scan strings and smaller ECO cells
=========================================

Run 13 builds release 1.1 with commit a505e23 in a clone on release 1.0's database rebuilt at
commit 84e4657 (the one that runs 11 and 12 used). ``make BUILD_DIR=build/pimc_eco THREADS=6``
ran from synthesis of the patched RTL to GDS; ``signoff run signoff/pimc_eco.toml`` then ran
(``record`` compared with run 11's figures) beside the views, the view read-back, the ECO clock
report, the scan shift, the reset run, the final-database checks and the clock report. It is a
development run at 6 threads, not the release run.

Cause and fix
=============

Runs 11 and 12 failed the own utilization and floorplan checks at 57.004% and 57.006%, against
56% within one point: release 1.0 stands at 56.85%, which leaves the ECO 27 um2 of the 18,094.8
um2 core, and run 12 added 28.3 um2. Of its 194 cells, 33 BUFx2 stood at the new scan inputs,
34 BUFx4 at branch points of release 1.0 nets (14 of them on scan-enable nets, one for each chain
position taken), and 36 INVx2. Commit a505e23:

- stitches the 33 new flip-flops as three strings of 11, each a nearest-neighbour path through
  the flip-flops' target points, in front of the nearest clk flip-flop of a chain of its own. The
  flip-flops of a string share the new clock buffer, so only the head, whose scan input comes
  from a release 1.0 flip-flop with an earlier clock, takes a buffer; a string's members share
  one scan-enable net, so it needs one branch buffer. Three chains grow to 341 flip-flops, 3.3%
  longer than the others (the plan allows 5%);
- places the patch's inverters and branch buffers at the smallest size of the flow's cell list
  (INVx1, BUFx2); the repair after extraction would size them up where timing needs it, and in
  this run it had nothing to do;
- finds each hold buffer as the new driver of its pin, since insert_buffer appends a number to
  the name, so that ``8_eco.cells`` and ``flow/eco_image.py`` name it.

::

    scan chains: 330 330 330 330 330 330 330 330 330 330 330 341 341 341 330 330 flip-flops
    placed 118 cells, the farthest 17.7 um from its target (with the decap cost)
    decap removed: 27
    cells added: 148, output ports moved to the new register: 32
    275 nets routed, 0 retries, router violations 0
    utilization 56.98% (cells and taps 9186.7 um2, macros 1123.6 um2, core 18094.8 um2)
    routed: setup 15.1 ps, hold 2.4 ps over the corners; 0 pins of the patch under the 5 ps hold margin
    no change: both within their floors, and no patch pin under the hold margin

The patch stage took 2792 s at 6 threads, the timing check 100 s.

.. image:: 13_patch.png

The close view, from ``flow/eco_image.py``, shows the patch's cells in red and its clock buffer
in blue over release 1.0's cells (grey), decap (light grey) and free sites (white), 3 um around
the new flip-flops, which span 38.9 by 15.9 um.

Sign-off
========

::

    SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed 7 of 7 items with cells_added 148, cells_removed, cells_resized and cells_moved
0, and 395 nets rerouted; ``goals`` 4 of 4; ``record`` 17 of 17 within their bounds of run 11's
figures.

==================  ============  ============
figure              run 12        run 13
==================  ============  ============
setup, func SS      +15.1 ps      +15.1 ps
hold, func FF       +2.6 ps       +2.4 ps
hold, func TT       +11.7 ps      +12.0 ps
hold, func SS       +18.4 ps      +17.7 ps
cells added         194           148
nets rerouted       490           395
port skew           14.7 ps       14.9 ps
power               59.79 mW      59.76 mW
static IR drop      --            1.78%
utilization         57.006%       56.979%
==================  ============  ============

Run 12's column is from its record. The worst hold at FF is release 1.0's own path from
``u_fir.stage20_residual[2]_reg`` to ``u_rate.stage21_residual[2]_reg``, as in run 12.

Own scripts, all passed: utilization 56.98% and floorplan (0 failures), Vt mix (SLVT 4.3%),
fanout (worst 24 sinks), stage balance (20 stages, 0 out of range), the ECO clock report (largest
move of a release 1.0 sink +5.77 ps at SS, +3.86 ps at FF, no new flip-flop behind a clock gate),
scan shift through 16 chains, the reset run, the clock report, and the view read-back (every mode
and corner within 4.75 ps, and its three broken models fail).
