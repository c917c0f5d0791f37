=====================================
Niesen-PIMC specification
=====================================

Niesen-PIMC cancels passive intermodulation (PIM) in the receive path of an FDD radio unit.
The block resamples the transmit signal onto the receive sample grid, forms the third- and
fifth-order basis terms, filters each term with an adaptive FIR filter, and subtracts the
estimate from the received signal. A rate loop tracks the drift of up to 100 ppm between the
transmit and receive converters. Two receive branches are interleaved at 491.52 MS/s each, one
complex sample per cycle in total, and every unit is time-shared by them.

The block is one flat hard macro called ``pimc`` at every level: module, sign-off level and
layout. It runs at 1.0 GHz on the ASAP7 kit and holds four ``fakeregfile_128x64`` SRAM macros.
The requirements estimate about 50,000 cells. Release 1.0 synthesizes to 60,588 cells, and its
routed database holds 71,041 placed cells in a die of 173.664 by 108.540 um (run 10). Release 1.2
synthesized to 61,093 cells and held 71,599 in the same die (run 17), release 1.3 synthesized to
61,694 cells and held 70,244 (run 24), and release 1.4 synthesizes to 61,228 cells and holds 70,456
(run 25). The
derivative ``pimc_t2`` of section Derivative pimc_t2, with two taps per term, synthesized to
72,000 cells when its die of 187.056 by 116.910 um was derived and frozen (run 15), and its present
source synthesizes to 73,518 cells (run 25).
Ports and registers are given in the Niesen-PIMC interface
document. This document fixes the arithmetic, the pipeline timing that the reference model
follows, the clocks, the floorplan and the sign-off targets.

Release 1.1 adds the output bypass of section Output bypass and is otherwise the same as release
1.0. It is made as a functional ECO on the final database of release 1.0. Release 1.2 holds the
bypass in its source, with the branch-tag copies of section Pipeline timing, and is laid out from
synthesis. Release 1.3 changed the rate loop's correlator and the normalization of the update, and
release 1.4 has the correlation of section Rate estimator.

Notation
========

Samples are complex, with I and Q processed alike. A value named in integer units is the
two's-complement integer held by the register. The following operators are used throughout.

=====================  ===============================================================
operator               meaning
=====================  ===============================================================
``rnd(v, k)``          ``floor((v + 2^(k-1)) / 2^k)`` for k > 0, and ``v`` for k = 0
                       (round half up, also for negative values)
``satW(v)``            ``v`` clipped to the signed W-bit range ``[-2^(W-1), 2^(W-1)-1]``
``lead1(v)``           ``floor(log2(v))`` for v >= 1, the position of the leading one
``a mod m``            the non-negative remainder
=====================  ===============================================================

Every requantization of data rounds half up and saturates, so the RTL is bit-exact against
the reference model in ``model/``. The read position is the one exception: it rounds half up,
carries into the read pointer and wraps modulo 512.

Clocks, resets and modes
========================

=============  ==========================  ==============================  ==================================
port           kind                        ``func`` mode                   ``shift`` mode
=============  ==========================  ==============================  ==================================
``clk``        core clock                  1000 ps                         10 ns, the tester's shift clock
``cfg_clk``    register port clock         10 ns, asynchronous to ``clk``  10 ns, same source and edge as
                                                                           ``clk``
``rst_n``      core reset, active low      synchronous, see below          held inactive
``cfg_rst_n``  register port reset, low    as ``rst_n``, on ``cfg_clk``    held inactive
=============  ==========================  ==============================  ==================================

``cfg_clk`` has a period of 10 ns within 0.5%, and no faster clock is supported.

ASAP7 has no scan flip-flop with an asynchronous reset, so every flip-flop has a synchronous
reset or none. Each reset port drives only a two-flip-flop synchronizer (``pimc_sync``) in its
own domain, and the synchronizer's output is the domain's reset. When ``rst_n`` is sampled low
at a ``clk`` edge E, the core registers take their reset values at edge E+2, the third edge with
the port low. When ``rst_n`` is first sampled high at edge E, edge E+2 is the first edge of
normal operation, and a stream sample presented at that edge is accepted. Both clocks must run
during reset. At power-up ``rst_n`` is released only after the register port has taken its reset
values (interface document, section Resets).

The modes are ``func`` (``scan_en`` low, clocks asynchronous) and ``shift`` (``scan_en`` high,
both clock ports from one tester clock). In ``shift`` the two domains are timed together and a
lockup latch joins them in the scan chain.

Core reset alone
----------------

