=====================================================
Run 18: second pass of the derivative pimc_t2
=====================================================

Run 18 takes ``pimc_t2`` from its changed source through the whole flow in its frozen outline, in
``build/pimc_t2`` with 7 threads beside run 17. The source changed in two ways since run 16: the
update with memory taps (specification, section Derivative pimc_t2, subsection Update with memory
taps) and the branch-tag copies that the fanout check by connectivity asks for.

Update with memory taps
=======================

A stimulus with a memoryless channel, taken from the specification, showed the derivative losing
its coefficients at two and three taps. The convergence bench (verification document, section
Convergence) failed every run on the source of commit b411967::

    FAIL  TAPS 2 case_a_plus    cancellation_db0=11.96 integ0=652 memory_tap_peak0=8315360 ...
    FAIL  TAPS 2 case_b         cancellation_db0=4.85 ... cancellation_db1=48.78 ...
    FAIL  TAPS 3 case_b         cancellation_db0=-1.84 ... cancellation_db1=-1.25 ...

A floating-point model of the round robin alone, without the pipeline's delay, diverged at three
taps when each update was normalized by the power of its own term, and converged when normalized
by the power of every value that the filter multiplies. With that rule the bit-exact model
converged in case B, but in case A the coefficients took up a timing offset of about one sample,
with ``h3`` on tap 1 and 43 to 45 dB of cancellation. A leak of the memory taps settles that
freedom. Leak shifts of 8 to 14 were run on the model:

=====  ====================  ====================  ===================
shift  case A, TAPS 2 / 3    case B, TAPS 2 / 3    case C, TAPS 2 / 3
=====  ====================  ====================  ===================
none   44.7 / 43.2 dB        52.5 / 52.5 dB        54.1 / 54.3 dB
8      55.4 / 55.6 dB        51.6 / 51.6 dB        27.7 / 27.9 dB
10     55.2 / 55.0 dB        52.3 / 52.5 dB        36.8 / 33.7 dB
11     54.9 / 54.6 dB        52.4 / 52.8 dB        41.2 / 37.1 dB
12     55.0 / 49.3 dB        52.4 / 52.9 dB        45.6 / 40.4 dB
14     49.8 / 36.4 dB        52.4 / 53.0 dB        52.1 / 46.6 dB
=====  ====================  ====================  ===================

The figures are branch 0's, case A at +100 ppm. Case C, a channel with a tap-1 weight, is the
leak's cost. Shifts of 12 and more leave three taps short of case A's depth within the run, and
shifts of 10 and less cost more of case C, so the shift is 11 for both tap counts. After the
change the bench passes every run, with 51.5 to 55.2 dB and the memory taps below 27,000.

Branch-tag copies
=================

