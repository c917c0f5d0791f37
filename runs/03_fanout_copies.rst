==================================
Run 03: rate-loop select per bit
==================================

Run 03 is run 02 with the rate loop's difference select copied for every bit, and without the
``autoname`` step in synthesis, at commit 601b7e5. The flow ran with 8 threads. Figures are at SS
with 5% OCV, 30 ps setup uncertainty, placement parasitics and ideal clocks.

::

    1_synth: 84 s          60806 cells, 8897.6 um2 with the macros
    2_floorplan: 15 s      die 174.960 x 109.350 um, core 172.260 x 106.650 um
    3_pdn: 54 s            unconnected supply pins: 0
    4_gpl: 400 s           utilization 55.43%, setup wns -98.3 ps, tns -10717.1 ps
    5_dpl: 547 s           utilization 55.49%, setup wns -0.1 ps, tns -0.1 ps
                           cells 73585: LVT 72564 (98.6%) RVT 108 (0.1%) SLVT 913 (1.2%)

Every check of the project passes on the placed database::

    PASS: utilization 55.49% (target 56.0% within 1.0 points)
    PASS: Vt mix of 75958 cells: LVT 74937, RVT 108, SLVT 913 (1.2%, at most 32%)
    PASS: floorplan 174.960 x 109.350 um, utilization 55.49%, 0 failures
    PASS: fanout of 601 registers on the named nets: worst 24 sinks (u_buffer.stage00_branch_sel[0]_reg), 0 over 24
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range

The stage balance runs from 58.7% (stage 18, the complex products into the adder tree) to
100.0% (stage 8, the last Farrow multiply). Stages 1 to 8 and 10 are within 1.1% of the period,
so the resampler has no margin left for the clock tree and the routed wires.

Cell count against TAPS
=======================

The same RTL and synthesis script, with ``TAPS`` overridden on the command line of
``read_slang``:

=====  ========
TAPS   cells
=====  ========
1      60,806
2      70,379
3      81,164
=====  ========

``TAPS`` stays at 1, the value nearest the planned 50,000 cells.

Not run: clock tree, routing, hold, and the sign-off command beyond its early checks.

.. image:: 03_placed.png
