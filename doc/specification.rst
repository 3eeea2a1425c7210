Regnitz-RRG specification
=========================

Regnitz-RRG rebuilds a satellite hub's own outbound carrier, link by link, so
that the modem can subtract it from the composite signal that the channelizer
delivers. For every composite sample the block computes a reference from the
link's transmitted symbols and its adaptive taps, puts out the residual
(composite minus reference), and updates the taps from that residual. Up to 16
links share the block. Each arrives as bursts of 32 complex samples at two
samples per symbol, and the transmitted symbols of all links arrive on a port
of their own, already delayed by the round trip.

The block is one flat hard macro in ASAP7, closed at 1.2 GHz, with ten SRAMs.
The plan asked for about 50,000 placed cells. The release layout holds 58,118
(52,524 from synthesis, 490 for scan, 1,186 in the clock tree, 161 port buffers,
81 tie cells, 1,432 for hold and 2,244 for setup and slew repair), because the
registers are kept as written and scan, the tree and repair add their cells;
eight MAC lanes are the fewest that meet 600 Msps. The top module and sign-off level is
``regnitz_rrg``. Its ports, registers, handshakes and reset behaviour are in the
interface description (``doc/interface.rst``). The adaptive rule follows two
published equalizers, with the known transmitted symbols in place of blind
decisions (see `References`_).


Data flow
---------

A composite sample is captured at the south edge and enters a delay line of
fixed length while the scheduler makes the link's taps ready. The symbol intake
maps each incoming symbol index to a constellation point and writes it into the
link's ring. When the sample leaves the delay line, the FIR multiplies the
16-symbol window by the 16 taps of the sample's phase, and the residual unit
subtracts the result from the delayed composite. The residual leaves at the east
edge and is also fed back to the update lanes, which adjust the taps and feed
the correlation accumulators.

======================  =======================================================
Unit                    Function
======================  =======================================================
``rrg_apb_bridge``      APB3 slave on ``pclk``. Carries one access at a time to
                        the core by a request and acknowledge handshake.
``rrg_registers``       Register file on ``clk``: status, interrupt mask, link
                        table, and the core side of the handshake.
``rrg_scheduler``       Frames bursts, counts each link's samples and symbols,
                        checks windows, assigns tap banks, orders tap loads and
                        write-backs, and drives the root clock-gate enables.
``rrg_symbol_intake``   Maps each symbol through the link's constellation (one
                        64x28 SRAM) and writes the point into the link's ring.
``rrg_symbol_ring``     256 symbols per link in four 256x64 SRAMs, and the
                        window registers.
``rrg_tap_bank`` (two)  32 complex taps (two phases of 16) of the link that
                        owns the bank, with load, write-back and update ports.
``rrg_fir``             ``LANES`` complex MAC lanes, adder tree and beat
                        accumulator.
``rrg_residual``        Composite delay line, subtraction, rounding and
                        saturation, output registers.
``rrg_tap_update``      Residual fan-out registers, ``LANES`` update lanes and
                        the saturating tap adders.
``rrg_correlator``      Pairs update terms, read-modify-writes the accumulators
                        in four 64x64 1R1W SRAMs, and serves firmware
                        read-and-clear.
wrappers                ``rrg_sram_*``, ``rrg_clock_gate``, ``rrg_sync`` and
                        ``rrg_reset_sync`` hold every macro, clock gate and
                        synchronizer.
======================  =======================================================

The idle tap sets of all links live in one 256x64 tap SRAM, 16 words per link
with two complex taps a word. The ten SRAMs are therefore five
``fakeram_256x64`` (ring and taps), one ``fakeram7_64x28`` (constellations) and
four ``fakeregfile_64x64`` (accumulators).


Parameters and constants
------------------------

``LANES`` is a parameter of ``regnitz_rrg`` from 6 to 10. Its default is the
macro ``RRG_LANES``, which ``rrg_pkg.sv`` sets to 8 unless the build defines
it, and the testbench reads the same macro. A change of ``LANES`` changes the
beat count, the tap select and the number of lanes, and nothing else.

==================  =====================  ====================================
Name                Value                  Meaning
==================  =====================  ====================================
``BEATS``           ceil(16 / ``LANES``)   Cycles per sample: 3 at ``LANES`` 6
                                           and 7, 2 at 8, 9 and 10
``VISIBLE``         ``BEATS`` + 9          Tap visibility distance in cycles,
                                           11 at ``LANES`` = 8
``LATENCY``         20 + ``BEATS`` + 4     Cycles from a composite sample to
                                           its residual, 26 at ``LANES`` = 8
                                           and 27 at 6
``WINDOW_LATENCY``  3                      Cycles from a window request to the
                                           window (internal)
==================  =====================  ====================================

Tap j (0 to 15) is handled in beat j / ``LANES`` by lane j mod ``LANES``
(integer division). At full load the composite port carries a sample every
``BEATS`` cycles, so the aggregate rate is 1.2 GHz divided by ``BEATS``, which
is 600 Msps at ``LANES`` = 8 and 400 Msps at 6 or 7.

``LATENCY`` is the same for every sample. Its 20 cycles cover the tap load and
the window read that come before the first tap read, and the 4 after the last
beat cover the adder tree, the beat accumulation and the residual register, which
is also the port register. Throughout this document an edge is a rising edge of ``clk``,
and the sample at ``a`` is the sample accepted at edge ``a``. The residual of
the sample at ``a`` is driven at edge ``a + LATENCY`` and is on the port in the
following cycle.


Arithmetic
----------

All values are two's complement. ``x >>> k`` is an arithmetic right shift, that
is, the floor of x / 2^k, and ``sat_n`` clamps to the range of an n-bit signed
number. Every quantity below is computed exactly before the stated shift or
clamp.

===============  ==============================================================
Quantity         Format
===============  ==============================================================
Composite c      12-bit I and Q, ``composite_sample`` = {Q, I}
Symbol point s   6-bit I and Q, from the constellation
Tap w            16-bit I and Q with 14 fraction bits, so 16384 is one
FIR tap ``w12``  ``w >>> 4``, the upper 12 bits of each of I and Q
Residual e       12-bit I and Q, ``residual_sample`` = {Q, I}
Update term u    I and Q, at most 11 bits after the shift
Accumulator      16-bit I and Q
===============  ==============================================================

For a cancellable sample with window symbols s_0 to s_15 and taps w_0 to w_15 of
its phase, the reference sum is

.. code-block:: text

   SI = sum over j of ( w12I_j * sI_j - w12Q_j * sQ_j )
   SQ = sum over j of ( w12I_j * sQ_j + w12Q_j * sI_j )

which needs at most 23 bits. The residual divides the sum by 32 and rounds half
up before it saturates:

.. code-block:: text

   eI = sat12( (32 * cI - SI + 16) >>> 5 )
   eQ = sat12( (32 * cQ - SQ + 16) >>> 5 )

A pass-through sample has S = 0, so its residual equals its composite. A tap of
one therefore maps a full-scale symbol to half of the composite's full scale.

A residual whose I or Q saturates sets ``STATUS.clipped``. The residual stage
registers a clipped flag with the residual itself, from the out-of-range terms
of the rounded difference and the valid of the held composite, so the flag marks
exactly the residual on ``residual_*`` beside it. The register file ORs it into
``STATUS[7]`` at the next edge, and ``irq_level`` follows a cycle after that. The
function and the timing at the ports are those of release 1.3.1, which built the
same bit from spare cells in a metal-only ECO with its own structure (terms
registered without reset, accesses decoded from the request, bits ORed in after
the answer register). Release 2.0 has none of that structure.

Each cancellable sample then updates the 16 taps of its phase with the residual
times the conjugate of the tap's symbol, shifted right by the link's step:

.. code-block:: text

   shift = 8 + STEP                        (8 to 15)
   uI_j  = (eI * sI_j + eQ * sQ_j) >>> shift
   uQ_j  = (eQ * sI_j - eI * sQ_j) >>> shift
   w_j   = sat16(w_j + u_j)                (I and Q apart)
   acc_j = sat16(acc_j + u_j)              (I and Q apart)

Here ``STEP`` is the value latched at the burst's start, and e is the saturated
residual. The shift truncates toward minus infinity. The taps of one link and
phase are updated in order of acceptance, and so is each accumulator.

A fresh link starts with phase 0 tap 8 at one (I = 16384, Q = 0) and every
other tap of both phases at zero. With these values a phase-0 sample gets the
residual e = c - 32 s_8, where s_8 is symbol n - 8 of its window, and a phase-1
sample gets e = c.

