=================================
Run 14: release 1.1
=================================

Run 14 builds releases 1.0 and 1.1 in a fresh clone whose build folder started empty, signs both
off, and runs the release bars. The clone's parent folder held the locked limits, so ``lock``
compared them. Its steps, all at 8 threads:

1. ``make THREADS=8 build/pimc/9_final.gds build/pimc/9_final.v`` at commit 72757ba, from the
   empty folder: every stage of release 1.0, the timing ECO included (22:06 to 00:22). No file
   that a release 1.0 stage reads changed after that commit up to 8035236.
2. ``make signoff THREADS=8`` at commit 189ceb5, which found release 1.0's stages current by
   their input checksums, signed off release 1.0 beside release 1.1's build, and ended with 1
   failed: ``pimc_eco`` failed ``equiv`` and ``gatesim`` (below).
3. ``make signoff THREADS=8`` at commit 8035236, which fixes that fault in the Makefile: only
   release 1.1's synthesis ran again, its inputs being the only ones that changed; both
   sign-offs and every own script ran in full.
4. ``signoff run signoff/pimc_eco.toml --release`` on that build, and ``signoff run
   signoff/pimc.toml --release`` on release 1.0's database of step 1.

So no single invocation built everything from the empty folder: release 1.0's stages come from
step 1, release 1.1's patch, timing check, finish and views from step 2, and its synthesis from
step 3. Release 1.0's final netlist and DEF equal, byte for byte, those of the database rebuilt
at commit 84e4657 for run 11 (the GDS differs in its time stamp), and release 1.1's final netlist,
DEF, patch report and chain table equal run 13's, built at 6 threads.

.. image:: 14_routed.png

The picture is release 1.1's GDS from ``flow/route_image.py``. The close view of the patch is
run 13's picture ``13_patch.png``, which ``flow/eco_image.py`` drew identically from this run's
database.

The fault of step 2
===================

``make signoff`` exports ``RTL_FILES``, and the Makefile set it with ``?=``, so the inner make
that builds release 1.1 kept release 1.0's list, and its synthesis read ``rtl/`` instead of the
patched copy. The patch stage does not read the synthesized netlist, so the layout was release
1.1's, but ``files.synth`` held release 1.0's logic (60,584 cells against 60,715)::

    FAIL  gatesim      20 of 24 items passed
            fail synth/test=csr_reset: ... read of 0004 (CONTROL fields): expected 00000005, got 00000001
    SIGNOFF FAIL pimc_eco (not signed off): 28 passed; failed: gatesim, equiv

Commit 8035236 sets ``RTL_FILES`` from the design file whatever the environment holds, and the
synthesis rule stops when release 1.1 reads a file outside ``build/eco/src``; given
``RTL_FILES=rtl/...`` on the command line it fails as it should::

    release 1.1 synthesis reads rtl/pimc_pkg.sv, outside build/eco/src

Stages
======

==============  ========  ==========================================  ==========  ============
stage           time      setup SS                                    hold FF     utilization
==============  ========  ==========================================  ==========  ============
1_synth         97 s      release 1.0, 60,584 cells
4_gpl           471 s     --                                          --          --
5_dpl           1010 s    --                                          --          --
6_cts           635 s     --                                          --          --
7_grt           925 s     -4.7 ps, TNS -21.3 ps                       9.2 ps      --
8_route         3064 s    router violations 0
8_eco           1614 s    +15.1 ps routed
9_final         143 s     +15.1 ps, TNS 0                             9.9 ps      56.85%
1_synth (1.1)   103 s     60,715 cells, step 3
8_patch         1934 s    148 cells added, 0 router violations
8_eco (1.1)     151 s     +15.1 ps routed, no change                  2.4 ps      --
9_final (1.1)   242 s     +15.1 ps, TNS 0                             2.4 ps      56.98%
==============  ========  ==========================================  ==========  ============

The patch, as in run 13::

    scan chains: 330 330 330 330 330 330 330 330 330 330 330 341 341 341 330 330 flip-flops
    placed 118 cells, the farthest 17.7 um from its target (with the decap cost)
    decap removed: 27
    cells added: 148, output ports moved to the new register: 32
    275 nets routed, 0 retries, router violations 0
    routed: setup 15.1 ps, hold 2.4 ps over the corners; 0 pins of the patch under the 5 ps hold margin
    no change: both within their floors, and no patch pin under the hold margin

Sign-off
========

From ``build/pimc/reports/signoff_summary.txt`` of step 3::

    PASS  signoff      SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  eco-build
    PASS  signoff_eco  SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared ``record`` (17 of 17 figures each, against run 10's for ``pimc`` and run 11's for
``pimc_eco``). ``frozen`` against release 1.0's final database passed 7 of 7 items: ports, pins,
pin order, outline, placement and clock tree unchanged, and no ``except`` name without a change;
its figures are cells_added 148, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 395. ``goals`` passed cells_added 148 (at most 196), cells_moved 0 (at most 0),
the die area and the throughput.

Against release 1.0
===================

