=========================
Integration notes
=========================

``pimc`` is a hard macro for the radio unit's top level, which carries four instances, one for
each pair of receive branches. Ports and registers are given in the Niesen-PIMC interface
document, and the arithmetic, the pipeline and the floorplan in the Niesen-PIMC specification.

The figures below are those of run 10, the clean build of the release, in which ``make signoff``
built every stage from an empty build folder, wrote the views from the final database with the
view scripts of this repository, and passed the sign-off and the read-back. The few figures that
run 10 did not produce are run 09's and are marked as such. The read-back of the paired timing
models and the channel widths come from release 1.0's final database rebuilt at commit 84e4657,
as stated where they are given.

Releases 1.2 (run 17), 1.3 (run 24) and 1.4 (run 25) keep the outline, the pins, the macro
placement and the power grid, which the same floorplan and grid scripts build from the frozen
settings, and their views are written and read back by the same scripts. Their timing,
clock-tree, scan and power figures differ from run 10's and are given in their run records, not
repeated here. Release 1.4's 16 scan chains hold 345 or 346 flip-flops, and its views read back
within 5.08 ps (run 25).

Outline and pins
================

The outline is fixed at RTL freeze and is 173.664 um wide (east-west) by 108.540 um high. Every
signal pin is a 24 nm by 240 nm shape on the die edge. Pins on the west and east edges are on M4,
pins on the south edge on M5, and the north edge has none.

============================================  =====  =====  =====  ==================  ==========
pins                                          count  edge   layer  first to last (um)  pitch (um)
============================================  =====  =====  =====  ==================  ==========
``rx_tuser``, ``rx_tvalid``, ``rx_tdata``     34     west   M4     y 36.576 to 54.000  0.528
``tx_tuser``, ``tx_tvalid``, ``tx_tdata``     34     west   M4     y 54.528 to 71.952  0.528
``out_tdata``, ``out_tvalid``, ``out_tuser``  34     east   M4     y 36.816 to 71.664  1.056
``clk``, ``rst_n``, ``scan_*``                35     south  M5     x 37.728 to 50.784  0.384
``cfg_clk``, ``cfg_rst_n``, ``csr_*``         85     south  M5     x 51.168 to 83.424  0.384
============================================  =====  =====  =====  ==================  ==========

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
channel for the port cells that the budgets assume (below) and for the nets that leave the pins.

Channels
--------

The channel width of an edge is the width of its routing plus that of its port cells. The pins
counted here are those of the abstract written from the rebuild at commit 84e4657, which agree with
the table under Outline and pins. Every net leaves its pin straight out on the pin's own layer,
which needs no extra width, and in the worst case turns in the channel to run along the edge. Its
turn takes one track on either of the two layers that adjoin the pin layer and run along the edge,
M3 and M5 beside the M4 pins and M4 and M6 beside the M5 pins. With the router's track pitches (M3
36 nm, M4 and M5 48 nm, M6 64 nm) and 75% of the tracks usable, as in the block's own global route,
one micron of channel holds 0.75 x (1/0.036 + 1/0.048) = 36.5 turning nets on the west and east
edges, and 0.75 x (1/0.048 + 1/0.064) = 27.3 on the south edge. The port cells are one
``BUFx4_ASAP7_75t_L`` (0.378 um by 0.27 um) for each pin, input driver or output receiver. On the
west and east edges they stand in one column, since the pins are at least 0.528 um apart, almost
two rows. On the south edge 120 cells need 45.36 um of row against the pins' 45.72 um, so they take
two rows.

=====  ====  =====  ==========  ============  ==========  ==========  ======================
edge   pins  layer  pitch (um)  routing (um)  cells (um)  total (um)  on the top's grid (um)
=====  ====  =====  ==========  ============  ==========  ==========  ======================
west   68    M4     0.528       1.865         0.378       2.243       2.268 (42 sites)
east   34    M4     1.056       0.933         0.378       1.311       1.350 (25 sites)
south  120   M5     0.384       4.389         0.540       4.929       5.130 (19 rows)
=====  ====  =====  ==========  ============  ==========  ==========  ======================

