=====================================
Run 02: outline sized from run 01
=====================================

Run 02 repeats run 01 with the fixes that run 01 called for: a growth allowance of 1.11 in the
floorplan, more fanout copies of the fractional phase, the low-half coefficients and the rate
loop's branch select, and the stage-balance report limited to the read-to-output chain. The
flow ran with 8 threads. Figures are at SS with 5% OCV, 30 ps setup uncertainty, placement
parasitics and ideal clocks.

::

    1_synth: 84 s          60448 cells, 8863.2 um2 with the macros
    2_floorplan: 17 s      die 174.528 x 109.080 um, core 171.828 x 106.380 um
    3_pdn: 64 s            unconnected supply pins: 0
    4_gpl: 451 s           utilization 55.53%, setup wns -102.8 ps, tns -12459.6 ps
    5_dpl: 603 s           utilization 55.58%, setup wns 0.9 ps, tns 0.0 ps
                           cells 73258: LVT 71212 (97.2%) RVT 108 (0.1%) SLVT 1938 (2.6%)

Setup repair resized 2,183 cells and inserted 32 buffers, for 0.1% of area.

Checks
======

=============  ======  ==========================================================================
check          result  figure
=============  ======  ==========================================================================
utilization    pass    55.58% against 56% within one point
Vt mix         pass    SLVT 2.6% of cells
floorplan      pass    outline 1.600:1, macros in the west corners facing their channels, pins
                       by side and layer, signal layers M2 to M7
stage balance  pass    every stage of the chain between 62.5% and 99.8%
fanout         fail    one register over 24: ``u_rate.stage21_branch_sel[1]`` with 25 sinks, of
                       584 registers on the named nets
=============  ======  ==========================================================================

Stage balance of the read-to-output chain, from ``make stage-balance``::

    stage  registers slack ps   period   worst path from
    01     183       2.9          99.7%  u_buffer.u_bank_b0_even.u_macro/rdata_out[16]
    08     27        1.6          99.8%  u_farrow...stage07_frac_phase_copy[3]_reg/QN
    09     63        182.5        81.8%  u_farrow.stage08_x[23]_reg/QN
    17     103       374.6        62.5%  u_fir.stage16_product[0][25]_reg/QN
    18     39        373.1        62.7%  u_fir.stage17_product_im[0][0]_reg/QN
    19     35        267.5        73.3%  u_fir.stage18_sum_re[9]_reg/QN
    20     67        351.0        64.9%  u_fir.stage19_estimate_im[2]_reg/QN

Stages 1 to 8, the SRAM read and the resampler, are at the period. The filter's tail, stages 17
to 20, is the least filled, at 62% to 73%.

Diagnosis and fix
=================

The rate loop's difference select was copied for every two bits, and the copy for bits 2 and 3
still reached 25 sinks, because each selected bit feeds the partial products of two multipliers.
The select is now copied for every bit. The cell names that ``autoname`` was meant to give the
combinational cells did not survive mapping, so the step is removed from synthesis.

Not run: clock tree, routing, hold at any corner, and the sign-off command beyond its early
checks.

.. image:: 02_placed.png
