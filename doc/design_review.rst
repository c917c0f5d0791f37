=====================
Design review
=====================

The plan was reviewed before any design work by reading and hand calculation, without running a
flow. A second reading of the plan against the requirements added the cases C1 to C6. The cases C7
to C9 come from the known gaps of the verification document, after RTL freeze, and C10 to C13
from a reading of the flow, its constraints and its checks after run 09. The cases E1 to E4 come
from a reading of the plan for release 1.1, the output bypass made as a functional ECO, and F1 to
F4 from a review of release 1.0's hand-off views and integration notes, and D1 to D5 from a
reading of the plan for the derivative ``pimc_t2`` with two memory taps per term. D6 and D7 come
from a model run of the update at two and three taps and from a reading of the fanout check
against release 1.0's netlist, D8 from bench runs of the derivative on further tone sets, D9
from the ``rtl`` check of ``pimc_t2``, and D10 from model runs of both sources on narrow and
one-sided transmit bands at one, two and three taps, and D11 from bench runs of both sources on
further narrow, wide and memory signals. Each row
gives the failing case found, its severity, the fix now in the specification, and the test or run
that must show the fix. Run names refer to the testbench runs listed in the verification document.

======  ========  ================================================  ===============================================  ==========================================
case    severity  failing case                                      fix                                              covered by
======  ========  ================================================  ===============================================  ==========================================
R1      high      Tail stages holding only a subtraction, a         The latency is the balanced stage count N, at    stage-balance report at placement,
                  saturation and a bare output register fall        most 21. Subtraction and saturation feed the     latency check in every vector run
                  far below the 55% stage floor.                    register that drives ``out_tdata``, and no
                                                                    stage only holds a value.
R2      medium    Counting from the edge that launches the SRAM     The buffer read is the edge at which the SRAM    latency check, stage-balance report
                  address gave 22 edges, and the address register   samples its address, and the address is formed
                  was an empty stage.                               from the accumulator register directly.
R3      medium    Stage 1 came to about 45% and ``|x|^2`` in one    The first sums and differences move into stage   stage-balance report
                  stage to about 1.1 ns at LVT.                     1, and ``|x|^2`` takes two stages.
R4      high      A legal lead never re-centred after a lead        Each branch has an aligned bit, cleared by       ``lead`` and ``startup`` runs
                  write, and transmit samples before the first      reset, a lead write and a range error. The next
                  receive sample gave the wrong lead.               receive sample of an unaligned branch
                                                                    re-centres it.
R5      high      Windows read before they were written fed SRAM    A window-valid bit travels with each sample,     ``startup`` run, gate simulation from
                  power-up contents into the taps, power and        and an invalid window gives zero.                random starts
                  update.
R6      medium    A core reset in the return half of a write        The core-side handshake flip-flops take no       ``core_reset_csr`` run
                  repeated the write after reset.                   core reset, done clears only when the
                                                                    synchronized request falls, and no access
                                                                    starts in core reset.
R7      medium    Register writes while frozen pulsed the update    The update pipeline has its own gate, closed     ``freeze`` and ``freeze_directed`` runs
                  pipeline's gate, and a stale update landed on     for the whole freeze. The coefficient gate
                  another coefficient.                              opens for a commit or a write, and updates in
                                                                    flight at freeze are dropped.
R8      medium    With zero running power after reset, the          The step is normalized by the leading one of     ``startup`` and ``workload`` runs
                  first normalized step was far beyond the          the largest of the running power, the
                  stability limit.                                  instantaneous power and a floor.
R9      low       A history of the previous pair gave the wrong     The history keeps the two odd-indexed samples    ``rate`` run at a negative offset
                  ``x[n-1]`` when an even position repeated.        of the previous window.
R10     low       Saturating the position stuck it at 511.99976     The position rounds half up with carry and       ``rate`` run across the half point and
                  instead of carrying into the pointer.             wraps modulo 512.                                the wrap
R11     low       The kit's single-port model of the SRAM ORs a     The project's own 1R1W model with the            ``workload`` run longer than one wrap,
                  write into the old word.                          Liberty's pins, write mask tied to ones.         sign-off macros check
R12     low       Changing ``TAPS`` after freeze moves the area     ``TAPS`` is set once from the first synthesis    first synthesis record
                  by about 7%.                                      and fixed before freeze.
R13     low       A 150 by 94 um core gave 54%, not 56%.            The core is sized from cells, taps and macros    floorplan check at placement
                                                                    at 56% and 1.6:1.