The fanout check by connectivity failed the derivative's first synthesis of the changed source
on ``u_basis.stage14_branch`` (124 sinks, the shift enables of the tap delay line) and
``u_nlms.stage24_branch`` (33, the commit's read and write). The delay line's enables, the
coefficient selects, the commit's read and write and the update's enables now take copies that
are modules of their own, and the update's enable copies load from a copy of the tap branch. The
synthesized netlist then passed with a worst of 24 sinks, and the placed database too::

    PASS: fanout of 870 branch-tag, phase and coefficient registers (809 found from
    build/pimc_t2/reports/select_registers.tsv, the rest named, 43 listed bits left out by
    synthesis): worst 24 sinks (u_buffer.stage00_branch_sel\[0\]_reg, branch tag), 0 over 24

Synthesis now gives 73,913 cells, 10,529.6 um2, against the 72,000 cells of the frozen outline.

Hold margin and the timing ECO
==============================

The first attempt of this run repaired hold at the clock tree and global route with a margin of
25 ps in place of 10, to keep hold buffers out of the routed ECO. It added about 8,000 buffers at
the clock tree (82,841 cells and 56.13% at detailed placement, 90,778 and 59.39% after it), and
was stopped in detailed routing. The second attempt went back to 10 ps and gave the ECO's buffers
one free site to either side. Its routed database missed hold by 3.9 ps, the ECO added 114 hold
buffers, and the incremental route lost a pin's access again::

    [ERROR DRT-1231] Pin u_fir.stage15_product_high\[1\]\[37\]_reg/SI does not have access point
    route attempt 1: u_fir.stage15_product_high\[1\]\[37\]_reg/SI lost access, _026870_ is routed again
    [INFO DRT-0199]   Number of violations = 578.

As in run 16 the retry did not converge, and the stage was stopped. The ECO of ``pimc_t2`` now
routes every net again from a new global route after its repair (``eco_full_route``).

Flow
====

::

    1_synth: 84 s          73,913 cells, 10,529.6 um2 with the macros
    4_gpl: 354 s           utilization 56.03%, setup wns -159.0 ps
                           scan chains 16, flip-flops 6337 (cfg_clk 87), 396 to 397 flip-flops a chain
    5_dpl: 564 s           utilization 56.13%, setup wns 9.1 ps
    6_cts: 373 s           utilization 57.33%, setup wns -10.0 ps; hold 12.6 ps SS, 5.7 ps FF
    7_grt: 499 s           utilization 57.47%, decap 18.24%, setup wns -13.8 ps; hold 23.2 ps SS, 6.5 ps FF
                           total wirelength 407,907 um
    8_route: 1976 s        router violations 0, unrouted nets 0
    8_eco: 2027 s          routed: setup 9.9 ps, hold -3.9 ps over the corners
                           114 buffers added, 0 cells resized, all nets routed again, 0 retries
                           router violations 0
    9_final: 109 s         utilization 57.51%, setup wns 1.3 ps; hold 15.5 ps SS, 5.0 ps FF

The full route after the ECO's repair converged from 16,900 violations to 0 in its optimization
iterations, as the stage's first route had. It moved the setup slack at SS from the routed
database's +9.9 ps to +1.3 ps, since the repair ran on the old routes and nothing repaired after
the new ones. Utilization ends at 57.51%, 0.51 points above the check's band, because the
changed source has 1,913 more cells than the 72,000 from which the frozen outline was derived.

Sign-off
========

``signoff run signoff/pimc_t2.toml -j 7`` on the final database, both modes at every corner, ended
with ``SIGNOFF FAIL pimc_t2 (not signed off): 27 passed; failed: rtl, record``::

    FAIL  rtl          5 of 6 items passed, 922 s
            fail registers: 230 of 6553 registers' next states differ from the RTL:
            u_fir.stage15_basis_low[1][0], u_fir.stage15_basis_low[1][10], ... and 225 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pimc_t2: run once with --record, and commit it

The 180 registers that the check's ``points.txt`` lists as differing all belong to product 1, term
0 at tap 1 (``stage15_basis_low[1]``, ``stage15_product_high[1]``, ``stage16_product[1]``), and
none to product 3, term 1 at tap 1, which is built by the same code. ``equiv``, which proves the
final netlist equal to the synthesized one, passes, ``gatesim`` runs all twelve bench runs on both
netlists from three random starts and from all ones and passes, and the bench compares every beat
of tap-1 traffic with the model. The cause was not found in this run, and the row stands in
``signoff/pending``.

Run again with ``--record``, it wrote the derivative's first row of figures to
``runs/signoff.csv`` and ended with ``SIGNOFF FAIL pimc_t2 (not signed off): 27 passed; failed:
rtl``.

======================================  ==========================================================
figure                                  run 18
======================================  ==========================================================
setup, func                             +1.3 ps SS, +207.1 ps TT, +313.3 ps FF
hold, func and shift                    +13.2 ps SS, +11.0 ps TT, +5.0 ps FF
static IR drop                          2.05% (14.4 mV) at 61.86 mW
coverage, mutants                       99.7% of lines, 98.4% of branches; 30 of 30, 20 of 20
DRC, LVS                                pass, markers only in the 17 rules that stock blocks break
======================================  ==========================================================

The own scripts on the final database::

    PASS: Vt mix of 85154 cells: LVT 79923, RVT 1712, SLVT 3519 (4.1%, at most 32%)
    FAIL: utilization 57.51% (target 56.0% within 1.0 points; ...; decap 3839.8 um2 apart)
    FAIL: floorplan 187.056 x 116.910 um, utilization 57.51%, 1 failures
    PASS: fanout of 870 branch-tag, phase and coefficient registers ...: worst 24 sinks
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range
    PASS: 219 ports of 4 instances in func at slow within 6.0 ps of the block, worst 4.92 ps
    SCAN SHIFT PASS 16 chains
    RESET X PASS

Stage balance runs from 66.7% (stage 17) to 99.9% (stage 1, from the SRAM's read data). The view
read-back passed in both modes at both corners, worst 4.92 ps, and each of the three broken
models failed. The clock report gives ``clk`` 234.9 to 282.9 ps at SS, 48.0 ps across its
flip-flops. As in run 17, ``make final-checks`` stops at the utilization check, so the other
checks were run by name and their reports copied into the views.

.. image:: 18_t2_routed.png