The pitch is 11 M4 tracks on the west edge, 22 on the east edge and 8 M5 tracks on the south edge.
Where two instances stand side by side, the east edge of one faces the west edge of the other, and
the two need 3.554 um together. The origin rules above bind first there. The x origins are
multiples of 0.432 um and equal modulo 16.2 um, so they lie a multiple of 32.4 um apart. The
smallest such spacing above 177.218 um is 194.4 um, which gives a channel of 20.736 um. Where an R0
instance stands above another, its south edge faces the pinless north edge of the lower one. The y
origins are multiples of 2.16 um, so the smallest spacing that leaves the south edge its 5.13 um is
114.48 um, a channel of 5.94 um. The figures count the block's own nets only, and the top level's
supply straps and other wires in the channel add to them.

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
7.52 mW, its Liberty power on the workload (5.52 mW) with 2 mW added, which is above the 2 mW
that the specification asks the analysis to draw. The drop of the top level's grid up
to the straps adds to this, so the top level must keep its own share within what is left of the
specification's 3% per rail, 1.22% at run 10's figure.

Decap cells (``DECAP*``) are placed in the free gaps of the rows after global routing, 19,908
cells and 3,356.3 um2 in run 10. They are in the LVS netlist and the GDS. The timing netlist
(``pimc.v``) leaves them out, as it does the taps and the fill.

Clocks and resets
=================

``clk`` must be the 1.0 GHz clock of the receive decimator. ``cfg_clk`` has a period of 10 ns
within 0.5%, and no faster clock is supported. The two are asynchronous in functional mode. In scan shift mode both ports must be driven from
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

Both reset inputs enter a two-flip-flop synchronizer whose first stage samples the reset on its
D input, so their checks are setup and hold, not recovery and removal. In the block they are
bounded by ``set_max_delay 1000 -ignore_clock_latency`` from the port, counted from their
clock's reference arrival (section Port budgets), and ``set_false_path -hold`` drops their hold
check. The timing models carry that bound as a ``setup_rising`` arc against the reset's own
clock, ``clk`` for ``rst_n`` and ``cfg_clk`` for ``cfg_rst_n``, and no hold arc. The setup arc is
valid for a top level that bounds its reset net to the block with the same ``set_max_delay
1000 -ignore_clock_latency``, and it then gives the block's own slack. Timed instead against the
clock period with the clock latency counted, it reads pessimistic by the block's insertion delay.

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
two clock trees in ``shift``, and the top level must check its hold, which the early timing
models give (section Hand-off views).

Register map
============

The register map and the access rules are in the Niesen-PIMC interface document, sections
Register port and Register map. A typical bring-up applies both resets with both clocks running,
programs ``LEAD0``, ``LEAD1``, ``NOMINAL_STEP``, ``STEP``, ``PFLOOR`` and ``RATE_GAIN`` where the
reset values do not suit, starts both streams, polls ``STATUS`` for ``ALIGNED0`` and
``ALIGNED1``, and clears any ``LEAD_ERR`` bit. Adaptation runs from reset unless ``CONTROL``
freezes it. The reset gains hold the rate loop almost still unless the PIM is strong. Because
``r`` grows with the square of the PIM level, ``KP`` and ``KI`` are chosen for that level, 2 lower
for each 6 dB less. The correlation takes only the residual along the estimate (specification,
section Rate estimator), so the loop follows the envelope of the estimate: on a band of small
spread it moves slowly, and while the filter has not converged a large residual gives it bounded
steps. Where a channel with memory meets one tap, and where the memory-tap leak of ``pimc_t2``
meets a channel with memory on a wide band, the cancellation stays below the convergence bench's
criteria (verification document, section Convergence).

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/pimc/views``, the block's GDS
among them, and ``make signoff`` adds the stage balance and fanout reports of the final database.

==============================  ================================================================
file                            contents
==============================  ================================================================
``pimc.v``                      netlist for timing, without taps, fill and decap cells
``pimc_lvs.v``                  netlist for LVS, with every physical cell and the supply pins
``pimc.lef``                    abstract: outline, signal pins, M9 supply pins, obstructions on
                                M1 to M8
