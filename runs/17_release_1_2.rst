==========================================
Run 17: release 1.2 of pimc from synthesis
==========================================

Run 17 lays out ``pimc`` anew from one source that holds release 1.1's ``BYPASS`` and the copies
of two branch-tag registers that the fanout check had not seen. It ran in ``build/pimc`` with 8
threads, beside the derivative's run 18 with 7, at commit 41fb4a3 for the RTL and d087ab9 for the
flow.

Cause
=====

The fanout check picked its registers by name (``*frac_phase*``, ``*branch_sel*``,
``*coef_round*``). Run against release 1.0's detailed placement, rebuilt at commit b411967, the
check that finds them by connectivity failed::

    u_nlms.stage15_branch_reg drives 137 sinks (branch tag, mux select 1)
    u_fir.stage20_branch_reg drives 133 sinks (branch tag, mux select 2)
    FAIL: fanout of 630 branch-tag, phase and coefficient registers ...: worst 137 sinks
    (u_nlms.stage15_branch_reg, branch tag), 2 over 24

``u_nlms.stage15_branch``, merged in synthesis with ``u_fir.stage15_branch``, selects the running
powers and their enables, and ``u_fir.stage20_branch`` loads the rate loop's 34 copies and the
running-power select of stage 21. Release 1.1's ECO left both as they were.

Fix
===

Copying the two registers changes the netlist of a released block, so release 1.2 is laid out from
synthesis rather than by a second ECO on release 1.1's database. ``rtl/`` now holds the bypass, and
the bypass ECO's scripts stay in the tree outside the build (README, section Release 1.1).

The first copies were plain flip-flops with ``keep``, as in release 1.0. On the synthesized
netlist the check still failed, because synthesis merged flip-flops of equal inputs within a module
and folded a select into the subtraction behind it. Each step was judged on the synthesized
netlist, which takes two minutes, before the placement was started:

=====================================================================  ======================
copies                                                                 worst branch tag
=====================================================================  ======================
release 1.0                                                            137 sinks
``keep`` copies at stages 15 and 20                                    120
and enable copies per byte, ``keep`` on the signals                    128
copies as modules (``pimc_branch_copy``), enables in select modules    39
and the running-power select in select modules, eight stage-20 copies  24
=====================================================================  ======================

A copy of ``acc_branch`` in a module of its own loads the buffer's 14 select copies, which had
taken ``acc_branch`` to 25 sinks on one synthesis.

Flow
====

::

    1_synth: 48 s          61,093 cells, 8,906.9 um2 with the macros
    4_gpl: 215 s           utilization 55.58%, setup wns -143.3 ps
                           scan chains 16, flip-flops 5334 (cfg_clk 87), 333 to 334 flip-flops a chain
    5_dpl: 511 s           utilization 55.72%, setup wns 9.0 ps
    6_cts: 276 s           utilization 56.88%, setup wns -0.6 ps; hold 22.6 ps SS, 8.5 ps FF
    7_grt: 400 s           utilization 57.05%, decap 18.44%, setup wns -7.1 ps; hold 23.5 ps SS, 8.7 ps FF
                           total wirelength 328,685 um, no overflow
    8_route: 1700 s        router violations 0, unrouted nets 0
    8_eco: 1001 s          routed: setup 14.2 ps, hold -11.8 ps over the corners
                           105 buffers added, 0 cells resized, 209 nets routed again, 0 retries
                           router violations 0
    9_final: 77 s          utilization 57.10%, setup wns 14.2 ps; hold 22.7 ps SS, 5.8 ps FF

The first timing ECO of this run stopped after its route with ``invalid command name "dded"``,
because ``flow/eco.tcl`` was edited while the stage read it. The stage ran again from the same
routed database with the edited script, whose change is inactive for ``pimc``.

The fanout check passes on the placed database::

    PASS: fanout of 650 branch-tag, phase and coefficient registers (589 found from
    build/pimc/reports/select_registers.tsv, the rest named, 42 listed bits left out by synthesis):
    worst 24 sinks (u_basis.stage14_branch_reg, branch tag), 0 over 24

Utilization ends at 57.10%, 0.10 points above the check's band of 56% within 1 point. Release 1.0
ended at 56.85% and release 1.1's ECO at 56.98%. The bypass laid out from synthesis and the copies
take 0.22 points more at detailed placement than release 1.0 (55.72% against 55.50%), and the
clock tree, hold repair and ECO add what they added in release 1.0. The miss stands in
``signoff/pending``.

Sign-off
========

``signoff run signoff/pimc.toml -j 8`` on the final database first ended with ``SIGNOFF FAIL``, 28
passed and ``record`` failed, because the new netlist moved the recorded figures of release 1.1::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 696, recorded as 694 (within 0.02)

Run again with ``--record`` on the same build, it ended with::

    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the figures of release 1.2 to ``runs/signoff.csv``.

======================================  ==========================================================
figure                                  run 17
======================================  ==========================================================
setup, func                             +14.2 ps SS, +229.3 ps TT, +302.9 ps FF
hold, func and shift                    +17.4 ps SS, +12.7 ps TT, +5.8 ps FF
setup, shift                            +641.1 ps SS
static IR drop                          1.77% (12.4 mV) at 59.85 mW
coverage, mutants                       99.4% of lines, 97.8% of branches; 30 of 30, 20 of 20
DRC, LVS                                pass, markers only in the 17 rules that stock blocks break
======================================  ==========================================================

The own scripts on the final database::

    PASS: Vt mix of 71599 cells: LVT 67196, RVT 1313, SLVT 3090 (4.3%, at most 32%)
    FAIL: utilization 57.10% (target 56.0% within 1.0 points; ...; decap 3337.1 um2 apart)
    FAIL: floorplan 173.664 x 108.540 um, utilization 57.10%, 1 failures
    PASS: fanout of 650 branch-tag, phase and coefficient registers ...: worst 24 sinks
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
    PASS: 219 ports of 4 instances in func at slow within 6.0 ps of the block, worst 4.76 ps
    SCAN SHIFT PASS 16 chains
    RESET X PASS

The stage balance runs from 65.9% (stage 17) to 98.5% (stage 6). The view read-back passed in both
modes at both corners, worst 4.76 ps, and each of the three broken models failed. The clock report
gives ``clk`` 236.1 to 274.3 ps at SS with 36.3 ps across its flip-flops, and ``cfg_clk`` 288.4 to
300.8 ps. ``make final-checks`` stops at its first failure, so the Vt, floorplan, fanout and
stage-balance checks were run by name after it, and the fanout and stage-balance reports were
copied into the views by hand.

The utilization and the floorplan check's utilization rule stand in ``signoff/pending``.

.. image:: 17_routed.png
