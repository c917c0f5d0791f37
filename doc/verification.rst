============
Verification
============

The block is verified at the top level against a bit-exact reference model. The model in
``model/pimc_model.py`` was written from the specification alone, steps one ``clk`` cycle at a
time and reproduces every rounding point and every feedback timing of the specification's
pipeline timing table. ``model/cases.py`` drives it with deterministic transmit and receive
signals and writes each case's stimulus and expected output beats to ``tests/cases/``. The
testbench ``tb/pimc_tb.sv`` was written from the specification by a different author than the
RTL. It reads the cases, drives the streams and the register port, and compares every output
beat in order, checks the latency of every beat and checks every register read.

Running
=======

==========================================  =====================================================
command                                     what it does
==========================================  =====================================================
``python3 model/test_model.py``             self-checks of the model's arithmetic
``python3 model/cases.py --check``          regenerates every case and fails on any difference
``tb/run.sh [RUN ...]``                     builds the bench with Verilator and runs it, printing
                                            one line per run and ``N passed, N failed``
``make test-function``                      ``signoff run signoff/pimc.toml --only
                                            lock,design,bench,mutants``, the sign-off command's
                                            lock, design, bench and mutant checks
==========================================  =====================================================

Runs
====

A vector run is named after its case. Each runs the block from reset, and the bench performs
most register accesses after 64 idle cycles, so the adaptive loops are drained and the model's
register accesses land at the same state. The directed runs generate their own traffic and check
properties where the cycle of a clock-domain crossing decides the result.

A case can also hold an access in flight, which is performed at a given ``clk`` edge while
samples are in the pipeline. The model applies it at that edge with the timing and the outcome
that the interface document gives in its sections Register port and Requests that meet. Before
the stretch of cycles that holds the access, the bench drains the pipeline, picks the first
coming ``cfg_clk`` edge whose third ``clk`` edge after it can be the given edge, idles until the
stretch must start, and raises ``csr_req`` for that ``cfg_clk`` edge while it drives the stretch.
It fails when the request is taken at another ``cfg_clk`` edge or after another ``clk`` edge, and
it compares a read in flight like any other read. The read-backs and output beats show whether
the core took the access at that edge. With the stretch moved by one cycle either way against the
request, in a copy of the bench, the ``freeze`` and ``lead`` runs failed (section Planted faults).
A case file in which a stretch holds no access in flight or more than one is rejected before the
run starts.

Writes of ``STEP`` and ``PFLOOR`` in flight are placed around edge R+22, the last edge whose write
reaches a sample's update, and writes of ``RATE_GAIN`` around edge R+24, the last edge whose write
reaches its loop filter update (specification, section Pipeline timing). A write next to a lone
sample comes at the last edge, one edge before it or one edge after it. For each one
``model/cases.py`` also runs the model with the write at the last edge and at the edge after it,
and it stops with an error when the read-backs that follow are the same in both. A write in
full-rate traffic is at the last edge of one sample and one edge before and after it of the
samples beside it. For it the generator runs the model with the same write one edge earlier and
one edge later, and it stops with an error when either gives the same read-backs. For
``RATE_GAIN`` it places the write where both samples concerned correlate to other than zero, since
a zero correlation takes no gain. The read-backs after every such write therefore show whether the lone
sample took the new value, or whether the block took the register one edge early or late in
traffic.

The freeze bits and ``NOMINAL_STEP`` are written in flight next to a lone sample, at the last edge
whose write reaches the sample and at the edge after it: ``COEF_FREEZE`` cleared at R+14, where the
round-robin counter is taken at R+15, ``RATE_FREEZE`` set at R+25, the last edge before the loop
filter update, ``RATE_FREEZE`` cleared at R+20, the last edge before the correlator sample, and
``NOMINAL_STEP`` at R-2, the edge that accepts the sample. The ``COEF_FREEZE`` case runs at
``STEP`` 0. It takes a branch whose next update goes to term 0 and a sample whose basis value is
not zero, because the lone update of term 1 rounds to zero at the level of these cases and that of
a zero basis value is zero. The ``RATE_FREEZE`` clear comes at the first of three samples of a
branch, because the first two samples after a clear are not correlated. The ``RATE_FREEZE`` set
comes at a lone sample whose correlation is not zero, after full-rate traffic until the generator's
look-ahead finds one, since a weak estimate gives no correlation. For each one the generator
runs the model with the write at the last edge and at the edge after it, and stops with an error
when the read-backs that follow are the same.

===================  =========================================================================
run                  contents
===================  =========================================================================
``workload``         sustained traffic at one sample per cycle on both streams, both branches,
                     over five buffer wraps per branch, adaptation and rate loop on; prints
                     ``FIGURE samples_per_cycle``
``startup``          both streams in the first cycle after reset, transmit before receive with a
                     lead of 100, a lead of 256 with transmit one sample ahead, where a window
                     would need samples not written since reset
``lead``             register reset values and field widths, lead change in mid-traffic, leads
                     outside the legal range, ``LEAD_ERR`` set and cleared, re-centring, a
                     ``STATUS`` clear in flight at the edge of a new lead error and one edge
                     later, a ``LEAD0`` write in flight one edge before, at and one edge after
                     a re-centring, a ``LEAD1`` write in flight at and one edge after one
``rate``             nominal step at +100 and -100 ppm against drift the other way, repeated
                     even positions, the rounding half point and the 511 wrap, a ``RATE_GAIN``
                     write in flight at R+23, R+24 and R+25 of a lone correlated sample and
                     one in full-rate traffic, a ``NOMINAL_STEP`` write in flight at R-2 and
                     R-1 of a lone sample
``ratio``            ratios of 1.6 and 0.75, moves of two samples from even positions with a
                     nonzero phase, repeated even positions after re-centring
``saturation``       full-scale inputs saturating the interpolation, basis, estimate, residual
                     and update, irregular branch tags and TVALID gaps on both streams, the
                     rate loop filter driven to both limits on each branch by a transmit ramp
                     and receive samples on the rail of its slope, with ``NOMINAL_STEP``
                     rewritten every 80 cycles against the correction, then held there with a
                     nominal step of 0x80800001, which cancels the saturated correction
``lowpower``         low transmit level with the uplink present, then a step to full power, with
                     the default and a programmed power floor, ``STEP`` and ``PFLOOR`` writes in
                     flight at R+21, R+22 and R+23 of a lone update to each term and one of
                     each in full-rate traffic
``reset_core``       core resets in mid-traffic with nonzero coefficients, unfrozen and with both
                     freeze bits set for a reset of one cycle, read-back of reset values
``freeze``           coefficient freeze with writes and read-back, a long rate freeze at a
                     constant ratio with a noisy residual, release, a coefficient freeze in
                     flight at each edge from R+20 to R+25 of a lone update and at four edges of
                     full-rate traffic where an update is at R+24, coefficient writes in flight
                     one edge before, at and one edge after a commit to the same coefficient and
                     at a commit to another, coefficient reads in flight at a commit and one
                     edge after it, ``COEF_FREEZE`` cleared in flight at R+14 and R+15 of a
                     lone update, ``RATE_FREEZE`` set in flight at R+25 and R+26 of a lone
                     correlated sample and cleared at R+20 and R+21 of the first of three
                     samples of a branch
``csr_reset``        register port reset alone in mid-traffic, a request held across it, an
                     access in the first ``cfg_clk`` cycle after it, unmapped and read-only
                     addresses
``core_reset_csr``   core reset in each half of a write and of a read, swept across the access,
                     an access in the first cycle after the core reset
``freeze_directed``  three coefficient freezes and two rate freezes in mid-traffic, coefficient
                     writes and read-back while frozen, release with idle streams; the rate
                     freezes run with the coefficients written large and held, since the filter
                     adapts towards zero on these uncorrelated streams and a weak estimate gives
                     the loop no correlation
===================  =========================================================================

Register port at a walking phase
--------------------------------

The first line of a case after its comments gives the ``cfg_clk`` period in ps (``P``). The
``workload``, ``startup``, ``ratio`` and ``reset_core`` cases and the directed runs keep 10 ns, at
which every ``cfg_clk`` edge comes 0.2 ns before a ``clk`` edge. The five cases with accesses in
flight take a period that is no whole number of ``clk`` periods: 10.04 ns for ``lead`` and
``saturation``, and 9.96 ns for ``rate``, ``lowpower`` and ``freeze``. The ``cfg_clk`` edge then
moves by 40 ps against ``clk`` in every ``cfg_clk`` cycle, later or earlier, and comes between
20 ps and 980 ps before the next ``clk`` edge, never on one. Every register access of these runs,
in flight or after the drain, lands wherever the walk has brought ``cfg_clk``.

The bench predicts the time of every ``cfg_clk`` edge and the number of ``clk`` edges before it,
and fails when an edge comes elsewhere or when a ``cfg_clk`` edge that samples ``csr_req`` meets a
``clk`` edge. The landing edge of an access is the third ``clk`` edge after the ``cfg_clk`` edge
that samples its request, and the stimulus carries it for each access in flight. The bench does
not observe the core-side strobe of the access, because the sign-off bench may not reach inside
the design and is run on the netlists as well. The edge that the core took is shown by the
outcome instead. The generator checks that each access in flight meets the event it is placed
against, and for the writes next to a lone sample that the same write one edge later gives other
read-backs. At the end of a run with such a period the bench prints the range of
the time from a sampling ``cfg_clk`` edge to the next ``clk`` edge, and fails unless every tenth of
the ``clk`` period held at least one sampled request. All five runs printed ``csr_req sampled 20 to
980 ps before the next clk edge, in 10 of 10 tenths of the clk period``.

In silicon an access whose ``cfg_clk`` edge comes too close before a ``clk`` edge can land one edge
later, with the outcomes that the interface document lists in section Requests that meet. The bench
cannot move an access to the fourth edge (section Known gaps).

Freeze window check
-------------------

In every run the bench follows ``COEF_FREEZE`` as the core holds it after each edge, from the
landing edges of its own ``CONTROL`` writes and the core resets that it drives. For every
receive sample that the block accepts at edge E, with no core reset from E to the commit, it
fails when coefficient freeze is clear after edge R+20 and after R+24 but set after one of the
edges R+21 to R+23 (R = E+2). That is the only input on which the freeze checks that stages 22 to
24 of the update pipeline once had could change an outcome, and the specification shows in
section Pipeline timing that the register port cannot produce it. The check takes every accepted
receive sample as an update, whether or not its window was valid or its counter taken.

============================  ================  ============================  ================
run                           samples checked   run                           samples checked
============================  ================  ============================  ================
``workload``                  5,600             ``lowpower``                  5,412
``startup``                   3,465             ``reset_core``                4,346
``lead``                      4,662             ``freeze``                    6,296
``rate``                      5,405             ``csr_reset``                 13,271
``ratio``                     3,600             ``core_reset_csr``            10,396
``saturation``                6,576             ``freeze_directed``           24,370
============================  ================  ============================  ================