A core reset clears the datapath valid bits, the coefficients, the round-robin counters (the
derivative's update-order registers, section Update order), the
power estimates, the tap delay lines, the phase accumulators, the rate loop, the buffer pointers,
the history good bits and the registers.
``out_tvalid`` falls at the edge at which the reset is taken, and samples in flight are lost.
Both input streams are ignored while the core is in reset. All three adaptation clock gates are
open while the core reset is asserted, so the gated registers take their reset values whatever
the freeze bits say.

No register access starts while the core is in reset. A request that arrives during a core
reset is performed once the core leaves it. The core-side handshake flip-flops (request
synchronizer, done level and held read data) take no core reset, so an access that completed
before a core reset is acknowledged once and never repeated.

Register port reset alone
-------------------------

A register port reset drops ``csr_ack`` and abandons any request in flight, and ``csr_req`` is
ignored while the reset is asserted. The core finishes an access that it has started and returns
to idle, and the datapath keeps running. If ``csr_req`` is still high when the reset ends, it
starts a new access, which is performed and acknowledged. A write interrupted by a register port
reset can therefore be performed twice.

Data path
=========

================  ====================  ===================================================
unit              module                contents
================  ====================  ===================================================
elastic buffer    ``pimc_buffer``       write word assembly, four SRAM banks, read window
resampler         ``pimc_farrow``       cubic Lagrange interpolator in Farrow form
basis generator   ``pimc_basis``        ``x|x|^2`` and ``x|x|^4``
adaptive filter   ``pimc_fir``          ``TAPS`` complex taps per term and branch
coefficient       ``pimc_nlms``         power-normalized LMS, one coefficient per sample
update
rate estimator    ``pimc_rate``         correlator, loop filter, phase accumulators
register port     ``pimc_csr``          handshake crossing, register file
wrappers          ``pimc_ram``,         SRAM, ICG cell, two-stage synchronizer
                  ``pimc_clock_gate``,
                  ``pimc_sync``
================  ====================  ===================================================

Sample formats
--------------

Stream TDATA holds I in bits 15:0 and Q in bits 31:16, each Q1.15. TUSER is the branch, 0 or 1.
A sample is accepted at every ``clk`` edge at which TVALID is high and the core is out of reset.
The two streams are independent, and each can carry one sample per cycle. Samples of the two
branches arrive interleaved in any order, and every unit uses the state of the sample's own
branch.

Elastic buffer
--------------

Each branch owns two ``fakeregfile_128x64`` macros, an even-word bank and an odd-word bank, with
both ports on ``clk``. A 64-bit word holds two consecutive transmit samples of one branch, the
even-indexed sample in bits 31:0. The branch's write pointer ``wptr`` (9 bits) counts its
transmit samples modulo 512. Sample index ``i`` lives in word ``w = i >> 1``, in bank ``w mod 2``
at bank address ``w >> 1``.

A transmit sample accepted at edge T is handled at edge T+1. An even-indexed sample is held in
the branch's pair register. An odd-indexed sample is written together with the held one as one
word. ``wptr`` advances at edge T+1. A per-branch full bit is set when ``wptr`` wraps to 0 and
stays set until reset.

The read position of a branch is its 32-bit phase accumulator ``acc`` (9 integer bits and 23
fraction bits) rounded to 12 fraction bits::

    r   = ((acc + 2^10) >> 11) mod 2^21
    n   = r[20:12]          read pointer
    mu  = r[11:0]           fractional phase, unsigned Q0.12

The cubic window of position ``n`` is the samples ``x[n-1], x[n], x[n+1], x[n+2]``, called
``xm, x0, x1, x2``. Each read fetches words ``n >> 1`` and ``(n >> 1) + 1`` (modulo 256), one
from each bank of the branch. For odd ``n`` they hold the whole window. For even ``n`` they hold
``x0`` to ``x2`` and ``x[n+3]``, and ``xm`` comes from the branch's history register, which keeps
the two odd-indexed samples of the branch's previous window. When the previous read was at
``n - 2``, ``xm`` is the second of them, and otherwise the first.

The edge at which a bank samples its read address is the buffer read, called R below. The
address is formed from the accumulator register alone, so R is the first edge after the
accumulator update.

Read lead and alignment
-----------------------

The lead of a read is ``L = (wptr - n) mod 512``, formed from ``wptr`` as it stands after edge
R-1. The legal range is 8 to 504. The lower bound keeps the fetched words at least one word
behind the word being written at edge R, and the upper bound keeps the oldest fetched sample
from being overwritten.

Each branch has an aligned bit and a programmed lead (``LEAD0``, ``LEAD1``). The aligned bit is
cleared by reset, by a write to the branch's lead register, and by a read whose lead is outside
the legal range. A range error also sets the branch's sticky ``LEAD_ERR`` status bit. Both take
effect at edge R of the failing read. The next receive sample of a branch whose aligned bit is
clear re-centres it. Its accumulator update loads::

    acc = ((wptr - LEADb) mod 512) * 2^23

with ``wptr`` as it stands after edge R-2, sets the aligned bit, and marks the window invalid.
A lead register write or a range error at the same edge as a re-centring leaves the aligned bit
clear, so the next sample of the branch re-centres again. A re-centring read is lead-checked like
any other. ``LEAD0`` and ``LEAD1`` are programmed from 8 to 503, one below the top of the legal
range, because a transmit sample of the branch accepted with the re-centring receive sample
advances ``wptr`` at edge R-1 and makes the checked lead one more than the programmed one.

Window validity
---------------

A fetched sample is good when the read's lead is legal and all four window samples have been
written since reset, that is, the full bit is set or ``L <= wptr - 1``. Each of the two history
entries carries a good bit, which reset clears. Every read loads the history with its window's
odd-indexed samples and their good bits: for odd ``n`` these are ``x0`` and ``x2``, both fetched,
and for even ``n`` they are ``xm`` and ``x1``. The good bit of ``xm`` is that of the entry it came
from, and only while the read pointer moved by 0, 1 or 2 samples, because after a larger move
the entry holds another sample.

A window-valid bit travels with each sample. The window of a read is valid when all of the
following hold.

* The read is not a re-centring.
* The fetched samples are good.
* The read pointer moved by 0, 1 or 2 samples from the branch's previous read.
* For even ``n``, the history entry that gives ``xm`` is good.

An invalid window gives an interpolated sample of zero, so its basis terms, tap delay entries,
power contribution and coefficient update are all zero, and the rate correlator does not
correlate the sample or the branch's next two (section Rate estimator). Random SRAM contents at
power-up can therefore never reach the output.

Resampler
---------

The interpolator is a cubic Lagrange polynomial between ``x0`` and ``x1``, evaluated in Horner
form, separately for I and Q. The differences are formed exactly::

    a3 = -xm + 3*x0 - 3*x1 + x2
    a2 = 3*xm - 6*x0 + 3*x1
    a1 = -2*xm - 3*x0 + 6*x1 - x2

The Lagrange constants carry two fraction bits below the sample LSB, and the division by six is
a multiplication by 43691 / 2^16::

    c3 = rnd(a3 * 43691, 16)
    c2 = rnd(a2 * 43691, 16)
    c1 = rnd(a1 * 43691, 16)
    v3 = sat21(rnd(c3 * mu, 12) + c2)
    v2 = sat21(rnd(v3 * mu, 12) + c1)
    v1 = rnd(v2 * mu, 12)
    y  = sat16(rnd(4 * x0 + v1, 2))
    x  = sat12(rnd(y, 4))

``x`` is the resampled transmit sample in Q1.11. For an invalid window ``x`` is zero.

Basis generator
---------------

From ``x = (xi, xq)``, each 12-bit::

    s   = xi^2 + xq^2
    p2  = min(2047, rnd(s, 11))
    b3  = (sat12(rnd(xi * p2, 11)), sat12(rnd(xq * p2, 11)))
    p4  = min(2047, rnd(p2 * p2, 11))
    b5  = (sat12(rnd(xi * p4, 11)), sat12(rnd(xq * p4, 11)))

``b3`` is term 0 (``x|x|^2``) and ``b5`` is term 1 (``x|x|^4``), both Q1.11. ``p2`` and ``p4``
saturate at 2047/2048, just below full scale.

Adaptive filter
---------------

Each branch has ``TAPS`` complex coefficients per term. ``pimc`` builds with ``TAPS`` at 1, the
value that brings the first synthesis nearest 50,000 cells, and its source stops elaboration at
any other value. Two and three taps need the update and correlator rules of section Derivative
pimc_t2, and only the derivative's source holds them. It builds with ``TAPS`` at 2 by default or
at 3, and stops elaboration at 1. The rules of sections Coefficient update and Rate estimator are
those of ``TAPS`` 1.
Tap ``k`` of term ``t`` multiplies ``b_t[n-k]``, the basis value of the branch's k-th previous
receive sample, so each branch keeps a tap delay line of ``TAPS - 1`` entries per term. The line
shifts on every receive sample of its branch, and an invalid window shifts in zero.

Coefficients are held at 24 bits, ``c24``, with a value of ``c24 / 2^25``. The multipliers take
the coefficient rounded to 12 bits, with a value of ``c12 / 2^13``::

    c12 = sat12(rnd(c24, 12))
    Sre = sum over t, k of (c12re * bre - c12im * bim)
    Sim = sum over t, k of (c12re * bim + c12im * bre)
    y   = (sat16(rnd(Sre, 9)), sat16(rnd(Sim, 9)))
    e   = (sat16(rxi - yre), sat16(rxq - yim))

``y`` is the estimate in Q1.15 and ``e`` is the residual, which is the sample sent on
``out_tdata`` with the receive sample's branch on ``out_tuser``, unless the output is bypassed
(section Output bypass).

Coefficient update
------------------

One coefficient of the sample's branch is updated for each receive sample while the coefficient
freeze bit is clear, in round-robin order. The branch's counter ``j`` runs from 0 to
``2 * TAPS - 1`` and selects term ``t = j / TAPS`` and tap ``k = j mod TAPS``. A sample takes the
counter's value, and advances it, only while the coefficient freeze bit is clear, so the counter
holds while adaptation is frozen. With ``bs = b_t[n-k]``, the
basis value that multiplied the selected coefficient::

    EBre = ere * bsre + eim * bsim
    EBim = eim * bsre - ere * bsim
    q    = bsre^2 + bsim^2
    P    = max(p[0] + p[1], q, 2^PFLOORt)
    sh   = lead1(P) + STEP
    D    = (sat24(rnd(EBre * 2^21, sh)), sat24(rnd(EBim * 2^21, sh)))
    c24  = sat24(c24 + D)

This is ``c += mu * e * conj(b) / P`` with ``mu = 2^-STEP`` and ``P`` taken at its leading one.
``p[0]`` and ``p[1]`` are the branch's running powers of both terms, so every update of a branch
is normalized by the power of both. On a narrow band the two basis terms are nearly proportional.
Normalized by its own term's power alone, each of them would take a full step along their common
direction, and the coefficients would overshoot along the direction between them. Taking the
largest of the running power, the instantaneous power and a programmed floor keeps the first
updates after reset at or below the programmed step, and keeps updates small when the transmit
power is low and the residual still holds the uplink signal. For an invalid window ``D`` is zero.
Stage 21 takes both running powers after edge R+20, and stage 22 forms their sum beside ``q``, so
the sum adds no stage to N.

The increment is added to the coefficient as it stands at the commit edge, so two updates of one
coefficient never overwrite each other. A sample with an invalid window still takes and advances
the counter, and its update changes nothing.

Each branch has a running power ``p[t]`` per term, in the units of ``q``. On every receive sample
of the branch, including one with an invalid window (``q0`` is then zero), with ``q0`` the
instantaneous power of the sample's own basis value::

    p[t] = p[t] + rnd(q0 - p[t], 4)

The power estimates are never gated and keep running while adaptation is frozen.

Rate estimator
--------------

The correlator pairs the residual of one sample with the difference of the estimates on either
side of it, each projected on the direction of that sample's estimate. With ``eprev`` the residual
and ``yprev`` the estimate of the branch's previous correlator sample, ``yearlier`` the estimate of
the correlator sample before that, and ``y`` the estimate of the sample::

    d     = y - yearlier
    ones(x) = x for x >= 0, -x - 1 for x < 0
    a     = ones(yprevre) | ones(yprevim)
    r     = 0                                        if a < 16
    s     = lead1(a) - 4                             otherwise
    m     = (rnd(yprevre, s), rnd(yprevim, s))
    u     = sat8(rnd(eprevre * mre + eprevim * mim, 3))
    v     = rnd(dre * mre + dim * mim, 6)
    r     = u * v

``m`` is the direction of ``yprev``, both parts rounded by one shift so that the larger lies in 16
to 32 in magnitude, and an estimate with ``a`` below 16 is too weak to give one. Counted in
correlator samples ``n`` of the branch, ``r(n)`` is ``Re(e[n-1] conj(m)) * Re((y[n] - y[n-2])
conj(m))`` with the first factor divided by 8 and saturated and the second divided by 64. It lies
between half and four times ``Re(e conj(y')) * Re(d conj(y'))`` for ``y'`` the unit vector of
``yprev``, the factor following ``|m|^2 / 512``, and ``|r| <= 2^23``.

A read-position error moves the estimate along its own derivative. The projection keeps the part
of the residual along the estimate and drops the part at right angles to it. A common phase error
of the coefficients leaves a residual at right angles to the estimate, so it gives no correlation,
also on a narrow band away from zero frequency, where it looks like a read-position error in the
residual itself. A gain error of the coefficients leaves a residual along the estimate. On a
stationary signal the projection of the centred difference on the estimate between its two ends,
the change of ``|y|``, is uncorrelated with any function of ``|y|``, so a gain error does not move
the loop either. A read-position error ``tau`` leaves a correlation of ``-tau`` times the square of
the change of ``|y|``, so the loop acts on the envelope of the estimate. On a band of small spread
its gain is small, and it stays free of the coefficients' phase. The saturation of ``u`` bounds the
step that a large residual, before the filter has converged, gives the loop, and keeps its sign.
The loop filter has shift gains ``KP`` and ``KI``::

    integ = sat32(integ + rnd(r, KI))
    prop  = rnd(r, KP)
    corr  = sat32(integ + prop)

``corr`` is formed from the new ``integ``. Every receive sample of a branch that reaches the
correlator while the rate freeze bit is clear is a correlator sample. It is taken when all of
the following hold.

* Its window is valid.
* The branch's previous correlator sample had a valid window.
* It is not the branch's first sample after reset or after the rate freeze bit is cleared.

A sample is correlated, and enters the loop filter, when it is taken and the branch's previous
correlator sample was taken too. For any other sample ``integ``, ``prop`` and ``corr`` are
unchanged. ``yprev`` (the estimate of the previous correlator sample), ``yearlier``, ``eprev``
and the valid and taken bits of the previous correlator sample are updated on every correlator
sample, taken or not. An invalid sample and the branch's next two samples are therefore not
correlated, and neither are the first two samples of a branch after the rate freeze bit is
cleared.

Each branch's phase accumulator adds the step on every receive sample of the branch::

    acc = (acc + NOMINAL_STEP + c) mod 2^32

where ``c`` is ``corr`` while the rate freeze bit is clear and ``integ`` while it is set. A
frozen loop therefore keeps the integral term that matches the converter ratio and drops the
proportional term of the last residual. The nominal step is 2^23 for equal rates, and 100 ppm is
839 LSBs.

Output bypass
-------------

From release 1.1, bit 2 of ``CONTROL`` is ``BYPASS``, read-write with a reset value of 0. A core
reset clears it like the other ``CONTROL`` bits, and a register port reset leaves it unchanged. In
release 1.0 the bit is reserved, reads 0 and ignores writes.

While ``BYPASS`` is set, each output beat carries its receive sample unchanged, I and Q together,
instead of the residual ``e``. ``out_tvalid`` and ``out_tuser`` are the same as with the bit clear,
and the latency stays N = 20 cycles from edge R on both branches. The estimate, the residual, the
power estimates, the coefficient update and the rate loop run exactly as with the bit clear,
because the residual keeps a register of its own (``stage20_residual``) that feeds the update
pipeline and the correlator. The register driving ``out_tdata`` (``stage20_out``) is loaded at
the same edges with either the saturated residual or the receive sample that the residual is
formed from. The filters can therefore converge before their estimate is applied, and the
uncancelled level can be measured at the output.

Pipeline timing
===============

Buffer read to cancelled output is ``N = 20`` cycles for both branches, counted from edge R to
the edge that loads the register driving ``out_tdata``. A receive sample accepted at edge E is
added to its accumulator at edge E+1, read at R = E+2 and sent at E+22, so port-to-port latency
is 22 cycles. The receive sample waits in a delay line of matching depth. Throughput is one
sample per cycle for every value of ``TAPS``.

The feedback paths are fixed in cycles, because the bit-exact result of an adaptive loop depends
on when each update becomes visible. "After edge X" means the register value between edge X and
edge X+1. All times are relative to the sample's own buffer read R.

=====================================  ===========  =============================================
event                                  edge         note
=====================================  ===========  =============================================
accumulator update                     R-1          uses ``NOMINAL_STEP``, ``corr`` or ``integ``
                                                    and the rate freeze bit after edge R-2
lead check, aligned and error update   R            from ``acc`` and ``wptr`` after edge R-1
coefficients taken by the filter       R+13         ``c24`` after edge R+13
round-robin counter taken, advanced    R+15         only if coefficient freeze is clear after
                                                    edge R+14
power estimate update                  R+16
residual in the output register        R+20         edge R+N
output source selected                 R+20         the receive sample if ``BYPASS`` is set after
                                                    edge R+19
update issued                          R+21         only if the counter was taken and
                                                    coefficient freeze is clear after edge R+20,
                                                    ``p[0]`` and ``p[1]`` taken after edge R+20
update shift ``sh`` formed             R+23         ``STEP`` and ``PFLOOR`` after edge R+22
update committed                       R+25         dropped if coefficient freeze is set after
                                                    edge R+24
correlator sample and its history      R+21         ``yprev``, ``yearlier`` and ``eprev``
                                                    updated, only if rate freeze is clear after
                                                    edge R+20
loop filter gains taken                R+25         ``KP`` and ``KI`` after edge R+24
loop filter update                     R+26         dropped if rate freeze is set after any edge
                                                    from R+21 to R+25
=====================================  ===========  =============================================

A coefficient read by the filter in the cycle of its own update is therefore the old value. A
register write to a coefficient word wins over an update that commits to the same coefficient at
the same edge for the word it writes, and the other half of the coefficient takes the update. A
write of ``STEP`` or ``PFLOOR`` at edge R+22 reaches the sample's own update, and a write at edge
R+23 reaches only later samples. A write of ``RATE_GAIN`` at edge R+24 reaches the sample's own
loop filter update, and a write at edge R+25 reaches only later samples. A write of
``NOMINAL_STEP`` at edge R-2, the edge that accepts the receive sample, reaches the sample's own
accumulator update and so its read position, and a write at edge R-1 reaches only later samples. A
write of ``BYPASS`` at edge R+19 reaches the sample's own output beat, and a write at edge R+20
reaches only later samples. In stream terms, the sample accepted at edge E leaves after edge E+22,
and a ``BYPASS`` write at edge E+21 is the last one that changes its beat.

An access lands at the edge planned from the ``cfg_clk`` edge that captures its request, or one
``clk`` edge later when the request synchronizer takes one more cycle to resolve (interface
document, section Register port). The outcomes that can move with it are listed in the interface
document, section Requests that meet. For ``BYPASS``, a write planned at edge R+19 of a sample
can land at its edge R+20, so the beat of that sample, the boundary beat, may carry either source.
Every beat of a sample accepted before it carries the old source, and every beat of a sample
accepted after it carries the new one.

Coefficient freeze is checked only where an update is issued and where it commits. An update
between the two is dropped by a freeze set after any edge from R+21 to R+24, because such a freeze
is still set after edge R+24. Clearing it earlier would take a second register access within three
``clk`` cycles of the first. Each access is performed at the third ``clk`` edge after the
``cfg_clk`` edge that captures its request (section Register port crossing). Before the next
request can be captured, ``done`` must cross into ``cfg_clk`` and raise ``csr_ack`` (three
``cfg_clk`` edges after the access), the requester must lower ``csr_req`` (one more edge), and the
falling request and the falling ``done`` must cross back (at least three more edges) before
``csr_ack`` falls and a new request is captured. Two accesses without a register port reset between
them are therefore at least eight ``cfg_clk`` periods apart, 80 ``clk`` cycles at the 10 ns
``cfg_clk`` period. A register port reset can clear the captured request at the first ``cfg_clk``
edge after its capture, and a ``csr_req`` that is high when the reset ends is captured at the next
edge (section Register port reset alone). The request is then low for one ``cfg_clk`` period, ten
``clk`` cycles, in which the core sees it fall and clears ``done``, so the new request starts a
second access. Two accesses with a register port reset between them are therefore at least two
``cfg_clk`` periods apart, 20 ``clk`` cycles. When a core reset holds the first of them until it
ends, the second can follow one ``cfg_clk`` period later, ten ``clk`` cycles. A core reset clears the freeze bit and the valid bits
of the update pipeline at the same edge, so it cannot end a freeze under an update in flight
either. The data registers of stages 22 to 24 stand behind the update gate and hold while frozen,
so a shorter freeze would commit an update from held data.

The stage cut of the multiplier chain is below. The rounding and the saturation of the estimate
share one stage, because a rounding add and a saturation alone would each leave a stage well
below the 55% floor, so N is 20. Every register-to-register stage on the path from edge R to the
output register must have its worst path between 55% and 100% of the period at the slow corner.
The last column is the stage-balance report of run 03, after placement with ideal clocks.

========  ====================================================================  ========
stage     work                                                                  run 03
========  ====================================================================  ========
1         SRAM read, bank and window select, history, first sums and            99.9%
          differences
2         Lagrange constants by shift and add                                   99.9%
3 to 4    ``v3 = c3 * mu + c2``                                                 99.9%,
                                                                                99.7%
5 to 6    ``v2 = v3 * mu + c1``                                                 99.5%,
                                                                                99.9%
7 to 8    ``v1``, ``y`` and ``x``                                               99.7%,
                                                                                100.0%
9 to 10   ``s`` and ``p2``                                                      84.2%,
                                                                                98.9%
11 to 12  ``x * p2`` and ``p2 * p2``                                            87.2%,
                                                                                92.2%
13 to 14  ``x * p4``, tap delay lines                                           84.4%,
                                                                                92.5%
15 to 17  coefficient by basis products, real then complex                      90.4%,
                                                                                88.0%,
                                                                                63.1%
18        adder tree over terms and taps                                        58.7%
19        rounding and saturation of the estimate                               71.7%
20        subtraction from the receive sample and saturation                    67.9%
========  ====================================================================  ========

The branch tag, the fractional phase and the 12-bit coefficients reach hundreds of multiplexer
and partial-product inputs. Their registers are copied in the RTL, one copy per group of loads,
so that no register on these nets drives more than 24 sinks after placement. A sink is a cell
input reached through buffers and inverters only. A register is on a branch-tag net when its
value is the stream tag carried through registers alone, whatever it drives, and on a phase or
coefficient net when it feeds a multiplier from the phase accumulator or the coefficient store.
Synthesis merges flip-flops of equal inputs within a module and folds a select into the
arithmetic behind it, so the branch-tag copies of stage 15 and the copy that loads the buffer's
select copies are each a module of their own (``pimc_branch_copy``), and the running-power
selects and enables of stage 15 and the selects of both running powers at the update's issue sit
in select modules (``pimc_branch_select``).

Adaptation clock gates
======================

Three clock gates (``pimc_clock_gate``, an ICG cell with its test enable on ``scan_en``) serve
adaptation. The valid bits of the gated pipelines run on the free clock. Those of the rate
pipeline are cleared while rate freeze is set, and the update pipeline issues no update and
commits none while coefficient freeze is set. An update in flight when freeze is set is
therefore dropped, and none is applied after freeze is released.

==================  ===========================================  ======================================
gate                registers                                    enable
==================  ===========================================  ======================================
update              coefficient update pipeline, counters        coefficient freeze clear, or core reset
coefficient         coefficient registers                        an update commits, a register write to
                                                                 a coefficient, or core reset
rate                correlator and loop filter                   rate freeze clear, or core reset
==================  ===========================================  ======================================

The phase accumulators and the power estimates are never gated, so the read pointer keeps
moving with the frozen step.

Register port crossing
======================

The register file lives in the core domain. The ``csr_*`` inputs are captured in ``cfg_clk``
registers. The request level crosses into ``clk`` through ``pimc_sync``, and the held address
and data cross as data qualified by it. The core performs one access in the cycle after the
synchronized request rises, unless the core is in reset, and holds its read data. A done level
returns through ``pimc_sync`` into ``cfg_clk``, where the read data is captured and ``csr_ack``
raised. Done clears only when the synchronized request falls. Every crossing is a two-flip-flop
synchronizer or data qualified by one.

Scan and test
=============

Full scan with ASAP7 mux-D scan flip-flops is inserted and stitched by the project's own OpenDB
script, in 16 chains whose lengths lie within 5% of each other. The ``cfg_clk`` flip-flops sit
at the head of one chain behind a lockup latch (``DLLx1``), and no chain ends on a synchronizer's
first stage. ASAP7 scan flip-flops have only an inverted output, so the chains invert. The SRAMs
are not in the chains. ``scan_in`` and ``scan_out`` are declared in the RTL, with the outputs
tied low until stitching.

The chains are stitched after global placement in serpentine order over 32 columns of the core,
330 flip-flops each. Chain 0 holds the 87 ``cfg_clk`` flip-flops, the lockup latch
``scan_lockup_0`` and 243 ``clk`` flip-flops. A synchronizer's first stage is always followed
by its second. ``scan_en`` drives its 5,283 loads through a tree of its own, 256 buffers for 24
loads each and 16 above them. In ``shift`` both clock trees come from one tester clock, so the
hold checks of the register port's crossing paths depend on the ``cfg_clk`` tree's insertion
delay against the core tree's. The clock tree stage delays the ``cfg_clk`` root by whole buffers
until the worst crossing into the core and the worst one out of it are about even, and the flow
repairs the rest of their hold with the ``shift`` mode's checks. In run 10 the ``cfg_clk``
registers are clocked 35 ps after the core's at SS (means of 288.7 and 253.9 ps), and shift hold is met at every corner.

Floorplan
=========

The outline is a rectangle at 1.6:1, long side east-west. The core is sized so that standard
cells, taps and macros after scan insertion fill 56% of it at placement, on the 0.27 um row and
0.054 um site grid. It is fixed at RTL freeze and never grown. The floorplan stage takes the
frozen die and core as settings and reports the outline derived from the current netlist beside
them (section Derived sizes and budgets), and the floorplan check fails on any other outline.

The data flow runs west to east. Branch 0's two macros sit in the north-west corner and branch
1's in the south-west corner. Each pair faces one channel with its pin edges, one macro of the
pair mirrored, so write and read logic sit between them. The transmit and receive pins are in
the middle of the west edge between the pairs, and the cancelled output in the middle of the
east edge. The register port, clocks, resets and scan pins are on the south edge, east of the
south-west pair. Signals route on M1 to M7, and M8 and M9 carry only power.

The power grid has rails on M1 and M2, straps on M5 and M6 that cross the macros' M4 supply
pins, and a mesh on M8 and M9 whose M9 straps are the block's supply pins. Static drop stays
within 3% per rail with each SRAM drawn at 2 mW. The IR analysis draws more than that, each
SRAM's Liberty power on the workload with 2 mW added, which was 7.52 mW in run 10 (5.52 mW and
2 mW). Decap cells take every second free gap of the
rows after the global-route repair, ahead of detailed routing, and count apart from the
utilization. LVT is the base flavour, SLVT is limited to
32% of the cells, and RVT may take non-critical paths.

