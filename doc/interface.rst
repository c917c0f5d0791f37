==========================
Niesen-PIMC interface
==========================

This document gives what is seen at the ports and registers of ``pimc``, fully enough to verify
the block from. The arithmetic and the pipeline timing are in the Niesen-PIMC specification.

Ports
=====

================  =====  ======  =========  ====  =================================================
port              dir    width   clock      edge  function
================  =====  ======  =========  ====  =================================================
``clk``           in     1                  S     core clock, 1.0 GHz
``rst_n``         in     1       ``clk``    S     core reset, active low, synchronized inside
``cfg_clk``       in     1                  S     register port clock, 100 MHz
``cfg_rst_n``     in     1       cfg_clk    S     register port reset, active low, synchronized
``tx_tdata``      in     32      ``clk``    W     transmit sample, Q in 31:16 and I in 15:0, Q1.15
``tx_tvalid``     in     1       ``clk``    W     transmit sample valid
``tx_tuser``      in     1       ``clk``    W     transmit sample branch
``rx_tdata``      in     32      ``clk``    W     receive sample, same format
``rx_tvalid``     in     1       ``clk``    W     receive sample valid
``rx_tuser``      in     1       ``clk``    W     receive sample branch
``out_tdata``     out    32      ``clk``    E     cancelled sample, or the receive sample while
                                                  ``BYPASS`` is set, same format
``out_tvalid``    out    1       ``clk``    E     cancelled sample valid
``out_tuser``     out    1       ``clk``    E     cancelled sample branch
``csr_req``       in     1       cfg_clk    S     register request
``csr_we``        in     1       cfg_clk    S     write when high, read when low
``csr_addr``      in     16      cfg_clk    S     register word address
``csr_wdata``     in     32      cfg_clk    S     write data
``csr_ack``       out    1       cfg_clk    S     register acknowledge
``csr_rdata``     out    32      cfg_clk    S     read data, valid while ``csr_ack`` is high
``scan_en``       in     1       ``clk``    S     scan shift enable, low in functional mode
``scan_in``       in     16      ``clk``    S     scan chain inputs
``scan_out``      out    16      ``clk``    S     scan chain outputs
================  =====  ======  =========  ====  =================================================

Edges are those of the layout (W west, E east, S south). ``cfg_clk`` has a period of 10 ns within
0.5%, and no faster clock is supported.

Streams
=======

The three streams are AXI4-Stream without TREADY. The block accepts a sample at every ``clk``
edge at which TVALID is high and the core is out of reset, and never stalls. The transmit and
receive streams are independent, and either can carry a sample in every cycle. Samples of the
two branches can arrive in any order.

Each accepted receive sample produces exactly one cancelled sample, with the same branch on
``out_tuser``, 22 cycles after the edge that accepted it. In release 1.1, while ``BYPASS`` is set,
the beat carries the receive sample itself at the same cycle, as the specification gives in
section Output bypass. Cancelled samples leave in the order in which the receive samples
arrived. ``out_tvalid`` is high for one cycle per sample, and ``out_tdata`` and ``out_tuser`` hold
their last values in the other cycles. After reset ``out_tvalid``, ``out_tuser`` and ``out_tdata``
are low.

Transmit samples are written into the branch's buffer and produce no output of their own.
Transmit samples must already be shifted by the duplex offset.

Register port
=============

The register port is a four-phase handshake on ``cfg_clk``.

1. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable.
2. The block performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read.
3. The requester lowers ``csr_req``.
4. The block lowers ``csr_ack``. A new request can then be raised.

``csr_we``, ``csr_addr`` and ``csr_wdata`` must stay stable while ``csr_req`` is high. An
unmapped address reads zero, ignores writes and is still acknowledged. Writes to read-only
registers and read-only fields are ignored.

The core performs each access at one ``clk`` edge, the third after the ``cfg_clk`` edge at which
the block first samples ``csr_req`` high, because the request crosses through a two-flip-flop
synchronizer. When the first ``clk`` edge after that ``cfg_clk`` edge comes too close to it for
the synchronizer to resolve, the access moves to the fourth edge. Because ``cfg_clk`` is
asynchronous to ``clk``, the requester knows the edge of an access against the streams only to
within that one edge. The outcomes that can move with it are listed in section Requests that
meet, and every other outcome of an access is the same at either edge. A write takes effect at the
edge of its access, and a read returns the registers as they stood before that edge. An access that
meets the datapath at its edge has the outcome given in section Requests that meet, and one that
would fall in a core reset waits for the reset to end. The crossing takes about two ``cfg_clk``
cycles in each direction, so ``csr_ack`` rises 4 to 6 ``cfg_clk`` cycles after ``csr_req``.
``csr_rdata`` is captured when ``csr_ack`` rises and holds until the next acknowledge. A write
returns zero on it, and a register port reset clears it.

