=========================
Integration notes
=========================

``pimc`` is a hard macro for the radio unit's top level, which carries four instances, one for
each pair of receive branches. Ports and registers are given in the Niesen-PIMC interface
document, and the arithmetic, the pipeline and the floorplan in the Niesen-PIMC specification.

The figures below are those of run 10, the clean build of the release, in which ``make signoff``
built every stage from an empty build folder, wrote the views from the final database with the
view scripts of this repository, and passed the sign-off and the read-back. The few figures that
run 10 did not produce are run 09's and are marked as such.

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

The pins, the outline and the M9 supply pins of run 10's abstract are the same as those of run 09.
The abstract (``pimc.lef``) carries the pins as placed, the supply pins on M9, and obstructions over
the whole outline on M1 to M8. The top level therefore routes nothing across the block on the signal
layers or on M8, where the block has its own mesh. M9 carries only the supply pins.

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
above. In run 10 the static drop inside the block was 1.78% (12.5 mV) on ``VSS`` and 1.71%
(12.0 mV) on ``VDD`` at 59.64 mW, with every M9 strap held at the supply. Each SRAM was drawn at
7.52 mW, its Liberty power on the workload with 2 mW added. The drop of the top level's grid up
to the straps adds to this, so the top level must keep its own share within what is left of the
specification's 3% per rail, 1.22% at run 10's figure.

Decap cells (``DECAP*``) are placed in the free gaps of the rows after global routing, 19,908
cells and 3,356.3 um2 in run 10. They are in the LVS netlist and the GDS. The timing netlist
(``pimc.v``) leaves them out, as it does the taps and the fill.

Clocks and resets
=================

``clk`` must be the 1.0 GHz clock of the receive decimator, and ``cfg_clk`` any 100 MHz clock.
The two are asynchronous in functional mode. In scan shift mode both ports must be driven from
the tester's shift clock with the same edge.

The insertion delays for top-level balancing are below, from the clock tree report of run 10
with a ``BUFx4_ASAP7_75t_L`` driving each clock port, extracted parasitics and the 5% derates.
The top level aligns its own registers that talk to the block's ports with the mean.

=============  ======  ============================  ============================
clock          sinks   SS: range, mean               FF: range, mean
=============  ======  ============================  ============================
``clk``        5,193   232.7 to 268.9 ps, 253.9 ps   141.1 to 163.0 ps, 154.5 ps
``cfg_clk``    87      282.8 to 294.0 ps, 288.7 ps   165.6 to 176.3 ps, 171.6 ps
=============  ======  ============================  ============================

The timing models carry the insertion delays as clock tree arcs, measured from an ideal edge at
the clock pin and without the port's driver. In run 10's ``func`` models they are 191.8 to 233.2
ps at SS and 122.4 to 147.0 ps at FF for ``clk``, and 253.4 to 271.9 ps at SS and 150.3 to 163.6
ps at FF for ``cfg_clk`` (rising edge). Like the writer's constraints, these arcs did not move
when the derates were changed in the writing session (run 09), so a clock tree builder that
balances against them sees the block without its derates.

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
reaches through the register clock pin nearest that mean (``-reference_pin``).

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
that mode was 5.7 ps at FF in run 10 with both clock ports driven at the same instant. The skew
between the two clock pins at the block's edge must therefore stay within that margin.

A top level that times the block through its Liberty model adds the reference pin's late arrival
to each maximum input delay and its early arrival to each minimum one, and takes them from the
output delays alike. The arrivals below are those of the pins named in run 10's hand-off SDC,
each from a session with only its own corner loaded, the extracted parasitics and that SDC.

===========  ============================================  ===============  ===============
clock        reference pin                                 SS: late, early  FF: late, early
===========  ============================================  ===============  ===============
``clk``      ``u_fir.stage17_product_re[0][41]_reg/CLK``   253.9, 220.1 ps  154.4, 134.7 ps
``cfg_clk``  ``u_csr.coef_wdata[8]_reg/CLK``               289.2, 254.3 ps  171.7, 151.5 ps
===========  ============================================  ===============  ===============

Scan
====

The block has 16 scan chains of 330 flip-flops each (run 10), from ``scan_in[i]`` to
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

``make views`` writes the views of the routed block into ``build/pimc/views``, the block's GDS
among them, and ``make signoff`` adds the stage balance and fanout reports of the final database.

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
``pimc.gds``                layout, a copy of ``build/pimc/9_final.gds``
``stage_balance.txt``       stage balance of the final database
``fanout.txt``              fanout of the copied registers on the named nets
==========================  ==================================================================