Derived sizes and budgets
=========================

Outline
-------

The core area is the placed area over the utilization target, at 1.6:1::

    core area  = (cell area * growth + tap area + macro area) / 0.56

The cell area is that of the synthesized netlist after the flip-flops are swapped for scan
flip-flops, and the growth allows for the buffers and resizing of placement and setup repair.
The growth was 1.11 from run 01, and is 1.09 from run 06, since run 05's placed cells and taps
came to 1.088 times the synthesized cell area. The four macros take 4 x 8.36 x 33.6 = 1123.6 um2.
The height is rounded to the 0.27 um row and the width to the 0.054 um site, and the die adds
1.35 um on each side for the pins. The outline frozen at RTL freeze is run 06's.

=======  ===========  ===========  ================
outline  width        height       area
=======  ===========  ===========  ================
die      173.664 um   108.540 um   18,849.5 um2
core     170.964 um   105.840 um   18,094.8 um2
=======  ===========  ===========  ================

It comes from 8,181.8 um2 of synthesized cells with scan flip-flops and the macros. At detailed
placement in run 06 the 68,978 cells, the taps and the macros took 10,020.9 um2, 55.38% of the
core.

Stage budget
------------

A register-to-register stage at the slow corner has 1000 ps less 30 ps of setup uncertainty. The
scan flip-flop's clock-to-output at SS is about 55 to 70 ps and its setup about 40 ps, and every
cell and net delay carries the 5% late derate, which leaves about 820 ps for logic and wires. A
stage is at 100% of the period when its worst slack is zero and at 55% when its slack is 450 ps,
as the timer reports it with these margins included.

