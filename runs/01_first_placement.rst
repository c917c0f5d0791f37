===========================
Run 01: first placement
===========================

The first run of the whole RTL through detailed placement, with ``TAPS`` at 1 and N at 20. The
RTL was that of commit c6218f0, and the flow scripts were those committed with this record,
except that the floorplan's growth allowance was 1.04 and the fanout copies of the fractional
phase, the coefficients and the rate loop's branch select were the earlier, smaller sets. All
figures are at the SS corner with 5% OCV and 30 ps setup uncertainty, with placement parasitics
and ideal clocks. The flow ran with 6 threads.

Synthesis
=========

The first synthesis of the flattened design spent more than 30 minutes in ABC without finishing.
Its stock script runs ``&fraig`` and ``scorr`` ahead of mapping, which are slow on the multiplier
arrays. The flow now keeps the hierarchy through mapping (``read_slang --best-effort-hierarchy``),
maps with a shorter script (``flow/abc_speed.script``: ``&dch`` and ``&nf``) and flattens after
mapping. Synthesis then took 96 s::

    Number of cells     60287
    Chip area for module '\pimc': 8807.827480

Placement
=========

Global placement took 518 s and detailed placement with setup repair 491 s. Before repair the
worst paths were in the resampler, the update's error product and the SRAM read::

    u_farrow.stage08_x[*]          -139.1 ps
    u_farrow.stage06_v2[*][*]       -96.6 ps
    u_nlms.stage22_product[*][*]    -75.6 ps
    u_farrow.stage04_v3[*][*]       -68.5 ps
    u_farrow.stage01_diff_1m[*][*]  -54.0 ps

``repair_timing`` resized 1,810 cells, 1,519 of them to SLVT, and inserted 110 buffers::

    5_dpl: utilization 59.28% (cells and taps 9012.0 um2, macros 1123.6 um2, core 17098.2 um2)
    5_dpl: cells 73460: LVT 71855 (97.8%) RVT 114 (0.2%) SLVT 1491 (2.0%)
    5_dpl: setup wns -1.1 ps, tns -7.3 ps

Checks
======

=============  ======  ==========================================================================
check          result  figure
=============  ======  ==========================================================================
utilization    fail    59.28% against 56%
Vt mix         pass    SLVT 2.0% of cells
floorplan      fail    utilization alone; outline 168.912 x 105.570 um, macros, pins and layers
                       pass
stage balance  fail    stages 6 and 8 at 100.1%, every other stage of the chain between 61.5% and
                       100.0%
fanout         fail    41 registers over 24 sinks, worst 102 (rate loop branch select); 27
                       coefficient copies at 25 to 34 and 8 phase copies at up to 40
=============  ======  ==========================================================================

The stage-balance script also listed the update and rate-loop registers named stage 21 to 24,
which are not on the read-to-output chain. It now takes only the resampler, basis and filter
registers of stages 1 to 20.

Diagnosis and fixes
===================

* Utilization. Placement buffering and setup repair grew the cell area by about 11% over the
  synthesized netlist with scan flip-flops, against the 4% that the floorplan allowed. The growth
  allowance is now 1.11, which sizes the core for 56%.
* Fanout. Each RTL multiplexer bit became about ten sinks after mapping, because ABC folds the
  select into the partial products behind it. The rate loop now copies its branch select for
  every two difference bits and every three loop-filter bits, the fractional phase copies cover a
  quarter of each multiplicand, and every real product of the filter has its own copy of the
  coefficient for its low half.
* Stage balance. The two stages at 100.1% are the resampler's second and third multiply, at the
  repair's last picosecond. No change was made for them in this run.

The placement picture (``runs/01_placed.png``) shows registers by unit. Combinational cells are
grey, because their names carry no unit in this run.

.. image:: 01_placed.png
