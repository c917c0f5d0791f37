=========================
Integration notes
=========================

``pimc`` is a hard macro for the radio unit's top level, which carries four instances, one for
each pair of receive branches. Ports and registers are given in the Niesen-PIMC interface
document, and the arithmetic, the pipeline and the floorplan in the Niesen-PIMC specification.

The figures below are those of run 09, the last signed-off run, with the views written by the
view scripts of this repository from run 09's final database. They will be replaced by the
figures of the next full build.

Outline and pins
================

The outline is fixed at RTL freeze and is 173.664 um wide (east-west) by 108.540 um high. Every
signal pin is a 24 nm by 240 nm shape on the die edge. Pins on the west and east edges are on M4,
pins on the south edge on M5, and the north edge has none.

============================================  =====  =====  ==================  ==========
pins                                          edge   layer  first to last (um)  pitch (um)
============================================  =====  =====  ==================  ==========
``rx_tuser``, ``rx_tvalid``, ``rx_tdata``     west   M4     y 36.576 to 54.000  0.528
``tx_tuser``, ``tx_tvalid``, ``tx_tdata``     west   M4     y 54.528 to 71.952  0.528
``out_tdata``, ``out_tvalid``, ``out_tuser``  east   M4     y 36.816 to 71.664  0.528
``clk``, ``rst_n``, ``scan_*``                south  M5     x 37.728 to 50.784  0.384
``cfg_clk``, ``cfg_rst_n``, ``csr_*``         south  M5     x 51.168 to 83.424  0.384
============================================  =====  =====  ==================  ==========

The table gives the lower or west edge of the first and the last pin shape of each group, and
the bus bits run in order between them. Every pin lies on the platform's M4 or M5 track grid
(offset 12 nm, pitch 48 nm) of the macro's own origin.

The abstract (``pimc.lef``) carries the pins as placed, the supply pins on M9, and obstructions
over the whole outline on M1 to M8. The top level therefore routes nothing across the block on
the signal layers or on M8, where the block has its own mesh. M9 carries only the supply pins.

Placement
=========

The instances may be placed in orientation R0 or MX. MX moves the register port, clock and scan
pins to the north edge and keeps the x positions of the M9 straps, so R0 and MX instances share
one top-level M9 mesh. MY and R180 reverse the order of the VDD and VSS straps against that mesh
and put the streams on the wrong sides, and R90 and its mirrors turn the pins off their routing
direction. None of these is allowed.

=============  ======================================  ======================================
orientation    origin x                                origin y
=============  ======================================  ======================================
R0             a multiple of 0.432 um                  a multiple of 2.16 um
MX             a multiple of 0.432 um                  0.54 um plus a multiple of 2.16 um
=============  ======================================  ======================================

These origins keep the pins on the top level's M4 and M5 tracks and the outline on the 0.054 um
site and 0.27 um row grid. The x origins of all four instances must also be equal modulo 16.2 um,
the pitch of the M9 straps, so that one mesh lands on all of them.

The abstract needs no halo. Two instances can abut on the edge that has no pins, an R0 instance
below an MX one. Their nearest shapes are 1.3 um from that edge. The edges with pins need a
channel for the port drivers and loads that the budgets assume (below), and the width of that
channel follows from the top level's routing. It has not been derived here.

Supply
======

The block has one supply pair. ``VDD`` and ``VSS`` are the M9 straps of the block's own mesh, 11
each, 1.6 um wide and 16.2 um apart, from y = 1.341 um to 107.199 um.

========  ===========================================  =========
net       strap centres, x in um from the origin       width
========  ===========================================  =========
``VSS``   5.35 + 16.2 k, k = 0 to 10                   1.6 um
``VDD``   8.55 + 16.2 k, k = 0 to 10                   1.6 um
========  ===========================================  =========

The top level joins the block by M9 straps laid on these, net for net, or by vias from a layer
above. In run 09 the static drop inside the block was 1.78% (12.5 mV) at 59.45 mW, with every M9
strap held at the supply and each SRAM drawn at 2 mW. The drop of the top level's grid up to the
straps adds to this, so the top level must keep its own share within what is left of the
specification's 3% per rail, 1.22% at run 09's figure.