Port budgets
------------

=================  ==============  ============================================================
ports              outside         inside, to or from the first or last register
=================  ==============  ============================================================
``tx_*``           400 ps          570 ps less the setup of the input register
``rx_*``           450 ps          520 ps less the setup of the input register
``out_*``          450 ps          520 ps including the output register's clock-to-output
``csr_*``          4.5 ns          5.47 ns on ``cfg_clk``
``scan_*``         45% of 10 ns    about 5.47 ns in ``shift``
=================  ==============  ============================================================

Every stream port is registered at the port, so these budgets hold a short wire and a buffer.
The transmit pins have the smallest budget, so they sit in the middle of the west edge next to
the write logic between the SRAM pairs.

Targets
=======

=====================================  =================================================
target                                 value
=====================================  =================================================
core clock                             1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
hold                                   met at SS and FF
clock uncertainty                      30 ps setup, 8 ps hold
configuration clock                    100 MHz, asynchronous
transmit input delay                   400 ps
receive input delay                    450 ps
output delay                           450 ps
register port delay                    4.5 ns in and out
scan ports                             45% of the period
port driver and load                   ``BUFx4_ASAP7_75t_L``, 10 fF
SLVT share                             at most 32% of cells
latency, buffer read to output         21 cycles or fewer, equal for both branches (20 as built)
stage balance                          55% to 100% of the period at SS
fanout on the named nets               at most 24 sinks per register after placement
utilization                            56%
static IR drop                         3% per rail, each SRAM at 2 mW
throughput                             1.0 sample per cycle
=====================================  =================================================