The SDC files are the committed constraints with their comments, so every exception keeps its
reason. The sign-off command's procedure that finds the mean clock arrival at run time is replaced
by the register clock pin that it chose on the final database with both corners loaded. On run 09's
database the ports' slacks under the hand-off copy were within 0.6 ps of those under the committed
SDC at SS. Run 10 did not repeat this comparison.

Each timing model is written in a session with only its own corner loaded, from the extracted
parasitics and without the ports' driving cells, since ``write_timing_model`` would count the clock
port's driver into every arc. Its clock pins carry the insertion delays as clock tree arcs. The
writer's input setup and hold constraints follow neither the derates nor the clock uncertainty, and
in run 09 they were 20 to 31 ps (setup) and 16 to 21 ps (hold) better at SS than the block's own
timing. The view script therefore replaces each of them, and moves each clock-to-output table, to
the block's own figure in that session. The models contain no clock uncertainty, so the top level
applies its own.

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
block's budgets and derates, and moves the budgets by the reference pin's arrival. That pin is the
one the committed SDC finds in the block's own session for that corner, and in run 10 its arrivals
were within 0.4 ps of those given under Port budgets. It fails on a link error, on an abstract whose
pins, outline, supply layer or obstructions differ from the final database, on a check that exists
in only one of the two, and on a port whose slack differs by more than 6 ps. On run 10's database,
in ``func``:

================  =====  ===============  ===============  ===============  ===============
ports             check  block SS (ps)    model SS (ps)    block FF (ps)    model FF (ps)
================  =====  ===============  ===============  ===============  ===============
``tx_*``          setup  372.47           375.43           472.66           476.64
``tx_*``          hold   44.02            43.35            17.46            13.74
``rx_*``          setup  298.97           301.94           411.23           415.23
``rx_*``          hold   39.43            38.73            14.61            11.28
``out_*``         setup  243.86           246.31           381.70           379.80
``csr_*`` in      setup  5105.96          5106.40          5280.81          5281.00
``csr_*`` in      hold   34.43            35.30            10.30            10.53
``csr_*`` out     setup  5221.35          5226.08          5349.37          5351.47
``scan_in``       setup  335.69           338.31           421.48           425.10
``scan_in``       hold   18.14            17.53            11.54            7.90
``scan_out``      setup  243.62           246.08           364.82           362.92
================  =====  ===============  ===============  ===============  ===============

Each row is the worst slack of its ports. The largest difference on one port was 4.74 ps at SS, on
the register port outputs, which read better through the model, and 4.16 ps at FF, on the transmit
inputs. In ``shift`` every port agreed within 4.74 ps at SS and 4.16 ps at FF, and the scan inputs'
worst hold was 16.75 ps in the block and 16.14 ps through the model at SS, 5.58 ps and 5.85 ps at
FF. The models are written without the ports' drivers, so their arcs do not see the drivers' slew at
the clock pins. The remaining differences are of that size and were not traced further.

In run 10 a model with the hold arc of ``rx_tvalid`` removed failed with ``FAIL: hold at
rx_tvalid: block 39.43 ps, model - ps on u_pimc0``, and one with the setup arc of ``tx_tvalid``
moved by 20 ps with ``FAIL: setup at tx_tvalid: block 416.06 ps, model 397.87 ps on u_pimc0,
-18.19 ps``.

The read-back does not check hold at the outputs, because the model has a single clock-to-output
arc, the late one. Through the model the outputs' hold read up to 62 ps better at SS and up to 38 ps
better at FF than in the block (run 10). It does not check the reset inputs, nor ``scan_in[0]`` in
``func`` (a crossing from a ``clk`` budget into the ``cfg_clk`` chain head), whose bounds ignore
clock latency.

Estimates
=========

The SRAM has a typical view only, derated by 10% early and late in the SDC. Every figure that
includes an SRAM path at SS or FF is therefore an estimate: the slack of the buffer's read and write
paths, the SRAM clock pins' insertion delay (run 10: 235.4 to 245.3 ps at SS), the SRAMs' 30.08 mW
of the block's power (run 10) and the static drop, which draws each SRAM at 7.52 mW. The port
budgets and the models' port arcs do not depend on the SRAM, since every port is registered next to
its pin.

Open points
===========

- Three comparisons were last made in run 09 and were not repeated on run 10's views: the
  hand-off SDC against the committed one, the writer's input constraints against the block's own
  timing, and the clock tree arcs against a change of derates.
- Hold at the block's outputs, at scan chain joints between instances and at the neighbours'
  inputs must be checked on the netlists with their parasitics (``pimc.v`` and ``pimc.spef`` for
  each instance), since the models give only the late clock-to-output.
- The register port outputs read 4.7 ps better through the model than in the block at SS in
  run 10, and this difference was not traced further.
- The reset inputs' arcs are those of ``write_timing_model`` and are not checked.
- The channel width that the pin edges need at the top level has not been derived.
