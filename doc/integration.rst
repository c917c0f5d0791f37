=========================
Integration notes
=========================

These notes are for the owner of the radio unit's top level, who places four ``pimc`` macros.
Ports and registers are given in the Niesen-PIMC interface document, and the arithmetic and
pipeline timing in the Niesen-PIMC specification.

Clocks and resets
=================

``clk`` must be the 1.0 GHz clock of the receive decimator, and ``cfg_clk`` any 100 MHz clock.
The two are treated as asynchronous in functional mode. In scan shift mode both ports must be
driven from the tester's shift clock with the same edge.

Both resets are synchronized inside the block and act on the third edge of their own clock with
the port low, so both clocks must run while a reset is asserted. A reset pulse of one clock
cycle is enough. The core and register port resets can be applied separately. A core reset does
not disturb a completed register access, and a register port reset leaves the datapath running.
After a register port reset, a ``csr_req`` that is still high starts a new access, so software
that is interrupted by that reset should expect a write to be performed once or twice.

Streams
=======

The transmit stream must carry the transmit samples after the duplex offset shift, at the
receive branch's nominal rate, with the branch on TUSER. The receive stream comes from the
decimator. Neither stream can be stalled. After a reset, or after a write of ``LEAD0`` or
``LEAD1``, the branch re-centres its read position on its next receive sample and produces
cancelled samples equal to the receive samples until its buffer holds a full window behind the
programmed lead. A lead of 256 samples, about 0.5 us, leaves equal room for drift either way.

Start-up sequence
=================

1. Apply both resets with both clocks running.
2. Program ``LEAD0``, ``LEAD1``, ``NOMINAL_STEP``, ``STEP``, ``PFLOOR`` and ``RATE_GAIN`` if the
   reset values do not suit.
3. Start both streams. Adaptation runs from reset unless ``CONTROL`` freezes it.
4. Poll ``STATUS`` for ``ALIGNED0`` and ``ALIGNED1``, and clear any ``LEAD_ERR`` bit.

Timing at the boundary
======================

============================  ==========================================
item                          budget inside the block
============================  ==========================================
``tx_*`` input                400 ps of the 1000 ps period used outside
``rx_*`` input                450 ps used outside
``out_*`` output              450 ps used outside
``csr_*`` input and output    4.5 ns of the 10 ns period used outside
``scan_*``                    45% of the shift period used outside
driver of every input         ``BUFx4_ASAP7_75t_L``
load on every output          10 fF
============================  ==========================================

The minimum input and output delays are 0 ps, because the neighbours' hold margins are not
specified. The block's Liberty models give the arcs at the slow and fast corners.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the M9 straps of the block's
mesh. The static drop inside the block is held within 3% of the supply, with each SRAM drawn at
2 mW. The top-level grid must keep its own drop within the share that is left for it, because the
drops of the two levels add.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/pimc/views``. Each timing model
is written in a session with only its own corner loaded, so that the fast model does not carry
slow clock-to-output delays.

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``pimc.v``                  netlist of the final database, without physical-only cells
``pimc.lef``                abstract with the signal pins, the supply pins on the M9 straps and
                            blockages over M1 to M8
``pimc.spef``               parasitics extracted with the kit's rules
``pimc_func.sdc``           constraints of the ``func`` mode
``pimc_shift.sdc``          constraints of the ``shift`` mode
``pimc_func_slow.lib``      timing model of the ``func`` mode at SS
``pimc_func_fast.lib``      timing model of the ``func`` mode at FF
==========================  ==================================================================

In run 09 the mean clock arrival at the registers was 235.5 ps for ``clk`` and 275.6 ps for
``cfg_clk`` at SS, and the worst hold slack in ``shift`` mode was 7.8 ps at FF with both clock
ports driven at the same instant. A top level that drives the two ports from the tester's shift
clock must keep their skew at the block's edge within that margin.