``pimc.spef``                   parasitics of the final database, extracted with the kit's rules
``pimc_func.sdc``               constraints of the ``func`` mode
``pimc_shift.sdc``              constraints of the ``shift`` mode
``pimc_func_slow.lib``          timing model, ``func`` mode at SS, late (``-max``)
``pimc_func_slow_early.lib``    timing model, ``func`` mode at SS, early (``-min``)
``pimc_func_fast.lib``          timing model, ``func`` mode at FF, late
``pimc_func_fast_early.lib``    timing model, ``func`` mode at FF, early
``pimc_shift_slow.lib``         timing model, ``shift`` mode at SS, late
``pimc_shift_slow_early.lib``   timing model, ``shift`` mode at SS, early
``pimc_shift_fast.lib``         timing model, ``shift`` mode at FF, late
``pimc_shift_fast_early.lib``   timing model, ``shift`` mode at FF, early
``pimc.gds``                    layout, a copy of ``build/pimc/9_final.gds``
``stage_balance.txt``           stage balance of the final database
``fanout.txt``                  fanout of the copied registers on the named nets
==============================  ================================================================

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

The writer gives only the late clock-to-output, which reads hold at the outputs too good (by up
to 62 ps at SS and 38 ps at FF in run 10). Each mode and corner therefore has a pair of models
from one session. The late model (``pimc_MODE_CORNER.lib``) has each clock-to-output table moved
to the session's latest arrival at the output, and the early one (``pimc_MODE_CORNER_early.lib``)
to its earliest. The two are the same in every other arc, so the input constraints, the clock
tree arcs and the reset arcs do not depend on which is read. The top level reads the pair as the
maximum and minimum library of one corner, for example::

    read_liberty -corner slow -max pimc_func_slow.lib
    read_liberty -corner slow -min pimc_func_slow_early.lib

Setup then takes the late model and hold the early one. A top level that reads the late model
alone gets the output hold of release 1.0's models, which is not safe. The early tables keep the
late tables' slope against load and the late output slews, so they are exact only at the 10 fF
of the budgets.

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
OpenSTA against the abstract, the cells' Liberty and the pair of models of that mode and corner,
the late one read with ``-max`` and the early one with ``-min``. The top level drives every input
with a ``BUFx4_ASAP7_75t_L``, loads every output with 10 fF, applies the block's budgets and
derates, moves the budgets by the reference pin's arrival, and bounds the reset inputs by the
block's ``set_max_delay 1000 -ignore_clock_latency``. It keeps their hold check, so a hold arc at a
reset pin would show. The reference pin is the one the committed SDC finds in the block's own
session for that corner, and in run 10 its arrivals were within 0.4 ps of those given under Port
budgets. The read-back fails on a link error, on an abstract whose pins, outline, supply layer or
obstructions differ from the final database, on a check that exists in only one of the two, and on
a port whose slack differs by more than 6 ps. Every signal port is compared, setup and hold,
except ``scan_in[0]`` in ``func`` (a crossing from a ``clk`` budget into the ``cfg_clk`` chain
head, bounded without clock latency).

The figures below come from release 1.0's final database rebuilt at commit 84e4657, whose stage
scripts are those of run 10 and whose final timing equals run 10's (setup +15.1 ps at SS, hold
+9.9 ps at FF in the flow's report). The views were written and read back with the view scripts
of commit b9e0621 and, for the release 1.0 column, with those of run 10. In ``func``:

=============  ======  ========  ========  =======  ========  ========  =======
ports          check   block SS  1.0 SS    pair SS  block FF  1.0 FF    pair FF
=============  ======  ========  ========  =======  ========  ========  =======
``tx_*``       setup   372.47    375.43    375.43   472.66    476.64    476.64
``tx_*``       hold    44.02     43.35     43.35    17.46     13.74     13.74
``rx_*``       setup   298.97    301.94    301.94   411.23    415.23    415.23
``rx_*``       hold    39.43     38.73     38.73    14.61     11.28     11.28
``out_*``      setup   243.86    246.31    246.31   381.70    379.80    379.80
``out_*``      hold    157.92    (209.21)  156.14   77.73     (109.57)  79.65
``csr_*`` in   setup   5105.96   5106.40   5106.40  5280.81   5281.00   5281.00
``csr_*`` in   hold    34.43     35.30     35.30    10.30     10.53     10.53
``csr_*`` out  setup   5221.35   5226.08   5226.08  5349.37   5351.47   5351.47
``csr_*`` out  hold    108.59    (157.33)  104.59   53.93     (81.33)   52.15
``scan_in``    setup   335.69    338.31    338.31   421.48    425.10    425.10
``scan_in``    hold    18.14     17.53     17.53    11.54     7.90      7.90
``scan_out``   setup   243.62    246.08    246.08   364.82    362.92    362.92
``scan_out``   hold    132.90    (181.91)  131.12   67.07     (98.03)   68.99
resets         setup   647.28    (905.10)  650.78   793.33    (952.22)  794.84
=============  ======  ========  ========  =======  ========  ========  =======