Clocks and resets
=================

``clk`` must be the 1.0 GHz clock of the receive decimator, and ``cfg_clk`` any 100 MHz clock.
The two are asynchronous in functional mode. In scan shift mode both ports must be driven from
the tester's shift clock with the same edge.

The insertion delays for top-level balancing are below, from the clock tree report of run 09
with a ``BUFx4_ASAP7_75t_L`` driving each clock port, extracted parasitics and the 5% derates.
The top level aligns its own registers that talk to the block's ports with the mean.

=============  ======  ============================  ============================
clock          sinks   SS: range, mean               FF: range, mean
=============  ======  ============================  ============================
``clk``        5,193   233.7 to 270.3 ps, 252.4 ps   141.3 to 164.6 ps, 153.5 ps
``cfg_clk``    87      286.2 to 299.0 ps, 292.8 ps   168.6 to 180.6 ps, 175.3 ps
=============  ======  ============================  ============================

The timing models carry the insertion delays as clock tree arcs, measured from an ideal edge at
the clock pin and without the port's driver: ``clk`` 192.7 to 235.1 ps at SS and 122.4 to 148.7
ps at FF, ``cfg_clk`` 255.6 to 278.5 ps at SS and 152.5 to 170.7 ps at FF (rising edge). Like the
writer's constraints, these arcs did not move when the derates were changed in the writing
session, so a clock tree builder that balances against them sees the block without its derates.

Both resets are synchronized inside the block and act on the third edge of their own clock with
the port low, so both clocks must run while a reset is asserted. A reset pulse of one clock cycle
is enough. At power-up ``rst_n`` must not be sampled high before the register port has taken its
reset, at the third ``cfg_clk`` edge after ``cfg_rst_n`` is first sampled low (interface
document, section Resets). The two resets can otherwise be applied separately. A core reset does
not disturb a completed register access, and a register port reset leaves the datapath running.
After a register port reset, a ``csr_req`` that is still high starts a new access, so software
that is interrupted by that reset should expect a write to be performed once or twice.

Both reset inputs enter a two-flip-flop synchronizer. In the block they are bounded to 1000 ps
from their clock's edge to the first stage without clock latency, and they have no hold check.
The timing models carry that bound only as the tool wrote it, which the read-back does not check,
so the top level should bound its reset nets to the block by its own ``set_max_delay``.

Port budgets
============

The budgets count from the mean clock arrival at the block's registers, which the block's SDC
reaches through the register clock pin nearest that mean (``-reference_pin``). A top level that
times the block through its Liberty model adds that pin's late arrival to each maximum input
delay and its early arrival to each minimum one, and takes them from the output delays alike. At SS in run 09 the pin's late arrival was 251.8 ps (``clk``)
and 293.3 ps (``cfg_clk``), the early one 219.2 ps and 257.7 ps; at FF 153.4 ps and 175.5 ps
late, 133.8 ps and 154.5 ps early.

============================  ==============================  ========================
ports                         used outside the block          minimum outside
============================  ==============================  ========================
``tx_*``                      400 ps of the 1000 ps period    0 ps
``rx_*``                      450 ps                          0 ps
``out_*``                     450 ps                          0 ps
``scan_*``                    450 ps in ``func``, 4.5 ns in   0 ps
                              ``shift`` (10 ns period)
``csr_*``                     4.5 ns of the 10 ns period      0 ps
============================  ==============================  ========================

The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF of load on every output,
wire and receivers together. The minimum input and output delays are 0 ps, because the
neighbours' hold margins are not specified. The register port crossing between ``cfg_clk`` and
``clk`` lies wholly inside the block: its paths are bounded to one core period and carry no hold
check between the asynchronous clocks, with the reasons given in the SDC. The top level needs no
exception for it. In ``shift`` both clocks come from one source, and the block's worst hold in
that mode was 7.8 ps at FF in run 09 with both clock ports driven at the same instant. The skew
between the two clock pins at the block's edge must therefore stay within that margin.