R14     low       Asynchronous assertion cannot come from           Assertion is synchronous, on the third clock     reset runs
                  synchronous-reset flip-flops behind a             edge with the port low.
                  synchronizer.
C1      high      The coefficient gate opens only for a commit or   All three adaptation gates are open while the    ``reset_core`` run (frozen and unfrozen),
                  a write, so a core reset could not clear the      core reset is asserted.                          gate simulation from random starts
                  coefficients, and a frozen loop kept its state.
C2      high      With no power floor, a low transmit level and     A programmable floor per term (``PFLOOR``,       ``lowpower`` run
                  an uplink residual drove updates of about 0.5     reset 2^10) joins the maximum that sets the
                  per step.                                         normalization.
C3      medium    Updates in flight at freeze were held by the      The valid bits run on the free clock and clear   ``freeze_directed`` run
                  closed gate and committed after release, and the  while frozen. The first two samples of each
                  correlator kept a stale ``y[n-1]``.               branch after a rate freeze are not correlated.
C4      medium    A frozen rate loop kept adding the last           While rate freeze is set the accumulators add    ``freeze`` run
                  proportional term, so the read position drifted.  only the nominal step and the integral term.
C5      high      A window was marked valid once the branch had     A window is valid only when all four samples     ``startup`` run with the lead at 256 and
                  written as many samples as its lead, although     were written since reset (full bit, or lead at   transmit one sample ahead
                  it could still need unwritten samples.            most ``wptr - 1``), tracked by good bits on the
                                                                    history entries.
C6      medium    The outcome of a request held high across a       ``csr_req`` high after the reset starts a new    ``csr_reset`` run
                  register port reset was undefined, so the         access, which is acknowledged, and an
                  requester and the block could deadlock.           interrupted write may be performed twice.
C7      medium    Every register access landed on the third         Five vector cases run ``cfg_clk`` at 10.04 or    ``lead``, ``rate``, ``saturation``,
                  ``clk`` edge after its ``cfg_clk`` edge, at one   9.96 ns, so the sampling edge walks across the   ``lowpower`` and ``freeze`` runs
                  fixed phase of ``cfg_clk`` to ``clk``. No test    ``clk`` period, and the bench fails unless
                  showed an access at another phase of the          every tenth of it is seen. The interface lists
                  asynchronous ``cfg_clk``, and no document said    the outcomes that move by one edge.
                  which outcomes move when the synchronizer takes
                  one more edge.
C8      medium    The edge at which ``NOMINAL_STEP`` takes effect   ``NOMINAL_STEP`` is taken after edge R-2 of a    ``rate`` and ``freeze`` runs
                  was not specified, and ``COEF_FREEZE`` cleared,   sample, as the RTL does it. Each of the four is
                  ``RATE_FREEZE`` set and cleared and               written in flight at its last edge that reaches
                  ``NOMINAL_STEP`` written in flight were never     a lone sample and at the edge after it.
                  run.
C9      low       The freeze checks at stages 22 to 24 of the       The three checks are removed, and the checks at  freeze window check in every run,
                  update pipeline change an outcome only for a      the issue and at the commit stay. The bench      ``fault_freeze_pulse`` as its bad input
                  freeze of at most three ``clk`` cycles, and two   fails any run with a freeze that the removed
                  register accesses are at least ten cycles apart,  checks would have seen.
                  so the checks were cells with no function.
C10     medium    The floorplan derived die and core from the       Die and core are settings of the floorplan       floorplan check at placement and on the
                  synthesized area on every run, so a netlist       stage at the frozen figures, and the             final database, ``floorplan_grown.def``
                  change moved the outline that the                 derivation is only reported beside them. The     as its bad input
                  specification fixes at RTL freeze.                floorplan check fails on any other outline.
C11     medium    Stage balance and fanout were judged only on      ``make signoff`` reports both from the final     stage-balance and fanout reports of the
                  the placed database, before the clock tree,       database, stage balance at SS with extracted     final database in the views
                  repair and ECO stages buffer and resize.          parasitics and propagated clocks.
C12     low       The flow timed the lockup latch to the first      The flow constraints drop that hold check, and   ``shift`` hold in sign-off, lockup line
                  ``clk`` flip-flop of chain 0 against a ``clk``    the ``shift`` mode keeps it.                     of the final report
                  edge under the falling ``cfg_clk`` edge, which
                  the ``shift`` mode never has.
C13     medium    A block at 1 GHz with about 44% of its core       Decap is placed in every second free gap after   sign-off DRC, LVS and IR drop on the
                  free carried no decap.                            the global-route repair, ahead of detailed       final database
                                                                    routing, and the rest stays free for the
                                                                    timing ECO.
