=====================================================
Run 24: make signoff at 8d6ec0c
=====================================================

Run 24 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 8d6ec0c, with an
empty build folder, ``pimc`` at 8 threads beside ``pimc_t2`` at 7, started at 22:49 and ended at
02:30 after 13,246 s with ``7 failed``. Both sources hold the rate-loop mend of 3666b5a (the
centred correlator and the update normalized by the power of both terms), and ``pimc`` also holds
the branch copies of the saved residual's write enables of 8d6ec0c. ``pimc`` is laid out from
synthesis with the area recovery of ``flow/area_recover.tcl`` at the start of its timing ECO, its
first layout with it.

Every step of the ``pimc`` lane passed. The ``pimc_t2`` lane stopped in its global-route stage on
a tool error, and every later step of that lane reported ``not run``. That lane was then resumed
by hand in another clone from the global-route stage, with the flow changes described below.

``pimc``
========

.. image:: 24_routed.png

=============  ======  =============================================================
stage          time    figures from the stage's report
=============  ======  =============================================================
1_synth        99 s    61,694 cells, 9,009.7 um2
4_gpl          552 s   55.98%
5_dpl          1037 s  56.07%, setup +9.0 ps on the placement estimate
6_cts          680 s   57.29%, setup -2.3 ps, hold +21.6 ps SS, +7.9 ps FF
7_grt          1037 s  57.44%, setup -3.6 ps, hold +20.0 ps SS, +8.3 ps FF
8_route        3638 s  0 router violations, 0 unrouted nets
8_eco          2325 s  see below
9_final        156 s   56.88%, 70,244 cells, setup +17.5 ps SS, hold +15.5 ps SS, +9.9 ps FF
=============  ======  =============================================================

The timing ECO (``build/pimc/reports/8_eco.change.rpt``)::

    routed: setup 17.8 ps, hold -6.2 ps over the corners
    area recovery: goal 169.5 um2; 1309 placement buffers removed (97.1 um2) of 1685 candidates,
    534 beyond the span, 240 kept by setup, 6 by hold, 97 by slew, 32 by fanout, 1 by span;
    1 unloaded cells removed (0.1 um2); 224 tie cells merged (9.8 um2); 178 s
    recovered: setup 17.8 ps, hold -6.2 ps over the corners, merged nets estimated
    92 buffers added, 0 cells resized, 1501 nets routed again, 0 retries
    router violations 0

The sign-off (``--record``, so ``record`` is not applicable)::

    PASS  lock, size, placement, design, structure, grid, equiv, bench, coverage, crossings,
          macros, electrical, parasitics, slack, corners, lvs, exceptions, clocks, constrained,
          sdc, routing, power, gatesim, drc, mutants, ir, rtl, goals
    PASS  rtl          7 of 7 items passed, 1689 s
    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=61694 cell_area_um2=9100.5 power_mw=59.802 setup_slack_ns=0.017498
    hold_slack_ns=0.009863

Worst paths: setup +17.5 ps at SS from ``u_nlms.stage21_basis[0][20]_reg`` to
``u_nlms.stage22_inst_power[23]_reg``; hold +9.9 ps at FF from ``u_rate.integral_step[3]_reg`` to
``u_nlms.stage21_power[1]_reg/SI``, +12.4 ps at SS and +13.1 ps at TT from ``scan_in[8]``. IR drop
1.77% (12.4 mV) on ``VSS``, 59.80 mW on the workload at TT, coverage 99.4% of lines and 97.9% of
branches, mutants 30 of 30 and 20 of 20, clock port skew 12.9 ps at SS.

The own scripts on the final database, in the same invocation::

    PASS: utilization 56.88% (target 56.0% within 1.0 points; cells, taps and macros 10292.8 um2
          over core 18094.8 um2; decap 3294.3 um2 apart)
    PASS: Vt mix of 70244 cells: LVT 66181, RVT 1485, SLVT 2578 (3.7%, at most 32%)
    PASS: floorplan 173.664 x 108.540 um, utilization 56.88%, 0 failures
    PASS: fanout of 658 branch-tag, phase and coefficient registers ...: worst 24 sinks
          (u_basis.stage14_branch_reg, branch tag), 0 over 24
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
          (64.2% to 98.2%)
    PASS: 220 ports of 4 instances in shift at fast within 6.0 ps of the block, worst 4.05 ps
    clock tree at SS: clk 235.0 to 269.8 ps, 34.8 ps across its flip-flops; at FF 141.1 to 165.1 ps
    SCAN SHIFT PASS 16 chains; RESET X PASS; check-cases PASS