Each row is the worst slack of its ports in ps, in the block, through release 1.0's models and
through the present pair. A figure in parentheses was not compared by run 10's read-back, and the
present read-back fails on it. With the pair, the largest difference on one port
was 4.74 ps at SS (register port outputs, setup) and 4.16 ps at FF (transmit inputs, setup), as
before, and the outputs' hold agreed within 4.01 ps at SS and 1.92 ps at FF. The largest hold
differences under release 1.0's models were 62.00 ps at SS and 38.28 ps at FF, both on the
cancelled outputs. ``rst_n`` read 681.58 ps in the block at SS and 809.48 ps at FF,
``cfg_rst_n`` 647.28 ps and 793.33 ps, and through the pair each agreed within 3.50 ps. Neither
the block nor the models have a hold check at the resets. In ``shift`` every compared port agreed
within 4.74 ps at SS and 4.16 ps at FF, outputs' hold and resets included. ``scan_out[5]`` and
``scan_out[8]`` have no timed path in ``shift``, neither in the block's session nor through the
models, so the read-back compares nothing there and their model arcs are the writer's. The models
are written without the ports' drivers, so their arcs do not see the drivers' slew at the clock
pins. The remaining differences are of that size and were not traced further.

Release 1.0's models, read as both members of a pair by the present read-back, failed 340 checks
in ``func`` at SS, among them ``FAIL: setup at rst_n: block 681.58 ps, model 905.10 ps on
u_pimc0, +223.52 ps``. The writer's reset arcs count the clock's insertion delay, which a bound
without clock latency does not, so they read 143 to 266 ps too good under the top level's
``set_max_delay``.

``make view-readback`` checks itself on three broken models in ``func`` at SS, each of which must
fail:

==============================================  ==================================================
broken model                                    result
==============================================  ==================================================
hold arc of ``rx_tvalid`` removed               ``FAIL: hold at rx_tvalid: block 39.43 ps, model
                                                - ps on u_pimc0``
setup arc of ``tx_tvalid`` moved by 20 ps       ``FAIL: setup at tx_tvalid: block 416.06 ps,
                                                model 397.87 ps on u_pimc0, -18.19 ps``
late model read for hold as well (``late``)     ``FAIL: hold at csr_ack: block 108.59 ps, model
                                                157.33 ps on u_pimc0, +48.74 ps``
==============================================  ==================================================

Estimates
=========

The SRAM has a typical view only, derated by 10% early and late in the SDC. Every figure that
includes an SRAM path at SS or FF is therefore an estimate: the slack of the buffer's read and write
paths, the SRAM clock pins' insertion delay (run 10: 235.4 to 245.3 ps at SS), the SRAMs' 30.08 mW
of the block's power (run 10) and the static drop, which draws each SRAM at 7.52 mW rather than
the specification's 2 mW. The port
budgets and the models' port arcs do not depend on the SRAM, since every port is registered next to
its pin.

Open points
===========

- Three comparisons were last made in run 09 and were not repeated on run 10's views: the
  hand-off SDC against the committed one, the writer's input constraints against the block's own
  timing, and the clock tree arcs against a change of derates.
- The register port outputs read 4.7 ps better through the model than in the block at SS in
  run 10 and in the rebuild, and this difference was not traced further.
- The early models take the late output slews and the late tables' slope against load. Their
  output hold is compared only at the 10 fF of the budgets.
- In ``shift``, ``scan_out[5]`` and ``scan_out[8]`` have no timed path in OpenSTA, so their model
  arcs are the writer's late figures in both models and are not compared.