Register map
============

Addresses are word addresses. Fields not listed read zero.

=========  ================  ======  ==========  ==============================================
address    name              access  reset       fields
=========  ================  ======  ==========  ==============================================
0x0000     ``ID``            RO      0x50494D43  block identifier
0x0001     ``CONFIG``        RO      see text    7:0 ``TAPS``, 15:8 ``N`` (20)
0x0004     ``CONTROL``       RW      0x00000000  0 ``COEF_FREEZE``, 1 ``RATE_FREEZE``,
                                                 2 ``BYPASS`` (release 1.1, reserved in 1.0)
0x0005     ``STATUS``        RW1C    0x00000000  0 ``LEAD_ERR0``, 1 ``LEAD_ERR1`` (write 1 to
                                                 clear), 4 ``ALIGNED0``, 5 ``ALIGNED1`` (RO)
0x0008     ``STEP``          RW      0x00000004  3:0 ``STEP``, the update step is 2^-STEP
0x0009     ``PFLOOR``        RW      0x00000A0A  4:0 ``PFLOOR0``, 12:8 ``PFLOOR1``, power floor
                                                 exponents of terms 0 and 1
0x000A     ``RATE_GAIN``     RW      0x00001810  5:0 ``KP``, 13:8 ``KI``, loop filter shifts
0x000B     ``NOMINAL_STEP``  RW      0x00800000  31:0 accumulator step, 2^23 per sample
0x0010     ``LEAD0``         RW      0x00000100  8:0 programmed read lead of branch 0, 8 to 503
0x0011     ``LEAD1``         RW      0x00000100  8:0 programmed read lead of branch 1, 8 to 503
0x0014     ``CORR0``         RO      0x00000000  31:0 loop filter output of branch 0
0x0015     ``CORR1``         RO      0x00000000  31:0 loop filter output of branch 1
0x0016     ``INTEG0``        RO      0x00000000  31:0 integral term of branch 0
0x0017     ``INTEG1``        RO      0x00000000  31:0 integral term of branch 1
0x0100 +   ``COEF``          RW      0x00000000  23:0 coefficient, two's complement, read
                                                 sign-extended to 32 bits
=========  ================  ======  ==========  ==============================================

The coefficient address is ``0x0100 + 32 * branch + 8 * term + 2 * tap + part``, with ``part`` 0
for the real and 1 for the imaginary half. Term 0 is ``x|x|^2`` and term 1 is ``x|x|^4``.
Addresses with ``tap >= TAPS`` or ``2 * tap + part >= 8`` are unmapped.

``CONFIG`` reads ``TAPS`` in bits 7:0 and the latency ``N`` in bits 15:8, 0x00001401 with
``TAPS`` at 1.

Requests that meet
==================

Where a register access and the datapath use one register in the same cycle, the outcome is as
follows.

+--------------------------------------------+----------------------------------------------------+
| case                                       | outcome                                            |
+============================================+====================================================+
| coefficient write and an update committing | the write wins for the word it writes, and the     |
| to the same coefficient at the same edge   | other half of the coefficient takes the update     |
+--------------------------------------------+----------------------------------------------------+
| coefficient write and an update to another | both take effect                                   |
| coefficient at the same edge               |                                                    |
+--------------------------------------------+----------------------------------------------------+
| coefficient read and an update at the same | the read returns the value before the update       |
| edge                                       |                                                    |
+--------------------------------------------+----------------------------------------------------+
| ``COEF_FREEZE`` set with updates in flight | the updates in flight are dropped, and none is     |
|                                            | applied after freeze is cleared                    |
+--------------------------------------------+----------------------------------------------------+
| ``RATE_FREEZE`` set with a correlator      | the sample is dropped, the loop holds ``integ``    |
| sample in flight                           | and the accumulators add ``NOMINAL_STEP + integ``  |
+--------------------------------------------+----------------------------------------------------+
| ``RATE_FREEZE`` cleared                    | the first two samples of each branch afterwards    |
|                                            | are not correlated, and ``CORR`` and ``INTEG``     |
|                                            | keep their values for them                         |
+--------------------------------------------+----------------------------------------------------+
| ``BYPASS`` set or cleared with samples in  | a sample whose edge R+19 is at or after the write  |
| flight                                     | takes the new source, and earlier samples keep the |
|                                            | old one                                            |
+--------------------------------------------+----------------------------------------------------+
| lead write and a re-centring of the same   | the aligned bit stays clear, and the next sample   |
| branch in the same cycle                   | of the branch re-centres on the new lead           |
+--------------------------------------------+----------------------------------------------------+
| lead write while the branch is aligned     | the aligned bit clears, and the next sample of the |
|                                            | branch re-centres on the new lead                  |
+--------------------------------------------+----------------------------------------------------+
| ``STATUS`` write of 1 and a new lead error | the error bit stays set                            |
| at the same edge                           |                                                    |
+--------------------------------------------+----------------------------------------------------+
| write of ``STEP``, ``PFLOOR`` or           | a write of ``STEP`` or ``PFLOOR`` at edge R+22 of  |
| ``RATE_GAIN`` with an update in flight     | a sample reaches that sample's update, and one at  |
|                                            | R+23 only later samples; a write of ``RATE_GAIN``  |
|                                            | at edge R+24 reaches its loop filter update, and   |
|                                            | one at R+25 only later samples, as the             |
|                                            | specification gives in section Pipeline timing     |
+--------------------------------------------+----------------------------------------------------+
| core reset during a request, before the    | the access is performed once the core leaves       |
| core has performed it                      | reset, and acknowledged once                       |
+--------------------------------------------+----------------------------------------------------+
| core reset after the core performed the    | the access is not repeated, and ``csr_ack`` rises  |
| access, ``csr_req`` still high             | once                                               |
+--------------------------------------------+----------------------------------------------------+
| register port reset before ``csr_ack``     | ``csr_ack`` stays low, the core finishes any       |
|                                            | access it has started, and a ``csr_req`` still     |
|                                            | high after the reset starts a new access, so an    |
|                                            | interrupted write can be performed twice           |
+--------------------------------------------+----------------------------------------------------+
| register port reset with ``csr_ack`` high  | ``csr_ack`` falls, and a ``csr_req`` still high    |
|                                            | after the reset starts a new access                |
+--------------------------------------------+----------------------------------------------------+
| access in the first ``cfg_clk`` cycle      | accepted and performed normally                    |
| after the register port reset ends         |                                                    |
+--------------------------------------------+----------------------------------------------------+
| access in the first cycle after the core   | performed in the first core cycle out of reset,    |
| reset ends                                 | and returns the reset values                       |
+--------------------------------------------+----------------------------------------------------+

