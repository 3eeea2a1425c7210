Regnitz-RRG design review
=========================

Before design work started, the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through the plan,
recomputed its budgets, and reported only faults that they could show with a
failing case. The plan was corrected and then fixed, and no requirement was
eased. A second review of the detailed scheduling and reset rules found three
more cases. The fixes below are part of the specification, and each case has a
testbench run or flow step that covers it. Rows P1 to P3 are the cases that the
SRAM clock gates of release 1.2 open. Rows Q1 to Q5 are the review of the
integration trial of release 2.1, in which four instances stand in a row under a
trial top. The lesser points of that review were taken into the plan: origins on
the track grid nearest 25 + 160 s um, an east margin, timing models written again
with the scan arcs, the lock-up latches listed for the structure check, no SRAM
power in the top's limits, the 13-cycle cases in a folder of their own, a second
top configuration at 1.3 GHz, the flat runs one after another, and 10 ps of
model optimism allowed against flat timing with a cause for any difference over
5 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A firmware read-and-clear slips into the free cycle between the read and
       the write of a datapath read-modify-write on the same word. A term is
       lost or counted twice, and a clear of the whole word also wipes the
       other accumulator in it.
     - high
     - The read waits for a cycle with no read-modify-write of its word in
       flight and clears only the accumulator it names, through the write
       mask.
     - ``accumulator_races``
   * - R2
     - At 600 Msps every accumulator port is busy in every cycle. With 8 links
       at twice their rate, a read of a disabled link never finds a free
       cycle and always ends in ``pslverr``.
     - high
     - The terms of samples n and n + 2 share one read-modify-write, added in
       order with saturation after each, so each SRAM is busy at most half the
       time.
     - ``accumulator_races``, ``workload``
   * - R3
     - The tap SRAM has one port. A burst that starts 81 to 111 cycles after
       the previous one loads while the previous bank is written back, and
       its FIR starts on a half-loaded bank.
     - high
     - Loads take priority and the write-back pauses. It still ends before
       the next burst but one can start.
     - ``errors``, ``back_to_back``
   * - R4
     - Link A has bursts at 0 and 64 in bank X. X is freed after the first
       write-back, and a burst of link C at 128 loads over A's live taps.
     - high
     - A later burst of the same link claims its bank and cancels the free.
     - ``errors``
   * - R5
     - An APB reset while the core serves an access, or a core reset of three
       cycles that the bridge misses, pairs an old acknowledge with a new
       access or leaves ``pready`` low for ever.
     - high
     - The core latches an access on request and drops one whose request
       falls first. After its reset the bridge waits for the acknowledge to
       be low, and it takes the core reset through a synchronizer that
       asserts at once.
     - ``apb_reset``, ``core_reset``, ``apb_races``
   * - R6
     - During a core reset the samples in flight either vanish against the
       one-in-one-out rule or leave ``residual_*`` unknown, and
       ``symbol_ready`` stays high for one edge, so a symbol is taken and lost.
     - high
     - Samples are discarded and ``residual_valid`` is low during the reset,
       the delay line's valid bits are reset, and ``symbol_ready`` is gated by
       the synchronized reset. The first accepting cycle of every port is
       specified.
     - ``core_reset``
   * - R7
     - A stalled symbol stream leaves 256-symbol-old entries in the ring. The
       link is cancelled and adapted against them, and the damage is written
       back. Throttling the shared port for one link would stall all links.
     - medium
     - Each window is checked against the link's symbol count, and an
       underrun or overrun passes the sample through with a status bit. The
       symbol port is never throttled for one link.
     - ``ring_stall``
   * - R8
     - A link that is disabled and enabled again while a bank still holds its
       old taps takes them up again instead of the centre-tap start.
     - medium
     - An enable change clears the link's bank tag, and a newly enabled link
       always loads the start values.
     - ``relink``
   * - R9
     - A step change applied at the input burst start reaches the last
       samples of the link's previous burst, which are still in the pipeline.
     - medium
     - Enable, step and bank are latched per burst and travel with every
       sample. A symbol is mapped with the constellation in force at its
       acceptance.
     - ``back_to_back``
   * - R10
     - Mapping accumulators by lane and beat overflows the 64 words at
       ``LANES`` = 6 and needs five writes a cycle at ``LANES`` = 10.
     - medium
     - Accumulators are mapped by tap pair, independent of ``LANES``, and the
       RTL is correct for every ``LANES`` from 6 to 10.
     - Runs at ``LANES`` 6 and 10, including ``accumulator_races``
   * - R11
     - Macros turned so that their pin edge faces north put M4 pins, a
       horizontal layer, on a horizontal edge, where they may be unreachable.
       The turned south row left 8.7 um per gap, and the fallback north row
       needed 196 um in a 177 um core.
     - high
     - Macros stand upright (R0 or MY) with the pin edge toward a channel of
       logic. A routed trial confirms the orientation, and the arrangement is
       checked at the smallest plausible cell area.
     - Routed trial with one macro of each type, floorplan check in CI
   * - S1
     - Nothing brought a link's sample count back in line with its symbol
       count after a pause. A link whose bursts stop while its symbols go on
       fails every window from then on and is never cancelled again.
     - high
     - At a burst start the link realigns its base to the symbol count when
       it is fresh or when the window of the burst's first sample is out of
       range.
     - ``ring_stall``
   * - S2
     - Disabling a link in mid-burst freed the bank that the burst was still
       using, so a burst of another link could load over it.
     - high
     - An enable change clears only the bank's tag, and the bank stays busy to
       the end of the burst that owns it. If its tag has been cleared, the
       bank is not written back and becomes free once its burst's updates have
       drained, 25 + 2 x ``BEATS`` edges after the burst's last sample or the
       start that cut it.
     - ``errors``, ``relink``
   * - S3
     - The core reset reached running bridge logic asynchronously through the
       bridge's reset synchronizer, so ``pready`` and ``pslverr`` could see
       different values of it in one cycle.
     - high
     - The ``pclk`` copy of the core reset passes a two-flop synchronizer
       before any bridge logic uses it.
     - ``core_reset``
   * - S4
     - The floorplan sized the core at 1.6:1 and added the margin outside it,
       so the die, which is the outline the chip sees, came out
       211.41 x 135.54 um (1.56:1). The floorplan check compared the aspect
       with the same setting and passed.
     - medium
     - The die is fixed at 214.272 x 133.92 um (1.600) with the same margin on
       every side, derived once in the specification. The check holds the die
       to 1.6 and the utilization to 54% as its own constants.
     - floorplan check (fails on the old die), sign-off goal ``die_area_um2``
   * - S5
     - An ``ACC`` read that the correlator took in the cycle in which the
       4,096-cycle count expired, or in the cycle before, cleared the
       accumulator and still completed with ``pslverr`` and
       ``STATUS.acc_timeout``, so its value was lost. A 4,096-cycle stream
       of framing-error bursts that keeps every accumulator SRAM busy reaches
       it.
     - medium
     - Release 1.1, a functional ECO: at the expiry the core withdraws the
       read and waits two cycles for the answer, so a read that was taken
       completes with its value and one that was not changes nothing.
     - ``accumulator_races`` of release 1.1, which sweeps the expiry across
       the window (fails on the 1.0 RTL at accumulators 164 and 165)
   * - P1
     - Release 1.2: an SRAM port is accessed at an edge that its own clock
       gate does not pass, so a read returns stale data or a write is lost.
       A ring drain, a second window read or a register-file access whose
       gate enable differs from the chip enable reaches it.
     - high
     - Each gate enable equals its port's chip enable at every edge: the
       ring's enable is loaded a cycle ahead from the same next state, the
       tap SRAM's is the same register, and each register-file port takes
       its own enable. Every gate is forced on in core reset.
     - ``make sram-clocks`` (pulses against accesses at all 13 pins in
       ``workload``, ``idle`` and ``partial``), the twelve bench runs,
       sign-off ``equiv`` on the netlist
   * - P2
     - Release 1.2: a gate enable arrives late at SS. The gate's latch closes
       at the edge at the gate, about 100 ps before the SRAM's, and the
       register files' enables come through the correlator's job logic, so
       an edge is lost or a glitch reaches the SRAM.
     - medium
     - The ring and tap enables come straight from registers. Each gate is
       placed by its SRAM, and the layout reports every gate's enable path
       at SS after the tree.
     - sign-off ``slack`` (clock-gating setup at SS with OCV),
       ``reports/cts_sram_gates.rpt``
   * - P3
     - Release 1.2: in shift the SRAM gates must pass every edge, like the
       root gates, or the SRAM clock pins see a different clock in shift
       than the constraints of the shift mode assume, and a gate left closed
       by a leftover enable hides hold paths at the SRAM inputs.
     - low
     - Every SRAM gate's test input is ``scan_enable``, so the gates are
       forced on while the chains shift. The SRAMs are not on a chain and
       their contents are not kept across a shift, as in 1.1, where their
       clocks ran free.
     - floorplan check (every clock gate reaches ``scan_enable``), sign-off
       ``slack`` in shift mode, ``scan_shift`` (all 16 chains flush)
   * - G1
     - Release 1.3: at 769.2 ps a 10 ns ``pclk`` period holds 13 ``clk``
       cycles instead of 12, so every APB access reaches the core at another
       cycle than at 833.3 ps. A race that depends on where an access lands
       (an accumulator read against its 4,096-cycle expiry or the
       correlator's freeing, a write against a burst) can end otherwise.
     - medium
     - The RTL counts the expiry in ``clk`` cycles and synchronizes every
       crossing, so only the cycle of arrival moves. The reference model
       counts the cycles of a ``pclk`` period in one constant, which
       ``scripts/grade_cases.py`` sets to 13 to write the cases for 769.2 ps.
     - ``make bench-1300`` (all twelve runs at 769.2 ps on cases for 13
       cycles, ``LANES`` 6, 8 and 10); ``make bench`` (the committed cases at
       both periods, ``accumulator_races`` a listed miss at 769.2 ps)
   * - G2
     - Release 1.3: spare cells tie every input low and leave every output
       open. A spare that is joined by mistake to a function net, left
       loose, or stitched into a scan chain would change the function or the
       test.
     - low
     - Each cluster has its own tie cell and net, the spares and ties are
       dont_touch, and the spare flops have no scan pins.
     - ``check_spares`` (own check), sign-off ``equiv``, ``rtl`` and
       ``structure``, ``scan_shift``
   * - E1
     - Release 1.3.1: firmware writes 1 to ``STATUS.clipped`` at the edge at
       which a saturated residual sets it.
     - low
     - The bit's next state is the clear ORed with the event, as for the
       other bits, so the event wins and the bit stays set. Release 2.0 keeps
       this in the folded RTL.
     - 2.0: ``saturation`` run of the locked bench at ``LANES`` 6, 8 and 10 at
       both periods (``make bench``, ``make bench-lanes``) and the set-edge
       cases of ``make clipped-status``; 1.3.1: the patched bench at 119c305
   * - E2
     - Release 1.3.1: a core reset in mid-burst while residuals saturate.
     - low
     - In 1.3.1, ``STATUS[7]`` and ``IRQ_MASK[7]`` clear in reset through a
       spare gate on their ``D``, and ``residual_valid`` qualifies the two
       out-of-range flops, which have no reset. In 2.0 the clipped flag,
       ``STATUS[7]`` and ``IRQ_MASK[7]`` are reset registers.
     - 2.0: ``core_reset`` run of the locked bench at every ``LANES``, the
       reset cases of ``make clipped-status`` in four states, and
       ``four_state`` on the final netlist; 1.3.1: the same runs at 119c305
   * - E3
     - Release 1.3.1: the eleven spare flops that the ECO uses have no scan
       input, so scan no longer reaches them, and faults on their ``D`` cones
       are not covered by scan tests.
     - medium
     - They are tested by the functional bench only, which reaches each of
       them (the clip terms, ``STATUS[7]``, ``IRQ_MASK[7]``, the five access
       selects and the two answer bits). The 16 chains and their flops are
       unchanged.
     - ``scan_shift`` (all 16 chains flush on the 1.3.1 netlist); patched
       bench and coverage
   * - E4
     - Release 1.3.1: the cone comparison pairs registers by name, and the
       registers that the patch adds are unknown to the routed netlist.
     - medium
     - Each new register takes the name of the spare flop chosen for it, so
       both netlists share its state, and the patched netlist is simulated
       against the new one on two sets of patterns.
     - ``scripts/eco_patch.py`` log; sign-off ``equiv`` (final netlist
       against the patched synthesis) and ``rtl`` (against the patched RTL)
   * - E5
     - Release 1.3.1: a spare flop clocked from a leaf that another
       register's enable gates would load at the wrong cycles.
     - high
     - Each spare flop takes the nearest leaf net whose chain of clock gates
       toward the root equals its register's in the patched synthesis.
     - sign-off ``equiv`` (clocks are compared), ``four_state``,
       ``check_spares`` (each used flop's clock traced to a tree cell), the
       clear and reset runs of the bench
   * - E6
     - Release 1.3.1: rerouting the changed nets moves held wiring, clock
       trunks or the upper layers.
     - medium
     - The changed nets are routed in a session of their own with every
       other net held as special wiring, and the splice checks every other
       net's text.
     - sign-off ``frozen`` (base layers, clock tree, M8, M9, V7, V8 held),
       ``goals`` (``nets_rerouted``), ``scripts/def_splice.py``
   * - E7
     - Release 1.3.1: the new flag loads the residual's critical path, and the
       new read bits the register file's read path.
     - high
     - The out-of-range terms are registered in spare flops and combined a
       cycle later, off the residual path. The new read bits are decoded from
       the request as it is latched and ORed in after the answer register, so
       no read-path net gains a load. The selects' flops load the access
       registers' clock leaf, which costs the worst answer path 2 ps. The clip
       tap still costs the residual 6 ps, 1.2 ps more than the goal allows.
     - sign-off ``slack`` and ``goals`` in both grades; the worst residual
       and answer endpoints before and after in ``runs/eco131.rst``
   * - E8
     - Release 1.3.1: the patched bench must keep passing at every
       ``LANES``, not only at the layout's 8.
     - low
     - The layout targets stay at ``LANES`` 8, and the bench targets run at 6,
       8 and 10 at both periods.
     - 2.0: ``make bench-lanes`` in CI and ``make bench`` at ``LANES`` 8 on the
       folded RTL; 1.3.1: ``make eco-bench-lanes`` at 119c305
   * - D1
     - Release 2.0: 1:1.6 at 54% lands above the first die-area goal once the
       spare and revision cells count, because that goal was taken from the
       wide block's netlist.
     - medium
     - Spare and revision cells count toward the 54%, the goal spans 28,600 to
       29,600 um2, and the outline is fixed at the derivative's RTL freeze
       (commit fdab9dc).
     - ``scripts/outline.py`` (135.0 x 216.0 um, 29,160 um2, 53.9%); sign-off
       ``size`` and ``goals`` (die area goal) of both 2.0 configurations in
       runs ``record20`` and ``release20`` (``runs/release20.rst``)
   * - D2
     - Release 2.0: sign-off measures only the die's area, so the wide 1.3
       layout would pass the derivative's outline goal.
     - low
     - The floorplan check holds height over width at 1.6, utilization at
       54%, each pin group on its edge and each macro's orientation on the
       final layout.
     - ``check_floorplan`` in ``make own-checks`` of runs ``record20`` and
       ``release20`` (1.6000, 53.95%); it fails on the wide 1.3 DEF
       (``scripts/check_floorplan_test.sh``, ``runs/own_checks20.rst``)
   * - D3
     - Release 2.0: with 1.3.1's bench and the derivative's limits in the lock,
       ``lock`` fails at the commits of 1.0 to 1.3.1.
     - low
     - The README says so and how each release rebuilds from its commit; the
       layouts still rebuild exactly and the recorded verdicts stand.
     - README, section Earlier releases; run ``rebuild131`` at 119c305 (1.3
       and 1.3.1 DEFs as recorded, ``lock`` failing)
   * - D4
     - Release 2.0: the constellation SRAM has its pins on a short edge, and
       the plan's first candidate has the ring and tap pin edges facing each
       other across 64 um.
     - low
     - Every pin edge faces at least 10.8 um of logic before another macro,
       facing pin edges stand at least 30 um apart and no macro stands in
       front of a pin group. The chosen candidate B has no facing pin edges.
     - run ``study`` (``runs/floorplan20.rst``); ``check_floorplan`` on the
       final layout and sign-off ``routing`` (no pin-access errors) in runs
       ``record20`` and ``release20``
   * - D5
     - Release 2.0: the wide block's grid of 33 clusters leaves flops about
       21 um from a cluster, against the 20 um rule.
     - low
     - 40 clusters of the wider mix are placed over the logic area that a
       trial placement shows, and counted in the outline.
     - ``check_spares`` (largest flop to cluster distance, 20 um at most) in
       runs ``record20`` and ``release20``: 17.6 um; it fails on a layout with
       one cluster removed (``scripts/check_spares_test.sh``,
       ``runs/own_checks20.rst``)
   * - Q1
     - Release 2.1: with no registers of its own on the slot ports, the top's
       budgets count from the ``clk`` port, about 260 ps ahead of each slot's
       internal registers, whose models ask about 205 ps of hold at SS. Every
       composite and symbol input misses hold by about 190 to 240 ps, and
       ``symbol_ready`` and the residual miss setup.
     - high
     - The top registers the slot interfaces as the chip does, a register
       stage on composite and residual and a register slice with a skid buffer
       on the symbol handshake, clocked from a branch balanced to the model's
       insertion after each slot's pin. The APB decoder is combinational, and
       the top repairs hold at the slots' APB pins.
     - sign-off ``slack``, ``sdc`` and ``clocks`` of both top configurations;
       ``make quad-clocks`` and the flat run in run ``quad21``
       (``runs/quad21.rst``); the top's bench (``make bench-quad``)
   * - Q2
     - Release 2.1: at 1.2 GHz the block drops 2.19% on VDD and 2.50% on VSS,
       so a top judged at 3% passes with 1% of its own, about 3.5% in all.
     - high
     - The limit is shared between the levels: the block at most 2.6% per
       rail, the top at most 0.4% (both locked).
     - sign-off ``ir`` of the block (2.23/2.54% at 1.3 GHz) and of the top
       (0.36/0.36%) in both grades, run ``quad21``
   * - Q3
     - Release 2.1: the 2.0 abstract obstructs M1 to M9 over the whole outline
       and its M9 straps stop 4.3 um inside it, so a top strap that touches
       them is a short in the obstruction and one that does not leaves each
       rail in pieces.
     - high
     - Bump pads on the Pad layer land through V9 on every slot's M9 straps
       and on the top's own M9, joined on Pad. The 2.1 abstract leaves out only
       the M9 obstruction; the block's layout is unchanged. The second way
       (straps continued into the margins and joined on M8) was tried at
       placement and not taken, because it changes the block's layout.
     - sign-off ``macros``, ``grid``, ``routing``, ``ir``, ``drc`` and
       ``lvs`` of the top; ``make quad-floorplan-check`` (pads, supply over
       the slots); ``doc/integration.rst``, Supply join
   * - Q4
     - Release 2.1: the block's RTL ties ``scan_out`` low (the chains are
       inserted in its layout), and the top is simulated on its blocks' RTL,
       so a chain flush in the top's sign-off bench fails.
     - medium
     - The 16 top-level chains are flushed by the project's scan-shift script
       on the final netlists of both levels, with a lock-up latch at each
       slot boundary.
     - ``make quad-scan-shift`` (288 and 3,328 or 3,332 shifts a chain); it
       fails on a chain broken at a slot boundary
       (``scripts/quad_scan_shift_test.sh``)
   * - Q5
     - Release 2.1: different locked cases in different slots at once break
       each other. ``core_reset`` in one slot resets the others through the
       shared ``rst_n``, and the APB-timed cases lose their cycle on the shared
       bus.
     - medium
     - Cases that touch neither reset nor cycle-timed APB run on all four slots
       at once; the reset and APB-timed cases run one slot at a time with the
       others idle. ``saturation`` was found to be APB-timed too and runs alone.
     - the top's bench: every locked case in some slot, every rotated case in
       every slot (``make bench-quad``, ``bench-quad-1300``)
   * - V1
     - Release 2.2: a gate for the constellation SRAM enabled from the pins'
       accepted symbol passes edge s, but the SRAM reads the symbol registered
       at s at edge s+1, so an isolated symbol gets the previous lookup's point
       and an APB access with no traffic gets no edge.
     - high
     - The gate takes the SRAM's own chip enable, ``symbol_accept ||
       access_run``, both registers, and hangs on the free clock; no port path
       reaches it.
     - ``make gate-test`` (isolated symbols, APB write and read-back with no
       traffic, every SRAM edge against its access) on RTL and on the final
       netlist in the own checks; ``make gate-test-mutants`` kills the gate
       enabled from the accepted symbol and 13 other mutants; sign-off
       ``bench``, ``gatesim`` and ``clocks`` of both grades
       (``runs/rev22.rst``)
   * - V2
     - Release 2.2: an SRAM clock advanced by its hold cells' delay at FF costs
       more at SS and moves its gate's clock pin too, so the SRAM inputs and the
       gate's enable lose setup.
     - high
     - Each gate's advance is its SRAM's hold-cell delay at FF in 2.0 times
       the gate's own SS/FF insertion ratio, bounded by the SS slack of its
       inputs and its enable less 25 ps, and is made through a buffer of its
       own on a higher tree net, so no register branch carries its wire.
     - sign-off ``slack`` in both grades; ``make sram-table`` before and after
       (input, enable and output slack and hold cells of each SRAM, in
       ``runs/rev22.rst``)
   * - V3
     - Release 2.2: 14 top flops reset asynchronously and the kit has no scan
       flop with a reset; swapped scan flops no longer match the top's tree
       pattern and would hang on the root net, about 240 ps early.
     - medium
     - The 312 flops without reset are swapped and stitched in the top's
       layout; the tree's register pattern takes scan flops and the tree stage
       stops if a cell other than a slot is left on a root net; the 14 others
       stay off the chains with their reason.
     - ``make quad-scan-shift`` (fails on a chain broken among the new flops),
       ``make quad-clocks``, sign-off ``slack`` and ``sdc`` of both top
       configurations (``runs/rev22.rst``)
   * - V4
     - Release 2.2: moving the residual registers next to the north pins moves
       about 140 ps of route from the output port's path (+174 ps) into the
       subtract, round and saturate stage (+47 ps).
     - low
     - Dropped: the residual registers stay where 2.0 put them.
     - none needed; the port's slack stays in sign-off ``sdc`` and ``slack``

The budget review found the timing budgets to close: about 630 ps of logic per
update-loop stage, 580 ps for the accumulator read after the SRAM's derated
240 ps, 390 ps for the root clock-gate enables and 300 ps or more at the ports.
Recomputed in the specification with the setup uncertainty and a skew reserve,
the accumulator read leaves 509 ps, too little for an adder behind the SRAM.
The design registers all SRAM read data before any adder, so no path behind an
SRAM needs more. Leakage at TT was found to be under 1% of full-load power even
at 32% SLVT. The idle, partial-load and IR-drop budgets could not be shown to
pass or fail without activity data and are measured from the first full run.
