=================================================
Run 04: clock tree and global route on run 02
=================================================

Run 04 takes run 02's placed database and builds the clock tree (``flow/cts.tcl``) and the
global route (``flow/global_route.tcl``), with 4 threads. The RTL and placement are those of run
02, so the one rate-loop select copy at 25 sinks is still in it. Setup is timed at SS and hold
at SS and FF, both corners loaded in one session, with 5% OCV and propagated clocks. Detailed
routing was not started.

Clock tree
==========

The tree builder gives macros a tree of their own, which clocked the SRAMs about 56 ps after
the registers when their pins were hung straight on a leaf. The SRAM clock pins now leave the
clock net before the tree is built, and each SRAM gets its own BUFx12, fed from two levels above
the nearest leaf of the free-running register tree. The three clock gates came out 17 to 27 ps
early, so one delay buffer was added ahead of each::

    SRAM clocks: rclk/wclk of each macro on its own BUFx12
    gate balance (slow, late arrival): coef 285.2, update 293.4, rate 293.3 ps against free 287.4 ps
    report_clock_latency clk: slow 233.9 .. 303.5 ps (69.6), fast 141.7 .. 186.6 ps (44.9)
    report_clock_latency cfg_clk: slow 70.1 .. 84.9 ps (14.9), fast 40.8 .. 49.2 ps (8.4)

``report_clock_skew`` gives 179 ps for ``clk``. That figure is the gating check from
``u_csr.rate_freeze_reg`` to the rate gate's clock pin, which sits ahead of its own subtree, and
that enable path still meets setup.

After the tree the SDC is read again with ``clock_tree_built`` set, so the port budgets count
from the mean clock arrival, and setup and hold are repaired::

    before repair: slow setup wns -32.8 ps, tns -1417.6 ps; hold slow -46.0 / fast -35.4 ps
    repair_timing -hold (margin 10 ps): 284 endpoints, worst rx_data[25]_reg/D -46.0 ps, 484 hold buffers
    slow: setup wns -2.8 ps, tns -10.9 ps; hold wns 31.3 ps
    fast: setup wns 328.8 ps; hold wns 7.2 ps
    utilization 56.48%, cells 74284: LVT 71534 (96.3%) RVT 590 (0.8%) SLVT 2160 (2.9%)

The tree builder stopped with CTS-0118 on its dummy load cell once both corners were loaded, so
it runs with ``-dont_use_dummy_load``.

Global route
============

::

    GRT-0096 overflow 0 on every layer; usage M2 36.11%, M3 23.29%, M4 9.52%, M5 2.65%, M6 1.02%, M7 0.15%
    GRT-0018 total wirelength 306602 um, 74656 nets
    slow: setup wns -43.8 ps, tns -10857.5 ps (521 endpoints); hold wns 28.6 ps
    fast: hold wns 8.6 ps

The same database gives 10 failing endpoints with placement parasitics and 521 with global-route
parasitics. They lie in the update (242), the resampler (126) and the rate loop (115). Most
wires land on M2 and M3, whose resistance is above the placement estimate. The worst path is the
coefficient update's 950 ps of logic, launched on the update gate's branch and captured on the
coefficient gate's branch, which part just below the root and so get no common-path credit for
about 50 ps of derated skew.

Findings for the next run
=========================

* ``scan_en`` drives 5,267 scan enables through no buffer, at a slew of 22.7 ns (GRT-0281).
  ``buffer_ports`` skips an input under case analysis, so the placement stage needs a buffer tree
  of its own on that net.
* Setup needs repair with global-route parasitics, or margin at the tree stage, and the two
  adaptation gates that share the update path should sit close together in the tree.
* The FF hold slack of 7.2 ps is positive but under the 10 ps margin.

======================  ============  ============  ==========  ==========
stage                   setup SS      TNS SS        hold SS     hold FF
======================  ============  ============  ==========  ==========
tree, before repair     -32.8 ps      -1417.6 ps    -46.0 ps    -35.4 ps
after repair            -2.8 ps       -10.9 ps      31.3 ps     7.2 ps
global route            -43.8 ps      -10857.5 ps   28.6 ps     8.6 ps
======================  ============  ============  ==========  ==========
