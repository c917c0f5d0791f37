=====================================
Run 11: the bypass ECO on release 1.0
=====================================

Run 11 is the first build of release 1.1. Release 1.0's final database was rebuilt with
``make gds THREADS=8`` in a clone at commit 84e4657, and its figures equal run 10's (setup
+15.1 ps at SS, hold +9.9 ps at FF in the flow's report, 71,041 cells). On that database
``make BUILD_DIR=build/pimc_eco THREADS=8`` ran the bypass patch, its timing check and the
finish stage, with the flow scripts of commit a863174 (the stage checksums equal that commit's
files). ``signoff run signoff/pimc_eco.toml --record`` then ran on the result, and the own
scripts ran one by one. It is a development run, not the release run: it did not start from an
empty build folder, and ``[frozen]`` did not yet list the removed decap.

.. image:: 11_routed.png

The picture is the GDS of release 1.1 from ``flow/route_image.py``. The close view below, from
``flow/eco_image.py``, shows the patch's cells in red and its clock buffer in blue over release
1.0's cells (grey), decap (light grey) and free sites (white), 3 um around the new flip-flops.

.. image:: 11_patch.png

Cause and fix
=============

The first ECO build of this session ended at setup -78.5 ps at SS and hold -9.3 ps at FF. The
patch had hung three loads about 100 um away on the output of the core reset synchronizer, whose
slew went to 359 ps on its way to ``u_nlms.coef[68]_reg``, and the new flip-flops missed hold on
their scan inputs because their clock arrives up to 34 ps after that of the ``rx_delay``
flip-flops that launch into them. The stock hold repair then stopped with RSZ-3009 at a locked
release 1.0 scan input. In run 11 new loads more than 10 um from a release 1.0 net's driver hang
behind a BUFx4 at the driver (11 nets), each new scan input takes a BUFx2 at its branch point,
and the repair after extraction works only on the patch's cells::

    placed 148 cells, the farthest 17.7 um from its target (with the decap cost)
    decap removed: 27
    cells added: 189, output ports moved to the new register: 32
    360 nets routed, 0 retries, router violations 0
    routed: setup 15.1 ps, hold 0.3 ps over the corners
    no change: both within their floors

The patch stage took 2369 s, most of it in detailed routing, the extraction 43 s, the timing check
101 s and the finish stage 162 s. Hold came out at +0.34 ps at FF on
``u_fir.stage20_out[17]_reg/SI``, because no repair runs while both floors hold. Commit f2d13d3
now buffers every pin under 5 ps of hold that a patch cell has or drives; that change has not run
in this record.

Sign-off
========

``signoff run signoff/pimc.toml -j 6`` on the rebuilt release 1.0 database, beside the patch's
route, took 38 minutes::

    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 17 of 17 figures with run 10's. ``signoff run signoff/pimc_eco.toml -j 8
--record`` on release 1.1 took 20 minutes::

    PASS  lock, size, structure, design, crossings, parasitics, electrical, slack, corners, grid,
          equiv, frozen, placement, bench, macros, coverage, lvs, exceptions, constrained,
          clocks, sdc, routing, power, gatesim, ir, drc, mutants, rtl, goals
    SIGNOFF PASS pimc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote release 1.1's first figures to ``runs/signoff.csv`` and compared nothing.
``equiv`` compared the routed netlist with the synthesis of the patched RTL (60,715 cells) and
``rtl`` with the patched RTL, 386 of 17,205 points on random cycles as in release 1.0.

======================  ============  ============  ======================  ============  ============
figure                  release 1.0   release 1.1   figure                  release 1.0   release 1.1
======================  ============  ============  ======================  ============  ============
setup, func SS          +15.1 ps      +15.1 ps      power                   59.64 mW      59.79 mW
hold, func SS           +18.1 ps      +17.6 ps      static IR drop          1.78%         1.78%
hold, func TT           +13.6 ps      +8.9 ps       DRC                     0             0
hold, func FF           +10.1 ps      +0.34 ps      stock DRC markers       18,781        19,109
hold, shift FF          +5.7 ps       +0.34 ps      wire length             238,875 um    243,712 um
port skew               16.2 ps       14.8 ps       utilization             56.85%        57.00%
clock skew              54.3 ps       54.4 ps       placed cells            71,041        71,230
scan chains             16 x 330      5 x 330,      lines, branches         99.4%, 97.7%  99.4%, 97.7%
                                      11 x 333
======================  ============  ============  ======================  ============  ============

Release 1.0's column is run 10's, which the rebuilt database repeated. Placed cells are the
flow's count on the final database, decap and fill aside.