Derivative pimc_t2
==================

``pimc_t2`` is ``pimc``'s design with memory taps, ``TAPS`` at 2, built from a source of its own
that also accepts ``TAPS`` at 3. It is a hard macro of its own, whose ports, registers, clocks,
modes and instance names are those of ``pimc``. Only what differs from the sections above is given
here, for ``TAPS`` 2 unless a rule names 3. Its registers are in the interface document, section
Derivative pimc_t2.

Filter and pipeline
-------------------

Each branch has two complex coefficients per term and a tap delay line of one entry per term,
which holds the basis value of the branch's previous receive sample. The line shifts on every
receive sample of its branch, and an invalid window shifts in zero. A core reset clears it, while a
lead write or a lead range error leaves it as it is. The estimate of a re-centring sample therefore
holds only its tap-1 term, and that of the next sample only its tap-0 term.

Two taps double the coefficient parts that the branch select of stage 14 feeds, and the tap
delay line adds a select of its own in front of the multipliers. Each coefficient part takes two
copies of the branch select over bits 23:11, the only bits that the rounding to 12 bits reads,
and each term's delay line takes one copy per 8 bits for its select and one per half of each
branch's line for its shift enable. The commit of stage 25 takes a copy for the read of each half
of each part and one for the write, and the update's enables of stage 15 load from a copy of the
tap branch of their own. Every copy and select is a module of its own, as in ``pimc``, and the
registers of each complex product stand in a block of their own.