The update is the stochastic-gradient (LMS) rule of both equalizers in the
references (*Efficient FPGA implementation of MCMA blind equalization
algorithm*, section 2.1.3, and *Multi-modulus blind equalization algorithm based
on point decision and FPGA implement*, section 1). Because the transmitted
symbols are known, the residual takes the place of the blind error. The step is
a power of two applied as a shift, as in sections 2.1.4 and 2.2 of the first
paper, and the products are truncated, as in section 2.2 of both. The two
samples per symbol follow section 2.1.2 of the first paper, and the centre-tap
start follows its section 1.3 and section 3 of the second.


Bursts and framing
------------------

A burst is 32 samples of one link, and its first sample has
``composite_start`` = 1. The samples take positions 0 to 31. Position i has
phase i mod 2 and a window whose newest symbol is ``base + i / 2``, where
``base`` is set at the burst's start (see `Window and realignment`_). Both
phases of a symbol period therefore see the same window, each through its own
16 taps, which makes the filter fractionally spaced at half a symbol.

The scheduler runs on the free clock and handles every accepted sample in this
order:

#. If the previous accepted sample of any link came fewer than ``BEATS`` edges
   before, the sample passes through and sets ``STATUS.rate``. It takes no
   position, opens and closes no burst, and still counts as the previous
   sample for the next one. The first sample after a core reset has no
   previous sample.
#. If ``composite_start`` = 1 and a burst is open (fewer than 32 positions),
   that burst ends here and ``STATUS.framing`` is set. Its earlier samples were
   handled normally. In either case the sample opens a new burst of its link
   at position 0.
#. If ``composite_start`` = 0 and a burst of the same link is open, the sample
   takes the next position. The burst closes after position 31.
#. Otherwise, with no open burst or an open burst of another link, the sample
   passes through and sets ``STATUS.framing``. It takes no position, and the
   open burst stays open.

At the burst's start the link's ``ENABLE`` and ``STEP`` and the tap bank are
latched, and they travel down the pipeline with every sample of the burst. A
sample that holds a position is then cancelled unless one of these causes
applies:

==================================  ============  =============================
Cause                               Status bit    Scope
==================================  ============  =============================
Link disabled at the burst's start  ``disabled``  Whole burst
No tap bank at the burst's start    ``no_bank``   Whole burst
Window not yet written              ``underrun``  One sample
Window already overwritten          ``overrun``   One sample
==================================  ============  =============================

A sample that is not cancelled passes through with a reference of zero, makes
no tap or accumulator update, and sets exactly one status bit, that of its first
cause in the order ``rate``, ``framing``, ``disabled``, ``no_bank``,
``underrun`` and ``overrun``. The ``framing`` bit that a start sets when it cuts
a burst short is an extra event and does not make the start sample a
pass-through.


Symbols and the ring
--------------------

A symbol accepted for link L is mapped through constellation ``LINK[L].SELECT``
as the constellation SRAM holds it at the acceptance edge. The symbol gets the
number k = A_L, where A_L counts the link's accepted symbols since core reset
and wraps at 16 bits, and is written to ring slot k mod 256. Symbols of a
disabled link are mapped, counted and written like any other.

Word w of a link's ring (slots 4w to 4w + 3) lies in ring SRAM w mod 4 at
address 16L + w / 4, four 12-bit symbols ({Q, I}) a word. A 16-symbol window
spans at most five consecutive words, which lie in four different SRAMs except
for the first and last, so any window is read in at most two SRAM cycles. The
ring SRAMs have no write mask, so the intake keeps the partly filled word of
each link in registers and writes the whole word each time.

The ring always takes a symbol, and the symbol port is never throttled for one
link. A symbol accepted at edge s can be read from edge s + 8 on, and the ring
reads for the sample at ``a`` happen after edge ``a + 8``. Every symbol accepted
at or before the sample's own edge is therefore in the ring when its window is
read.

A completed word waits in a buffer of six entries until its SRAM is free, and
each SRAM takes one waiting word a cycle. A window read holds all four SRAMs
for one cycle. When the window does not start on a word boundary, its first and
last words (w and w + 4) lie in one SRAM. Each tap bank keeps a copy of the last
word w + 4 that its windows read from such an SRAM, with its link and word
number, and drops the copy when that word is written. A window that finds word
w or w + 4 in its bank's copy reads the other one in the first cycle. Otherwise
it holds the SRAM of word w for a second cycle to read word w + 4, which its
bank then keeps. ``symbol_ready`` is 1 only in a cycle after one in which the
buffer held at most one word, which leaves room for the four symbols that the
intake already holds when it falls. The bounds of the interface follow from
these rules:

* At ``BEATS`` = 2 windows come at most every second cycle. Within a burst the
  window moves on one symbol a sample, so only the first window on each word
  holds an SRAM for a second cycle. A start that continues the link's base
  after a burst of one or two samples moves the window on by 16 symbols from
  the burst's first, so that its word w is the copy. The window of a start
  therefore needs a second cycle only when the start realigns to another place,
  follows a longer burst, or finds its copy written since. At most every other
  window of a bank does so, when its starts alternate between continuing and
  realigning. With both banks on one SRAM, that SRAM is held for at most 5
  cycles in a row and is free at least twice in any 8 cycles.
* The last word arrives 3 cycles after ``symbol_ready`` falls. In the worst case
  five of the six words wait for one SRAM held in this way, the fifth leaves at
  most 21 cycles after the words have arrived, and ``symbol_ready`` rises one
  cycle later: 3 + 21 + 1 = 25 cycles. A constellation access that starts next
  to the run adds one, which gives 26, within the 39 of the interface.
* At ``BEATS`` = 3 an SRAM is held for at most two cycles in any three, so the
  run is 3 + 15 + 1 = 19 cycles, or 20 with an access.
* After a run of 4 cycles or more the intake is empty, so no word arrives for 4
  cycles, and ``symbol_ready`` stays 1 for 5 cycles apart from the one cycle in
  which a constellation access starts.
* Over 128 cycles the port takes the fewest symbols when the partly filled words
  of the 16 links are completed by one symbol each, at the moments that keep the
  most words waiting, and every further word costs four symbols. A search over
  every timing of the words, with the buffer and the intake full at the start
  and the SRAM held as above, gives 38 symbols at ``BEATS`` = 2 and 60 at
  ``BEATS`` = 3 (``scripts/symbol_rate.py``). A transfer takes at least five
  ``pclk`` cycles, so at most four constellation accesses start in 128 cycles,
  which leaves 34 and 56.


Window and realignment
----------------------

For the window check of the sample at ``a`` of link L, let A be A_L and F be the
smaller of 224 and the link's total count of accepted symbols since reset, both
taken after every symbol accepted at edges up to and including ``a``. With the
window's newest symbol n, let d = A - 1 - n, taken as a signed 16-bit number.

* If d < 0, the window is an underrun.
* Else, if d + 16 > F, the window is an underrun when F < 224 and an overrun
  when F = 224.
* Else the window is held, and window symbol j (0 to 15) is symbol n - j.

The ring has 256 slots per link, but the check keeps only 224. The other 32
cover the symbols that can arrive, at most one per edge, between the check at
``a`` and the end of the window read, which comes well before ``a + 32``. If you
set ``DELAY`` above 208, the first window after a realignment always fails the
check.

At every burst start of an enabled link, whether or not it finds a tap bank,
the link's base is set. It continues as the previous base plus 16 unless the
link is fresh, or unless position 0 would fail the window check with that base.
In those cases the link realigns, and the base becomes A - 1 - ``DELAY``, with A
taken at the start sample as above. After a realignment the newest symbol of
the window of position 0 lies ``DELAY`` symbols before the newest accepted
symbol.

Realignment at a failing first window lets a link whose bursts stopped while
its symbols went on cancel again at its next burst. Without it the link's
sample count would stay behind its symbol count for ever.


Tap banks
---------

Two tap banks hold the taps of the links being cancelled. Each bank has an
owner tag, which names a link or is empty, and is either busy or free.

At the start of a burst of an enabled link the scheduler picks the bank in this
order:

#. A bank whose tag names the link is claimed and used as it is, whatever its
   state. If it was being written back or freed, the free is cancelled, and the
   update loop continues across the burst boundary.
#. Otherwise the lower-numbered free bank is taken. Its tag is set to the link
   and it is loaded, with the start values if the link is fresh (which clears
   fresh), or else with the link's 16 words from the tap SRAM.
#. Otherwise the whole burst passes through with ``STATUS.no_bank``. The link's
   tag and fresh state do not change.