Utilization is met for the first time since release 1.1: the recovery removed 107.0 um2 of the
169.5 um2 it aimed at, and the ECO's 92 hold buffers came on top, for 56.88% against 57.44% at
global route. The recovery's goal of 56.5% was not reached, since 534 candidates lay beyond the
20 um span and 240 were kept by their driver's setup slack.

``pimc_t2``
===========

In the invocation
-----------------

=========  ======  =====================================================
stage      time    figures from the stage's report
=========  ======  =====================================================
1_synth    141 s   73,913 cells
4_gpl      728 s
5_dpl      1571 s
6_cts      1323 s  85,387 cells, setup -14.1 ps, hold +19.4 ps SS, +7.1 ps FF
7_grt      --      stopped: ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum
                   allowed. (185, 61) usage=65535 limit=3400``
=========  ======  =====================================================

The first global route needed one extra iteration to remove overflow and ended with none
(setup -38.2 ps on global routes). The repair that follows, inside the incremental global route,
stopped in its first iteration: the router's usage count of one edge wrapped below zero. This is
a fault of the tool's incremental router, not of the design.

Flow changes for the derivative
-------------------------------

- b6fd228: the global-route stage repairs ``pimc_t2`` on the placement estimate, without the
  incremental router, with the setup margin raised by 24 ps, the worst path's difference between
  the two estimates on the tree's database (-14.1 ps on the placement estimate, -38.2 ps on global
  routes), and routes the whole design again afterwards. ``pimc`` keeps the incremental repair on
  global routes (setting ``route_repair_parasitics``).
- e840563 to ed6ee67: the timing ECO of ``pimc_t2``, which routes every net again
  (``eco_full_route``), stopped in its setup repair with ``[ERROR RSZ-0074] Failed to build tree
  from global routes for pin '_090943_/Y' and net '_015587_' ...: found route to 2 pins, expected
  5``, first after the area recovery, then with the recovery off, then without the incremental
  router, and then with the first route's guides cleared. It now runs without the incremental
  router, removes the first route's guides and wires before the repair, and estimates the nets
  that the repair changes from the placement, with the extracted parasitics read again over the
  estimate. The area recovery, which has run only inside the incremental router's session, is
  off for ``pimc_t2``. The placement gap of ``eco_padding_sites`` is set by database instance and
  on new cells only, and the decap cells are free to move in the derivative's legalization
  (``eco_move_decap``). ``pimc``'s ECO is unchanged.

Each of these changes reads a setting that only the derivative's settings change, so ``pimc``'s
stages run as in this invocation. Since the derivative's settings file is appended to each of its
stages' settings, every stage's checksum changed, while no stage before global route reads the
new settings. The lane was therefore resumed in a clone of the changed commit with the
invocation's build folder copied and ``make -o`` on the stages before the one that changed.

Resumed by hand
---------------

Global route and detailed route at 7 threads, beside the end of the ``pimc`` lane, from
b6fd228::

    7_grt: 742 s
    utilization 57.90% (cells and taps 11067.2 um2, macros 1123.6 um2, core 21055.3 um2)
    slow: setup wns -30.5 ps, tns -3791.5 ps; hold wns 23.3 ps, tns 0.0 ps
    fast: setup wns 191.1 ps, tns 0.0 ps; hold wns 5.9 ps, tns 0.0 ps
    8_route: 4660 s, router violations 0, unrouted nets 0
    extracted: slow setup -6.5 ps (64 endpoints), fast hold -4.9 ps

The repair on the placement estimate ended at -20.8 ps against its 29 ps margin, and the global
routes then read -30.5 ps, while the extracted routed database reads -6.5 ps: the global routes
are the more pessimistic estimate here. With the recovery, the ECO removed 1,389 placement
buffers and merged 224 ties (113.2 um2 of a 294.5 um2 goal) before it stopped.