The filter sums four complex products, two terms by two taps. N stays 20, so the port-to-port
latency is N + 2 = 22 cycles, and ``CONFIG`` reads ``TAPS`` 2 and N 20. The stage cut is that of
section Pipeline timing except for the row below. The stage-balance figures of the derivative come
from its own placement and are not repeated here.

========  ====================================================================
stage     work
========  ====================================================================
18        adder tree over four complex products, terms 0 and 1 by taps 0 and 1
========  ====================================================================

Update order
------------

The derivative replaces the counter ``j`` of section Coefficient update by a 16-bit linear feedback
shift register ``s`` per branch. A core reset sets ``s`` to 0xACE1 for branch 0 and to 0xACE0 for
branch 1. A receive sample that takes the counter under the rule of section Coefficient update, at
the same edge and only while the coefficient freeze bit is clear, takes instead term ``t`` and tap
``k`` from ``s`` as it stands before the sample, and ``s`` then advances::

    t = s[0]
    k = s[1]                                      with TAPS at 2
    k = (3 * s[7:1]) >> 7                         with TAPS at 3, so k is 0, 1 or 2
    s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}

``s`` holds while the coefficient freeze bit is set. A sample with an invalid window takes its
selection and advances ``s`` like any other, and changes nothing. With ``TAPS`` at 3 the tap is held
in a register of its own, loaded from the next state when ``s`` advances, so that the selection
comes from flip-flops at either ``TAPS``. With ``TAPS`` at 2 the tap of one sample is the term of
the sample before it, since ``s[0]`` shifts into ``s[1]``.