The worst path of each check, mode and corner, from the sign-off command's timing reports:

======  ======  ======  ===========================================================================  =========
mode    corner  check   worst path                                                                   slack
======  ======  ======  ===========================================================================  =========
func    SS      setup   SRAM ``u_buffer.u_bank_b0_even`` to ``u_farrow.stage01_diff_01[0][15]_reg``  +15.1 ps
func    SS      hold    ``scan_in[8]`` to ``u_basis.stage14_window_valid_reg``                       +17.6 ps
func    TT      setup   SRAM ``u_buffer.u_bank_b0_odd`` to ``u_farrow.stage01_diff_1m[0][32]_reg``   +223.1 ps
func    TT      hold    ``u_fir.stage20_out[9]_reg`` to ``u_nlms.stage24_delta[0][27]_reg/SI``       +8.9 ps
func    FF      setup   ``scan_in[0]`` to ``u_csr.request_reg``                                      +317.5 ps
func    FF      hold    ``rx_delay[0][515]_reg`` to ``u_fir.stage20_out[17]_reg/SI``                 +0.3 ps
shift   SS      setup   ``cfg_rst_n`` to ``u_cfg_reset_sync.meta_reg``                               +647.4 ps
shift   SS      hold    ``scan_in[8]`` to ``u_basis.stage14_window_valid_reg``                       +17.6 ps
shift   TT      setup   ``cfg_rst_n`` to ``u_cfg_reset_sync.meta_reg``                               +740.2 ps
shift   TT      hold    ``u_fir.stage20_out[9]_reg`` to ``u_nlms.stage24_delta[0][27]_reg/SI``       +8.9 ps
shift   FF      setup   ``cfg_rst_n`` to ``u_cfg_reset_sync.meta_reg``                               +793.5 ps
shift   FF      hold    ``rx_delay[0][515]_reg`` to ``u_fir.stage20_out[17]_reg/SI``                 +0.3 ps
======  ======  ======  ===========================================================================  =========

``[frozen]`` against release 1.0's final database::

    cells_added 189, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 486
    frozen: 7 of 7 items passed; clock_tree: frozen.except allows 34 changes

The goals ``cells_added`` at most 196 and ``cells_moved`` at most 0 passed. ``cells_removed``
is 0 although the patch took out 27 decap cells, so ``[frozen]`` does not count decap as a
removed cell.

Own scripts
===========

``make eco-clock-report`` compared all 5,285 clock sinks of release 1.0 before and after::

    clock insertion at SS: 5285 sinks of release 1.0 compared, 33 new
      mean move +0.45 ps, 1061 sinks moved by 1 ps or more
      largest move +6.23 ps at rx_delay[0][640]_reg/CLK (241.12 to 247.35 ps)
      new flip-flops: 245.40 to 260.09 ps, 0 behind a clock gate
    clock insertion at FF: largest move +4.29 ps at rx_delay[0][655]_reg/CLK, new 148.76 to 163.76 ps

Each new flip-flop's clock passes ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``,
``clkbuf_1_1_0_clk_regs``, ``clkbuf_3_7_0_clk_regs``, ``clkbuf_5_28__f_clk_regs`` and
``bypass_clock_buffer`` (BUFx12f), with no clock gate.

* ``make scan-shift``: SCAN SHIFT PASS 16 chains, 5,328 elements checked, chains of 330 and 333.
* ``make reset-x``: RESET X PASS.
* ``make views`` and ``make view-readback`` on release 1.1's database, with the early and late
  model pairs: every mode and corner within 6 ps (worst 4.74 ps), and the three broken models
  (drop, shift, late) fail.
* ``make clock-report``: clk 233.6 to 270.2 ps at SS, 36.6 ps across its flip-flops.
* Vt mix, fanout and stage balance pass on the final database. Stage 20 now holds 99 registers and
  uses 72.4% of the period.
* ``make check-cases``: every own check fails on its bad input, the ECO clock comparison
  included.

What failed or went unchecked
=============================

* The utilization and floorplan checks fail on release 1.1's database. Utilization is 57.004%,
  just above the specification's 56% within one point. The patch's 189 cells add 22 um2, of
  which 30 repair buffers on the four shared select nets and 33 scan-input buffers are a third.
* Hold at FF is +0.34 ps, which signs off but leaves no margin (above).
* ``make final-checks`` was not run as one target, because it would have rebuilt the patch
  after the settings changed. Its checks were run on the final database one by one, as listed.
* The release run, one ``make signoff`` from an empty build folder with ``pimc_eco`` in the
  chain, and ``signoff run signoff/pimc_eco.toml --release`` have not run.