=========================  ====================  ====================
figure                     run 10, release 1.0   run 14, release 1.1
=========================  ====================  ====================
synthesized cells          60,588                60,715
placed cells               71,041                71,189
setup, func SS             +15.1 ps              +15.1 ps
hold, func SS / TT / FF    +18.1 / 13.6 / 10.1   +17.7 / 12.0 / 2.4 ps
hold, shift FF             +5.7 ps               +2.4 ps
setup, shift SS            +647.3 ps             +647.2 ps
port skew                  16.2 ps               14.9 ps
clock slew                 38.8 ps               51.3 ps
clock skew                 54.3 ps               54.4 ps
power                      59.64 mW              59.76 mW
static IR drop             1.78%, 12.5 mV        1.78%, 12.5 mV
DRC, stock markers         0, 18,781             0, 19,091
wire length                238,875 um            241,774 um
utilization                56.85%                56.98%
lines, branches            99.4%, 97.7%          99.4%, 97.7%
=========================  ====================  ====================

Release 1.1's lines and branches are those of the patched RTL. The worst hold at FF is release
1.0's own path from ``u_fir.stage20_residual[2]_reg`` to ``u_rate.stage21_residual[2]_reg``: the
output port's buffer left the residual register's net, which shortened it from +10.1 ps. The
worst clock slew, 51.3 ps at TT against at most 60, is at a new flip-flop's clock pin
(``u_fir.stage20_out[25]_reg/CLK``), on the new clock buffer's net.

Worst paths
===========

The worst setup and hold path of each mode and corner in ``pimc_eco``'s ``slack`` check:

=====  ======  =====  ==========  ==========================================  ==========================================
mode   corner  check  slack       from                                        to
=====  ======  =====  ==========  ==========================================  ==========================================
func   SS      setup  +15.1 ps    ``u_bank_b0_even.u_macro/rdata_out[0]``     ``u_farrow.stage01_diff_01[0][15]_reg/D``
func   SS      hold   +17.7 ps    ``scan_in[8]``                              ``u_basis.stage14_window_valid_reg/SI``
func   TT      setup  +223.1 ps   ``u_bank_b0_odd.u_macro/rdata_out[16]``     ``u_farrow.stage01_diff_1m[0][32]_reg/D``
func   TT      hold   +12.0 ps    ``u_fir.stage20_residual[2]_reg/QN``        ``u_rate.stage21_residual[2]_reg/D``
func   FF      setup  +317.8 ps   ``scan_in[0]``                              ``u_csr.request_reg/SI``
func   FF      hold   +2.4 ps     ``u_fir.stage20_residual[2]_reg/QN``        ``u_rate.stage21_residual[2]_reg/D``
shift  SS      setup  +647.2 ps   ``cfg_rst_n``                               ``u_cfg_reset_sync.meta_reg/D``
shift  SS      hold   +17.7 ps    ``scan_in[8]``                              ``u_basis.stage14_window_valid_reg/SI``
shift  TT      setup  +740.2 ps   ``cfg_rst_n``                               ``u_cfg_reset_sync.meta_reg/D``
shift  TT      hold   +12.0 ps    ``u_fir.stage20_residual[2]_reg/QN``        ``u_rate.stage21_residual[2]_reg/D``
shift  FF      setup  +793.4 ps   ``cfg_rst_n``                               ``u_cfg_reset_sync.meta_reg/D``
shift  FF      hold   +2.4 ps     ``u_fir.stage20_residual[2]_reg/QN``        ``u_rate.stage21_residual[2]_reg/D``
=====  ======  =====  ==========  ==========================================  ==========================================

The output paths of the new register: setup at SS +238.6 ps from ``u_fir.stage20_out[25]_reg``
to ``out_tdata[25]``; output hold is limited by ``csr_ack`` (+53.9 ps at FF), not by
``out_tdata``.

Own scripts
===========

``make signoff`` at step 3 ended with ``0 failed``; on release 1.1's database:

- ``final-checks``: ``utilization 56.98%`` (cells, taps and macros 10,310.3 um2, decap 3,348.6
  um2 apart), ``Vt mix of 71189 cells: LVT 66840, RVT 1289, SLVT 3060 (4.3%)``, ``floorplan
  173.664 x 108.540 um ... 0 failures``, fanout worst 24 sinks, and stage balance of 20 stages
  with extracted parasitics, 0 out of range (stage 1 at 98.5%, as in release 1.0);
- ``view-readback``: every mode and corner within 6 ps of the block (4.75 ps worst), and its
  three broken models (drop, shift, late) fail;
- ``clock-report``: ``clk`` 233.7 to 270.2 ps at SS (36.5 ps across its flip-flops), 141.7 to
  163.8 ps at FF;
- ``eco-clock-report``: 5,285 sinks of release 1.0 compared; largest move +5.77 ps at SS and
  +3.86 ps at FF; the 33 new flip-flops at 245.5 to 257.8 ps at SS through
  ``clkbuf_5_28__f_clk_regs`` and ``bypass_clock_buffer`` (BUFx12f), none behind a clock gate;
- ``scan-shift``: ``SCAN SHIFT PASS 16 chains``; ``reset-x``: ``RESET X PASS``;
- ``check-cases``: every own check failed on its bad input.

Release bars
============

``signoff run signoff/pimc_eco.toml --release -j 3 --out build/signoff/pimc_eco_rel`` ran on
step 3's build, beside the end of ``make signoff``, and took 41 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing left unrun; ``record`` compared run 11's figures.
``signoff run signoff/pimc.toml --release -j 7 --out build/signoff/pimc_release`` ran on release
1.0's database after step 2 (release 1.0's files are the same at step 3) and passed with
``release: true``, every check passed or not applicable (frozen, antenna, rebuilt, levels,
faults), ``record`` compared. Its console log was overwritten by a second start of the same
command, which stopped at once because the first still held the folder; the verdict is read from
the first run's ``report.json``.