The tap SRAM has one port, so a start that would load a bank from it while an
earlier load from the SRAM is still running also passes through with
``STATUS.no_bank``. A load runs for at least 16 cycles after its start, and the
exact end is left free up to 24 cycles. A fresh link loads the start values
without the SRAM and is not held back by a running load. With starts at least
32 x ``BEATS`` cycles apart this never happens.

A bank is busy from the start of the burst that takes or claims it until that
burst has ended and its updates have drained. A burst ends at position 31 or at
the start that cuts it short, so the bank of a burst that stays open stays busy
until the next start. Let e be the edge of that last sample or cutting start.
The updates have drained 25 + 2 x ``BEATS`` edges after e. While the bank's tag
still names the link, its 16 words are then written back to the tap SRAM, one
an edge, and the bank becomes free and keeps its tag. A start accepted at e +
42 + 2 x ``BEATS`` or later (e + 46 at ``LANES`` = 8) can take it, one edge
later for every edge at which the write-back pauses (see below), and one more
plus the other bank's remaining write-back when that bank is written back
first. A start accepted fewer than 25 + 3 x ``BEATS`` edges (31 at ``LANES`` =
8) after the start that took or claimed a bank never takes it.

A write that changes a link's ``ENABLE`` bit makes the link fresh and clears the
tag of any bank that names it. A bank that is in use stays busy to the end of
its burst. If its tag has been cleared, the bank is not written back and becomes
free once its burst's updates have drained, so a start accepted at
e + 25 + 2 x ``BEATS`` or later (e + 29 at ``LANES`` = 8) can take it. A bank
whose write-back is running when the tag is cleared stops it and becomes free
for a start accepted after the write's service edge. The next owner's first
write, of start values or of its first loaded word, comes after the last update
of the old burst, so no tap is lost. A fresh link's next enabled burst takes a
free bank, loads the start values and realigns.

The tap SRAM has a single port. A load takes priority and a write-back pauses
while the other bank loads, so a burst always starts its FIR on a fully loaded
bank. The load takes 16 cycles, and the composite delay line is long enough to
cover it. The write-back pauses for one edge at every burst start and for the
15 further edges of a load from the tap SRAM.

A burst that starts at least 32 x ``BEATS`` cycles (64 at ``LANES`` = 8) after
the previous burst's start always gets a bank. At ``LANES`` = 8, a full burst k
starting at edge t_k has its last sample at t_k + 62, and its updates have
drained by t_k + 91. Its 16 words are written at edges t_k + 94 to t_k + 109,
so a start accepted at t_k + 108 or later can take the bank, or from t_k + 124
at the latest when the load of burst k + 1 pauses the write-back. Burst k + 2
cannot start before t_k + 128, so the bank of burst k is free by then. A burst
that a start cuts short ends at that start, however early its last sample came,
so its bank is free for a start accepted 46 edges after the cut, which the
spacing rule also covers. A burst of the same link that follows directly claims
its own bank and needs no load.


Pipeline and tap visibility
---------------------------

Let t be the edge at which beat 0 of a sample reads its taps, a fixed number of
cycles after the sample's acceptance. Beat k reads taps k x ``LANES`` to
(k + 1) x ``LANES`` - 1 at edge t + k. The stages at ``LANES`` = 8 are:

================  ===========================  ================================
At ``LANES`` = 8  In general                   Stage
================  ===========================  ================================
t, t + 1          t + k                        Taps and symbols of beat k into
                                               operand registers
t + 1 to t + 3    t + k + 1 to t + k + 2       Partial products, complex
                                               combine
t + 3 to t + 5    t + k + 3 to t + k + 4       Adder tree and beat
                                               accumulation
t + 6             t + ``BEATS`` + 4            Subtract, round, saturate,
                                               residual registered
t + 7             t + ``BEATS`` + 5            Residual copied to the update
                                               lanes (fan-out registers)
t + 8 to t + 10   t + ``BEATS`` + 6 + k to     Update product and step shift
                  t + ``BEATS`` + 7 + k        of beat k
t + 10, t + 11    t + ``BEATS`` + 8 + k        Saturating add into the taps of
                                               beat k
================  ===========================  ================================

The update lanes use the symbols that the sample used, carried down the
pipeline. A tap of beat k written at edge t_n + ``BEATS`` + 8 + k is seen by a
read at edge t_m + k if and only if t_m + k > t_n + ``BEATS`` + 8 + k. The
condition is the same for every beat, which gives the visibility rule that the
model implements:

   An update made by a cancellable sample n is seen by a later cancellable
   sample m of the same link and phase if and only if a_m - a_n >= ``VISIBLE``,
   where ``VISIBLE`` = ``BEATS`` + 9. It applies to all 16 taps at once.

At full rate at ``LANES`` = 8, sample n + 6 of a link reads its taps 12 cycles
after sample n, so it sees n's update with one cycle to spare, while n + 2 and
n + 4 do not. The rule holds across back-to-back bursts of one link, because
the second burst claims the first one's bank. A burst that loads its bank from
the tap SRAM sees every update of the link's earlier bursts.


Correlation accumulators
------------------------

Every update term u_j of a cancellable sample is also added to the accumulator
of its link, phase and tap, with saturation after each term, in order of
acceptance.

Each of the four 1R1W accumulator SRAMs holds two accumulators a word as
{Q, I}, 32 bits each. The accumulator of link L, phase p and tap j lies in SRAM
(j / 2) mod 4 at word 4L + 2p + (j / 2) / 4, in bits [31:0] for even j and
[63:32] for odd j. The mapping does not depend on ``LANES``.

The terms of sample n are held in registers until sample n + 2 of the same
link, phase and burst brings its own. One read-modify-write then adds both
terms in order, saturating after each, which equals two single updates. Each
SRAM is therefore busy in at most half of the cycles at full load. Terms left
without a partner, also those of a burst that stays open, are written alone
within 32 cycles. The correlator writes a held term alone when another sample
of its phase completes, or after 16 cycles at the first cycle in which no term
arrives. All terms of a burst up
to its last residual so far are in the SRAMs 40 cycles after that residual
leaves the block.

A firmware read of ``ACC[i]`` is served at an edge at which no read-modify-write
of that word is in flight. It returns the accumulator it names and clears that
accumulator alone through the write mask. Terms still in the holding registers
land after the clear and count toward the next read. The correlator takes a
read at an edge with no read-modify-write in flight and answers it two edges
later. When 4,096 cycles have passed since the read reached the core, or when
the core sees the request fall after an APB reset, the core withdraws it and
waits two more cycles for an answer. A read that was taken then completes with
its value, unless its request has fallen, and one that was not changes nothing.
It completes with an error and sets ``STATUS.acc_timeout`` only if its request
still stands. Release 1.0 gave up at the expiry itself, which lost the
value of a read taken in the expiring cycle or the one before. After a core
reset the correlator clears all 256 words in its first 64 cycles, and firmware
reads wait until it has finished.


Clocks, resets and test
-----------------------

``clk`` enters on the west edge, and the clock root with its five root clock
gates sits at the west edge beside the pin. The block comes in two speed grades
on one layout:

=========  ===========  =========================  ==============================
Grade      ``clk``      Output rate at full load   Functional SDC
=========  ===========  =========================  ==============================
1.2 GHz    833.3 ps     600 Msps                   ``regnitz_rrg_func.sdc``
1.3 GHz    769.2 ps     650 Msps                   ``regnitz_rrg_1300_func.sdc``
=========  ===========  =========================  ==============================

The layout is built against the 1.3 GHz grade and signed off in both. The two
SDC files differ only in the core period. Crossing and reset bounds take the
faster grade's period in both, and shift and APB timing are the same. Each gate is an ``rrg_clock_gate`` in
the top, placed next to the root, so a stopped gate stops its whole subtree.

============  =================================================================
Gate          Subtree
============  =================================================================
pipe          FIR, residual datapath and tap update
bank0, bank1  One tap bank each
intake        Symbol intake
correlator    Correlator and the accumulator SRAMs
============  =================================================================

Each gate's enable comes straight from a register beside the gate, so the only
logic on that path is wire. Every gate is forced on while the synchronized core
reset is asserted, so that synchronous resets act, and while ``scan_enable`` is
1 through the gate's test input. Synthesis adds leaf gates from register
enables. The scheduler, input capture, delay line control, register file, core
side of the handshake and the ring run on the free clock.

The intake gate passes one edge for each accepted symbol, the edge at which the
symbol is counted. The lookup and ring-write stages behind it run on the free
clock, because they pass one bit of valid a cycle. The ring keeps the partly
filled word and the next slot of each link in registers of 12-bit positions,
too narrow for a leaf gate from synthesis, so the ring clocks each link's word
and slot through a gate of its own, ``u_symbol_ring.g_link[L].u_clock_gate``.
It is enabled when a symbol of link L is written, and like the root gates it is
forced on during core reset and while ``scan_enable`` is 1.