E1      medium    The residual register feeds the rate              The new flip-flops take their clock from one     ECO clock report (``make
                  correlator and the update pipeline, so the        new buffer beside a leaf whose path from         eco-clock-report``, run 11), ``freeze``
                  nearest clock leaves at its end of the block      ``clk`` has no clock gate, and the report        run of ``pimc_eco`` on RTL and on the
                  lie behind the rate and update gates. An output   fails on a new flip-flop behind a gate           ECO's netlist (gate simulation),
                  register on such a leaf repeats a beat once       (``eco_clock_gated.tsv`` as its bad input).      ``equiv`` of ``pimc_eco``
                  ``RATE_FREEZE`` is set, and ``BYPASS`` on the
                  coefficient gate's leaf is never written.
E2      medium    33 flip-flops added to the nearest leaf would     The new buffer is driven from the leaf's         ECO clock report at SS and FF (every
                  roughly double its load and delay every 1.0       parent, serves only the new flip-flops and is    sink before and after, the largest
                  sink on it by 10 to 40 ps at SS.                  sized to the leaf's insertion delay. It is       move named), ``slack`` and ``clocks``
                                                                    listed under ``[frozen]``.                       of ``pimc_eco`` (run 11)
E3      low       A failing new path makes stock repair upsize a    Every 1.0 cell is locked in placement and        ``frozen`` placement of ``pimc_eco``
                  1.0 driver, and legalization then moves 1.0       untouched in repair, the patch places its cells  with the goal ``cells_moved`` 0 (run 11)
                  neighbours.                                       in free row runs itself, and new loads more
                                                                    than 10 um from a 1.0 net's driver hang behind
                                                                    a new buffer at that driver.
E4      low       With ``cfg_clk`` asynchronous, the access edge    The specification names the boundary beat        ``freeze`` run of ``pimc_eco``, with
                  can move by one ``clk`` edge, so the first        (edge R+19) and lists ``BYPASS`` among the       ``BYPASS`` written at the walking
                  bypassed beat is one of two adjacent beats.       outcomes that can move by one edge.              ``cfg_clk`` phase on both branches
F1      high      The timing models carry only the late             Each mode and corner has a late model and an     ``make view-readback``: output hold
                  clock-to-output arc, so hold at the outputs       early one, read with ``-max`` and ``-min``.      compared within 6 ps, and the late
                  reads up to 62 ps better through them than in                                                      model read for hold must fail
                  the block.                                                                                         (``late`` broken model)
F2      low       The read-back left out the reset inputs.          The reset arcs are setup against their           ``make view-readback`` (integration
                                                                    1000 ps bound, compared through the models;      notes, section Read-back of the views)
                                                                    they have no hold check in the block.
F3      low       The specification and the README said that the    Both now give the 7.52 mW drawn per SRAM         specification, section Floorplan;
                  IR analysis draws each SRAM at 2 mW.              (Liberty's 5.52 mW on the workload and 2 mW      integration notes
                                                                    added), above the required 2 mW.
F4      low       The integration notes gave no channel for the     Pins per edge, layers, pitch and the channel     integration notes, section
                  pin edges at the four-instance top.               width on the west, east and south edges are      Placement, subsection Channels
                                                                    derived from the abstract and the track
                                                                    pitches.
D1      medium    Four instances set the die's cost, and the        ``pimc`` keeps its frozen outline, and           floorplan check of ``pimc_t2`` in runs 15
                  derivative's cells grow by about 16%, so its      ``pimc_t2`` is a separate macro with an outline  and 16, integration notes, section
                  outline at 56% is larger and a top of four pays   of its own, frozen once and never grown. The     Derivative pimc_t2
                  for it four times.                                integration notes give both areas.
D2      medium    After an invalid window the tap delay holds       A sample is taken only after ``TAPS`` valid      ``lead`` and ``freeze_directed`` runs at
                  zero, so the correlator's first difference after  windows in a row, so the invalid sample and the  ``TAPS`` 2, with a lead write in
                  a re-centring carries the whole tap-1 term and    branch's next ``TAPS`` + 1 are not correlated.   mid-traffic checked against the model
                  kicks the rate loop.                              The specification states what the first valid
                                                                    sample's update does and why.
D3      medium    Whether the adder tree over four products needs   A trial outline from the first synthesis, a      run 15 (trial placement), its
                  its own stage, and which register copies the      trial placement that settles N and the copies,   stage-balance and fanout reports,
                  fanout report asks for, is known only after       then the RTL and outline frozen together.        floorplan check
                  placement in the outline.