No run failed the check, with the three freeze checks of stages 22 to 24 removed from the RTL and
before. The bad input is the run ``fault_freeze_pulse``, which is not a sign-off run and is started
with the bench that ``tb/run.sh`` builds (``build/bench/obj/pimc_tb +test=fault_freeze_pulse
+period_ns=1``). It puts
``cfg_clk`` at 1.12 ns, outside the register port's limits, and raises a second request, which
clears ``COEF_FREEZE``, one ``cfg_clk`` cycle after the first, without waiting for ``csr_ack``,
in full-rate traffic. On the RTL with and without the three checks it ended with exit status 1
and::

    BENCH FAIL fault_freeze_pulse: COEF_FREEZE high after an edge from R+21 to R+23 and low after
    R+24 of the sample accepted at edge 195: the freeze checks of stages 22 to 24 decide (time
    221.500 ns, clk edge 222)

Sign-off results
----------------

On the tree of commit ff66dd8, with the walking phase, the new accesses in flight, the freeze
window check and the three freeze checks of stages 22 to 24 removed from ``pimc_nlms.sv``,
``signoff run signoff/pimc.toml --only lock,design,bench,mutants -j 4`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 309 s
    figures: bench_samples_per_cycle=1 bench_cycles=8137

Its mutant report gives 30 of 30 caught over all modules and 20 of 20 in control logic, with 4
and 2 others proved equivalent. Mutant 97, ``coef_freeze`` stuck at 0 at the commit, was caught
by the ``freeze`` run. With ``tb/run.sh`` each of the twelve runs took 0.1 s to 0.2 s.

At commit 7483b12 the test command's sign-off part gave, from a fresh clone::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 325 s
            note: survivor 97 (control): rtl/pimc_nlms.sv:310: u_csr.coef_freeze stuck at 0 in
            '!coef_freeze', in the logic of u_nlms.commit
    figures: bench_samples_per_cycle=1 bench_cycles=8137

Of the 50 mutants drawn, the two earlier survivors (a one-cycle reset behind a closed gate, and a
fault in the second history entry) were answered with the one-cycle frozen reset in
``reset_core`` and the ratio of 1.6 in ``ratio``. Survivor 97 was answered with the accesses in
flight of the ``freeze`` case. On the tree of commit 128d8ba with those accesses added to the
``lead`` and ``freeze`` cases, ``signoff run signoff/pimc.toml --only mutants -j 4`` gave::

    PASS  mutants      2 of 2 items passed, 234 s

Its report gives 30 of 30 caught over all modules and 20 of 20 in control logic, with 4 and 3
others proved equivalent. The ``freeze`` run caught mutant 97.

Planted faults
==============

The bench was run on copies of the RTL with one planted fault each. Every fault below was caught.

+--------------------------------------------------+--------------------------------------------+
| fault                                            | caught by                                  |
+==================================================+============================================+
| output one cycle late                            | every run                                  |
+--------------------------------------------------+--------------------------------------------+
| estimate rounded half down                       | every vector run                           |
+--------------------------------------------------+--------------------------------------------+
| ``STEP`` or ``LEAD1`` reset value changed        | reset-value reads in several runs          |
+--------------------------------------------------+--------------------------------------------+
| ``csr_ack`` raised twice, or never held          | every run                                  |
+--------------------------------------------------+--------------------------------------------+
| done level cleared by core reset                 | ``core_reset_csr``                         |
+--------------------------------------------------+--------------------------------------------+
| access started during core reset                 | ``core_reset_csr``                         |
+--------------------------------------------------+--------------------------------------------+
| ``csr_rdata`` kept through register port reset   | ``csr_reset``                              |
+--------------------------------------------------+--------------------------------------------+
| unmapped tap addresses aliased                   | ``csr_reset``, ``startup``, ``saturation`` |
+--------------------------------------------------+--------------------------------------------+
| receive sample accepted during reset             | ``startup``, ``reset_core``                |
+--------------------------------------------------+--------------------------------------------+
| ``COEF_FREEZE`` ignored by the update pipeline   | ``freeze_directed``                        |
+--------------------------------------------------+--------------------------------------------+
| ``RATE_FREEZE`` ignored                          | ``reset_core``, ``freeze``                 |
+--------------------------------------------------+--------------------------------------------+
| ``integ`` wrapping instead of saturating         | ``saturation``                             |
+--------------------------------------------------+--------------------------------------------+
| frozen accumulator adding ``corr``               | ``reset_core``, ``freeze``                 |
+--------------------------------------------------+--------------------------------------------+
| update in flight at ``COEF_FREEZE`` not dropped  | ``freeze``                                 |
+--------------------------------------------------+--------------------------------------------+
| commit winning over a coefficient write at the   | ``freeze``                                 |
| same edge                                        |                                            |
+--------------------------------------------------+--------------------------------------------+
| ``STATUS`` write of 1 winning over a new lead    | ``lead``                                   |
| error at the same edge                           |                                            |
+--------------------------------------------------+--------------------------------------------+
| re-centring winning over a lead write at the     | ``lead``                                   |
| same edge                                        |                                            |
+--------------------------------------------------+--------------------------------------------+
| ``STEP`` taken one edge early or late            | ``lowpower``                               |
+--------------------------------------------------+--------------------------------------------+
| ``PFLOOR`` or ``PFLOOR1`` taken one edge early   | ``lowpower``                               |
+--------------------------------------------------+--------------------------------------------+
| ``KP``, ``KI`` late, or ``KI`` alone early       | ``rate``                                   |
+--------------------------------------------------+--------------------------------------------+

The four rows from the update in flight at ``COEF_FREEZE`` to the re-centring were run with the
cases and the bench that hold the accesses in flight, each fault in its own copy of the RTL and
with all twelve runs of ``tb/run.sh``. In each case only the named run failed, with the first
failure below. The update in flight is the final freeze check at the commit removed (``assign
commit = stage24_valid;`` in ``pimc_nlms.sv``), which is mutant 97 of the sign-off draw. Two copies of the bench, with the stretch before an
access in flight started
one cycle later or one cycle earlier, moved each access one edge earlier or later against the
model. They were run with ``freeze`` and ``lead`` alone, on the unchanged RTL.

+----------------------------+----------------+----------------------------------------------------+
| fault                      | run            | first failure                                      |
+============================+================+====================================================+
| freeze check at the commit | ``freeze``     | coefficient 0x0100 read 000582e7, expected         |
| removed                    |                | 0005a895, after the freeze at R+24 of a lone       |
|                            |                | update                                             |
+----------------------------+----------------+----------------------------------------------------+
| commit wins over a write   | ``freeze``     | output beat 5,732, the first to use the            |
|                            |                | coefficient written at the commit edge             |
+----------------------------+----------------+----------------------------------------------------+
| ``STATUS`` write wins      | ``lead``       | ``STATUS`` read 00000000, expected 00000002, after |
|                            |                | the clear at the error edge                        |
+----------------------------+----------------+----------------------------------------------------+
| re-centring wins           | ``lead``       | output beat 4,568, of the second sample, which     |
|                            |                | re-centres on the lead written at the first one's  |
|                            |                | re-centring                                        |
+----------------------------+----------------+----------------------------------------------------+
| access one edge earlier    | ``freeze``     | coefficient 0x0120 read 001cbcc2, expected         |
|                            |                | 001c274d, after the freeze planned at R+25         |
+----------------------------+----------------+----------------------------------------------------+
| access one edge earlier    | ``lead``       | ``STATUS`` read 00000002, expected 00000000, after |
|                            |                | the clear planned one edge after the error         |
+----------------------------+----------------+----------------------------------------------------+
| access one edge later      | ``freeze``     | coefficient 0x0100 read 000582e7, expected         |
|                            |                | 0005a895, after the freeze planned at R+24         |
+----------------------------+----------------+----------------------------------------------------+
| access one edge later      | ``lead``       | ``STATUS`` read 00000000, expected 00000002, after |
|                            |                | the clear planned at the error edge                |
+----------------------------+----------------+----------------------------------------------------+

The copies of the bench were made again from commit ff66dd8, where the five cases with
accesses in flight run at a walking ``cfg_clk`` phase, and run with ``lead``, ``rate``,
``lowpower``, ``freeze`` and ``saturation`` on the unchanged RTL. With every access in flight
moved, the first four runs failed at the same first failures as above for ``lead`` and
``freeze``, and at the ``RATE_GAIN`` and ``STEP`` writes around R+22 for ``rate`` and
``lowpower``. ``saturation``, which holds no access in flight, passed. Two more pairs of copies
moved only the accesses in flight added with the walking phase, the first pair all of them and the
others only the ``RATE_FREEZE`` sets or only the clears, which come after the first failure of the
first pair.

+-------------------------------+--------------+---------------------------------------------------+
| accesses moved                | run          | first failure                                     |
+===============================+==============+===================================================+
| all, one edge earlier         | ``rate``     | ``CORR1`` read 00002454, expected 00003fe8, after |
|                               |              | the ``RATE_GAIN`` write planned at R+23           |
+-------------------------------+--------------+---------------------------------------------------+
| all, one edge later           | ``rate``     | ``CORR0`` read ffffea7e, expected ffffe65f, after |
|                               |              | the ``RATE_GAIN`` write planned at R+22           |
+-------------------------------+--------------+---------------------------------------------------+
| all, one edge earlier         | ``lowpower`` | coefficient 0x0120 read 00588169, expected        |
|                               |              | 0055b9d0, after the ``STEP`` write planned at     |
|                               |              | R+23                                              |
+-------------------------------+--------------+---------------------------------------------------+
| all, one edge later           | ``lowpower`` | coefficient 0x0100 read 002ecbe3, expected        |
|                               |              | 002dd38b, after the ``STEP`` write planned at     |
|                               |              | R+22                                              |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge earlier         | ``lead``     | output beat 4,616, after the ``LEAD1`` write      |
|                               |              | planned at a re-centring                          |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge later           | ``lead``     | output beat 4,616, after the ``LEAD1`` write      |
|                               |              | planned at a re-centring                          |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge earlier         | ``rate``     | output beat 5,105, of the sample with the         |
|                               |              | ``NOMINAL_STEP`` write planned at R-1             |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge later           | ``rate``     | output beat 5,104, of the sample with the         |
|                               |              | ``NOMINAL_STEP`` write planned at R-2             |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge earlier         | ``freeze``   | coefficient 0x0120 read 000d3e94, expected        |
|                               |              | 000e252c, after ``COEF_FREEZE`` cleared at R+15   |
+-------------------------------+--------------+---------------------------------------------------+
| new, one edge later           | ``freeze``   | coefficient 0x0100 read 00042cbd, expected        |
|                               |              | 00042d4f, after ``COEF_FREEZE`` cleared at R+14   |
+-------------------------------+--------------+---------------------------------------------------+
| ``RATE_FREEZE`` set, one      | ``freeze``   | ``CORR0`` read 00003594, expected 00003678, after |
| edge earlier                  |              | the set planned at R+24                           |
+-------------------------------+--------------+---------------------------------------------------+
| ``RATE_FREEZE`` set, one      | ``freeze``   | ``CORR1`` read 00004258, expected 0000425e, after |
| edge later                    |              | the set planned at R+23                           |
+-------------------------------+--------------+---------------------------------------------------+
| ``RATE_FREEZE`` cleared, one  | ``freeze``   | ``CORR1`` read 000047a5, expected 00004961, after |
| edge earlier                  |              | the clear planned at R+21                         |
+-------------------------------+--------------+---------------------------------------------------+
| ``RATE_FREEZE`` cleared, one  | ``freeze``   | ``CORR0`` read 00003291, expected 000035b2, after |
| edge later                    |              | the clear planned at R+20                         |
+-------------------------------+--------------+---------------------------------------------------+

A copy moves an access one edge later by starting its stretch one cycle sooner, which it cannot do
when the stretch must already start at the first free cycle. The first copy that moved only the
``RATE_FREEZE`` clears one edge later passed for that reason. The copy in the last row also lets
the stretch start one cycle later than needed, and failed as shown.

A version of the ``freeze`` case without its lone updates, generated outside the repository,
also failed on the copy with the freeze check at the commit removed, at the first freeze in
full-rate traffic, and passed on the RTL.

The last three rows of the first table are six copies of the RTL, each with one register added
or moved in ``pimc_nlms.sv`` or ``pimc_rate.sv``. ``STEP`` early registers ``STEP`` in stage 22,
and ``STEP`` late adds it to the shift in stage 24. ``PFLOOR`` early registers the floor of the
update's term in stage 22, and ``PFLOOR1`` early registers only ``PFLOOR1`` there. ``KP`` and
``KI`` late keep the correlation in stage 23 and shift it in stage 24, and ``KI`` early registers
``KI`` in stage 22. Each copy was run with all twelve runs of ``tb/run.sh`` on the cases of this
tree, and only the named run failed, with the first failure below.

=======================  ============  ====================================================
fault                    run           first failure
=======================  ============  ====================================================
``STEP`` early           ``lowpower``  coefficient 0x0100 read 002ecbe3, expected 002dd38b,
                                       after the write at R+22 of a lone update to term 0
``STEP`` late            ``lowpower``  coefficient 0x0120 read 00588169, expected 0055b9d0,
                                       after the write at R+23 of a lone update to term 0
``PFLOOR`` early         ``lowpower``  coefficient 0x0100 read 002e48c0, expected 002ddade,
                                       after the write at R+22 of a lone update to term 0
``PFLOOR1`` early        ``lowpower``  coefficient 0x0108 read 000d8b94, expected 000acf6b,
                                       after the write at R+22 of a lone update to term 1
``KP`` and ``KI`` late   ``rate``      ``CORR1`` read 00002454, expected 00003fe8, after the
                                       write at R+23 of a lone sample
``KI`` early             ``rate``      ``CORR0`` read ffffe670, expected ffffe65f, after the
                                       write at R+22 of a lone sample
=======================  ============  ====================================================

Versions of the ``lowpower`` and ``rate`` cases without their lone samples, generated outside the
repository, passed on the RTL. Their writes in full-rate traffic failed on five of the six copies,
at output beats 5,231, 5,228 and 5,336 of ``lowpower`` for ``STEP`` early, ``STEP`` late and
``PFLOOR`` early, and at the ``CORR1`` read after the write of ``rate`` for the two faults of
``KP`` and ``KI``. The copy with ``PFLOOR1`` early passed them, because the update at R+22 of that
write is to term 0, and only the lone update to term 1 finds it.

The model's check ``test_settings_at_one_edge`` writes each of the three registers at R+21, R+22
and R+23 of one update or one correlated sample. It failed on four copies of the model. One takes
the three registers after edge R+21, one takes them after R+23, and one takes ``KP`` and ``KI`` at
the loop filter update. The fourth is the model as it was before the edge was specified, which
took ``STEP`` and ``PFLOOR`` after edge R+20 and ``KP`` and ``KI`` after R+23. On each of these
copies ``model/cases.py --check`` also stopped at the first ``RATE_GAIN`` write in flight, because
the writes at R+22 and R+23 gave the same read-backs. It stopped in the same way on copies of the
generator that write ``STEP`` with 4 or ``RATE_GAIN`` with 0x0B05, the values already held, and
on a copy without the lone samples that writes ``STEP`` with 4, at the write in traffic.

Coverage
========

Line and branch coverage of the RTL files listed in ``design.json`` is measured with Verilator's
line coverage. ``tb/coverage.sh`` builds the bench with ``--coverage-line``, runs the bench runs of
``design.json`` one after another, merges their data with ``verilator_coverage`` and counts the
points of the RTL files alone, leaving out the bench and the macro models. A line is a point of
type ``line``, which Verilator places on each block of statements and on each arm of a ``case``
and of an if-else-if chain. A branch is a point of type ``branch``, one for each arm of an ``if``
and of a conditional operator, or a ``line`` point that marks an arm, so that every ``case`` item
and every arm of a chain counts as a branch as well.

A point is covered when the merged data hold at least one hit. In this design Verilator keeps one
point for a source statement across all instances of its module and all iterations of its
generate loop.

=====================================  =========================================================
command                                what it does
=====================================  =========================================================
``tb/coverage.sh [RUN ...]``           builds the bench with coverage, runs the named runs or
                                       every run of ``design.json``, prints the figures per file
                                       and in total, and ends with ``COVERAGE PASS`` or
                                       ``COVERAGE FAIL`` and exit status 0 or 1
``COVERAGE_MIN=N tb/coverage.sh``      sets the threshold for both totals, 90 percent by default
``COVERAGE_BUILD=DIR tb/coverage.sh``  sets the build folder, ``build/coverage`` by default
=====================================  =========================================================

The check passes when the line total and the branch total both reach the threshold. A failed
build, a failed run, a missing data file or a line of the data that cannot be parsed ends in
``COVERAGE FAIL``. The build folder holds the merged data ``merged.dat``, the RTL points alone in
``rtl.dat``, a log per run, and in ``annotate/`` a copy of each RTL file in which every line with a
point never hit starts with ``%``. The build uses four threads.

The run of ``COVERAGE_BUILD=build/coverage-sat tb/coverage.sh`` on 21 December 2026, on the RTL
and bench of commit 00a1d83 with the ``saturation`` case that drives the rate loop filter to its
limits, and with an empty build folder, gave ``COVERAGE PASS lines 98.3% branches 96.0%``. Its
build took 122 s, each run 0.1 to 0.2 s, and the whole command 125 s.

==========================  ================  ================
file                        lines             branches
==========================  ================  ================
``rtl/pimc_pkg.sv``         no points         no points
``rtl/pimc_sync.sv``        1 of 1            2 of 2
``rtl/pimc_clock_gate.sv``  no points         no points
``rtl/pimc_ram.sv``         no points         no points
``rtl/pimc_buffer.sv``      12 of 12          49 of 49
``rtl/pimc_farrow.sv``      30 of 30          2 of 2
``rtl/pimc_basis.sv``       16 of 16          4 of 4
``rtl/pimc_fir.sv``         22 of 22          9 of 9
``rtl/pimc_nlms.sv``        37 of 37          27 of 28
``rtl/pimc_rate.sv``        21 of 24          27 of 33
``rtl/pimc_csr.sv``         36 of 36          46 of 46
``rtl/pimc.sv``             4 of 4            2 of 2
total                       179 of 182 98.3%  168 of 175 96.0%
==========================  ================  ================

No point is excluded from the count. The points never hit are the following.

=================================  ===========================================================
point                              reason
=================================  ===========================================================
``pimc_nlms.sv`` line 60           the ``else`` arm advances the tap counter, which happens only
                                   when ``TAPS`` is above 1, so the arm cannot run with ``TAPS``
                                   at 1
``pimc_rate.sv`` lines 209, 210    the proportional term saturated at ``KP`` of 0, which needs a
                                   correlation beyond 32 bits and cannot occur with ``TAPS`` at
                                   1, see below
``pimc_rate.sv`` lines 272 to 277  the three arms of ``saturate32``, see below
=================================  ===========================================================

With ``TAPS`` at 1 each term adds at most 4096 * 2047 to ``|Sre| + |Sim|``, because the 12-bit
coefficient parts are at most 2048 and the basis parts at most 2047 in magnitude. The estimate
then has ``|yre| + |yim|`` of at most 32,753, the difference ``d`` at most 65,506, and the
correlation a magnitude of at most 32,768 * 65,506 = 2,146,500,608, below 2^31.

The ``saturation`` run drives ``integ`` and ``corr`` of each branch to both limits, and its reads
of ``INTEG`` and ``CORR`` return 0x7FFFFFFF and 0x80000000, which only the limit arms of
``saturate32`` produce. All three arms are still counted as never hit, because Verilator
5.046 records no hit in an arm that ends in ``return``. A probe function built with the same
Verilator showed this, with no hit in any arm of its chain of ``return`` statements although
every call took one, and with the hits recorded once the returns were replaced by assignments to
the function name. Verilator places no points in the functions of a package, so ``sat12`` to
``sat24`` of ``pimc_pkg.sv`` are outside the count. The wrappers of the clock gate and of the
SRAM hold only an instance and carry no points.

The check was seen to fail on bad inputs. Each case below ended with exit status 1.

========================================  ======================================================
command                                   last line
========================================  ======================================================
``tb/coverage.sh startup``                ``COVERAGE FAIL lines 89.5% branches 84.0%``
``COVERAGE_MIN=101 tb/coverage.sh``       ``COVERAGE FAIL lines 98.3% branches 96.0%``
``COVERAGE_MIN=ninety tb/coverage.sh``    ``COVERAGE FAIL COVERAGE_MIN ninety is not a number``
``tb/coverage.sh nosuchrun``              ``COVERAGE FAIL bench runs failed: nosuchrun``
========================================  ======================================================

In a copy of the tree with the last line of ``pimc_csr.sv`` removed, ``tb/coverage.sh startup``
ended with ``COVERAGE FAIL build failed, see build/coverage/build.log``. ``tb/coverage_report.py`` given merged data cut short
and ended with a malformed line reported ``COVERAGE FAIL`` with the file and line number of the
unparsed line.

Release 1.1
===========

Release 1.1 adds ``BYPASS`` (specification, section Output bypass). From release 1.2 its changes
are part of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, and the bench runs below are among
``pimc``'s own runs. The commands of this section are those of commit 8035236, at which release
1.1 was built. There its changes to the RTL, the
model, the bench and the cases are the patch ``eco/bypass.patch``, which ``make eco-src`` applies to
a copy of ``design.json``, ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` in ``build/eco/src``.
It also writes ``build/eco/design.json``, the copy's design file with paths from the project root,
which ``signoff/pimc_eco.toml`` reads. The sign-off bench runs from the project root, so the copy's
``design.json`` gives the bench the define ``CASES`` with the folder ``build/eco/src/tests/cases/``.
Without the define the bench reads ``tests/cases/``.

