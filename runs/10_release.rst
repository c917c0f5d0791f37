==========================================
Run 10: one clean build, release 1.0
==========================================

Run 10 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone at commit 6ddaec9,
with an empty build folder, followed by ``signoff run signoff/pimc.toml --release -j 8`` on the
same build. It is the first run in which one invocation builds every stage, the timing ECO
included, and runs the whole sign-off and the own scripts. The clone's parent folder held the
locked limits, so ``lock`` compared them. Commit 6ddaec9 holds the frozen outline as a floorplan
setting, decap at global route, the flow constraints without the lockup latch's hold check
against ``clk``, the update pipeline without the freeze checks of stages 22 to 24, the bench with
the walking ``cfg_clk`` phase, and the final-database checks and views of ``make signoff``.

.. image:: 10_routed.png

The picture is the GDS from ``flow/route_image.py``, coloured as in run 06.

Stages
======

The run started at 01:31 and ``make signoff`` ended at 04:31, 180 minutes in all. A decap trial
with 6 threads and, for 28 minutes, a CI dry run shared the machine's 15 cores with it, which
stretched detailed placement and global route against run 08 (629 s and 585 s there). The
figures are the flow's own, against the flow SDC, which keeps the ``shift`` mode's crossing hold
checks.

==============  ========  ====================================  ==========  ==========  ============
stage           time      setup SS                              hold SS     hold FF     utilization
==============  ========  ====================================  ==========  ==========  ============
1_synth         81 s      60,588 cells, 8,876.4 um2
4_gpl           426 s     -148.5 ps                             --          --          55.37%
5_dpl           901 s     +8.8 ps, TNS 0                        --          --          55.50%
6_cts           535 s     -0.9 ps, TNS -5.9 ps                  13.0 ps     9.3 ps      56.67%
7_grt           837 s     -4.7 ps, TNS -21.3 ps                 17.8 ps     9.2 ps      56.82%
8_route         3085 s    router violations 0
8_eco           2146 s    +15.1 ps routed; 75 hold buffers      --          -4.1 ps     --
9_final         152 s     +15.1 ps, TNS 0                       19.9 ps     9.9 ps      56.85%
views           569 s     netlists, LEF, SPEF, SDC, 4 models
==============  ========  ====================================  ==========  ==========  ============

The clock tree stage put 8 ``BUFx4_ASAP7_75t_L`` at the ``cfg_clk`` root, as in run 08::

    cfg_clk: 8 delay buffers at the root; crossings into clk 14.7 ps, out of it 10.6 ps

The timing ECO found the routed database 4.1 ps short of hold at FF on the held read data into
``csr_rdata``, the same paths as in run 08::

    routed: setup 15.1 ps, hold -4.1 ps over the corners
    75 buffers added, 0 cells resized, 142 nets routed again, 0 retries
    router violations 0

Sign-off
========