The register has maximal length: ``s`` runs through all 65,535 states other than zero before it
repeats, and over that period each term is selected on 32,768 or 32,767 samples of the branch. With
``TAPS`` at 2 each of the branch's four coefficients is selected on one receive sample in four on
average. With ``TAPS`` at 3, ``s[7:1]`` below 43, from 43 to 85 and from 86 to 127 selects taps 0, 1
and 2, on 43, 43 and 42 of its 128 values.

A fixed order, such as the round robin of ``pimc``, makes the update a sequential partial update.
That can diverge on a legal signal whose structure lines up with the period of the order, even with
the rate loop frozen at the exact converter ratio and no offset: with ``TAPS`` at 2 and the round
robin, the coefficients of both taps of term 1 of ``held_out_07`` (verification document, section
Convergence) ran to the rail together while those of term 0 grew the other way, along the direction
in which the two terms are nearly proportional. The order of ``s`` has no period shorter than
65,535 samples of the branch for a signal to line up with.

The first valid sample after an invalid window issues its update as usual. When the order selects
a tap-1 coefficient, ``bs`` is the zero that the invalid window left in the tap delay line, so
``EB`` and ``D`` are zero, the coefficient only leaks and ``s`` advances. When it selects a tap-0
coefficient, the update takes the sample's own basis value and its residual, which was formed
without a tap-1 term. Neither update is held back, because ``e * conj(bs)`` is the gradient of the
error that the filter made with the tap values it was given. A tap that held zero takes no step,
and the tap-0 step follows the error of the estimate as it was formed. The rate correlator differs,
because it compares two estimates of which only the second holds the tap-1 term.