- The views of release 1.1 (``make views view-readback BUILD_DIR=build/pimc_eco``) have not been
  written with these scripts, since the ECO's final database did not exist when they were tested.
- The channel widths count the block's own nets and port cells only, with the turning nets on two
  layers at 75% of their tracks. They were derived, not routed.

Derivative pimc_t2
==================

``pimc_t2`` is the same design with two memory taps per basis term, for radio units whose
intermodulation shows memory. Its ports, clocks, modes and register map are those of ``pimc``,
and its top module, its views and its macro in the library are named ``pimc_t2``, so both macros
can sit in one library. It is a separate macro in an outline of its own, frozen with its RTL and
never grown. The same floorplan and power grid scripts placed its memories, its pins and its M9
straps, with the pin pitches derived from the longer edges.

The pins and straps below are read from the derivative's database after the power grid stage
(``build/pimc_t2/3_pdn.odb``). The later stages
place and route the core and move neither pins nor straps. The derivative's database after
global placement gives the same pins and straps, and in ``pimc``'s build those of the power grid
stage's database are the same as those of the final one.

``scripts/report_pins.tcl`` prints the outline, the pin groups of the pin tables and the M9 supply
pins of a database. It gives the pin table and the strap figures of this section::

    CHECK_INPUT=build/pimc_t2/3_pdn.odb openroad -no_init -no_splash -exit scripts/report_pins.tcl

Run on ``build/pimc/9_final.odb``, it gives the table under Outline and pins and the straps under
Supply exactly.

Outline and area
----------------

=========  ==================  ==================  ==========  ===========  ==================
macro      die (um)            core (um)           die (um2)   core (um2)   in a top of four
                                                                            (um2 per instance)
=========  ==================  ==================  ==========  ===========  ==================
pimc       173.664 x 108.540   170.964 x 105.840   18,849.5    18,094.8     22,254.9
pimc_t2    187.056 x 116.910   184.356 x 114.210   21,868.7    21,055.3     23,934.5
=========  ==================  ==================  ==========  ===========  ==================

Both outlines are 1.6:1 with a 1.35 um core margin. The derivative's die is 16.0% larger, 3,019.2
um2 for each instance. The last column is the area that a top level of four instances, set as two
columns of two R0 instances, pays for each. It is one step of the side by side spacing times one
step of the stacked spacing, 194.4 by 114.48 um for ``pimc`` (subsection Channels under
Placement) and 194.4 by 123.12 um for ``pimc_t2`` (below). Four derivative instances thus take
95,738.1 um2 against 89,019.6 um2, 7.5% more. The 32.4 um step of the x origins leaves ``pimc``
a channel of 20.736 um side by side, and the derivative's extra width fits into it.

Pins
----

Every signal pin is the 24 nm by 240 nm shape of ``pimc``, on the same edge and layer and in
the same bit order.

============================================  =====  =====  =====  ==================  ==========
pins                                          count  edge   layer  first to last (um)  pitch (um)
============================================  =====  =====  =====  ==================  ==========
``rx_tuser``, ``rx_tvalid``, ``rx_tdata``     34     west   M4     y 37.536 to 58.128  0.624
``tx_tuser``, ``tx_tvalid``, ``tx_tdata``     34     west   M4     y 58.752 to 79.344  0.624
``out_tdata``, ``out_tvalid``, ``out_tuser``  34     east   M4     y 37.056 to 79.824  1.296
``clk``, ``rst_n``, ``scan_*``                35     south  M5     x 37.728 to 50.784  0.384
``cfg_clk``, ``cfg_rst_n``, ``csr_*``         85     south  M5     x 51.168 to 83.424  0.384
============================================  =====  =====  =====  ==================  ==========

All 222 pins lie on the M4 or M5 tracks of the macro's origin. The stream pins spread over the
west edge between the two memory pairs, and the output pins over a span of the same length at
mid-height on the east edge. The longer edges therefore give them a pitch of 13 and 27 M4
tracks, against 11 and 22 in ``pimc``. The south pins start at the same distance east of the
south-west memory pair and keep the pitch of 8 M5 tracks, so they have the same positions as in
``pimc``.

Placement and supply
--------------------