D4      medium    Updates held while the coefficients are frozen    None needed: no update is issued or committed    ``freeze`` and ``freeze_directed`` runs at
                  could commit at unfreeze with stale residuals,    while frozen, and the first two samples of each  ``TAPS`` 2
                  and the first correlator difference after a rate  branch after the rate unfreeze are not
                  unfreeze spans the freeze.                        correlated.
D5      medium    The derivative's CI jobs cost as much as          The jobs of both levels are laid out on the      CI log of a fresh clone, time recorded in
                  ``pimc``'s, so in series CI takes about twice as  cores with pinned thread counts, the longest     the README, section Commands
                  long, and two 8-thread flows need 16 of the 15    first, and the measured time is recorded.
                  cores.
D6      high      With two or three taps the specified update lost  Updates with memory taps are normalized by the   convergence bench at ``TAPS`` 2 and 3,
                  the coefficients: each tap took a full step from  running power over every term and tap, and the   cases A and B, which fails on the source
                  its own term's power, and the rate loop and the   memory taps leak by 2^-11 at each commit.        before the change; model self-checks
                  taps shared one timing direction. ``pimc``'s      ``pimc``'s source builds ``TAPS`` 1 only, and    ``test_memory_tap_leak`` and
                  source accepted ``TAPS`` 3 without the rules of   the derivative's 2 and 3.                        ``test_update_against_float``
                  the derivative.
D7      high      The fanout check picked registers by name, so     The check finds its registers by connectivity,   ``make check-cases`` with
                  two branch-tag registers of 137 and 133 sinks     and every branch-tag copy that synthesis could   ``fanout_branch.sv`` and
                  went unseen in releases 1.0 and 1.1.              merge is a module of its own.                    ``fanout_coefficient.sv``, fanout
                                                                                                                     check of both levels
D8      high      On tones other than those of cases A and B the    The correlator takes the residual of the         convergence bench, ten cases at ``TAPS`` 2
                  memory taps took up an offset of about one        branch's previous sample against the centred     and 3, 11 of whose 20 runs fail on the
                  sample of the read position, which the residual   difference of the estimate, and the leak holds   source of commit 738aa83
                  correlation cannot see once the taps absorb it,   the free memory taps near zero, so the loop
                  and cancelled 27 to 29 dB.                        settles with the weight on tap 0. The filter
                                                                    centre is removed.
D9      medium    Synthesis names the bits of an unpacked register  Each product's registers are packed vectors      ``rtl`` check of ``pimc_t2`` on the
                  array of two words as one vector under the first  with a stage prefix (``stage15_high``,           synthesized netlists of both sources:
                  word's name, unlike the RTL reader, and the       ``stage15_low``, ``stage16_part``) in a block    271 registers differ before, none after;
                  ``rtl`` check of ``pimc_t2`` failed on the        of their own, so that the netlist names every    ``rtl`` and stage balance in ``make
                  filter's product registers and the resampler's    bit as the RTL does.                             signoff``
                  phase copies.
D10     high      On narrow or one-sided transmit bands the rate    The correlator takes the residual of the         convergence bench (``make test-converge-t2``)
                  loop of ``pimc`` ran away (``INTEG`` far off,     branch's previous sample against the centred
                  lead errors), and the derivative's filter-centre  difference of the estimate, every update is
                  term drove the loop off or held weight on a       normalized by the running power of both terms,
                  memory tap. The backward-difference correlation   and the filter centre is removed.
                  also responds to a misadjustment of the
                  coefficients, and each term's update, normalized
                  by its own power, overshoots when the two terms
                  are nearly proportional.
D11     high      On narrow bands on one side of the centre a       The correlation projects the residual and the    convergence bench (``make test-converge``,
                  common phase error of the coefficients still      centred difference on the direction of the       ``make test-converge-t2``), 30 of whose
                  moved the rate loop like a read-position error,   estimate between them, so a phase error gives    runs fail on the sources of commit
                  and the loop and the filter chased each other     none; the derivative takes each update's term    a9c1ad0; ``test_radial_correlation``,
                  (INTEG far off, 0 to 12 dB). With memory taps     and tap from a 16-bit LFSR per branch.           ``test_update_order``
                  the fixed round-robin order of the updates
                  diverged on some signals, even with the loop
                  frozen at the exact ratio.
======  ========  ================================================  ===============================================  ==========================================