The kit's SRAM views charge 1.345 pJ at every edge of a clock pin whatever the
chip enable, so a clock pin that runs costs 3.23 mW at 1.2 GHz, access or not.
From release 1.2 every SRAM port that would otherwise be clocked in cycles
without an access has a clock gate of its own in front of its clock pin, an
``rrg_clock_gate`` inside the SRAM wrapper, which passes only the edges at
which that port reads or writes:

===================================================  ===========================  ==========  ======================================
Gate                                                 Drives                       Clocked by  Enable
===================================================  ===========================  ==========  ======================================
``u_symbol_ring.g_memory[n].u_sram.u_clock_gate``    ``clk`` of ring SRAM n       ``clk``     ``memory_clock_enable[n]``, a register
                                                                                              loaded a cycle ahead
``u_tap_memory.u_clock_gate``                        ``clk`` of the tap SRAM      ``clk``     ``tap_sram_enable``, the scheduler's
                                                                                              enable register
``u_correlator.g_memory[n].u_memory.u_read_gate``    ``rclk`` of register file n  correlator  the port's ``read_enable``, from the
                                                                                              correlator's job logic
``u_correlator.g_memory[n].u_memory.u_write_gate``   ``wclk`` of register file n  correlator  the port's ``write_enable``, the write
                                                                                              stage's valid or a sweep write
``u_symbol_intake.u_constellation.u_clock_gate``     ``clk`` of the               ``clk``     ``symbol_accept || access_run``, the
                                                     constellation SRAM                       SRAM's chip enable, from registers
===================================================  ===========================  ==========  ======================================

The SRAM gates drive no register. Up to release 2.1 the constellation SRAM had
no gate of its own and ran at every edge of the intake clock, 1.345 pJ an edge,
whether it was accessed or not. Its gate takes the SRAM's own chip enable,
``symbol_accept || access_run``. Both terms are registers on the free clock,
loaded at the edge before the lookup or the APB access, so the gate passes
exactly the edges at which the SRAM reads or is written, no port path reaches
it, and the timing from a symbol's acceptance to the ring stays as given in
`Symbols and the ring`_. The gate hangs on ``clk`` like the ring's, outside the
intake's root gate. A gate enabled from the accepted symbol at the port would
open one edge early. A symbol followed by an idle cycle would then be mapped to
the point of the previous lookup, and an APB access with no symbol traffic would
get no edge at all. Because the SRAM has no reset, this gate is not forced on
during core reset, only while ``scan_enable`` is 1.

A ring SRAM is enabled for the window's first read (all four), for its second
read (one) and otherwise whenever a word for it waits, because a waiting word is
refused only while a read holds the same SRAM. All three are known from the next
state, so ``memory_clock_enable`` is loaded a cycle ahead and equals the chip
enable at every edge. The tap SRAM's chip enable is already a register. The
register files' enables are computed in the cycle of the access from the
correlator's pair, flush, timeout and sweep logic, so those gates take the same
signals as the ports.

Each SRAM gate's latch closes at the rising edge at the gate's own clock pin.
The gate drives the SRAM pin through a buffer, so it hangs one tree level above
the leaf buffers, where a register's path also has two stages left. Its edge
then comes about 100 ps before the SRAM's at SS and 120 ps before the
registers', and its enable must also meet the gate's setup of about 50 ps. The
register files' write enables are the latest, and the layout reports every
gate's enable path at SS after the clock tree. From release 2.2 each SRAM gate
is then moved up its branch, so that its SRAM samples ahead of the registers
that launch its inputs, and these inputs need fewer hold cells
(`Clock tree and power grid`_). Like the root gates, every SRAM gate except the
constellation's is forced on while the synchronized core reset is asserted, and
every SRAM gate is on while ``scan_enable`` is 1. The SRAM models ignore an edge without an access, so the
gates change no function.

Without an access every ring, tap, register-file and constellation clock pin is
stopped, and the SRAM draws only its leakage of 0.13 mW. The SRAM figures remain
estimates of the views.

Idle means no bursts while the outbound symbols go on at their full-load rate,
one symbol of every link a burst period (32 x ``BEATS`` cycles). The pipe, bank
and correlator gates and the tap and register-file SRAM gates are then off. The
intake gate, the ring's link gates and the constellation and ring SRAM gates
pass only the edges at which a symbol is counted, looked up or written, and the
free-clock logic toggles.
Standard-cell power must then be at most 12% of full load. At partial load 4 of
16 links run at their full-load rate and the other 12 receive their symbols at
the same rate without bursts, and standard-cell power must be at most 40% of
full load. The whole block, standard cells and SRAMs, must draw at most 7.0 mW
at idle, 32.0 mW at partial load and 84.0 mW at full load, at TT from testbench
activity on the final netlist with extracted parasitics. Keep the free-clock
logic and the logic that runs with each symbol small to meet the idle figures.

``pclk`` (10 ns) clocks the APB bridge and ``irq``. The two domains meet only in
the handshake, the interrupt level and the reset copies, each through
``rrg_sync`` or ``rrg_reset_sync``.

Each reset is asserted asynchronously and released through ``rrg_reset_sync``,
two flops in its own domain. Every other register has a synchronous reset or
none. The APB side receives the core reset through its own ``pclk``
``rrg_reset_sync`` of ``rst_n``, which asserts as soon as ``rst_n`` falls. Its
output then passes a two-flop ``rrg_sync`` before any bridge logic uses it, so
that ``pready`` and ``pslverr`` always see the same value.

``rst_n`` and ``presetn`` must stay low for at least 100 ps, so that every
reset synchronizer catches the pulse, also one shorter than a ``clk`` period.
The synchronizer flops are ``DFFASRHQNx1_ASAP7_75t_L``, whose reset pin needs a
low pulse of 28 to 30 ps at SS with a sharp edge, 40 ps at a 40 ps transition
and 81 ps at 80 ps. In the layout the transition at those pins is at most 37 ps
at SS, which asks for about 40 ps. The input buffers between the port and the
pins delay both edges by 25 to 78 ps, which can shorten the pulse by up to
11 ps with 5% OCV, so the port needs 51 ps, and 100 ps leaves about twice
that. A shorter pulse can clear the core's synchronizer and not the bridge's,
and a transfer that waits then never completes until ``presetn`` is asserted.
What each reset does alone, and when each port accepts again, is given in the
interface description.

In test, ``scan_mode`` bypasses the reset synchronizers and ``scan_enable``
forces every clock gate on, the SRAM gates included. There are 16 chains, each inside one clock domain.
Chain 0 holds every ``pclk`` flop, and chains 1 to 15 share the ``clk`` flops
evenly. Synchronizer and reset-synchronizer flops stay off the chains. The
chains are stitched in layout, so the RTL ties ``scan_out`` to 0. Shift runs at
10 ns on both clocks.


Floorplan
---------

Release 2.0, Regnitz-RRG-T, is laid out in a tall rectangle of 1:1.6 (width to
height) for the chip's slots between the channelizer in the south and the
demodulators in the north. Its utilization is 54%, counting standard cells,
spare and revision cells, taps and macros over the core area, and the outline is
fixed at the derivative's RTL freeze (commit fdab9dc). Releases 1.0 to 1.3.1 have
the wide outline of 1.6:1, which ``flow/floorplans/wide.tcl`` still describes.
The macro sizes come from the kit's LEF views.

=====================  =====  ============  ===========  ===========  ========
Macro                  Count  Size (um)     Area (um2)   Signal pins  Per um
=====================  =====  ============  ===========  ===========  ========
``fakeram_256x64``     5      16.72 x 42.0  702.24       139          3.3
``fakeram7_64x28``     1      14.63 x 6.0   87.78        65           11.1
``fakeregfile_64x64``  4      8.36 x 28.0   234.08       208          8.1
=====================  =====  ============  ===========  ===========  ========

The macros take 4,535.3 um2. Every macro has all its signal pins on its west
edge in R0, on M4, a horizontal layer. For the 256x64 SRAM and the register file
this is a long edge, but for the 64x28 SRAM it is the 6 um short edge, where the
pins use about half of the M4 tracks. The macros therefore stand upright, in R0
with the pins to the west or MY with the pins to the east. Every pin edge faces
at least 10.8 um of logic before another macro, two pin edges face each other
only across at least 30 um of logic, and no macro stands in front of a pin group.

Outline
~~~~~~~