Edges are counted from the buffer read R of a receive sample, as in the specification's section
Pipeline timing, and the sample accepted at the stream port at edge E is read at R = E+2. When the
synchronizer takes one more ``clk`` edge, an access planned at the edge in the second column lands
one edge later, and the outcome changes as follows. An access planned at any other edge has the
same outcome at either edge.

+--------------------------+--------------+---------------------------+---------------------------+
| access                   | planned edge | outcome at that edge      | outcome one edge later    |
+==========================+==============+===========================+===========================+
| coefficient write, an    | one before   | the update adds to the    | the write wins for the    |
| update committing to the | the commit   | written value             | word it writes, and the   |
| same coefficient         |              |                           | other half takes the      |
|                          |              |                           | update                    |
+--------------------------+--------------+---------------------------+---------------------------+
| coefficient write, an    | the commit   | the write wins for the    | the update is applied,    |
| update committing to the |              | word it writes, and the   | the write then overwrites |
| same coefficient         |              | other half takes the      | its word, and a filter    |
|                          |              | update                    | read between them takes   |
|                          |              |                           | the updated value         |
+--------------------------+--------------+---------------------------+---------------------------+
| read of a coefficient,   | the edge at  | returns the value before  | returns the new value     |
| ``CORR``, ``INTEG`` or   | which it     | the change                |                           |
| ``STATUS``               | changes      |                           |                           |
+--------------------------+--------------+---------------------------+---------------------------+
| ``COEF_FREEZE`` set      | R+24         | the sample's update is    | the update commits        |
|                          |              | dropped                   |                           |
+--------------------------+--------------+---------------------------+---------------------------+
| ``COEF_FREEZE`` cleared  | R+14         | the sample takes the      | the sample makes no       |
|                          |              | round-robin counter (the  | update and the counter    |
|                          |              | derivative's update-order | stays                     |
|                          |              | register) and updates a   |                           |
|                          |              | coefficient               |                           |
+--------------------------+--------------+---------------------------+---------------------------+
| ``RATE_FREEZE`` set      | R+25         | the sample's loop filter  | the loop filter update    |
|                          |              | update is dropped         | is made                   |
+--------------------------+--------------+---------------------------+---------------------------+
| ``RATE_FREEZE`` set or   | R-2          | the sample's accumulator  | the sample's accumulator  |
| cleared                  |              | update takes the new      | update takes the old      |
|                          |              | setting (``integ`` when   | setting                   |
|                          |              | set, ``corr`` when clear) |                           |
+--------------------------+--------------+---------------------------+---------------------------+
| ``RATE_FREEZE`` cleared  | R+20         | the sample and the        | the sample and the        |
|                          |              | branch's next sample are  | branch's next two samples |
|                          |              | not correlated, and the   | are not correlated, and   |
|                          |              | one after them is         | the one after them is     |
+--------------------------+--------------+---------------------------+---------------------------+
| ``BYPASS`` set or        | R+19         | the sample's beat takes   | the sample's beat keeps   |
| cleared                  |              | the new source            | the old source            |
+--------------------------+--------------+---------------------------+---------------------------+
| ``STEP`` or ``PFLOOR``   | R+22         | reaches the sample's      | reaches only later        |
| write                    |              | update                    | samples                   |
+--------------------------+--------------+---------------------------+---------------------------+
| ``RATE_GAIN`` write      | R+24         | reaches the sample's loop | reaches only later        |
|                          |              | filter update             | samples                   |
+--------------------------+--------------+---------------------------+---------------------------+
| ``NOMINAL_STEP`` write   | R-2          | reaches the sample's      | reaches only later        |
|                          |              | accumulator update and    | samples                   |
|                          |              | read position             |                           |
+--------------------------+--------------+---------------------------+---------------------------+
| ``LEAD0`` or ``LEAD1``   | E of the     | the sample re-centres on  | the sample re-centres on  |
| write while the branch   | branch's     | the new lead and the      | the old lead, the aligned |
| is unaligned             | next sample  | branch is aligned         | bit stays clear, and the  |
|                          |              |                           | next sample re-centres on |
|                          |              |                           | the new lead              |
+--------------------------+--------------+---------------------------+---------------------------+
| ``STATUS`` write of 1    | the edge of  | the error bit stays set   | the error bit is cleared  |
|                          | a new lead   |                           |                           |
|                          | error        |                           |                           |
+--------------------------+--------------+---------------------------+---------------------------+