=================================================  ==============================================
command                                            what it does
=================================================  ==============================================
``make eco-src``                                   applies the patch to the copy and writes its
                                                   design file
``python3 build/eco/src/model/test_model.py``      the model's self-checks, on the copy
``python3 build/eco/src/model/cases.py --check``   regenerates the copy's cases and fails on any
                                                   difference
``make test-function-eco``                         ``signoff run signoff/pimc_eco.toml --only
                                                   lock,design,bench``
=================================================  ==============================================

``tb/run.sh`` and ``tb/coverage.sh`` of the copy do not build there, because they compile
``macros/*.sv`` from the tree they run in and the copy holds no ``macros/``.

Bench check of BYPASS
---------------------

The bench follows ``BYPASS`` as the core holds it after each edge, from the landing edges of its
own ``CONTROL`` writes and the core resets that it drives, as it follows ``COEF_FREEZE`` for the
freeze window check. In every run, the beat of a sample accepted at edge E must be that sample's
``rx_tdata`` when ``BYPASS`` is set after edge E+21 (R+19). In the vector runs the bench also fails
when the expected beat of such a sample is not its receive sample, which holds the model against
the bench's own reading of the specification. Each run ends by printing the number of beats with
``BYPASS`` set and of the other beats that differ from their receive sample.

Cases
-----

The bench has twelve runs, the most that the sign-off bench allows, so the release 1.1 segments
are appended to four of them. Every check of release 1.0 stays, and the release 1.0 part of each
stimulus is unchanged.

===================  =========================================================================
run                  added in release 1.1
===================  =========================================================================
``freeze``           ``BYPASS`` set and cleared in flight in full-rate traffic at the walking
                     ``cfg_clk`` phase of the case, four writes that land at edge R+19 of a
                     sample, of branch 0 for the first set and the last clear and of branch 1
                     for the other two, with the samples accepted one edge before and after it
                     cancelled (residual not equal to the receive sample); then, with ``BYPASS``
                     set, ``COEF_FREEZE`` and ``RATE_FREEZE`` each set and cleared in flight in
                     full-rate traffic, and ``BYPASS`` cleared and set again while each of them
                     is set, nine writes, each followed by reads of ``CONTROL``, ``CORR``,
                     ``INTEG`` and every coefficient
``reset_core``       the same 1,500 cycles of full-rate traffic twice, each from a core reset,
                     with ``CONTROL`` at 0 and then at 4, each pass followed by reads of
                     ``STATUS``, ``CORR``, ``INTEG`` and every coefficient; then a core reset of
                     three cycles in mid-traffic with ``BYPASS`` set, a ``CONTROL`` read and 800
                     cycles of traffic
``csr_reset``        the ``CONTROL`` write of 0xFFFFFFFD reads back 0x00000005 (0x00000001 in
                     release 1.0); at the end, ``CONTROL`` at 7 in full traffic with the written
                     coefficients, a register port reset of three cycles and one of one cycle,
                     and a ``CONTROL`` read in the first ``cfg_clk`` cycle after the second
``core_reset_csr``   five core resets in full traffic with ``BYPASS`` set, each with a
                     ``CONTROL`` read requested during the reset and the reset released 0, 3, 6,
                     9 and 12 cycles after the request, which must return 0
===================  =========================================================================

For each ``BYPASS`` write in flight, ``model/cases.py`` runs the model with the same write one edge
earlier and one edge later and stops with an error when either gives the same beats, so the beats on
both sides of the boundary are compared in the run. For the two passes of ``reset_core`` it stops
unless the read-backs are the same with the loop and every coefficient moved from its reset value,
every beat of the second pass is its receive sample, and more than three quarters of the first
pass's beats differ from it. It also stops when fewer than 400 of the 800 beats after the core
reset with ``BYPASS`` set are cancelled. The read-backs of both passes are compared with the same
expected values in the run, so the RTL is held to bit-exact equal coefficients, ``CORR`` and
``INTEG`` with the bit set and clear.

The directed runs have no model. ``csr_reset`` fails with fewer than 200 beats with ``BYPASS`` set
across the register port resets, or with fewer than 200 beats that differ from their receive
sample in the 300 cycles after ``BYPASS`` is cleared, which shows that the same traffic and
coefficients give cancelled beats once the bit is clear. ``core_reset_csr`` fails with fewer than 90 beats with ``BYPASS`` set before
any of its resets, or with fewer than 200 differing beats in 300 cycles once the core has adapted
after the last one.

The model's self-checks ``test_bypass_keeps_adaptation``, ``test_bypass_at_one_edge`` and
``test_control_fields`` run 600 samples of full-rate traffic with the bit clear and set and compare
the coefficients, loop, accumulators and power estimates, write ``BYPASS`` at each edge from E+18
to E+24 of the last sample accepted at edge E and check its beat and the one before, and check the
``CONTROL`` fields and their core reset.

=====================  ====================  =============================================
run                    beats with            other beats that differ from their
                       ``BYPASS`` set        receive sample
=====================  ====================  =============================================
``freeze``             1,424                 6,856
``reset_core``         1,780                 5,889
``csr_reset``          745                   382
``core_reset_csr``     875                   2,195
=====================  ====================  =============================================

The figures are from the bench logs of the sign-off run below. The other eight runs write no
``BYPASS``.

Planted faults
--------------

Each fault below was planted in a copy of the patched RTL, and the copy was run with all twelve
runs of the bench, built and run as ``tb/run.sh`` does. The copy with ``BYPASS`` unable to be
cleared was run with ``csr_reset``, ``core_reset_csr``, ``freeze`` and ``reset_core`` only.

+--------------------------------------+-------------------------+-----------------------------------------------+
| fault                                | runs that failed        | first failure                                 |
+======================================+=========================+===============================================+
| ``BYPASS`` taken one edge late (one  | ``freeze``,             | ``freeze``: beat 6,317, stim cycle 6,669, the |
| more register before the select)     | ``core_reset_csr``      | first ``BYPASS`` set at a boundary            |
+--------------------------------------+-------------------------+-----------------------------------------------+
| ``BYPASS`` ignored by the output     | ``reset_core``,         | ``freeze``: beat 6,317 as above;              |
| register                             | ``freeze``,             | ``reset_core``: beat 5,966, in the second     |
|                                      | ``csr_reset``,          | pass                                          |
|                                      | ``core_reset_csr``      |                                               |
+--------------------------------------+-------------------------+-----------------------------------------------+
| output register held while           | ``reset_core``,         | ``freeze``: beat 1,901, in release 1.0's rate |
| ``RATE_FREEZE`` is set               | ``freeze``,             | freeze                                        |
|                                      | ``csr_reset``           |                                               |
+--------------------------------------+-------------------------+-----------------------------------------------+
| ``BYPASS`` not cleared by a core     | ``reset_core``,         | ``reset_core``: ``CONTROL`` read 00000004,    |
| reset                                | ``core_reset_csr``      | expected 00000000, after the core reset       |
+--------------------------------------+-------------------------+-----------------------------------------------+
| ``BYPASS`` never written             | ``reset_core``,         | ``csr_reset``: ``CONTROL`` read 00000001,     |
|                                      | ``freeze``,             | expected 00000005                             |
|                                      | ``csr_reset``,          |                                               |
|                                      | ``core_reset_csr``      |                                               |
+--------------------------------------+-------------------------+-----------------------------------------------+
| ``BYPASS`` unable to be cleared      | ``freeze``,             | ``csr_reset``: only 0 beats differ from their |
|                                      | ``csr_reset``           | receive sample after ``BYPASS`` was cleared   |
+--------------------------------------+-------------------------+-----------------------------------------------+
| output register loaded in every      | all twelve              | ``out_tdata`` changed without ``out_tvalid``  |
| cycle                                |                         |                                               |
+--------------------------------------+-------------------------+-----------------------------------------------+

The checks were also seen to fail on bad models. A copy of the model that takes ``BYPASS`` one edge
late failed ``test_bypass_at_one_edge``, and ``model/cases.py --check`` reported ``freeze.expect``
as different. The ``freeze`` run of the unchanged patched RTL on the cases of that model ended with
exit status 1 and::

    BENCH FAIL freeze: expect line for stim cycle 6669 (accepted at edge 31135) is 00640037, not the
    receive sample 005e0021, with BYPASS set

A copy of the model that ignores ``BYPASS`` stopped the generator with ``BYPASS beats are not the
receive samples`` in ``reset_core``, and, with that segment left out, with ``CONTROL 4 written in
traffic: -1 edges looks alike`` in ``freeze``.

Sign-off results
----------------

``signoff run signoff/pimc_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/function_eco_dev``, after ``make eco-src`` with the patch of commit e36c657, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 180 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 384 s
    figures: bench_samples_per_cycle=1 bench_cycles=8137

Coverage came to 650 of 654 lines (99.4%) and 173 of 177 branches (97.7%). The points not reached
are those of release 1.0, lines 60, 63 and 64 of ``pimc_nlms.sv`` and lines 209 and 210 of
``pimc_rate.sv``, for the reasons given in section Coverage. Both arms of the new output select
and the reset of both new registers were reached. The mutant report gives 30 of 30 caught over all
modules and 20 of 20 in control logic, with 4 and 2 others proved equivalent. One of the 56 drawn
lies in the logic of the new output register, mutant 26, a constant bit of ``sat16`` in the
saturated residual that ``stage20_out`` takes, caught by ``saturation``. None was drawn on the
output select or on the ``CONTROL`` bit itself.

Three more draws were made for review with ``--only mutants --seed N -j 4`` and ``--out
build/signoff/function_eco_seedN``. Each passed both bars, and the survivors are listed below. Two
mutants of seed 2 lie in the logic of ``stage20_out``, mutant 5 (a bit of the loaded value inverted
against the reset value, caught by ``startup``) and mutant 8 (the upper limit of ``sat16`` stuck,
caught by ``saturation``). Every survivor lies in RTL that release 1.1 leaves unchanged.

======  ===============  ======================================================================
seed    caught           survivors
======  ===============  ======================================================================
2       29 of 30,        11, read enable of ``u_bank_b1_odd`` stuck at 1; 103, bit 0 of
        19 of 20         ``wptr[b]`` stuck at 0 in the load of ``u_buffer.pair``
3       29 of 30,        27, a constant bit of the invalid-window zero of ``win_x0``; 97, the
        19 of 20         even-index term of the ``u_buffer.pair`` load stuck at 1
4       29 of 30,        8, bit 0 of the lower limit of ``sat21`` in ``stage06_v2``; 93,
        17 of 20         ``stage19_valid`` stuck at 1 in the load of ``stage20_residual``; 95, the
                         core reset of ``u_rate.previous_valid`` lost; 96, the reset of
                         ``history_good`` lost
======  ===============  ======================================================================

Survivor 93 is new with release 1.1. It loads ``stage20_residual`` in every cycle instead of only
with a sample. In release 1.0 that register drove ``out_tdata``, and the bench caught the change
between beats. In release 1.1 its only readers are the stage 21 registers of the update pipeline and
of the correlator, which take it at edge R+21 of each sample, where the mutant and the design hold
the same value, so no test at the ports can tell them apart. The ``pair`` load survivors 97 and 103
write the pair register on odd-indexed samples too, where the word write at the same edge still
takes the old, even-indexed value. Neither was investigated further, and no test was added for the
survivors of the review draws.

With the link ``build/eco/src/macros`` to ``macros/`` made by hand, and removed afterwards,
``tb/run.sh`` of the copy passed all twelve runs, and ``tb/coverage.sh`` of the copy ended with
``COVERAGE PASS lines 98.3% branches 96.1%``, with ``pimc_fir.sv`` at 24 of 24 lines and 14 of 14
branches.

Known gaps
==========

* Accesses in flight cover ``COEF_FREEZE`` set and cleared, ``RATE_FREEZE`` set and cleared,
  coefficient writes and reads against a commit, a ``STATUS`` clear against a new lead error,
  ``LEAD0`` and ``LEAD1`` writes against a re-centring, writes of ``STEP`` and ``PFLOOR`` around
  edge R+22 and of ``RATE_GAIN`` around R+24, and writes of ``NOMINAL_STEP`` at R-2 and R-1. ``NOMINAL_STEP``,
  the clear of ``COEF_FREEZE`` and both writes of ``RATE_FREEZE`` are placed next to a lone sample
  only, not in full-rate traffic. The directed runs check properties and compare no outcome at the edge of an access.
* No access is moved to the fourth ``clk`` edge, so an access that the synchronizer resolves one
  edge late is not simulated. Delaying the synchronizer's first stage needs a force inside the
  design, which the sign-off bench may not use, and the same bench runs on the netlists, whose
  names differ. The outcome at the fourth edge is that of the same access planned one edge later,
  and the cases hold both edges for the rows of the table in the interface document's section
  Requests that meet, except two. Reads of ``CORR``, ``INTEG`` and ``STATUS`` at the edge at which
  they change are not placed, and neither is a ``RATE_FREEZE`` write at R-2 and R-1, whose outcome
  shows only in the read position of the sample.
* The walking phase is run in five existing cases and has no run of its own, because the sign-off
  bench allows at most twelve runs and the bench has twelve. A thirteenth entry in a copy of
  ``design.json`` failed the sign-off design check with ``fail bench/runs: 13 runs (at most 12)``.
* The freeze window check follows ``COEF_FREEZE`` from the landing edges that the bench predicts
  for its own ``CONTROL`` writes, not from the design, and counts every accepted receive sample as
  an update.
* Scan mode is not simulated by the bench, and ``scan_en`` is held low.
* ``BYPASS`` is written in flight only in ``freeze``, at its walking ``cfg_clk`` phase. Its other
  writes land after a drain or in the directed runs at the fixed 10 ns period. As for every access,
  a ``BYPASS`` write that lands one edge late is not simulated, and the boundary beat's other
  source is shown only by the generator's replay with the write one edge later.
* The bench follows ``BYPASS`` from the landing edges that it predicts for its own ``CONTROL``
  writes, not from the design. In the directed runs only the bypassed beats are compared bit-exactly,
  and the cancelled beats are only counted.
* No fault was planted that clears ``BYPASS`` at a register port reset. The ``CONTROL`` read in the
  first ``cfg_clk`` cycle after the reset in ``csr_reset`` would show it, but this was not run.
* The release 1.1 bench was run on the changed RTL only. Its runs on the synthesized and final
  netlists of the ECO belong to the full sign-off of ``pimc_eco`` and were not made here. Its
  twelve runs take 230,698 ``clk`` cycles against 192,151 in release 1.0, with ``freeze`` at
  54,269 against 31,112 and ``reset_core`` at 18,887 against 9,037 (``FIGURE cycles`` of each
  run), so the gate-level runs take about a fifth longer. Their time on the netlists was not
  measured.
* The vector runs trust the model. The model's self-checks cover the arithmetic functions, the
  interpolation of a cubic, the update against floating point, the latency, the reset timing, a
  freeze at each edge from R+20 to R+25 of one update, a coefficient write at its commit and one
  edge earlier, a ``STATUS`` clear at a lead error and one edge later, writes of ``STEP`` and
  ``PFLOOR`` at R+21, R+22 and R+23 of one update and of ``RATE_GAIN`` at R+23, R+24 and R+25 of
  one correlated sample, and the correlation of section Rate estimator
  (``test_radial_correlation``) against the projections formed in floating point on the same
  direction, with a residual at right angles to the estimate giving at most a sixteenth of the
  correlation of one along it. That check failed on three copies of the function: the earlier
  correlation ``Re(e conj(d))``, a direction whose parts are rounded by shifts of their own, and a
  first factor without its saturation.
* ``test_update_against_float`` of ``pimc``'s model holds ``p[1]`` at zero, so it does not check
  the normalization by the power of both terms. At commit 3666b5a a copy of the model normalized by
  its own term's power passed every self-check, and only ``model/cases.py --check`` showed it,
  with the expected output of all nine cases different.
* The saturation segment of ``saturation`` reaches the loop filter's limits only by rewriting
  ``NOMINAL_STEP`` against the correction every 80 cycles, with a generator that looks ahead to
  each sample's read position. Since one correlation is at most 2^23, the loop filter cannot reach a
  limit from the streams alone without moving the read position by more than two samples per
  sample, which leaves the window invalid.

Fanout check
============

The fanout check counts the sinks of every register on the branch-select, fractional-phase and
coefficient nets in a placed database, a final database or a netlist. A sink is a cell input or
an output port reached through buffers and inverters only, and a scan input is not counted. The
limit of 24 sinks is the specification's.

The registers are found by connectivity in the level's RTL. ``scripts/select_registers.tcl``
reads the RTL with the files and top of its design file, as synthesis does, and stops before
technology mapping with the multipliers kept whole. Flip-flops are renamed as synthesis names
them and the design is flattened. ``scripts/select_registers.py`` then sorts the flip-flop bits
into three kinds.

=====================  ========================================================================
kind                   found by
=====================  ========================================================================
branch tag             D driven through wiring and buffers only by a ``*tuser`` input of the
                       top or by the output of another branch-tag register, with any enable or
                       synchronous reset on the flip-flop itself
phase or coefficient   output reaching an operand of a multiplier whose other operand is not
                       constant, and a value that comes from loop state (below)
select or operand      any other output reaching a multiplexer select, a variable part-select
                       index or a multiplier operand through wiring, buffers and inverters
=====================  ========================================================================

A register holds loop state when its own output returns to its D within one cycle through at
least one cell that computes, as in the phase accumulators and the coefficient store. A mux or
buffer alone only holds or shifts a value and does not count. Walking back from a multiplier
operand register, the walk passes through registers whose D is a copy of another register, and
crosses at most one stage of combinational logic, which must reach a loop-state register. The
bound of one stage keeps data operands out, because the basis values, residuals and Farrow
differences are computed from registers that are neither copies nor loop state. Selects,
part-select indices and shift amounts are not followed on the way back.

The check applies the limit to the branch-tag and the phase or coefficient registers and to the
registers named for the copies (``*frac_phase*``, ``*branch_sel*``, ``*coef_round*``), and
prints every failure with its kind and the worst register. The select or operand registers are
outside the specification's limit. Their count over 24 sinks and their worst register are
printed on a line marked ``INFO``, and they never decide the result. Each listed bit is looked
up in the level's synthesized netlist, and a bit that synthesis removed is marked so. The check
fails if a listed register that synthesis kept is not in the database, or if the list is
missing, empty or holds an unparsed line. ``make check-fanout`` writes the list to
``reports/select_registers.tsv`` of the level's build folder and fails when Yosys fails or no
branch-tag or phase register is found.

``make check-cases`` synthesizes two bad inputs and requires the check to fail on each of them.
``fanout_branch.sv`` holds a branch tag from a ``tuser`` input without a copy, which selects 32
bits of per-branch state. ``fanout_coefficient.sv`` holds an accumulating 8-bit coefficient
without a copy on one operand of a 32-bit product. The check must also fail on ``fanout_wide.v``,
a named copy behind a buffer, and on ``fanout_wide.v`` checked against the list of
``fanout_branch``, whose register it does not contain.

The rules miss some registers. A branch tag that passes through an inverter or any logic, or is
held by a multiplexer that synthesis does not turn into an enable, is not a branch tag to the
check. A phase or coefficient value more than one stage of logic from its loop-state register,
or one that reaches its multiplier only through a select or a shift amount, is not found. A
register that synthesis merges into another is reported as removed, and the survivor is checked
only if it is listed or named. Every output bit of a word-level cell is taken to depend on every
input bit, which can class a register too widely but never too narrowly.

Gate-level scan shift and reset
===============================

Two scripts simulate a netlist written by the flow in Icarus Verilog, with every flip-flop, latch
and SRAM word starting unknown. They build their cell models at run time in their build folder
from the kit's RVT models, renamed to each size and flavour that the netlist uses and with the
timing checks removed. Flip-flops and latches drive their outputs 20 ps after the clock edge and
every other cell has zero delay, so that no depth of clock buffering can pass a new value to the
next flip-flop at the same edge. Clock-gate cells take the model in
``macros/ICGx1_ASAP7_75t_L.sv`` and the SRAMs the model in ``macros/fakeregfile_128x64.sv``. A
cell without a model, a compile error, a simulator error, a time-out or a missing result line
fails the run.

======================================  ==========================================================
command                                 what it does
======================================  ==========================================================
``scripts/scan_shift.sh NETLIST TSV``   shifts a pattern through each of the 16 chains listed in
                                        the chain file, in ``$SCAN_BUILD`` (default
                                        ``build/scan-shift``), and ends with ``SCAN SHIFT PASS 16
                                        chains`` or ``SCAN SHIFT FAIL``
``scripts/reset_x.sh NETLIST``          resets the block from an unknown state and checks its
                                        outputs and reset state, in ``$RESET_BUILD`` (default
                                        ``build/reset-x``), and ends with ``RESET X PASS`` or
                                        ``RESET X FAIL``
======================================  ==========================================================

Scan shift
----------

The scan shift run holds ``scan_en``, ``rst_n`` and ``cfg_rst_n`` high and the other inputs low,
and drives ``clk`` and ``cfg_clk`` from one 10 ns shift clock. Each chain receives its own
pseudo-random sequence, 16 bits longer than twice the longest chain. ``scan_out`` is strobed and
``scan_in`` changed a quarter period after each falling edge. For a chain of N flip-flops,
``scan_out`` must give at every strobe after the first N the bit applied N strobes earlier,
inverted when N is odd, because every scan flip-flop inverts and the lockup latch does not. At
the last 16 strobes the output of every element in the chain file is compared in the same way
against the number of flip-flops up to its position, which names the first element of a broken or
misordered chain.

A chain fails when ``scan_out`` differs from the expected bit or is unknown at any strobe after
the chain has filled, when fewer bits are compared than the chain has elements, when ``scan_out``
does not both rise and fall in that window, or when any listed element differs from its expected
value. The run fails before simulation when the chain file has another header, a line that does
not parse, a chain whose positions do not run from 0 without a gap or that holds no flip-flop, an
instance that is missing from the netlist or is a flip-flop in one and a latch in the other, or
when a scan flip-flop of the netlist is in no chain. An element that was resized after stitching
is listed and accepted.

The stitched development netlist (SHA-256 of the netlist beginning
``dd5dd049``, of its chain file ``776af9e7``) passed, with 5,280 flip-flops and one lockup latch.
Two runs took 2 min 45 s and 3 min 1 s, each with 12 s of compilation. One flip-flop,
``u_nlms.stage23_error_basis[0][48]_reg``, was listed as ``SDFHx1_ASAP7_75t_L`` and is
``SDFHx2_ASAP7_75t_R`` in the netlist.

=====  ========  ===========  ==========  ========  ==========  ============  =================
chain  elements  flip-flops   polarity    compared  mismatches  rises, falls  elements checked
=====  ========  ===========  ==========  ========  ==========  ============  =================
0      331       330          in phase    346       0           77, 77        5,296
1      330       330          in phase    346       0           86, 85        5,280
2      330       330          in phase    346       0           82, 82        5,280
3      330       330          in phase    346       0           90, 89        5,280
4      330       330          in phase    346       0           83, 82        5,280
5      330       330          in phase    346       0           86, 87        5,280
6      330       330          in phase    346       0           89, 90        5,280
7      330       330          in phase    346       0           87, 88        5,280
8      330       330          in phase    346       0           84, 83        5,280
9      330       330          in phase    346       0           83, 82        5,280
10     330       330          in phase    346       0           86, 86        5,280
11     330       330          in phase    346       0           95, 95        5,280
12     330       330          in phase    346       0           82, 82        5,280
13     330       330          in phase    346       0           90, 90        5,280
14     330       330          in phase    346       0           83, 83        5,280
15     330       330          in phase    346       0           87, 87        5,280
=====  ========  ===========  ==========  ========  ==========  ============  =================

Chain 0 holds 87 ``cfg_clk`` flip-flops, the lockup latch and 243 ``clk`` flip-flops. No strobe
saw an unknown ``scan_out`` after its chain had filled, and no element differed.

``tests/cases/checks/scan_small.v`` is a hand-written ``pimc`` of 35 scan flip-flops in 16 chains,
with a lockup latch in chain 0, cells of all three flavours, a clock gate and clock buffers from
none to three deep. The runs below each ended with the line given. Exit status was 0 for the pass
and 1 for every failure.

+------------------------------------------------------+------------------------------------------------+
| input                                                | result                                         |
+======================================================+================================================+
| ``scan_small.v`` with ``scan_small.tsv``             | ``SCAN SHIFT PASS 16 chains``                  |
+------------------------------------------------------+------------------------------------------------+
| ``scan_small.v`` with ``scan_small_length.tsv``, the | ``SCAN SHIFT FAIL 2 of 16 chains, chain 5 6``, |
| last flip-flop of chain 5 listed at the end of chain | 11 mismatches in each, first wrong element of  |
| 6                                                    | chain 6 at position 1                          |
+------------------------------------------------------+------------------------------------------------+
| ``scan_small.v`` with ``scan_small_order.tsv``,      | ``SCAN SHIFT FAIL 1 of 16 chains, chain 8``,   |
| positions 0 and 1 of chain 8 swapped                 | ``scan_out`` right, 20 element comparisons     |
|                                                      | wrong from position 0                          |
+------------------------------------------------------+------------------------------------------------+
| a copy of ``scan_small.v`` with ``SI`` of            | ``SCAN SHIFT FAIL 1 of 16 chains, chain 11``,  |
| ``chain11_1`` tied low                               | 11 mismatches, no transition, first wrong      |
|                                                      | element at position 1                          |
+------------------------------------------------------+------------------------------------------------+
| a copy of ``scan_small.tsv`` without chain 5         | ``SCAN SHIFT FAIL chain file ... rejected``,   |
| position 2                                           | one scan flip-flop in no chain                 |
+------------------------------------------------------+------------------------------------------------+
| a copy of ``scan_small.v`` with one cell renamed to  | ``SCAN SHIFT FAIL cell models``                |
| ``BUFx99_ASAP7_75t_L``                               |                                                |
+------------------------------------------------------+------------------------------------------------+
| a copy of the development netlist with ``SI`` of     | ``SCAN SHIFT FAIL 1 of 16 chains, chain 6``,   |
| chain 6 position 200 tied to 0                       | 167 mismatches, first wrong element at         |
|                                                      | position 200                                   |
+------------------------------------------------------+------------------------------------------------+
| the development chain file with the last flip-flop   | ``SCAN SHIFT FAIL 2 of 16 chains, chain 7 8``, |
| of chain 7 moved to the end of chain 8               | 173 and 180 mismatches                         |
+------------------------------------------------------+------------------------------------------------+

Reset from an unknown state
---------------------------

The reset run is in functional mode, with ``scan_en`` and ``scan_in`` low, ``clk`` at 1 ns and
``cfg_clk`` at 10 ns, whose first rising edge comes at 5.25 ns. Every stream and register port
input is low. Both resets are low from the start, and each is sampled low at exactly one edge of
its own clock, the minimum that the interface document gives in its Resets section. ``rst_n``
is released in the power-up order of that section, after the third ``cfg_clk`` edge. The run
lasts 200 ns.

``out_tvalid``, ``out_tuser`` and ``csr_ack`` are the control outputs, since they qualify a beat,
carry its branch and close the handshake. The interface document also states that ``out_tdata``
is low after reset and that a register port reset clears ``csr_rdata``, so neither may stay
unknown. All five must be known and low at a strobe 50 ps before every edge of their own clock
from the fourth on. ``scan_out`` is printed but not checked, because in functional mode it shows
the last flip-flop of each chain, which no document requires to be reset.

The specification gives reset values to the registers and states that a core reset clears the
coefficients, the counters, the pipeline valid bits and the rest of the state listed in its
section Core reset alone. The script does not list those flip-flops by name. It runs a second simulation
of the same netlist in parallel, with ``rst_n`` held for 50 ``clk`` edges and ``cfg_rst_n`` for 5
``cfg_clk`` edges, and fails when a flip-flop that is known at the end of that run is unknown at
the end of the run with the minimum reset. Flip-flops unknown in both runs are counted and not
judged. Most are data registers without reset, such as the buffer history and pair registers, the
data of the update pipeline and the register port's held address and data. They also include
flip-flops such as bit 0 of ``u_nlms.counter_tap``, whose next state depends on their own output
in both polarities, which four-state simulation cannot resolve.

+-----------------------------------+---------------------+---------------------+---------------------+
| netlist and reset                 | flip-flops unknown  | outputs             | result              |
|                                   | at 200 ns           |                     |                     |
+===================================+=====================+=====================+=====================+
| stitched development netlist,     | 766 of 5,280        | known and low       | ``RESET X PASS``    |
| minimum reset in power-up order   |                     |                     |                     |
+-----------------------------------+---------------------+---------------------+---------------------+
| development netlist, reference    | 766 of 5,280        | known and low       |                     |
| reset                             |                     |                     |                     |
+-----------------------------------+---------------------+---------------------+---------------------+

The power-up order comes from this run. With ``rst_n`` released after its one edge, before the
first ``cfg_clk`` edge, 748 flip-flops were lost: the register fields of ``CONTROL``, ``STEP``,
``PFLOOR``, ``RATE_GAIN``, ``NOMINAL_STEP``, ``LEAD0`` and ``LEAD1``, the 192 coefficient bits
and their 192 copies in the filter, and pipeline registers loaded from them. The core then
leaves its reset at 3.5 ns, while the register port's request level is still in its power-up
state and reaches the core through the request synchronizer only at 6.5 ns. At the four ``clk``
edges in between the core may start an access with the address and data that the register port
held at power-up, and that access can overwrite any register or coefficient after its reset.
The interface document now requires the power-up order, and ``RESET_X_FAULT=early-core-release``
repeats the early release as a bad input. The runs on the stitched development netlist took 22 s
to 27 s, with 10 s to 13 s of compilation.

The check was seen to fail on bad inputs, each with exit status 1.

+-----------------------------------------------------+----------------------------------------------------+
| input                                               | result                                             |
+=====================================================+====================================================+
| ``RESET_X_FAULT=early-core-release``, ``rst_n``     | ``RESET X FAIL 748 flip-flops not reset``          |
| released after its one ``clk`` edge                 |                                                    |
+-----------------------------------------------------+----------------------------------------------------+
| ``RESET_X_FAULT=no-reset``, neither reset asserted  | outputs unknown at all 196 ``clk`` strobes and all |
| in the minimum run                                  | 16 ``cfg_clk`` strobes, 1,288 flip-flops not reset |
+-----------------------------------------------------+----------------------------------------------------+
| ``RESET_X_FAULT=sync-x``, a copy of the netlist     | ``out_tvalid``, ``out_tuser`` and ``out_tdata``    |
| with the output of ``u_core_reset_sync.synced_reg`` | unknown at all 196 ``clk`` strobes in both runs    |
| driven unknown                                      |                                                    |
+-----------------------------------------------------+----------------------------------------------------+
| a copy of ``scan_small.v`` with one cell renamed to | ``RESET X FAIL cell models``                       |
| ``BUFx99_ASAP7_75t_L``                              |                                                    |
+-----------------------------------------------------+----------------------------------------------------+

The first three used the stitched development netlist.

Gaps of the gate-level runs
---------------------------

* Cells have no delay, so neither run checks clock skew, hold on the chains or the timing of the
  lockup latch, which are left to static timing in the ``shift`` mode.
* The shift run holds ``scan_en`` high throughout and simulates no capture cycle.
* The reset run keeps every input idle and performs no register access, so it does not show
  whether an unknown left in a data register reaches ``out_tdata`` once samples arrive.
* The latches inside the clock-gate model are not counted among the unknown storage.

Derivative pimc_t2
==================

The derivative ``pimc_t2`` is verified with ``pimc``'s model, bench and cases at ``TAPS`` 2, and
with a convergence bench of its own at ``TAPS`` 2 and 3. Their changes, with those of the RTL, are
the patch ``derivative/pimc_t2.patch``, which ``make t2-src`` applies to a copy in ``build/t2/src``. Make then runs the copy's
``model/cases.py``, so the derivative's cases and expected beats are generated in
``build/t2/src/tests/cases`` and never committed. ``build/t2/design.json`` is the copy's design file
with paths from the project root, and its bench define ``CASES`` names that folder. The copy holds
``macros/``, so its own ``tb/run.sh`` builds and runs there.

===================================================  ==============================================
command                                              what it does
===================================================  ==============================================
``make t2-src``                                      applies the patch to the copy, generates its
                                                     cases and writes its design file
``make test-model-t2``                               the copy's model self-checks and
                                                     ``cases.py --check``
``cd build/t2/src && tb/run.sh``                     the twelve runs on the derivative's RTL
``make test-function-t2``                            ``signoff run signoff/pimc_t2.toml --only
                                                     lock,design,bench,mutants``
``make test-coverage-t2``                            ``tb/coverage.sh`` with ``COVERAGE_DESIGN``
                                                     set to ``build/t2/design.json``, into
                                                     ``build/coverage_t2``
``make test-converge-t2``                            the convergence bench at ``TAPS`` 2 and 3,
                                                     into ``build/converge``
===================================================  ==============================================

``tb/coverage.sh`` reads the design file named by ``COVERAGE_DESIGN``, ``design.json`` by default,
and builds the bench with that file's bench defines.

Model
-----

The model's default ``TAPS`` is 2, it accepts 3 and refuses 1, and it holds the rules of section
Derivative pimc_t2 of the specification: the correlator's count of each branch's run of valid
windows, the factor ``TAPS`` in the normalization of the update, the leak of the memory taps and
the update order of a 16-bit LFSR per branch. The self-checks run at ``TAPS`` 2. Those of a lone
update feed ``TAPS`` + 1 samples, because the updates of the samples after the re-centring one go
to the zeros in the tap delay line, and those of a correlated sample feed ``TAPS`` + 3.
``test_update_against_float`` takes the power over both terms. The self-checks below are the
derivative's own, and they run at ``TAPS`` 2 and 3.

========================================  ============================================================
self-check                                what it checks
========================================  ============================================================
``test_update_order``                     the term and tap of every update against a bit-by-bit
                                          reference of the LFSR and the selection rule, and zero
                                          updates from the tap delay line after a re-centring
``test_update_order_per_branch``          each branch steps its own state from its own seed, whatever
                                          the other branch takes
``test_update_order_holds_while_frozen``  samples taken while the coefficient freeze bit is set take
                                          no selection, and the state holds
``test_lfsr_period``                      the state's period of 65,535 from both seeds, the count of
                                          each term over it and, at ``TAPS`` 3, the counts of the
                                          three taps
``test_correlator_skips``                 which samples are correlated after reset, after a lead
                                          write, and after a re-centring made while ``RATE_FREEZE`` is
                                          set with 0 to ``TAPS`` + 1 valid samples before it is
                                          cleared, with the sample that is taken but not correlated
                                          before the first correlated one
``test_memory_tap_leak``                  the commit of random increments to random coefficients of
                                          every tap, against ``sat24(c + D - L)`` formed in floating
                                          point, with ``L`` zero for tap 0
========================================  ============================================================

At commit 3666b5a, the copies of the model in ``model/cases.py`` that apply the rule of one tap
after an invalid window (``SkipOne``) and whose run stands still while the rate loop is frozen
(``RunHeld``) failed ``test_correlator_skips`` with ``(2, [False, False, False, True, True,
True])`` and ``(2, 0, [False, False, True, True])``, and the one that steps the term before the
tap (``TermFirst``) failed the order's check of that commit. A copy without the leak failed
``test_memory_tap_leak`` with ``(2, 1, [8014183, -1741243], [2687, -2553])``, and one that
normalizes by its own term's power failed ``test_update_against_float``.

For the update order, copies of the model that take the term from ``s[1]`` and the tap from ``s[0]``
(``SelectSwapped``), that select from the state after it advances (``StateAfter``), that keep the
round robin, that swap the two seeds, that advance the state while frozen, or that do not advance
it on an invalid window each failed at least one self-check, and ``model/cases.py`` stops unless
the design's updates differ from those of ``SelectSwapped`` and ``StateAfter`` in its tap-1
segment. A copy of the derivative's RTL at commit f914aab with the term and tap bits swapped failed
9 of the 12 vector and directed runs, every vector run among them, at its first beat after the
first update.

Runs
----

The sign-off bench allows twelve runs and the bench has twelve, so the derivative's checks are
segments appended to existing runs, and the runs keep their names. A thirteenth entry failed the
design check with ``fail bench/runs: 13 runs (at most 12)``. Every run reads its cases at
``TAPS`` 2, and the directed runs require ``CONFIG`` to read ``TAPS`` 2 and N 20. The existing
checks of each run stay as they were.

===================  =========================================================================
run                  added for the derivative
===================  =========================================================================
``workload``         the read-back of all 16 coefficient words, and the generator stops unless
                     every one of them has moved from zero
``startup``          a core reset, 16 coefficients written with ``COEF_FREEZE`` set, then
                     start-up of both streams at lead 64, so every beat shows the tap delay
                     line from the reset and from each invalid window
``lead``             adaptation at ``KP`` 5 and ``KI`` 11, then ``LEAD0`` written in flight in
                     full-rate traffic and the loop read back; ``LEAD0`` written again and five
                     lone samples of branch 0 with ``CORR0`` and ``INTEG0`` read after each;
                     a transmit pause of branch 1 that runs its lead out of range
``lowpower``         one lone update of each tap-1 coefficient, with the eight coefficients of
                     its branch read before and after it
``reset_core``       a core reset of three cycles in full-rate traffic, then 16 coefficients
                     written with ``COEF_FREEZE`` set before the streams resume
``freeze``           ``LEAD0`` written while ``RATE_FREEZE`` is set, with one and then three
                     lone samples taken while frozen and the loop read after every sample
                     before and after the clear; ``COEF_FREEZE`` set in flight in full-rate
                     traffic with updates in the pipeline, cleared with the streams idle, and
                     every coefficient read before, after and once adaptation has resumed
``freeze_directed``  every tap-1 coefficient word must change with adaptation running; with
                     the streams idle, the first two samples after ``RATE_FREEZE`` is cleared
                     must leave the loop registers as they were and the third must move
                     ``INTEG0`` and ``CORR0``; after a ``LEAD0`` write the re-centring sample and
                     the next three must leave the loop registers and the fourth must move them
===================  =========================================================================

``rate``, ``ratio``, ``saturation``, ``csr_reset`` and ``core_reset_csr`` have the stimulus of
release 1.1 with the expected results at ``TAPS`` 2. ``csr_reset`` writes and reads back all 16
coefficient words, tap 1 included, and finds the tap 2 and tap 3 addresses unmapped.

In the lone-sample segments the generator also stops unless the loop registers stay the same for
the samples that the specification does not correlate and change at the first correlated one. For
the new segments it runs the same stimulus from the same state on copies of the model that are
wrong in one way, and stops when a copy gives the same beats and read-backs. With each wrong copy
replaced by the model itself, every one of these checks stopped the generator. The differences
below were counted at commit 3666b5a.

==============  ==============================  =============================================
run             wrong copy                      difference from the model
==============  ==============================  =============================================
``startup``     tap delay line kept over a      2 of 400 beats (the re-centring samples)
                core reset
``lead``        rule of one tap after an        22 of 300 beats and 2 read-backs in traffic,
                invalid window                  4 read-backs with lone samples, 18 beats and
                                                2 read-backs in the transmit pause
``lead``        tap delay line shifted only by  87 of 300 beats and 2 read-backs in traffic,
                valid windows                   2 beats in the transmit pause
``lowpower``    term stepped before the tap     28 read-backs and 3 beats
``reset_core``  tap delay line kept over a      2 of 502 beats
                core reset
``freeze``      rule of one tap after an        4 read-backs each with one frozen sample
                invalid window, run held while
                frozen
``freeze``      run cleared while frozen        2 read-backs with three frozen samples
==============  ==============================  =============================================

Convergence
-----------

``tb/pimc_converge_tb.sv`` runs the top module of a source tree on stimuli built from the
specification. ``tb/converge.sh SOURCE_TREE TAPS...`` reads the top and its RTL files from the
tree's design file, builds the bench once for each ``TAPS`` given (``-GTAPS``, with the top passed
in the define ``TOP_MODULE``) and runs every case of the tree's two case tables on each build, at
most six runs at a time (``CONVERGE_JOBS``). It prints one line per run with its figures and exits
nonzero when any run fails. A run that ends without ``BENCH PASS``, exits nonzero or passes the
300 s time-out fails. A last run of the first case with ``+depth_db=90``, a threshold that no run
reaches, must fail on its depth.

===================================  ======================================================
command                              runs
===================================  ======================================================
``make test-converge``               ``tb/converge_cases.py --check``, then ``pimc`` at
                                     ``TAPS`` 1, into ``build/converge/pimc``
``make test-converge-t2``            the derivative's copy at ``TAPS`` 2 and 3, into
                                     ``build/converge/pimc_t2``
===================================  ======================================================

Each case is one line of ``tests/cases/converge.cases`` or of
``tests/cases/converge_held_out.cases``. A line gives the criteria (tight or broad), whether the
rate loop runs, the tones ``f`` in cycles per sample of the branch, ``h3``, ``h5``, the channel
memory ``m``, the rate error ``e`` in ppm, the offset ``o`` and ``STEP``.

Every case starts from both resets with ``RATE_GAIN`` 0x00000C03 (``KP`` 3, ``KI`` 12) and the
case's ``STEP``, and every other register at its reset value. With the rate loop frozen the bench
also writes ``NOMINAL_STEP`` as ``2^23 (1 + e)`` rounded and sets ``RATE_FREEZE``. In every cycle
``c`` from 1 it sends a transmit sample of branch ``b = c mod 2``. Sample ``n`` of the branch is
``x_b(n)`` rounded to Q1.15, where::

    x_b(t) = sum over i of A_i exp(j (2 pi f_i t + phi_b,i))
    A = (0.35, 0.25, 0.20), phi_0 = (0.1, 1.2, 2.3), phi_1 = (0.7, 2.9, 4.1)

From cycle 701 on it sends receive samples in the same branch order, one whenever the branch's
pacing accumulator, which adds ``1 / (1 + e)`` in each cycle of the branch, reaches 1. Receive
sample ``k`` of the branch, counted from 0, is ``P(u) + m P(u - (1 + e))`` rounded to Q1.15, where
``P(t) = h3 v|v|^2 + h5 v|v|^4`` for ``v = x_b(t)`` and ``u = k (1 + e) + t_b``. ``t_b`` is the
index of the branch's transmit sample in the cycle of its first receive sample, less 256, plus
``o``. At cycle 300,000 a write of 0x3 to ``STATUS``, on the register port beside the streams,
clears both ``LEAD_ERR`` bits. After 600,000 cycles the bench reads ``INTEG0``, ``INTEG1``,
``STATUS`` and every coefficient. The cancellation of a branch is its receive power over its
output power in the last 100,000 cycles.

=====================================  =====================  =================================
criterion                              tight                  broad
=====================================  =====================  =================================
cancellation of each branch            at least 45 dB         at least 30 dB
``INTEG`` with the rate loop running   within 10% of          within ``60 + |e 2^23| / 4`` of
                                       ``e 2^23``             ``e 2^23``
``INTEG`` with the rate loop frozen    0                      0
every memory-tap word                  within 100,000 of 0    below 2^18 in magnitude, only
                                                              where ``m`` is 0
both ``LEAD_ERR`` bits at the end      printed                both clear
=====================================  =====================  =================================

``TAPS`` 1 has no memory taps, so no tap word is checked there. The bench also checks every
beat's branch and latency and the ``CONFIG`` read-back. Each run prints the cancellation,
``INTEG``, lead error and, at ``TAPS`` 2 and 3, the largest memory-tap word of each branch as
``FIGURE`` lines. ``+depth_db`` and ``+tap_bound`` replace the case's cancellation threshold and
tap bound.

The ten tight cases have ``h3 = 0.12 + 0.09j``, ``h5 = -0.05 + 0.04j``, no channel memory and
``STEP`` 4, and every case but ``case_b`` has an offset of 0.37 samples and the rate loop running.

=================================  ==================================  ======================
case                               tones                               ``e``
=================================  ==================================  ======================
``case_a_plus``, ``case_a_minus``  0.011, -0.023, 0.037                +100 ppm, -100 ppm
``case_b``                         0.05, -0.09, 0.12                   +100 ppm, no offset,
                                                                       rate loop frozen
``tones_b_plus``,                  0.05, -0.09, 0.12                   +100 ppm, -100 ppm
``tones_b_minus``
``tones_c_minus``                  0.02, -0.05, 0.08                   -100 ppm
``tones_d_plus``,                  0.03, -0.07, 0.10                   +100 ppm, -100 ppm
``tones_d_minus``
``tones_e_plus``,                  0.07, -0.04, 0.16                   +100 ppm, -100 ppm
``tones_e_minus``
=================================  ==================================  ======================

The eight broad cases of ``tests/cases/converge.cases`` run with the rate loop running.
``narrow_memory`` is ``held_out_07`` with a channel memory of 0.2.

==================  ======================  ===============  ===============  =====  ==========  =====  ========
case                tones                   ``h3``           ``h5``           ``m``  ``e``, ppm  ``o``  ``STEP``
==================  ======================  ===============  ===============  =====  ==========  =====  ========
``narrow_low``      -0.088, -0.068, -0.038  -0.020 + 0.137j  0.005 + 0.044j   0      -38.3       0.21   4
``wide_high``       0.121, 0.185, 0.088     -0.127 + 0.071j  -0.043j          0      -81.2       0.91   4
``spread_mixed``    -0.071, 0.126, -0.193   0.101 + 0.092j   -0.006 + 0.047j  0      -44.5       0.25   4
``band_edges``      -0.191, -0.140, 0.163   0.122 + 0.065j   -0.033 + 0.042j  0      -53.2       0.29   4
``coarse_step``     0.070, 0.125, -0.098    -0.022 + 0.083j  0.048 - 0.033j   0      +22.3       0.08   3
``fine_step``       0.098, -0.178, 0.198    -0.106 + 0.044j  0.016 + 0.040j   0      +57.9       0.98   6
``channel_memory``  0.011, -0.023, 0.037    0.12 + 0.09j     -0.05 + 0.04j    -0.3   +100        0.37   4
``narrow_memory``   -0.128, -0.003, 0.006   0.124 + 0.002j   -0.009 + 0.031j  0.2    -28.9       0.58   3
==================  ======================  ===============  ===============  =====  ==========  =====  ========

The 24 held-out cases ``held_out_01`` to ``held_out_24`` are broad, with the rate loop running.
``tb/converge_cases.py`` draws them from a fixed seed and writes their table, and ``--check``
compares the committed table with it. Their tones lie within 0.2 cycles per sample in magnitude,
and 12 of the cases draw all three as a narrow band on one side of zero. ``|h3|`` lies in 0.08 to
0.16 and ``|h5|`` in 0.03 to 0.07, each with a uniform phase. ``e`` is uniform within 100 ppm of
zero, ``o`` uniform in [0, 1) in steps of 0.01 and ``STEP`` 3 to 6. Eight cases have a real
channel memory of either sign with ``|m|`` from 0.1 to 0.35.

The bench reads each case's ``STEP`` from the case's own line. Before commit f914aab it kept the
``STEP`` of the table's last line for every case of the table, 4 for ``converge.cases`` and 3 for
the held-out table, and the figures of earlier commits rest on that.

At commit f914aab ``make test-converge`` gave 35 passed runs and 8 listed misses at ``TAPS`` 1,
and ``make test-converge-t2`` 82 passed runs and 3 listed misses at ``TAPS`` 2 and 3, with no
other failure. The listed misses are the runs of ``tests/cases/converge.misses``, each with its
cause, and a listed run that passes fails the bench.

* ``TAPS`` 1: ``tones_e_plus`` and ``tones_e_minus`` cancel 44.7 dB against the 45 dB of the tight
  criteria. Four cases with channel memory fail on depth, since one tap cannot represent memory:
  ``narrow_memory`` (29.8 dB), and ``held_out_04``, ``held_out_13`` and ``held_out_22`` on a wide
  band (11.9 to 18.1 dB). Two cases with channel memory on a narrow band, which one tap takes up as
  an offset of the read position and a phase, leave a residual that biases the loop:
  ``held_out_12`` cancels 36.6 dB with ``INTEG`` at -498 and -531 against -347 +/- 147, and
  ``held_out_16`` cancels 34.0 and 21.6 dB with ``INTEG`` at -206 and -2,170 against -379 +/- 155.
* ``TAPS`` 2 and 3: ``held_out_04`` cancels 28.1 dB at ``TAPS`` 2 and 29.0 dB at ``TAPS`` 3, and
  ``held_out_22`` 29.8 dB on one branch at ``TAPS`` 3, both channel memory on a wide band whose
  memory taps the leak pulls towards zero. Every memoryless case keeps each memory-tap word below
  its bound.

The same bench, with the same tables and list of misses, run on the sources of commit a9c1ad0
(``pimc`` and the derivative's patch of that commit) gave 6 failed runs at ``TAPS`` 1
(``held_out_03``, ``08``, ``15``, ``17``, ``18`` and ``20``, all narrow bands on one side of zero)
and 24 at ``TAPS`` 2 and 3, ``narrow_memory`` at ``TAPS`` 2 among them.

A leak of ``rnd(c24, STEP + 7)`` in place of ``rnd(c24, 11)``, the same leak at ``STEP`` 4 and
one that holds the leak's pull in proportion to the step, was run on the derivative at commit
f914aab's sources. It passed ``held_out_04`` at both ``TAPS`` (31.7 to 32.0 dB at ``TAPS`` 2, 30.4
and 31.0 dB at ``TAPS`` 3), failed ``held_out_22`` at ``TAPS`` 3 as before (29.8 dB) and
``held_out_20`` at ``TAPS`` 3 on a memory-tap word of 289,344. It would put a variable shift in the
commit of stage 25, and it is not in the design. Fixed leaks of 2^-12 and 2^-13 failed 5 and 11
runs.

The leak costs depth on a channel with true memory. In case C, ``case_b`` with a tap-1 weight of
``0.3 h3`` on ``x|x|^2`` and the loop frozen, the derivative's reference model at commit 88d28df
cancels 41.2 / 42.8 dB at ``TAPS`` 2 and 37.1 / 39.2 dB at ``TAPS`` 3, against 54.1 / 53.3 dB at
``TAPS`` 2 without the leak. The update and the leak of that model are those of the present
source, and the frozen loop takes no correlation. Case C is not a bench run.

Planted faults
--------------

Each fault below was planted in a copy of ``build/t2/src`` at commit 6c9a3a9 and run with
``tb/run.sh`` of the copy on the runs listed, which include every run that holds a segment meant for it. Every fault failed at
least one run.

+--------------------------------------+-----------------------------+--------------------------------------------+
| fault                                | runs                        | failed, first failure                      |
+======================================+=============================+============================================+
| correlator requires a run of 1, not  | ``startup``, ``lead``,      | ``lead`` at beat 7,178 in the traffic      |
| ``TAPS``                             | ``reset_core``, ``freeze``  | after the ``LEAD0`` write in flight;       |
|                                      |                             | ``freeze`` at the ``CORR0`` read after     |
|                                      |                             | stim cycle 9,120                           |
+--------------------------------------+-----------------------------+--------------------------------------------+
| run not counted while ``RATE_FREEZE``| ``freeze``                  | ``freeze`` at the ``CORR0`` read after     |
| is set                               |                             | stim cycle 9,120                           |
+--------------------------------------+-----------------------------+--------------------------------------------+
| run cleared while ``RATE_FREEZE`` is | ``freeze``                  | ``freeze`` at beat 3,734, in release 1.0's |
| set                                  |                             | rate freeze                                |
+--------------------------------------+-----------------------------+--------------------------------------------+
| tap delay line without core reset    | ``workload``, ``startup``,  | ``startup`` at beat 3,466, the first       |
|                                      | ``lead``, ``reset_core``,   | re-centring sample after the reset;        |
|                                      | ``freeze``                  | ``reset_core`` at beat 5,137               |
+--------------------------------------+-----------------------------+--------------------------------------------+
| tap delay line shifted only by valid | ``workload``, ``startup``,  | ``lead`` at beat 1,203, ``reset_core`` at  |
| windows                              | ``lead``, ``reset_core``,   | beat 4,359, ``freeze`` at beat 8,797       |
|                                      | ``freeze``                  |                                            |
+--------------------------------------+-----------------------------+--------------------------------------------+
| previous-valid bit not cleared by    | ``freeze_directed``,        | both; ``freeze_directed`` with ``the first |
| ``RATE_FREEZE``                      | ``freeze``                  | sample after RATE_FREEZE was cleared moved |
|                                      |                             | the rate loop``                            |
+--------------------------------------+-----------------------------+--------------------------------------------+
| correlator requires a run of 1, not  | ``freeze_directed``         | ``sample 2 after a LEAD0 write moved the   |
| ``TAPS``                             |                             | rate loop``                                |
+--------------------------------------+-----------------------------+--------------------------------------------+
| every update goes to tap 0           | ``freeze_directed``         | ``coefficient 0102 of tap 1 did not change |
|                                      |                             | with adaptation running``                  |
+--------------------------------------+-----------------------------+--------------------------------------------+

Before the derivative's segments were added, the cases generated at ``TAPS`` 2 by a copy of the
model with one tap's skip rule differed from those of the derivative's model in ``rate`` and
``saturation`` only, and the other seven were byte-identical. The existing stimulus of ``lead`` and
``freeze`` therefore did not show the rule.

Sign-off results
----------------

``make test-function-t2 THREADS=2`` at commit e394c57, which runs ``signoff run signoff/pimc_t2.toml
--only lock,design,bench,mutants -j 2``, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 319 s
    figures: bench_samples_per_cycle=1 bench_cycles=9337
    SIGNOFF PARTIAL pimc_t2 (not signed off): 4 passed; not run: coverage, gatesim, ...

The mutant report gives 30 of 30 caught over all modules and 20 of 20 in control logic, with 2 and
1 others proved equivalent. Three of the drawn mutants lie in the rules of the derivative: mutant
21 and mutant 94 in the run count (its clear stuck at 1, and its saturation at ``TAPS`` removed),
both caught by ``rate``, and mutant 90 in the filter centre (its core reset inverted), caught by
``rate``. The twelve runs take 331,209 ``clk`` cycles in the bench check. No sign-off run of the
present derivative source is recorded here.

``make test-coverage-t2 THREADS=2`` at the same commit ended with::

    build/t2/src/rtl/pimc_rate.sv    26/31     83.8%    37/42     88.0%
    total                        202/207    97.5%   203/208    97.5%
    COVERAGE PASS lines 97.5% branches 97.5%

Every point not reached lies in ``pimc_rate.sv``: the saturated proportional term, high and low,
and the arms of ``saturate32`` as Verilator counts them. In run 20 at the same commit the sign-off
command's ``coverage`` and ``gatesim`` checks of the derivative passed (3 of 3 and 24 of 24 items).

Known gaps of the derivative
----------------------------

* The derivative's checks have no runs of their own, because the bench already has the twelve
  runs that the sign-off bench allows.
* The tap delay line's core reset shows only in the beat of each branch's first sample after the
  reset, two beats in each of ``startup`` and ``reset_core``, because every later sample follows
  an invalid window.
* No fault was planted that commits an update held over a coefficient freeze. The ``freeze``
  segment compares the coefficients after the clear with the model, which drops such updates by
  construction.
* The directed checks that a sample moves the loop registers depend on a non-zero correlation,
  which the fixed traffic gives but no property guarantees. The rate freezes of
  ``freeze_directed`` run with large coefficients written and held, and the re-centring check
  after them with ``NOMINAL_STEP`` written against branch 0's correction, so that the estimate is
  strong and the lone samples read consecutive transmit samples.
* N stays 20. Whether the four-product adder tree needs a stage of its own is decided by the
  derivative's placement, and no stage-balance figure of the derivative is given here.
* Convergence is run only at ``KP`` 3 and ``KI`` 12, on three-tone signals, with ``STEP`` 3 to 6
  and ``h3`` and ``h5`` of the levels of section Convergence.
* The proportional term cannot saturate, since ``|r| <= 2^23``, and the RTL has no saturation for
  it. The model keeps ``sat32`` there, and ``test_loop_filter_limits`` checks the rule.
* On a channel with true memory on a wide band the leak pulls the taps that the channel needs
  towards zero: ``held_out_04`` and ``held_out_22`` are listed misses at ``TAPS`` 2 and 3 (section
  Convergence).