The timing ECO was then run at 14 threads, alone on the machine. Eight attempts stopped before
it routed:

- the first (b6fd228, at 7 threads), with the area recovery: RSZ-0074 in the setup repair;
- e840563, without the recovery; d350113, without the incremental router; 24041af, with the
  placement estimate for changed nets; e39a538, with the first route's guides cleared: RSZ-0074
  on the same net each time;
- 3bf9009, with the first route's wires removed too: the setup repair reached +5.1 ps against
  its 5 ps margin with 88 hold buffers, 1 buffer and 37 resized cells, and then
  ``set_placement_padding`` did not find a resized register whose name holds escaped brackets
  (STA-0127, a fault of the project's script);
- 0668049, with the gap set by database instance: two resized registers found no site with their
  gap (DPL-0036);
- d4eac03, with the gap on new cells only: one resized register found no site among the locked
  cells (DPL-0036).

The ninth attempt, from ed6ee67, with the decap cells free to move in legalization, started at
03:30::

    area recovery: off for pimc_t2
    88 hold buffers; setup repair of 64 endpoints: 1 buffer, 37 cells resized (5 up, 32 Vt),
    3 pin swaps, worst +5.1 ps against its 5 ps margin on the placement estimate of changed nets
    legalization of 23,163 cells (the changed cells and the decap), 0 failures, largest move 3.5 um
    all wires removed, global route, detailed route from 03:41: 15,909 violations after the
    first pass (13 minutes)

The ECO and the finish stage then ended (``build/pimc_t2/reports/8_eco.change.rpt`` and
``9_final.rpt``)::

    89 buffers added, 37 cells resized, all nets routed again, 0 retries
    router violations 0
    8_eco: 2914 s, 9_final: 203 s, 9_gds: 14 s
    utilization 57.93% (cells and taps 11073.9 um2, macros 1123.6 um2, core 21055.3 um2)
    cells 85672: LVT 80226 (93.6%) RVT 1758 (2.1%) SLVT 3688 (4.3%)
    slow: setup wns -5.8 ps, tns -5.8 ps; hold wns 13.1 ps, tns 0.0 ps
    fast: setup wns 221.5 ps, tns 0.0 ps; hold wns 6.4 ps, tns 0.0 ps

One endpoint misses setup by 5.8 ps at SS in the flow's report, on the path from ``scan_in[0]``
to ``u_csr.coef_index[0]_reg``, after the repair had reached +5.1 ps on its estimate and every
net was routed again. The sign-off of this database was started at 04:24, beside the views, and
its result is not part of this record. With that setup miss it is not expected to pass.

.. image:: 24_t2_routed.png

The picture is this database's GDS (``flow/route_image.py``). The derivative has no signed-off
database from its present source. What remains is a repair round on this routed database for its last
setup endpoint, then the sign-off and the own scripts, and one ``make signoff`` at the final
commit.

Hold at FF: the flow against the sign-off
=========================================

Run 22's derivative gave +0.3 ps of hold at FF in the sign-off against +6.2 ps in the flow's
final report. A session of OpenSTA on run 22's final database gave the sign-off's figure on its
worst path (``scan_in[9]`` to ``u_nlms.coef[108]_reg/SI``, a port path whose input delay is
referred to a clock pin) with the fast corner alone and the parasitics read before the SDC
(+0.314 ps), +0.118 ps with both corners loaded, and the flow's figure with the SDC read before
the parasitics, as the flow's sessions do.

On this run's ``pimc`` database, with the sign-off's FF parasitics and ``constraints/pimc_func.sdc``
(``openroad`` at one thread), the worst hold at FF is:

==========================  ==================  ==================
session                     parasitics first    SDC first
==========================  ==================  ==================
fast corner alone           +9.863 ps           +9.227 ps
slow and fast corners       +9.863 ps           +9.863 ps
==========================  ==================  ==================

The sign-off reads +9.863 ps and the flow's final report +9.9 ps. On this database the two agree,
since its worst hold path starts at a flip-flop. The order of the SDC and the parasitics moves
the result by up to 0.64 ps here and by 5.9 ps on run 22's port path. The flow's sessions still
read the SDC first, so its hold figure on port paths can read better than the sign-off's; the
sign-off's figure is the one recorded.
