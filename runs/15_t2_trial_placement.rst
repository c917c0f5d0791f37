=================================================
Run 15: trial placement of the derivative pimc_t2
=================================================

Run 15 places the derivative ``pimc_t2``, release 1.1's design with ``TAPS`` at 2, in a trial
outline derived from its first synthesis, and settles N and the register copies before its RTL
and outline are frozen together. It took four trials in ``build/pimc_t2`` with 7 threads. The last
is the frozen state of commit 6c9a3a9. Figures are at SS with 5% OCV, 30 ps setup uncertainty,
placement parasitics and ideal clocks.

Trials
======

The first synthesis gave 70,292 cells, and the floorplan stage derived a die of 185.760 by
116.100 um from it at 56% and 1.6:1. In that outline the stage balance passed at once, with the
adder tree over four complex products (stage 18) at 71.2% of the period, so N stays 20. The fanout
check failed on five registers. Each term's tap delay line had one branch-select copy per half
word, and synthesis folded the select into the multipliers' partial products, so that a copy drove
up to 77 sinks. One coefficient select copy drove 28, where the select was folded into the rounding.

The second trial gave the delay line one copy per 2 bits and the coefficients one per 8 bits. The
folding moved to the sign bits, and single copies still drove 40 to 48 sinks. The third trial
kept each coefficient select group as a wire and put each delay-line group's select into a module
of its own (``pimc_branch_select``), which synthesis maps apart. Every select copy then drove 14
sinks or fewer, but the kept coefficient wires also kept the selects of bits 10 to 0, which the
rounding to 12 bits never reads. The sign-off's mutant run noted a survivor on one of those
bits, which no test can kill, and the trial was stopped in detailed placement. The fourth trial
selects only bits 23 to 11 and forms the rounding from them, which is the same arithmetic
(specification, section Derivative pimc_t2). Its netlist has 72,000 cells, and the outline was
derived again from it.

=====  =========  ===================  ==========  ==========  =======  ===========  =====  ======  ============
trial  synthesis  die (um)             WNS at gpl  WNS at dpl  placed   utilization  SLVT   fanout  stages
=====  =========  ===================  ==========  ==========  =======  ===========  =====  ======  ============
1      70,292     185.760 x 116.100    -142.3      +10.3       79,246   55.46%       2.1%   77      67.6 - 99.0%
2      70,190     185.760 x 116.100    -150.0      +9.5        78,659   55.27%       2.4%   48      66.8 - 99.0%
3      72,599     187.488 x 117.180    -165.8      stopped     81,669   --           --     14 *    --
4      72,000     187.056 x 116.910    -115.1      +10.0       80,721   55.23%       2.1%   24      65.6 - 99.1%
=====  =========  ===================  ==========  ==========  =======  ===========  =====  ======  ============

WNS is in ps, placed counts every instance but the taps and the macros (at global placement for
trial 3), and fanout is the worst register on the named nets against the limit of 24. The figure
marked * is counted on the synthesized netlist. The worst 24 in trial 4 is release 1.0's own
``u_buffer.stage00_branch_sel[0]_reg``.

Frozen state
============

::

    1_synth: 109 s         72000 cells, 10361.0 um2 with the macros
    2_floorplan: 22 s      die 187.056 x 116.910 um, core 184.356 x 114.210 um
                           frozen outline; derived from the area: die 187.056 x 116.910 um
    3_pdn: 84 s            unconnected supply pins: 0
    4_gpl: 624 s           utilization 55.13%, setup wns -115.1 ps, tns -26417.2 ps
                           scan chains 16, flip-flops 6275 (cfg_clk 87), 392 to 393 flip-flops a chain
    5_dpl: 1356 s          utilization 55.23%, setup wns 10.0 ps, tns 0.0 ps

Every check of the project passes on the placed database::

    PASS: utilization 55.23% (target 56.0% within 1.0 points; cells, taps and macros 11629.9 um2 over core 21055.3 um2; decap 0.0 um2 apart)
    PASS: Vt mix of 80721 cells: LVT 78896, RVT 158, SLVT 1667 (2.1%, at most 32%)
    PASS: floorplan 187.056 x 116.910 um, utilization 55.23%, 0 failures
    PASS: fanout of 807 registers on the named nets: worst 24 sinks (u_buffer.stage00_branch_sel\[0\]_reg), 0 over 24
    PASS: stage balance of 20 stages, each between 55% and 100% of 1000 ps: 0 out of range

The worst path of each stage::

    stage  registers slack ps   used ps   period   worst path from
    08     27        9.1        990.9       99.1%  u_farrow.g_frac_phase_copy[0].g_group[1].stage07_frac_phase_copy[1]_reg/QN
    15     531       47.0       953.0       95.3%  u_basis.stage14_b5[10]_reg/QN
    16     387       91.4       908.6       90.9%  u_fir.stage15_basis_low[0][10]_reg/QN
    17     203       343.6      656.4       65.6%  scan_in[15]
    18     43        313.7      686.3       68.6%  u_fir.stage17_product_im[3][8]_reg/QN
    19     35        212.2      787.8       78.8%  u_fir.stage18_sum_re[10]_reg/QN

The resampler's stages 1 to 8 and 10 are within 2% of the period, as in ``pimc``. The stages of
the filter that two taps widen keep at least 47 ps, so N stays 20 and the port-to-port latency
22 cycles. The frozen outline is 187.056 by 116.910 um, 21,868.7 um2, against ``pimc``'s 18,849.5
um2. On the derivative's RTL at this commit, ``signoff run signoff/pimc_t2.toml --only
lock,design,bench,mutants`` passed (bench 16 of 16 items, mutants 2 of 2 items, no survivor noted)
and the coverage reached 98.4% of lines and 96.3% of branches.

Not run at this stage: clock tree, routing, hold and the sign-off beyond the function groups.

.. image:: 15_placed.png