At RTL freeze the synthesized netlist has 8,416.1 um2 of standard cells, and its
scan flops add 916.4 um2 over the plain flops. The 40 spare clusters add
118.4 um2 and the taps about 145 um2, beside 4,535.3 um2 of macros, 14,130.8 um2
in all, so the core needs 26,168 um2 at 54%. A die of W x 1.6 W with a 4.32 um core
margin on every side gives a core of (W - 8.64) x (1.6 W - 8.64) um, which is
26,168 um2 at W = 134.9 um. ``scripts/outline.py`` reads the netlist and the
floorplan description and prints this derivation.

The height is rounded to the 2.16 um grid of the margin and the macro rows, which
holds whole rows, and the width to whole sites. A width on the 2.16 um grid would
miss either the aspect or the utilization. The die is 135.0 x 216.0 um, exactly
1:1.6, and lies within the die-area goal of 28,600 to 29,600 um2.

===================  =====================  ==============================
Quantity             Value                  Note
===================  =====================  ==============================
Die                  135.0 x 216.0 um       29,160 um2, height over width 1.600
Core                 126.36 x 207.36 um     26,202 um2, margin 4.32 um
Utilization          53.9%                  cells, spares, revision cells, taps
                                            and macros over the core
===================  =====================  ==============================

Pins
~~~~

The pins are placed by edge, each group ordered bus by bus and bit by bit, by
``flow/floorplan.tcl``, which finds the ports by query:

=====  ==============================================================  ======  =============
Edge   Ports                                                           Layer   Span (um)
=====  ==============================================================  ======  =============
South  ``composite_*``, ``symbol_*`` (41)                              M5      48.4 to 75.5
North  ``residual_*`` (30)                                             M5      40.8 to 59.2
West   ``clk``, ``rst_n``, scan, ``pclk``, ``presetn``, APB, ``irq``    M4      105.1 to 182.9
       (120)
=====  ==============================================================  ======  =============

Each pin leads into the core in its layer's direction. Signals route on M1 to
M7. The power grid has rails on M1 and M2 and a mesh on M8 and M9, and M3 to M7
carry only the via stacks that join them and reach the macros' M4 power pins.
Static IR drop must stay within 3% of each rail, of which the block keeps 2.6%
and the chip 0.4% since release 2.1, with 2 mW taken for each single-port SRAM
and 4 mW for each 1R1W SRAM (28 mW for the ten). Cells are LVT, with SLVT only
where timing needs it, at most 32% of the cells.

Macros
~~~~~~

The composite and symbol inputs enter from the south, the residual leaves to the
north, and every macro stands on the east side, in R0, with its pin edge facing
west into the logic:

======================  ==================================  ==================================
Macro                   Lower left (um)                     Note
======================  ==================================  ==================================
Constellation SRAM      (85.968, 4.32)                      under the inner ring column
Ring SRAMs 0 and 2      (85.968, 12.96), (85.968, 58.32)    inner ring column
Ring SRAMs 1 and 3      (113.616, 4.32), (113.616, 49.68)   outer ring column, 10.9 um channel
Tap SRAM                (91.152, 103.68)                    above the ring block
Accumulator SRAMs 0, 1  (91.152, 149.04), (91.152, 179.28)  column above the tap SRAM
Accumulator SRAMs 2, 3  (120.96, 95.04), (120.96, 125.28)   east edge, on two M9 straps each
======================  ==================================  ==================================

This is the second of two candidates (``runs/floorplan20.rst``). The plan's first,
with the ring block in the south-west and a column of tap and accumulator SRAMs
along the east edge, missed 769.2 ps by 59.5 ps at placement and 16.8 ps after a
global route, with twice the first-pass overflow; this one had +9.1 ps and
+25.3 ps. ``flow/floorplans/tall_b.tcl`` holds the outline, the pin edges and the
macro places, and the flow reads them from there.

The placer arranges the logic as follows, by the centres of each unit's named
registers in the final layout. The delay line and the residual stage, which
holds it, sit in the south-west behind the composite pins (17.6, 40.5 um), the
symbol intake and ring logic beside the ring block (56 to 71, 39 to 41 um), the
scheduler above them, the FIR in the west at mid height (25.8, 117.8 um), the
tap banks and update lanes in the north half (38 to 60, 147 to 163 um) and the
correlator beside the accumulator SRAMs (95.1, 153.5 um). The APB bridge stands
near its pins at the west (34.5, 111.7 um) and the register file in the middle
(57.1, 79.9 um), and the five root clock gates stand in a column at the west
edge beside the ``clk`` pin. The residual's output registers stay with the delay
line, so their wires to the north pins run about 175 um; the output budget still
covers them in both grades.

The floorplan check (``scripts/check_floorplan.py``) holds the final layout to
this outline: height over width 1.6 within 0.5%, utilization 54% within half a
point, each pin group on its edge, every macro upright, the spacing rules above,
the scan chains and the layers. The sign-off command measures only the die's
area, so this check is what keeps the derivative's shape.


Clock tree and power grid
-------------------------

The five root clock gates stand in a column at the west edge beside the ``clk``
pin, fixed before global placement, so each gate is next to the root and drives
its whole subtree. The
tree is built under each gate and under the free clock on an M5 wire estimate,
with ``BUFx4`` to ``BUFx12f`` cells under a ``BUFx16f`` root, at most 24 sinks a
cluster and a 25 ps skew aim. The SRAM clock pins are taken off before the tree
and hung on it afterwards, each through a buffer of its own fed from the net of
the nearest leaf buffer, because a 25 fF pin on a leaf skewed the tree by 171 ps.
The 14 SRAM clock gates are fixed before global placement in the nearest free
site 3 um out from their SRAM's clock pin. They are taken off their root's net
before the tree like the SRAM pins. After it each is hung on the input of the
tree buffer that feeds the nearest leaf buffers, and the gated net gets the SRAM
pin's buffer, so that the gated SRAMs see their edge slightly before the
registers.

An SRAM input asks 50 ps of hold, so a clock pin balanced with the registers that
launch its inputs took hold cells at nearly every input (595 in release 2.0).
From release 2.2 each SRAM gate is moved ahead after the tree's first setup
repair. Its aim is the largest delay that its SRAM's hold cells added at FF in
release 2.0, times the ratio of the gate's insertion at SS to that at FF (1.6
to 1.8), and it keeps at least 25 ps of setup at SS at the SRAM's inputs and at
the gate's enable. The gate climbs its branch to the first tree net that clocks
it by its aim, through a buffer of its own beside that net's driver, so that its
wire loads no register's branch, and buffers at the gate take back what the
climb passed. A gate whose SRAM had no hold cells stays where it is. The
SRAM's outputs gain what its inputs lose, and the paths out of an SRAM keep
their hold at any advance below about 170 ps. ``cts.log`` lists each gate's
aim, bounds and move, and ``make sram-table`` the hold cells and the three
sides of each SRAM's timing in both grades.
At SS the insertion delay of ``clk`` at the registers is 291.7 to 346.8 ps
(55.1 ps of skew) and ``pclk`` 144.6 to 154.7 ps in the 2.0
layout (``make own-checks``, ``clock_tree``).

The grid has rails on M1 and M2 and a mesh on M8 and M9. M8 holds a 0.144 um
strap in every gap between two rails, the nets alternating, and runs across the
macros in line with the core straps, 0.23 um wide where the macro's bars leave
room. M9 holds 1.7 um straps every 5.4 um for each net, at the rule's 1.0 um
spacing, placed so that a ground strap crosses the middle of each register file
at the east edge, where the drop peaks (release 2.2, ``runs/rev22.rst``). Via stacks of two cuts a level join the rails and the macros' M4 bars to M9.
The kit's generated V5 rule allows only one cut, so the stacks use the fixed
two-cut V5 via instead.

The feed points are an assumption about the chip, not a property of the block.
The IR analysis takes the block to sit under the modem's flip-chip bumps, 40 um
apart in x and 42.5 um in y, with VDD and VSS alternating, the first VDD bump at
(25, 25) um from the block's origin, and each 16 um bump pad landing on the M9
straps of its net beneath it. ``scripts/feed_points.py`` generates the sign-off
sources from the final DEF, and an own check holds the configuration equal to
them. A chip that places the block otherwise must repeat the analysis. The
integration notes give the placement rule that follows.

The block is one flat level, so its own timing is the flat timing: no partition
lies inside it and no budget is split between levels.


Spare cells
-----------