``signoff run signoff/pimc.toml -j 8 --out build/signoff/pimc --record`` took 20 minutes::

    PASS  lock, placement, size, structure, grid, design, crossings, macros, equiv, lvs,
          parasitics, electrical, slack, corners, coverage, bench, constrained, clocks,
          exceptions, sdc, power, routing, ir, gatesim, drc, mutants, rtl, goals
    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` compared the locked limits, and ``goals`` passed the frozen outline's area goal
(``die_area_um2`` 18,849.5 against at most 18,850). With ``--record`` the ``record`` check writes
the run's figures to ``runs/signoff.csv`` and compares nothing; the release run below compared
them with run 09's.

======================  ==============  ======================  ==============
figure                  value           figure                  value
======================  ==============  ======================  ==============
setup, func SS          +15.1 ps        power                   59.64 mW
hold, func SS           +18.1 ps        of it the SRAMs         30.08 mW
hold, func TT           +13.6 ps        leakage                 0.64 mW
hold, func FF           +10.1 ps        static IR drop          1.78%, 12.5 mV
setup, shift SS         +647.3 ps       DRC                     0, 18,781 stock
hold, shift SS          +18.1 ps        wire length             238,875 um
hold, shift TT          +13.6 ps        placed cells            71,041
hold, shift FF          +5.7 ps         clock slew              38.8 ps
port skew               16.2 ps         clock skew              54.3 ps
lines                   99.4%           branches                97.7%
mutants                 30 of 30        control mutants         20 of 20
======================  ==============  ======================  ==============

Worst paths
===========

The worst path of each mode and corner, from the sign-off's timing reports:

=====  ======  =====  ==========  ==================================  ====================================
mode   corner  check  slack       from                                to
=====  ======  =====  ==========  ==================================  ====================================
func   SS      setup  +15.1 ps    ``u_bank_b0_even.u_macro`` read     ``u_farrow.stage01_diff_01[0][15]``
func   SS      hold   +18.1 ps    ``scan_in[8]``                      ``u_basis.stage14_window_valid``
func   TT      hold   +13.6 ps    ``stage07_frac_phase_copy[0]``      ``stage07_frac_phase_copy[3]``
func   FF      hold   +10.1 ps    ``u_farrow.stage01_diff_m2[0][5]``  ``u_farrow.stage01_diff_01[0][1]``
shift  SS      setup  +647.3 ps   ``cfg_rst_n``                       ``u_cfg_reset_sync.meta_reg``
shift  FF      hold   +5.7 ps     ``scan_in[0]``                      ``u_csr.request_reg``
=====  ======  =====  ==========  ==================================  ====================================

Setup is limited by the buffer read: the SRAM's clock-to-output, with its 10% late derate, into
the Farrow's first differences (stage 1 of the stage-balance report, 98.5% of the period). Hold
in ``func`` is limited by short paths between neighbouring flip-flops of the Farrow stages and by
scan inputs, which the ``func`` mode still times through the scan flip-flops. Hold in ``shift`` is
limited at FF by the scan input of chain 0 into its first ``cfg_clk`` flip-flop, whose clock is
delayed by the eight buffers at the ``cfg_clk`` root. In ``shift`` the lockup latch to the first
``clk`` flip-flop of chain 0 is not among the worst paths.

Own scripts
===========

Every own script of ``make signoff`` passed (``build/pimc/reports/signoff_summary.txt``, ``0
failed``):

- ``final-checks`` on the final database: ``utilization 56.85%`` (cells, taps and macros 10,286.5
  um2, decap 3,356.3 um2 apart), ``Vt mix of 71041 cells: LVT 66692, RVT 1289, SLVT 3060
  (4.3%)``, ``floorplan 173.664 x 108.540 um``, ``fanout ... worst 24 sinks``, and stage balance
  with extracted parasitics and propagated clocks::

      timing: SS, parasitics from build/pimc/views/pimc.spef, propagated clocks
      stage  registers slack ps   used ps   period   worst path from
      01     183       15.1       984.9       98.5%  u_buffer.u_bank_b0_even.u_macro/rdata_out[0]
      03     257       17.6       982.4       98.2%  u_farrow.stage02_diff_m2[0][9]_reg/QN
      09     63        159.4      840.6       84.1%  u_farrow.stage08_x[20]_reg/QN
      17     103       335.7      664.3       66.4%  u_fir.stage16_product[1][1]_reg/QN
      PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range

  The full report is the view ``stage_balance.txt``.
- ``view-readback``: a top of four instances on the abstract and the timing models, in ``func``
  and ``shift`` at SS and FF, agreed with the block's own port timing within 6 ps (4.16 ps worst
  in ``shift`` at FF), and the two broken models failed::

      view_readback on a model broken by drop: FAIL: hold at rx_tvalid: block 39.43 ps, model - ps on u_pimc0
      view_readback on a model broken by shift: FAIL: setup at tx_tvalid: block 416.06 ps, model 397.87 ps on u_pimc0, -18.19 ps

  It does not compare hold at the outputs, since a model has one clock-to-output arc, nor the two
  reset inputs.
- ``clock-report``: ``clk`` 232.7 to 268.9 ps at SS (mean 253.9, 36.2 ps across its flip-flops),
  141.1 to 163.0 ps at FF; ``cfg_clk`` 282.8 to 294.0 ps at SS, 165.6 to 176.3 ps at FF.
- ``scan-shift``: ``SCAN SHIFT PASS 16 chains`` on the final netlist, 15 chains of 330 flip-flops
  and chain 0 of 330 with the lockup latch.
- ``reset-x``: ``RESET X PASS``.
- ``check-cases``: every own check failed on its bad input, ``floorplan_grown.def`` included.

Release
=======

After ``make signoff``, the clone's ``runs/signoff.csv`` (the figures that ``--record`` had just
written) was set back to the committed run 09 figures, and ``signoff run signoff/pimc.toml
--release -j 8 --out build/signoff/release`` ran on the same build. It took 22 minutes::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs, parasitics, electrical,
          slack, corners, equiv, power, coverage, macros, exceptions, constrained, clocks, sdc,
          bench, ir, routing, gatesim, drc, mutants, rtl, goals, record
    N/A   frozen, rebuilt, antenna, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing left unrun. Every main figure lay within 2% of run
09's (a slack within 2% of the period), and the committed ``runs/signoff.csv`` now holds run 10's
figures.

Against run 09
==============

===============================  ===================  ===================
figure                           run 09               run 10
===============================  ===================  ===================
build                            run 08's, then ECO   one ``make signoff``
synthesized cells                60,802               60,588
setup, func SS                   +16.1 ps             +15.1 ps
hold, func SS / TT / FF          +9.7 / 9.4 / 7.8 ps  +18.1 / 13.6 / 10.1 ps
hold, shift FF                   +7.8 ps              +5.7 ps
ECO hold buffers                 77                   75
placed cells                     70,784               71,041
utilization, routed              56.69%               56.85%
decap                            none                 3,356.3 um2, 18.55%
stage balance, where judged      61.8-98.9%, placed   66.4-98.5%, final
power                            59.45 mW             59.64 mW
static IR drop                   1.78%                1.78%
DRC, stock markers               0, 18,727            0, 18,781
wire length                      238,556 um           238,875 um
clock skew, clk at SS            36.6 ps              36.2 ps
port skew                        14.3 ps              16.2 ps
mutants                          30 of 30, 20 of 20   30 of 30, 20 of 20
sign-off                         SIGNOFF PASS, 29     SIGNOFF PASS, 28 (record written)
===============================  ===================  ===================

Run 09's sign-off counted 29 with ``record`` compared, run 10's ``make signoff`` 28 because
``--record`` writes instead of comparing. Hold in ``func`` improved by 2.3 to 4.2 ps, and the
worst ``shift`` hold at FF fell by 2.1 ps, with the same clock tree root delay and hold margin.
The ECO repairs to its 10 ps margin only where a floor is missed, so it left the scan input of
chain 0 at 5.7 ps, above its 3 ps floor.

What changed and why
====================

Outline
  The floorplan stage now builds the frozen die (173.664 by 108.540 um) and core (170.964 by
  105.840 um) from its settings. On this netlist the derivation from the synthesized area gave a
  die of 173.232 by 108.270 um, which the stage reports beside the frozen one and does not use.
  The floorplan check fails on any other die or core, as it does on ``floorplan_grown.def``
  (``die 180.000 x 112.500 um is not the frozen 173.664 x 108.540 um``).

Freeze checks of stages 22 to 24
  They could change an outcome only for a ``COEF_FREEZE`` pulse of at most three ``clk`` cycles,
  and two register accesses are at least 80 cycles apart (specification, section Pipeline
  timing). They were removed from the RTL before this run. The bench's freeze window check, active
  in every run, found no such pulse, and it fails on the bad input ``fault_freeze_pulse``.
  Synthesis gave 60,588 cells and 8,876.4 um2, against 60,802 cells in run 08.

Lockup latch
  In the flow constraints the latch at the head of chain 0 no longer has a hold check against
  the ``clk`` edge under the falling ``cfg_clk`` edge. On run 09's database that check stood at
  26.1 ps at FF against 5,026.1 ps in the ``shift`` mode. The final report of this run gives::

      lockup latch scan_lockup_0 drives u_farrow.stage07_v2\[0\]\[20\]_reg/SI through 0 repeaters

  and the ``shift`` mode's hold, which keeps the check, passed in sign-off (below).

Decap
  After the global-route repair, every free gap of the rows was offered decap and fill of all
  three flavours, and the fill and every second decap were taken out again::

      decap: 19908 cells, 3356.3 um2

  That is 18.55% of the core. The rest of the free rows took the ECO's 75 hold buffers and the
  final fill. Detailed routing saw the decap cells and ended with 0 violations. A trial on run
  09's global-route database before this run (decap added, routed with 6 threads, then fill, GDS
  and ``signoff run --only drc,lvs,grid,ir,routing,placement``) passed every one of those checks.
  Its DRC counted 18,839 markers in 17 rules that stock blocks break too, against 18,727 in 16 for
  run 09, the new rule being M5.S.5 with 4 markers. The deck ran on 40 of the 198 windows, as in
  every run.

Stage balance and fanout
  ``make signoff`` now runs the placement checks on the final database, stage balance with its
  extracted parasitics and propagated clocks at SS, and copies both reports into the views.

Not checked, and weaknesses
===========================

- ``make signoff`` ran with ``--record``, so its own ``record`` check wrote the figures and
  compared none. The release run on the same build compared them with run 09's record.
- The CI dry run that shared the machine with this run stopped in its placed checks on a race
  between two of its parallel jobs, both making the placed netlist (fixed after this run, at
  b094bb6, and the placed checks then passed in 4 min 42 s). CI has no complete dry run at a
  commit after 6ddaec9.
- The timing ECO's retry after DRT-1231 was not needed (0 retries) and is still not seen to
  finish clean.
- The ECO's extraction uses the technology LEF's via resistances; its routed setup slack (+15.1
  ps) equals the sign-off's.
- DRC ran on 40 of the die's 198 windows, as the sign-off command draws them.
- The kit's RVT FF Liberty is newer than its SS one (STA-1111 on a few cells).
- The read-back leaves out hold at the outputs and the two reset inputs (integration notes,
  section Read-back of the views).