Update with memory taps
-----------------------

The update takes ``P = max(TAPS * (p[0] + p[1]), q, 2^PFLOORt)``, the rule of section Coefficient
update with the factor ``TAPS``, and a memory tap leaks towards zero at each of its commits::

    L   = 0 for tap 0, (rnd(c24re, 11), rnd(c24im, 11)) for taps 1 and 2
    c24 = sat24(c24 + D - L)

The taps of a term share its running power, because the tap delay line holds the same term one
and two samples back, so ``TAPS * (p[0] + p[1])`` is the power of every value that the filter
multiplies. The update order changes one coefficient per sample. Without the factor, each tap of a
term takes a full step although the taps multiply nearly the same value one sample apart, and with
three taps the update diverges even without the pipeline's delay. With it, 2 * ``TAPS`` updates, one
per coefficient on average, move the estimate by about the programmed step. ``L`` is formed from the coefficient as it stands
at the commit edge, and a register write to the coefficient at that edge still wins.

The leak holds the memory taps near zero in the directions of the filter that the transmit signal
does not excite, in which the update alone lets them drift, as three taps do on a narrow-band
signal. Its time constant is 2^11 updates of the coefficient, on average 8,192 receive samples of
the branch with ``TAPS`` at 2. It also pulls a tap that the channel needs towards zero, which limits
the cancellation of a channel with true memory on a wide band: ``held_out_04`` cancels 28.1 dB at
``TAPS`` 2 and 29.0 dB at ``TAPS`` 3, and ``held_out_22`` 29.8 dB on one branch at ``TAPS`` 3
(verification document, section Convergence).

Rate loop with memory taps
--------------------------

With memory taps the rate loop uses the correlation of section Rate estimator unchanged. A tap-0
and tap-1 pair forms a fractional delay, so the taps could take up an offset of the read position.
The leak holds the memory taps that the channel leaves free near zero, so a memoryless channel
settles with the weight on tap 0, at the read position where the residual along the estimate is
uncorrelated with the change of its envelope. This is not proved. On every memoryless case of the
convergence bench, at ``TAPS`` 2 and 3, each memory-tap word ends below 2^18 in magnitude
(verification document, section Convergence).

Correlator skip
---------------

The difference between the estimate of the first valid sample after an invalid window and that of
a later sample carries the whole tap-1 term, which would kick the rate loop after every
re-centring. Each branch therefore counts its run of valid windows ``w`` at edge R+21 of each of its
receive samples. An invalid window sets ``w`` to 0, and a valid one adds 1 up to ``TAPS``. The count
runs whether the rate freeze bit is set or not, and apart from an invalid window only a core reset
clears it. A sample is taken only when it meets the rule of section Rate estimator and ``w`` equals
``TAPS`` before the sample, and it is correlated when it and the branch's previous correlator
sample are both taken.

With ``TAPS`` at 2 an invalid sample and the branch's next three samples are therefore not
correlated. The first sample of a branch after a core reset re-centres, so the same holds after a
core reset. After the rate freeze bit is cleared the first two samples of a branch are not
correlated, as in ``pimc``. A re-centring made while the rate loop is frozen is counted too, so
after the clear no sample is taken before ``w`` has reached ``TAPS``, and the first correlated
sample is the one after the first taken. With ``TAPS`` at 3 the count runs to 3, so an invalid
sample and the branch's next four samples are not correlated.