The layout carries 40 clusters of spare cells, so that a logic fix found after
tape-out can be made in the metal layers alone. A cluster holds 23 spare gates
and flops and the tie cell that holds their inputs low, so the block carries 920
spares and 40 tie cells (960 cells, 118.4 um2, about 1.6% of the placed cells).
They have no function, and the cell counts of this specification and of the
README give them apart from the function's cells. Release 1.3 had 33 clusters of
a smaller mix; its metal-only ECO 1.3.1 ran short of the types that a cluster
held once, so release 2.0 holds two of each of those.

Placement
~~~~~~~~~

Every flip-flop must lie within 20 um of a cluster, and no cluster may stand in
an empty part of the die, so the clusters follow the logic rather than the core.
``flow/spare_cells.tcl`` first places the design once for a trial with the
placement stage's density and takes every cell back afterwards, so the real
placement starts as it would without the trial. The logic area is the part of
the core, outside the macros and their halos, within 12 um of the 2.16 um bins
where the trial put 20 cells or more into a bin and its eight neighbours. The
40 cluster points start on a 5 x 8 grid over the core and move, in 12 rounds, to
the middle of their share of that area. In the release layout the logic area
(18,877 um2) lies within 17.0 um of a point, and every flop of the final layout
lies within 17.6 um of a cluster's centre. The tie cell takes the free site
nearest its point and the spares pack around it, so a cluster spans about
2.2 x 2.7 um. No spare comes within 6 um of the spots where placement later fixes
the root clock gates (beside the ``clk`` pin) and the 14 SRAM clock gates.

The stage runs between the scan swap and global placement. It finds free sites
from the rows, the placed macros with their halos and the cells already placed,
and fixes every spare, so that placement, repair and the clock tree build around
them. The layout picture (``make final-picture``) highlights the spares in
yellow and the revision row in another colour. ``spare_cells.log`` lists each
cluster with its place and its share of the logic area.

Cell types
~~~~~~~~~~

The mix follows the fixes that this design is most likely to need: a control
term in the scheduler or the register file that is wrong or missing, an enable
of the wrong sense, or a control signal that must wait one more cycle to meet
its data in the pipeline. Every spare is an LVT cell of a size that synthesis
and repair may use.

======  ========================  ===========  =====  ===================================================
Kind    Cell                      Per cluster  Total  Typical use
======  ========================  ===========  =====  ===================================================
inv     ``INVx2_ASAP7_75t_L``     2            80     invert an enable or a flag, select of a multiplexer
buf     ``BUFx4_ASAP7_75t_L``     1            40     drive a rerouted long net
nand2   ``NAND2x1_ASAP7_75t_L``   2            80     gate a term into a condition
nand3   ``NAND3x1_ASAP7_75t_L``   1            40     gate two terms at once
nor2    ``NOR2x1_ASAP7_75t_L``    2            80     combine two active-low conditions
nor3    ``NOR3x1_ASAP7_75t_L``    1            40     combine three conditions
and2    ``AND2x2_ASAP7_75t_L``    2            80     qualify an enable without an inversion
or2     ``OR2x2_ASAP7_75t_L``     2            80     add a case to an enable
aoi21   ``AOI21x1_ASAP7_75t_L``   2            80     add a gated term to a condition in one stage
oai21   ``OAI21x1_ASAP7_75t_L``   2            80     the same for active-low conditions
ao22    ``AO22x1_ASAP7_75t_L``    1            40     2:1 multiplexer with an inverter
aoi22   ``AOI22x1_ASAP7_75t_L``   1            40     inverting 2:1 multiplexer with an inverter
xor2    ``XOR2x1_ASAP7_75t_L``    1            40     selectable inversion, a compare or counter bit
xnor2   ``XNOR2x1_ASAP7_75t_L``   1            40     equality of two bits
flop    ``DFFHQNx1_ASAP7_75t_L``  2            80     one more cycle of delay on a control signal
tie     ``TIELOx1_ASAP7_75t_L``   1            40     holds every spare input of the cluster low
======  ========================  ===========  =====  ===================================================

The library has no 2:1 multiplexer cell, so an ``AO22`` stands in for one: the
select drives ``A2``, a spare inverter gives its inverse to ``B2``, and the two
data inputs go to ``A1`` and ``B1``. The spare flop has no reset and drives only
``QN``. Use a spare inverter for the true sense, and gate ``D`` with a spare
``AND2`` when the flop must clear in reset. The flop has no scan input, so
scan stitching leaves it out and a flop used in an ECO stays off the chains.
Note that such a flop is then covered only by the ECO's own test.

Connections and names
~~~~~~~~~~~~~~~~~~~~~

Each cell is named ``spare_c<cluster>_<kind>_<index>``, for example
``spare_c07_nand2_1``, and the tie cell of a cluster is ``spare_c07_tie``.
Every input of the cluster, the flops' ``D`` and ``CLK`` included, is on the
net ``spare_c07_tie_lo``, which the tie cell drives, and no output has a net.
Every cell is fixed (``FIXED`` in the DEF). The gates, the tie cells and the
tie nets are marked dont_touch, because placement repair would otherwise give
every tied input a tie cell of its own. The flops are left unmarked, because
the clock tree stops at a dont_touch flop.

Static timing reports the 80 clock pins of the spare flops as unclocked. The
placement gate (``flow/check_place.tcl``) leaves the pins of spares out of its
check of unclocked registers, and sign-off's ``constrained`` check accepts
them as they are.

``flow/settings.tcl`` holds the count, the mix, the prefix and the tie cell
under "Spare cells". ``scripts/check_spares.py`` reads that block and finds
every expected cluster in the final netlist and DEF: each cell with its cell
type, fixed, inside the core and clear of the macros, with its inputs on its
cluster's tie net alone and its outputs open. It also measures the largest
distance from a flip-flop to the centre of the nearest cluster and fails above
20 um. After a metal-only ECO it takes
the list of the spares that the ECO used (``--used``, written by
``scripts/spare_map.py``): each of those must be off its tie net with its outputs
loaded and a flop's clock on the tree, and the rest of each cluster must still be
tied and open. ``scripts/check_spares_test.sh`` shows that the check fails when one
cluster is removed (the one farthest from its neighbours, which also leaves
flops 29 um from a cluster), when a used spare is back on its tie net, and when
the list leaves out a used spare or names an unused one.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO reconnects spares and leaves every cell where it is, so the
base layers stay as they are and only the wiring and via layers change. Release
1.3.1 was made so on the routed 1.3 database, and ``make eco`` runs the same
stage on the routed 2.0 database once a patch exists (``eco/README.rst``):

#. Synthesis of the patched RTL with the release's script.
#. ``scripts/spare_map.py pair`` gives each register that the patch adds the
   free spare flop nearest the placed registers around it. The register takes
   the flop's name, and the flop's ``QN`` is its twin.
#. ``scripts/eco_patch.py`` finds the register inputs whose next state changed
   and copies their new cones back to routed nets of the same structure or
   value, or patches an input at its old net where a term added or taken away
   is smaller.
#. ``scripts/spare_map.py map`` maps the cones onto the spare types of the
   table above and gives each gate the nearest free spare of its type, the end
   with the least setup slack first. Each spare flop takes its ``CLK`` from the
   nearest leaf net whose clock gating toward the root equals its register's
   in the patched synthesis, and its ``D`` passes through a spare gate that
   clears it in reset.
#. ``flow/metal_eco.tcl`` makes the connections on the routed database and
   destroys the wires of every net whose pins changed, tie nets included.
   ``flow/metal_route.tcl`` routes those nets in a session of their own, with
   every other net held as special wiring, because the router otherwise moves
   neighbours and clock trunks, and ``scripts/def_splice.py`` splices their
   wires into the edited DEF.
#. ``flow/metal_final.tcl`` reads the result back, gives the spares that are
   left their dont_touch marks again and extracts the parasitics.

No cell is added, removed, moved or resized, and old logic that the patch
replaces stays in place without loads. The spare flops used have no scan
input, so they stay off the chains and are tested only by the functional
tests. The tie cell of a cluster stays in place even when none of its spares is
left on it.


Metal-programmable revision
---------------------------

The revision byte of ``ID`` (bits 7 to 0, revision 3 in release 2.0) is not a
constant of the read logic. Each bit comes from one of two tie cells that stand
side by side, a ``TIEHIx1`` and a ``TIELOx1`` (``rtl/rrg_revision.sv``, instances
``u_registers.u_revision.g_bit[i].u_high`` and ``.u_low``). The bit's net runs
from the tie of its value to the read multiplexer, and the other tie, its twin,
has no load. Synthesis keeps the sixteen cells, and the layout fixes them in
one row of eight pairs near the register file, each pair within 3 um, before
global placement.