Scan
====

The block has 16 scan chains of 330 flip-flops each (run 09), from ``scan_in[i]`` to
``scan_out[i]``. Chain 0 begins with the 87 ``cfg_clk`` flip-flops, then the lockup latch
``scan_lockup_0``, then ``clk`` flip-flops. The ASAP7 scan flip-flop has only an inverted output,
so each chain inverts at every cell, and the chain order with each cell's master and clock is in
the block's scan chain report (``reports/scan_chains.tsv``). ``scan_en`` is high in shift and low
in functional mode, where it must be held by case analysis.

The top level can give each instance its own 16 inputs and outputs, or join the chains of two
instances by tying ``scan_out[i]`` of one to ``scan_in[i]`` of the next. A joint is a path between
two clock trees in ``shift``, and its hold must be checked at the top level on the netlists (see
below), since the models give only the late clock-to-output.

Register map
============

The register map and the access rules are in the Niesen-PIMC interface document, sections
Register port and Register map. A typical bring-up applies both resets with both clocks running,
programs ``LEAD0``, ``LEAD1``, ``NOMINAL_STEP``, ``STEP``, ``PFLOOR`` and ``RATE_GAIN`` where the
reset values do not suit, starts both streams, polls ``STATUS`` for ``ALIGNED0`` and
``ALIGNED1``, and clears any ``LEAD_ERR`` bit. Adaptation runs from reset unless ``CONTROL``
freezes it.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/pimc/views``, and ``make gds``
the block's GDS as ``build/pimc/9_final.gds``.

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``pimc.v``                  netlist for timing, without taps, fill and decap cells
``pimc_lvs.v``              netlist for LVS, with every physical cell and the supply pins
``pimc.lef``                abstract: outline, signal pins, M9 supply pins, obstructions on
                            M1 to M8
``pimc.spef``               parasitics of the final database, extracted with the kit's rules
``pimc_func.sdc``           constraints of the ``func`` mode
``pimc_shift.sdc``          constraints of the ``shift`` mode
``pimc_func_slow.lib``      timing model, ``func`` mode at SS
``pimc_func_fast.lib``      timing model, ``func`` mode at FF
``pimc_shift_slow.lib``     timing model, ``shift`` mode at SS
``pimc_shift_fast.lib``     timing model, ``shift`` mode at FF
``stage_balance.txt``       stage balance of the final database
``fanout.txt``              fanout of the copied registers on the named nets
==========================  ==================================================================

The SDC files are the committed constraints with their comments, so every exception keeps its
reason. The sign-off command's procedure that finds the mean clock arrival at run time is replaced
by the register clock pin that it chose on the final database with both corners loaded. On run 09's
database the ports' slacks under the hand-off copy were within 0.6 ps of those under the committed
SDC at SS.

Each timing model is written in a session with only its own corner loaded, from the extracted
parasitics and without the ports' driving cells, since ``write_timing_model`` would count the
clock port's driver into every arc. Its clock pins carry the insertion delays as clock tree arcs.
The writer's input setup and hold constraints follow neither the derates nor the clock
uncertainty, and were 20 to 31 ps (setup) and 16 to 21 ps (hold) better at SS than the block's
own timing. The view script therefore replaces each of them, and moves each clock-to-output table,
to the block's own figure in that session. The models contain no clock uncertainty, so the top
level applies its own.

The GDS is streamed from the final DEF by KLayout with the platform's layer map (``asap7.lyt``),
with the LEFs given by their whole paths, since the layer map's own LEF paths count from the
DEF's folder. It contains the fill. The standard cells take their layout from the kit's GDS.
The four SRAMs stay as empty cells named ``fakeregfile_128x64``, because the kit has no layout
for them. The integrator merges the memory layout by cell name, for example by reading the
block's GDS and the memory's GDS into one KLayout layout, where the empty cell takes the
memory's content.