The orientations are R0 and MX, for the reasons given under Placement.

=============  ======================================  ======================================
orientation    origin x                                origin y
=============  ======================================  ======================================
R0             a multiple of 0.432 um                  a multiple of 2.16 um
MX             a multiple of 0.432 um                  0.81 um plus a multiple of 2.16 um
=============  ======================================  ======================================

In MX a point at height y in the macro lands at the origin plus the die height minus y. The M4
pins then stay on the top level's tracks, and the outline on the 0.27 um rows, only where the
origin plus the die height lies 1.08 um past a multiple of 2.16 um. The derivative's height is
54 x 2.16 um plus 0.27 um, against 50 x 2.16 um plus 0.54 um for ``pimc``, so its MX origin lies
0.81 um past the grid where ``pimc``'s lies 0.54 um past it. The M9 straps end 1.341 um short of
both the north and the south edge, so they cover the same span in both orientations, and their x
positions do not change.

The x origins of all four instances must be equal modulo 16.2 um, as for ``pimc``. The straps lie
at the same offsets from the origin in both macros, so one top level M9 mesh also serves ``pimc``
and ``pimc_t2`` instances together. Each strap is 1.6 um wide and runs from y = 1.341 um to
115.569 um.

========  ===========================================  =====  =========
net       strap centres, x in um from the origin       count  width
========  ===========================================  =====  =========
``VSS``   5.35 + 16.2 k, k = 0 to 11                   12     1.6 um
``VDD``   8.55 + 16.2 k, k = 0 to 10                   11     1.6 um
========  ===========================================  =====  =========

The wider outline adds a twelfth ``VSS`` strap at 183.55 um. The next ``VDD`` strap would lie at
186.75 um, beyond the core's east edge at 185.706 um, so the macro has one ``VSS`` strap more
than ``VDD`` straps.

An R0 instance and an MX one above it cannot abut as two ``pimc`` instances can, because the MX
origin would then lie 0.27 um off its grid. The smallest gap between them is 0.54 um, two rows.
Their nearest shapes are 1.327 um inside each edge in the power grid database, so they are then
3.194 um apart.

Channels and spacing
--------------------

The channels are derived by the method of the subsection Channels under Placement. The pin counts
and layers are those of ``pimc``, so the routing and the port cells take the same widths. The
west and east pins are 0.624 um and 1.296 um apart, more than two rows, so their port cells stand
in one column.

=====  ====  =====  ==========  ============  ==========  ==========  ======================
edge   pins  layer  pitch (um)  routing (um)  cells (um)  total (um)  on the top's grid (um)
=====  ====  =====  ==========  ============  ==========  ==========  ======================
west   68    M4     0.624       1.865         0.378       2.243       2.268 (42 sites)
east   34    M4     1.296       0.933         0.378       1.311       1.350 (25 sites)
south  120   M5     0.384       4.389         0.540       4.929       5.130 (19 rows)
=====  ====  =====  ==========  ============  ==========  ==========  ======================

Side by side, two derivative instances need 187.056 um plus 3.554 um, 190.610 um. Their x
origins lie a multiple of 32.4 um apart, so the spacing is 194.4 um as for ``pimc``, which leaves
a channel of 7.344 um. Stacked with an R0 instance above another, the south edge needs 5.13 um
above the lower instance's 116.910 um. The y origins are multiples of 2.16 um, so the spacing is
123.12 um and the channel 6.21 um. The figures count the block's own nets only, as for ``pimc``.

================  ============  ============  ============  ============
arrangement       ``pimc``      ``pimc``      ``pimc_t2``   ``pimc_t2``
                  spacing (um)  channel (um)  spacing (um)  channel (um)
================  ============  ============  ============  ============
side by side, x   194.4         20.736        194.4         7.344
R0 above R0, y    114.48        5.94          123.12        6.21
MX above R0, y    108.54        0             117.45        0.54
================  ============  ============  ============  ============

Views and figures to come
-------------------------

The clock insertion delays, the reference pins of the port budgets, the timing views and their
read-back, and the static drop of ``pimc_t2`` are not given here. They come from the derivative's
own build and are given in its run records (runs 18 and 20). ``pimc``'s figures do not carry over
to it.