A later metal-only ECO changes the revision by moving the load of each changed
bit from its tie to the twin. Both cells are already placed and powered, so no
cell, base layer or supply changes. ``make revision-trial REVISION_ID=0x07`` runs
the metal-only stage of ``eco/README.rst`` on the routed layout in a folder of its
own: ``scripts/revision_edits.py`` writes the edits from the routed netlist (the
read net of every changed bit moves to the twin's pin, and the old tie takes the
twin's open net), only the read nets are routed again, on M2 to M7 at most with
every other net held, and the revision check reads the new byte from the result.
On the 2.0 layout, revision 0x07 moves bit 2: its read net was routed again in
6.8 um of wire on M2 to M4 with vias V1 to V3, so the masks of M1 to M4 and V1 to
V3 change near the row and M5 to M9 stay as they are. A bit whose read logic lies
farther away can reach higher layers; the stage reports the layers that changed.
``scripts/check_revision.py`` finds
the eight bits in the final netlist and layout, each on the tie of its value
with its twin of the other value within 3 um and both fixed.


Timing budgets
--------------

The budgets below are for the slow corner (SS, 0.63 V, 100 C) at 833.3 ps. Each
subtracts the setup uncertainty of 25 ps and a local skew reserve of 30 ps, and
divides what remains by 1.05 for OCV. A ``DFFHQNx1`` launches in 97 ps (40 ps
clock slew, 5.8 fF, derated) and needs 15 ps of setup. The SRAMs launch in
218 ps in their library (229 ps derated) and need 50 ps of setup. The SRAM
views are single-corner abstracts, so every figure that rests on them is an
estimate.

===============================  ===========  =========  ====================
Path                             Review (ps)  Here (ps)  Note
===============================  ===========  =========  ====================
Update-loop stage, flop to flop  630          634        One 12x6 product or
                                                         one 16-bit
                                                         saturating add per
                                                         stage
Accumulator SRAM read to flop    580          509        Estimate. Too short
                                                         for an adder, so
                                                         read data is
                                                         registered first
Flop to SRAM input                            601        Estimate
Root clock-gate enable           390          371        Estimate, with 270 ps
                                                         of insertion delay
                                                         at the enable
                                                         register and 52 ps
                                                         of gate setup
``composite_*`` input            300 or more  441        From the pin to the
                                                         capture register
``symbol_*`` input               300 or more  398
``symbol_ready`` output          300 or more  320        Includes the AND
                                                         with the reset, the
                                                         tightest port
``residual_*`` output            300 or more  363
APB in and out                                5,322      At 10 ns with 300 ps
                                                         uncertainty
===============================  ===========  =========  ====================

In the 1.3 GHz grade the period is 64.1 ps shorter, which takes 61 ps off every
flop-to-flop, SRAM and port figure above (the port budgets stay in ns), and
leaves the APB figures as they are. The update-loop stage then has 573 ps.

With the uncertainty and the skew reserve taken off, the accumulator read path
leaves 509 ps, which does not hold a 16-bit adder after the SRAM. The RTL
therefore registers all SRAM read data before any adder. The leakage, idle,
partial-load and IR-drop figures need activity data and are measured from the
first full run.


Verification
------------

A bit-exact reference model comes before the RTL, and the self-checking
testbench compares every residual (value, link, start flag, order and latency)
and every accumulator read with it at the ports. Status bits and ``irq`` are
checked where this document fixes them. Where the design leaves a few cycles
free (``symbol_ready``, the accumulator service edge, the APB crossing), a test
keeps a margin or checks an invariant that does not depend on them.

=====================  ========================================================
Run                    Contents
=====================  ========================================================
``workload``           16 links at full load with back-to-back bursts. Measures
                       cycles per output and gives the activity for power
``idle``               No bursts after set-up. Every link gets one symbol a
                       burst period (32 x ``BEATS`` cycles), so the port
                       takes one every 2 x ``BEATS`` cycles, the full-load
                       rate
``partial``            4 of 16 links at their full-load rate, and the other
                       12 links' symbols at the same rate without bursts
``apb_races``          APB accesses against datapath events and each other
``accumulator_races``  Read-and-clears around a burst's first and last beats,
                       on both halves of a word, reads under 8 links at
                       double rate, and a read that waits through 3,200
                       cycles of two-sample bursts. From release 1.1 it also
                       sweeps a read's 4,096-cycle expiry across the cycles
                       in which the correlator frees up, and checks each
                       read's response, ``STATUS.acc_timeout`` and a second
                       read of the accumulator against each other
``core_reset``         Core reset alone in mid-traffic, short pulses, accesses
                       right after
``apb_reset``          APB reset alone during a waiting read, accesses right
                       after
``errors``             Framing, rate, no free bank, disabled link, burst
                       spacing from 64 to 130 cycles, disable in mid-burst
``back_to_back``       Step and constellation changes between bursts of one
                       link, and samples at and one cycle short of the
                       visibility distance on both tap banks
``saturation``         Residual, tap and accumulator saturation
``ring_stall``         Stalled symbols, 300 symbols to a link without bursts,
                       and symbols at one a cycle under full-rate window reads
``relink``             Disable, another link's burst, re-enable and restart
=====================  ========================================================

The same testbench also runs at ``LANES`` 6 and 10 outside sign-off, and at
both grades' periods (``make bench``). The committed cases were written for 12
``clk`` cycles in each 10 ns ``pclk`` period, as at 833.3 ps. At 769.2 ps a
``pclk`` period holds 13 cycles, so the APB accesses of ``accumulator_races``
reach the core at other cycles than its expected tally assumes, and that run
fails there at ``LANES`` 8 and 10 as a listed miss. ``make bench-1300`` runs all twelve at 769.2 ps on
cases that the reference model writes for 13 cycles a ``pclk`` period
(``scripts/grade_cases.py``, which writes the committed cases exactly at 12).
Both grades' sign-off configurations therefore run the bench itself at 833.3
ps, and the 1.3 GHz grade's power check runs the ``workload`` at 769.2 ps. Full-load,
idle and partial-load power are measured by ``scripts/power_shares.py`` on the
final netlist with its extracted parasitics at TT (0.7 V, 25 C), each over the
steady window of the ``workload``, ``idle`` and ``partial`` runs, by the same
method for all three. The shares judge standard-cell power and the block limits
standard cells and SRAMs together. Sign-off's own power figure averages the whole
workload run and feeds the IR analysis.

The measurements of the current layout in both grades are in the integration
notes (Power at TT).


Trial top ``regnitz_rrg_quad``
------------------------------

Release 2.1 adds ``regnitz_rrg_quad``, a trial of chip integration. It places
four tall blocks in a row, as the next hub chip does, and registers their
interfaces as the chip registers them at the channelizer and the demodulators.
The top is signed off as a second level above the hardened block. The slots are
the instances ``u_slot0`` to ``u_slot3`` of ``regnitz_rrg``, each with the
default ``LANES`` of 8, and no functional path runs between them. The top's
function is therefore that of four blocks with the cycles of its register
stages added.

The interface registers are clocked from a branch of the top's clock tree that
is balanced against the slots' internal register arrival. The block's own port
budgets then hold across the slot boundary, and the top's budgets count from
these registers.

====================================  =========================  =================================
Unit                                  Module                     Function
====================================  =========================  =================================
``u_slot0`` to ``u_slot3``            ``regnitz_rrg``            The four blocks
``g_port[s].u_composite_stage``       ``rrg_quad_sample_stage``  One register stage on slot s's
                                                                 ``composite_*``
``g_port[s].u_residual_stage``        ``rrg_quad_sample_stage``  One register stage on slot s's
                                                                 ``residual_*``
``g_port[s].u_symbol_slice``          ``rrg_quad_symbol_slice``  Register slice with a skid buffer
                                                                 on slot s's symbol handshake
``u_apb_decoder``                     ``rrg_quad_apb_decoder``   Slot select and read multiplexer
``u_core_reset``                      ``rrg_reset_sync``         Reset synchronizer of the symbol
                                                                 slices
``g_chain[k].g_boundary[s].u_latch``  ``rrg_quad_lockup_latch``  Lock-up latch of chain k in front
                                                                 of slot s
====================================  =========================  =================================

Ports
~~~~~

Every slot port of the block is widened four times, and slot s owns field s of
each (``composite_sample[24*s +: 24]`` is slot s's sample). Each field has the
format and meaning of the block's port (``doc/interface.rst``).

======================  ===  =====  ======  ========================================
Port                    Dir  Width  Clock   Description
======================  ===  =====  ======  ========================================
``clk``                 in   1              Core clock of every slot and of the top
``rst_n``               in   1      async   Core reset of every slot and of the
                                            symbol slices, active low
``pclk``                in   1              APB clock of every slot
``presetn``             in   1      async   APB reset of every slot, active low
``composite_valid``     in   4      clk     One bit per slot
``composite_start``     in   4      clk     One bit per slot
``composite_link``      in   16     clk     4 bits per slot
``composite_sample``    in   96     clk     24 bits per slot
``symbol_valid``        in   4      clk     One bit per slot
``symbol_ready``        out  4      clk     One bit per slot, straight from a
                                            register of the slice
``symbol_index``        in   20     clk     5 bits per slot
``symbol_link``         in   16     clk     4 bits per slot
``residual_valid``      out  4      clk     One bit per slot
``residual_start``      out  4      clk     One bit per slot
``residual_link``       out  16     clk     4 bits per slot
``residual_sample``     out  96     clk     24 bits per slot
``paddr``               in   14     pclk    [13:12] selects the slot, [11:0] is the
                                            slot's own byte address
``psel``                in   1      pclk    APB3 select
``penable``             in   1      pclk    APB3 enable, to every slot
``pwrite``              in   1      pclk    APB3 direction, to every slot
``pwdata``              in   32     pclk    Write data, to every slot
``prdata``              out  32     pclk    Read data of the selected slot
``pready``              out  1      pclk    ``pready`` of the selected slot
``pslverr``             out  1      pclk    ``pslverr`` of the selected slot
``irq``                 out  4      pclk    Slot s's ``irq`` on bit s, not registered
                                            at the top
``scan_mode``           in   1      static  To every slot and to the top's reset
                                            synchronizer
``scan_enable``         in   1      static  To every slot
``scan_in``             in   16     shift   Chain inputs 0 to 15
``scan_out``            out  16     shift   Chain outputs 0 to 15, 0 in the RTL
======================  ===  =====  ======  ========================================

Address map
~~~~~~~~~~~

The APB decoder is combinational and adds no wait state. It raises the ``psel``
of slot ``paddr[13:12]`` alone, passes ``penable``, ``pwrite``, ``paddr[11:0]``
and ``pwdata`` to every slot, and returns ``prdata``, ``pready`` and
``pslverr`` of the slot that ``paddr[13:12]`` selects.

======  ==============  ==================================================
Slot    Byte addresses  Example
======  ==============  ==================================================
0       0x0000-0x0FFF   ``ID`` of slot 0 at 0x0000, ``STATUS`` at 0x0004
1       0x1000-0x1FFF   ``ID`` of slot 1 at 0x1000
2       0x2000-0x2FFF   ``LINK[3]`` of slot 2 at 0x210C
3       0x3000-0x3FFF   ``ACC[0]`` of slot 3 at 0x3800
======  ==============  ==================================================

An access to slot s acts in slot s alone, in the same ``pclk`` cycles as at a
lone block, with the block's register map and responses. The other slots see
``psel`` low throughout, so a write changes no other slot and a read clears no
accumulator of another slot. Every slot's ``ID`` reads 0x5252_4703 at its base.

Added latency
~~~~~~~~~~~~~

=====================  ================  ==========================================
Interface              Added (``clk``)   Behaviour
=====================  ================  ==========================================
``composite_*``        1                 What stands on slot s's fields at edge n
                                         is on the slot's pins after edge n, and
                                         the slot samples it at edge n + 1. No
                                         back-pressure
``residual_*``         1                 What slot s drives before edge n is on
                                         the top's fields after edge n
``symbol_*``           1 without stall   A symbol accepted at the top at edge n is
                                         taken by the slot at edge n + 1 at the
                                         earliest
APB and ``irq``        0                 As at the block
=====================  ================  ==========================================

A composite sample at the top's port at edge a therefore gives its residual on
the top's port in the cycle after edge a + ``LATENCY`` + 2, 28 cycles at
``LANES`` = 8. The composite and residual stages have no reset and no enable,
so they delay their ports by one cycle in every cycle, during reset too.

Each symbol slice holds an output register and a skid buffer of one symbol. A
symbol transfers at the top's port at an edge at which ``symbol_valid[s]`` and
``symbol_ready[s]`` are both 1, and the slice presents it to the slot from the
next cycle on, held until the slot takes it. Symbols reach the slot in the
order of acceptance, and the slice keeps one symbol per cycle while the slot is
ready. While the slot stalls with a symbol in the output register, the slice
takes one more symbol into the skid buffer, and ``symbol_ready[s]`` falls after
that edge. It rises again after the edge at which the slot takes the waiting
symbol and the skid buffer's symbol moves into the output register.
``symbol_ready[s]`` comes from a register and is 1 exactly when the skid buffer
is empty and the slice is out of reset.

Resets
~~~~~~

``rst_n`` and ``presetn`` reach every slot unchanged, so each resets the four
slots together with the block's behaviour. The top adds no logic on ``pclk``
apart from the lock-up latches of chain 0. The symbol slices take ``rst_n``
through the top's own ``rrg_reset_sync`` on ``clk``, which asserts at once and
releases after two edges. Their control registers clear asynchronously from it,
so ``symbol_ready`` falls as ``rst_n`` falls, and symbols held in a slice are
dropped, as the slot drops its own.

Let E be the first edge at which the first flop of the top's synchronizer
samples ``rst_n`` high. Every slot's core reset synchronizer samples the same
``rst_n`` at the same edges, so E is also the slots' E when ``rst_n`` rises
away from a ``clk`` edge.

=====================  ===================================================
Port                   After a core reset
=====================  ===================================================
``composite_*``        The sample at edge E + 1 is the first that a slot
                       accepts. Samples at edge E and before are discarded
``symbol_*``           ``symbol_ready`` is 0 from the moment ``rst_n``
                       falls and is set at edge E + 2, so the first symbol
                       is accepted at the top at edge E + 3
``residual_*``         ``residual_valid`` is 0 from the second edge after
                       ``rst_n`` falls. A residual that a slot drove before
                       ``rst_n`` fell still leaves the top at the first
                       edge after the fall
APB                    As at the block
=====================  ===================================================

Scan
~~~~

The top keeps the block's 16 chains. Chain k runs from ``scan_in[k]`` through
chain k of ``u_slot0``, a lock-up latch, ``u_slot1``, a latch, ``u_slot2``, a
latch and ``u_slot3`` to ``scan_out[k]``, so each chain passes three latches.
Chain 0 holds the slots' ``pclk`` flops and its three latches are clocked by ``pclk``.
The 45 latches of chains 1 to 15 are clocked by ``clk``. Each latch
(``DLLx1_ASAP7_75t_L`` behind ``rrg_quad_lockup_latch``) is transparent while
its clock is low, so it holds the bit that the slot before it launches at a
rising edge until the clock falls. The bit reaches the next slot's first flop
half a period after its launch, and that flop takes it at the following rising
edge, so the skew between the slots' trees cannot break hold at the boundary. The latches add no shift cycle, so a bit
appears at ``scan_out[k]`` after the sum of the four slots' chain lengths and
the top's flops on it.

From release 2.2 the top's 312 interface flops without reset (the composite and
residual stages and the symbol slices' data registers) are scan flops on chains 1
to 15. Each slot's 78 follow that slot's ``scan_out`` and come before the next
lock-up latch, or before ``scan_out`` after ``u_slot3``: 21 a chain on chains 1 to
12 and 20 on chains 13 to 15, 5 or 6 a slot. Chain 0 takes none. On the 2.2 block
a chain then takes 288 shifts (chain 0) or 3,348 to 3,353. The scan flop has only
an inverted output, so chains 1 to 12 deliver their data inverted and 13 to 15 and
0 do not. The 12 control flops of the symbol slices reset asynchronously, so that
``symbol_ready`` falls as ``rst_n`` asserts, and the kit has no scan flop with a
reset; they and the two flops of the reset synchronizer stay off the chains. The
block ties ``scan_out`` to 0 in the RTL and the top's flops become scan flops in
its layout, so only the netlists of both levels hold the chains.

``scan_out`` carries chain data only while ``scan_enable`` is high. In function
mode it follows the last flop of each chain and has no meaning, so nothing may
sample it then, and its setup is timed in shift mode only.


References
----------

Li Shujing, Wang Lei, Zhang Dongwei and Zhang Fan, *Efficient FPGA
implementation of MCMA blind equalization algorithm*, Modern Electronics
Technique, 2019, no. 1.

Zhang Xiaojuan, Guan Mingming and Wu Changqi, *Multi-modulus blind equalization
algorithm based on point decision and FPGA implement*, Application of
Electronic Technique, 2011, no. 2.