Read-back of the views
======================

The read-back (``scripts/view_readback.tcl``) times the block on its own for each mode and corner
(final database, its SPEF, the committed SDC) and then a top level of four instances linked in
OpenSTA against the abstract, the cells' Liberty and the model of that mode and corner. The top
level drives every input with a ``BUFx4_ASAP7_75t_L``, loads every output with 10 fF, applies the
block's budgets and derates, and moves the budgets by the reference pin's arrival. It fails on a
link error, on an abstract whose pins, outline, supply layer or obstructions differ from the
final database, on a check that exists in only one of the two, and on a port whose slack
differs by more than 6 ps. On run 09's database, in ``func``:

================  =====  ===============  ===============  ===============  ===============
ports             check  block SS (ps)    model SS (ps)    block FF (ps)    model FF (ps)
================  =====  ===============  ===============  ===============  ===============
``tx_*``          setup  371.27           373.70           471.92           475.58
``tx_*``          hold   32.26            32.05            11.71            8.57
``rx_*``          setup  325.36           327.74           423.83           427.47
``rx_*``          hold   48.49            47.55            17.40            13.84
``out_*``         setup  240.93           243.83           378.64           376.92
``csr_*`` in      setup  5035.68          5036.01          5247.79          5247.95
``csr_*`` in      hold   36.34            37.56            13.04            13.39
``csr_*`` out     setup  5216.58          5221.59          5347.17          5349.33
``scan_in``       setup  341.27           343.43           412.95           416.25
``scan_in``       hold   9.66             9.44             7.81             4.28
``scan_out``      setup  256.68           259.57           378.08           376.37
================  =====  ===============  ===============  ===============  ===============

Each row is the worst slack of its ports. The largest difference on one port was 5.01 ps at SS,
on the register port outputs, which read better through the model, and 3.80 ps at FF. In
``shift`` every port agreed within 5.01 ps at SS and 3.82 ps at FF, and the scan inputs' worst
hold was 7.59 ps in the block and 7.37 ps through the model at SS, 7.22 ps and 3.69 ps at FF. The
models are written without the ports' drivers, so their arcs do not see the drivers' slew at the
clock pins. The remaining differences are of that size and were not traced further.

A model with the hold arc of ``rx_tvalid`` removed failed with ``FAIL: hold at rx_tvalid: block
48.49 ps, model - ps``, and one with the setup arc of ``tx_tvalid`` moved by 20 ps with ``FAIL:
setup at tx_tvalid: block 427.84 ps, model 409.13 ps, -18.71 ps``.

The read-back does not check hold at the outputs, because the model has a single clock-to-output
arc, the late one. Through the model the outputs' hold read up to 60 ps better at SS and up to 37
ps better at FF than in the block. It does not check the reset inputs, nor ``scan_in[0]`` in
``func`` (a crossing from a ``clk`` budget into the ``cfg_clk`` chain head), whose bounds ignore
clock latency.

Estimates
=========

The SRAM has a typical view only, derated by 10% early and late in the SDC. Every figure that
includes an SRAM path at SS or FF is therefore an estimate: the slack of the buffer's read and
write paths, the SRAM clock pins' insertion delay (run 09: 235.6 to 243.5 ps at SS), the SRAMs'
30.08 mW of the block's power and the static drop, which draws each SRAM at 2 mW. The port
budgets and the models' port arcs do not depend on the SRAM, since every port is registered next
to its pin.

Open points
===========

- The figures are those of run 09. A full build with decap cells placed before routing will
  replace them, and its views come from the scripts described here.
- Hold at the block's outputs, at scan chain joints between instances and at the neighbours'
  inputs must be checked on the netlists with their parasitics (``pimc.v`` and ``pimc.spef`` for
  each instance), since the models give only the late clock-to-output.
- The register port outputs read 5 ps better through the model than in the block at SS, and
  this difference was not traced further.
- The reset inputs' arcs are those of ``write_timing_model`` and are not checked.
- The channel width that the pin edges need at the top level has not been derived.