Two accesses are at least eight ``cfg_clk`` periods apart without a register port reset between
them and at least two with one, so a freeze bit that is set and cleared by two accesses stays set
for at least 80 ``clk`` cycles, or 20 across a register port reset, or 10 when a core reset also
holds the first access (specification, section Pipeline timing).

Resets
======

A reset port sampled low for one edge is enough. Core registers take their reset values at the
third ``clk`` edge with ``rst_n`` low, and the first stream sample accepted after a reset is the
one presented at the second edge after ``rst_n`` is first sampled high. The register port behaves
alike on ``cfg_clk``. Both clocks must run during either reset.

At power-up the core reads the register port's request level through a synchronizer that takes
no core reset, so ``rst_n`` must not be sampled high before the register port has taken its
reset values, at the third ``cfg_clk`` edge after ``cfg_rst_n`` is first sampled low. A core
released earlier can start an access with the power-up contents of the held address and data,
which overwrites registers and coefficients after their reset. The four-state reset run in the
verification notes applies this order, and shows the overwrite when it is broken.

Derivative pimc_t2
==================

The derivative ``pimc_t2`` has the ports, streams, register port, resets and register map of
``pimc``, with ``TAPS`` at 2 (specification, section Derivative pimc_t2). Its top module is
``pimc_t2``. The differences seen at the ports and registers are given below.

``CONFIG`` reads 0x00001402, ``TAPS`` 2 in bits 7:0 and N 20 in bits 15:8, and 0x00001403 when the
source is built with ``TAPS`` at 3. Each accepted receive sample still leaves 22 cycles after the
edge that accepted it.

Tap 1 of every term and branch is mapped, so the block has 16 coefficient words. The addresses
follow the formula of section Register map.

======  ====  ==============  ==============  ==============  ==============
branch  term  tap 0 real      tap 0 imag      tap 1 real      tap 1 imag
======  ====  ==============  ==============  ==============  ==============
0       0     0x0100          0x0101          0x0102          0x0103
0       1     0x0108          0x0109          0x010A          0x010B
1       0     0x0120          0x0121          0x0122          0x0123
1       1     0x0128          0x0129          0x012A          0x012B
======  ====  ==============  ==============  ==============  ==============

Addresses with tap 2 or 3, such as 0x0104 to 0x0107, stay unmapped. Each coefficient of a branch is
updated on every fourth receive sample of the branch while ``COEF_FREEZE`` is clear, in the order
tap 0 and tap 1 of term 0, then tap 0 and tap 1 of term 1. Built with ``TAPS`` at 3, tap 2 is mapped
as well (0x0104 and 0x0105 for branch 0 term 0), and each coefficient is updated on every sixth
receive sample of the branch.

``CORR`` and ``INTEG`` of a branch keep their values for a sample with an invalid window and for
the branch's next three samples, so after a lead write or a lead range error the fourth sample
after the re-centring sample is the first that can move them. The first sample of a branch after
a core reset re-centres, so the same holds after a core reset. After ``RATE_FREEZE`` is cleared
they keep their values for the first two samples of a branch, as in ``pimc``. When the branch
re-centred while the bit was set, they also keep them until ``TAPS`` valid windows have passed
since the re-centring, and for one sample more.
Built with ``TAPS`` at 3, they keep their values for a sample with an invalid window and the
branch's next four samples.
