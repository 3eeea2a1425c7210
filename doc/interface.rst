Regnitz-RRG interface
=====================

Regnitz-RRG is one hard macro with two clock domains. The core clock ``clk``
runs the datapath, the symbol intake and the register file at 1.2 GHz. The APB
clock ``pclk`` runs the APB3 slave at 100 MHz and is asynchronous to ``clk``.
Composite samples enter on the west edge and leave as residuals on the east
edge. The transmitted symbols enter beside them on the west edge. Firmware sets
up links and constellations and reads the correlation accumulators through APB.

This document gives what you can see at the ports and registers. How the
samples are computed is in the specification (``doc/specification.rst``),
which also defines ``LANES``, ``BEATS``, ``LATENCY`` and ``VISIBLE``.

In this document an *edge* is a rising edge of ``clk`` unless a ``pclk`` edge is
named. An input is accepted at the edge that samples it, and a sample accepted
at edge ``a`` is called the sample at ``a``.


Ports
-----

Every output except ``symbol_ready`` and ``scan_out`` is driven straight by a
register. ``symbol_ready`` is a register ANDed with the synchronized core reset.

====================  ===  =====  ======  =====================================
Port                  Dir  Width  Clock   Description
====================  ===  =====  ======  =====================================
``clk``               in   1              Core clock, 833.3 ps in function mode
``rst_n``             in   1      async   Core reset, active low
``pclk``              in   1              APB clock, 10 ns, asynchronous to
                                          ``clk``
``presetn``           in   1      async   APB reset, active low
``composite_valid``   in   1      clk     A sample is present
``composite_start``   in   1      clk     First sample of a burst of 32
``composite_link``    in   4      clk     Link number, 0 to 15
``composite_sample``  in   24     clk     Q in [23:12], I in [11:0], two's
                                          complement
``symbol_valid``      in   1      clk     A symbol is present
``symbol_ready``      out  1      clk     The block takes a symbol at the next
                                          edge
``symbol_index``      in   5      clk     Point of the link's constellation, 0
                                          to 31
``symbol_link``       in   4      clk     Link number, 0 to 15
``residual_valid``    out  1      clk     A residual is present
``residual_start``    out  1      clk     Copy of ``composite_start`` of the
                                          sample
``residual_link``     out  4      clk     Copy of ``composite_link`` of the
                                          sample
``residual_sample``   out  24     clk     Residual, Q in [23:12], I in [11:0],
                                          two's complement
``paddr``             in   12     pclk    Byte address, bits [1:0] are ignored
``psel``              in   1      pclk    APB3 select
``penable``           in   1      pclk    APB3 enable
``pwrite``            in   1      pclk    APB3 direction, 1 for a write
``pwdata``            in   32     pclk    Write data
``prdata``            out  32     pclk    Read data
``pready``            out  1      pclk    Transfer completes in this cycle
``pslverr``           out  1      pclk    Transfer fails, valid with ``pready``
``irq``               out  1      pclk    Interrupt, level, active high
``scan_mode``         in   1      static  Test mode, bypasses the reset
                                          synchronizers. Held at 0 in function
                                          mode
``scan_enable``       in   1      static  Scan shift. Held at 0 in function
                                          mode
``scan_in``           in   16     shift   Chain inputs 0 to 15
``scan_out``          out  16     shift   Chain outputs 0 to 15. Driven only in
                                          the stitched layout, 0 in the RTL
====================  ===  =====  ======  =====================================

Pins are placed by edge. ``composite_*`` and ``symbol_*`` (41 pins) are on the
west edge, ``residual_*`` (30 pins) on the east edge, and the APB port, ``irq``,
the clocks, the resets and the scan ports (120 pins) on the north edge.


Timing at the ports
-------------------

The budgets below hold in function mode at every corner. Each external delay is
measured from the mean clock arrival at the port registers. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

===============  =============  ======================  ======================
Ports            Clock          Input delay (ns)        Output delay (ns)
===============  =============  ======================  ======================
``composite_*``  clk            0 to 0.330
``symbol_*``     clk            0 to 0.375              0 to 0.375
``residual_*``   clk                                    0 to 0.330
APB and ``irq``  pclk           0 to 4.0                0 to 4.0
===============  =============  ======================  ======================

========  ===========  ===================  ==================================
Clock     Mode         Period (ns)          Uncertainty, hold and setup (ns)
========  ===========  ===================  ==================================
``clk``   func         0.8333               0.008 and 0.025
``clk``   shift        10.0                 0.008 and 0.025
``pclk``  func, shift  10.0                 0.008 and 0.300
========  ===========  ===================  ==================================

In shift mode both clocks run at 10 ns and ``scan_enable`` is 1.


Composite and residual ports
----------------------------

A sample is accepted at every edge at which ``composite_valid`` is 1 and the
core is out of reset. There is no back-pressure. The port takes at most one
sample every ``BEATS`` edges (every second edge at ``LANES`` = 8). A sample that
comes sooner is still accepted, but it passes through uncancelled and sets
``STATUS.rate``. ``composite_start``, ``composite_link`` and
``composite_sample`` are only looked at when ``composite_valid`` is 1.

Every accepted sample gives exactly one residual, in order of acceptance. The
residual of the sample at ``a`` is on ``residual_*`` in the cycle after edge
``a + LATENCY``, with ``residual_valid`` = 1, and with ``residual_start`` and
``residual_link`` equal to the sample's own. In every other cycle
``residual_valid`` is 0 and ``residual_start``, ``residual_link`` and
``residual_sample`` hold their last value. After a core reset these three are
not specified until the first residual.


Symbol port
-----------

A symbol is accepted at an edge at which both ``symbol_valid`` and
``symbol_ready`` are 1. The port is shared by all links and is never throttled
for one link. ``symbol_ready`` falls for all links for one cycle when an APB
access to the constellation starts, and while two or more words of the ring
wait for their SRAM. With a symbol waiting throughout, the port keeps these
bounds, whatever arrives at the composite port:

=============  ===================  ====================  =====================
``LANES``      Longest run of       Fewest symbols taken  Fewest symbols taken
               ``symbol_ready`` 0                         in any 128 cycles
=============  ===================  ====================  =====================
8, 9 and 10    39 cycles            4 in any 43 cycles    34
6 and 7        20 cycles            4 in any 24 cycles    56
=============  ===================  ====================  =====================

A run of 4 cycles or more is always followed by at least 4 cycles with
``symbol_ready`` = 1, apart from the one cycle in which an APB access to the
constellation starts. Size the source's buffer for these figures. They are
derived in the specification under Symbols and the ring. The block looks at
``symbol_valid``, ``symbol_index`` and ``symbol_link`` only at edges where
``symbol_ready`` is 1, so the source can change or withdraw them at any time.


APB port
--------

The slave follows APB3 without ``pprot`` or ``pstrb``. Every access is carried
to the core by a four-phase handshake. The bridge raises a request with the
address, direction and data, which it holds until the request falls. The core
synchronizes the request, latches the access, carries it out and raises the
acknowledge with the read data and an error flag. The bridge synchronizes the
acknowledge, completes the transfer and drops the request, and the core then
drops the acknowledge. The bridge raises its next request only after it has
seen the acknowledge low. One access is in flight at a time.

With the clocks of `Timing at the ports`_, a transfer other than an ``ACC``
read completes after at most 4 wait states, also the first after either reset.
It takes 3, and can take 4 when its setup phase directly follows the completing
cycle of the previous transfer or when it is the first after an APB reset,
because the bridge raises its request only after it has seen the previous
acknowledge low. An ``ACC`` read can wait 4,098 ``clk`` cycles longer (the
4,096-cycle timeout and the two cycles in which the core waits for the answer
of a withdrawn read), which is at most 346 wait states at 833.3 ps and 320 at
769.2 ps. A transfer that completes with ``pslverr`` because the bridge sees
the core reset can take fewer. A testbench must not rely on the exact number
within these bounds.

``pready`` is 1 in exactly one cycle of every transfer, the cycle in which the
transfer completes, and is 0 at all other times, including while ``psel`` is 0.
``pslverr`` is 0 whenever ``pready`` is 0. ``prdata`` is defined only in the
completing cycle of a read with ``pslverr`` = 0.

An access acts on the core at one ``clk`` edge, its *service edge*. This edge
lies after the ``pclk`` edge that samples the setup phase and before the
``pclk`` edge at which the transfer completes. Where this document orders an
access against an event in the core, "before" and "after" refer to this window,
and an event inside the window can fall on either side.

A transfer completes with ``pslverr`` = 1 and changes nothing in these cases:

* The address is not in the register map.
* It writes ``ID``, ``LANES`` or ``ACC``.
* It reads ``ACC`` and the correlator has not taken the read when 4,096
  ``clk`` cycles have passed since it reached the core. This also sets
  ``STATUS.acc_timeout``. A read that the correlator has taken by then always
  completes with the accumulator's value and ``pslverr`` = 0 (see `Where
  requests meet`_).
* The bridge sees the core reset asserted (see `Resets`_).

With bursts of 32 samples, an accumulator read is served within a few cycles,
so ``STATUS.acc_timeout`` is not expected in normal operation. Bursts cut short
by framing errors leave terms that are written alone, and a stream of them can
keep every accumulator SRAM busy in every cycle. A read then waits until the
stream ends, or until the timeout.


Register map
------------

Addresses are byte addresses on ``paddr[11:0]``. Every register is 32 bits
wide. Reserved bits read as 0 and ignore writes. All registers live in the
``clk`` domain and take their reset values on core reset. The APB reset does
not change them.

==========  =============  =======  =============  ============================
Address     Name           Access   Reset          Contents
==========  =============  =======  =============  ============================
0x000       ``ID``         RO       0x5252_4703    Block identifier and
                                                   revision, below
0x004       ``STATUS``     W1C      0              Sticky event bits, below
0x008       ``IRQ_MASK``   RW       0              [7:0] enable ``STATUS`` bit
                                                   n onto ``irq``
0x00C       ``LANES``      RO       ``LANES`` and  [3:0] ``LANES``, [7:4]
                                    ``BEATS``      ``BEATS`` (0x28 at ``LANES``
                                                   = 8)
0x100 + 4L  ``LINK[L]``,   RW       0              Link table entry, below
            L = 0 to 15
0x400 + 4w  ``CONST[w]``,  RW       none           Two constellation points,
            w = 0 to 63                            below
0x800 + 4i  ``ACC[i]``, i  RC       0              Correlation accumulator,
            = 0 to 511                             read clears, below
==========  =============  =======  =============  ============================

``ID`` reads ``RRG`` in ASCII in [31:8] (0x525247) and the revision of the
design in [7:0]. Revision 1 is release 1.0. Revision 2 is release 1.1, the
functional ECO that closes the accumulator read timeout window (see `Where
requests meet`_), and releases 1.2 and 1.3, which keep its function. Revision 3
is release 1.3.1, the metal-only ECO that adds ``STATUS.clipped`` and
``IRQ_MASK[7]``, and release 2.0, the tall derivative, which keeps its function.
Everything else in this document holds for every revision
unless it names one.

``STATUS`` bits are set by the events of the specification and cleared by
writing 1. A bit that is set at the same edge as a write clears it stays set.

===  ================  ========================================================
Bit  Name              Set when
===  ================  ========================================================
0    ``disabled``      a sample of a burst of a disabled link passes through
1    ``framing``       a sample arrives outside a burst or of another link than
                       the open burst, or a start cuts an open burst short
2    ``rate``          a sample comes fewer than ``BEATS`` edges after the
                       previous one
3    ``no_bank``       a sample of a burst that found no free tap bank passes
                       through
4    ``underrun``      a sample's window holds a symbol that has not arrived
5    ``overrun``       a sample's window holds a symbol that the ring no longer
                       keeps
6    ``acc_timeout``   an accumulator read timed out
7    ``clipped``       a residual's I or Q saturated (revision 3)
===  ================  ========================================================

For the sample at edge ``a``, ``rate`` and ``framing`` are set at edge
``a + 3``, ``disabled`` and ``no_bank`` at ``a + 4``, and ``underrun`` and
``overrun`` at ``a + 6``, so a read whose service edge comes after that edge
returns it.

A residual saturates when the rounded difference of its I or Q lies outside
-2048 to 2047, so that the port carries 0x7FF or 0x800 in its place. A residual
that is on ``residual_*`` in the cycle after edge ``r`` sets ``clipped`` at edge
``r + 1``, so a read whose service edge comes after ``r + 1`` returns it. A
sample that passes through uncancelled has a reference of 0, never saturates
and never sets the bit. A residual whose value is 0x7FF or 0x800 without
saturation sets nothing. Revisions 1 and 2 read bit 7 as 0 and ignore writes to
it.

``LINK[L]`` holds the settings of link L.

=======  ============  =======================================================
Bits     Field         Meaning
=======  ============  =======================================================
[0]      ``ENABLE``    The link is cancelled
[6:4]    ``STEP``      The update term is shifted right by 8 + ``STEP`` (8 to
                       15)
[9:8]    ``SELECT``    Constellation used to map the link's symbols
[23:16]  ``DELAY``     Ring delay in symbols, used when the link realigns
=======  ============  =======================================================

``CONST[w]`` holds points 2(w mod 16) and 2(w mod 16) + 1 of constellation
w / 16 (integer division), so point p of constellation s is in
``CONST[16s + p/2]``. Each coordinate is 6-bit two's complement. The
constellation SRAM has no reset, so you must write every point that a link can
use before the link's symbols arrive, because each symbol is mapped as it is
accepted. Its contents survive a core reset.

=======  ======================================================================
Bits     Field
=======  ======================================================================
[5:0]    I of the even point
[11:6]   Q of the even point
[21:16]  I of the odd point
[27:22]  Q of the odd point
=======  ======================================================================

``ACC[i]`` with i = 32 x link + 16 x phase + tap returns the accumulator of that
link, phase and tap, with I in [15:0] and Q in [31:16] as 16-bit two's
complement, and clears that accumulator alone. All 512 accumulators are cleared
in the 64 cycles after a core reset.


Interrupt
---------

The core keeps a register ``irq_level`` = OR of (``STATUS`` AND ``IRQ_MASK``)
on ``clk``. ``irq`` is a ``pclk`` register that follows ``irq_level`` through a
two-flop synchronizer. ``irq`` therefore follows a change of ``STATUS`` or
``IRQ_MASK`` within one ``clk`` cycle plus four ``pclk`` cycles. To clear the
interrupt, write 1 to the ``STATUS`` bits that you have handled.


Where requests meet
-------------------

Every case in which two requests can meet on one address or resource is listed
here with its outcome, or with the note that the order is free. The rules that
the outcomes rest on are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Accumulator read-and-clear and datapath updates of the same word
     - The read is served at an edge with no read-modify-write of that word in
       flight. It returns the accumulator it names and clears only that one
       through the write mask, so the other accumulator of the word is kept.
       Every update term is counted exactly once, either in the value of one
       read or in the accumulator afterwards. Which read takes a term is free
       within two bounds: a read whose setup phase comes at least 40 ``clk``
       cycles after a burst's last residual so far includes every term of
       that burst up to it not read before, also when the burst stays open,
       and no read includes a term of a sample accepted after the read
       completes. Without saturation, the sum of all reads and the
       final contents is therefore exact.
   * - Accumulator read-and-clear and its 4,096-cycle timeout
     - The correlator takes a read at one ``clk`` edge, when no datapath
       read-modify-write needs the accumulator SRAMs, and answers it two edges
       later. When 4,096 cycles have passed since the read reached the core,
       or when the core sees the request fall, the core withdraws the read
       from the correlator and waits two more cycles for the answer of a read
       taken up to that edge. A read that the correlator has taken clears its
       accumulator and does not set ``STATUS.acc_timeout``. It completes with
       the accumulator's value and ``pslverr`` = 0, even if the count has
       expired, unless its request has fallen (`APB reset alone`_). A read
       that the correlator has not taken changes no accumulator. If its
       request still stands, it completes with ``pslverr`` = 1 and sets
       ``STATUS.acc_timeout``, and if its request has fallen, it sets nothing.
       So every read either returns and clears its accumulator or changes
       nothing, unless an APB reset ends a transfer that the correlator had
       already carried out. Revision 1
       (release 1.0) gave up at the expiry itself, so a read taken in the
       expiring cycle or the one before it cleared the accumulator and still
       completed with ``pslverr`` = 1 and ``acc_timeout`` set, and its value
       was lost.
   * - Accumulator read and the clear after core reset
     - The read waits until the clear has ended and returns 0 for every
       accumulator not updated since.
   * - Constellation write and symbol mapping
     - A symbol is mapped with the constellation as the SRAM holds it at the
       symbol's acceptance edge. A write whose service edge comes before that
       edge is used, one that comes after is not. The write has priority on the
       SRAM, so ``symbol_ready`` can fall while it runs.
   * - Constellation read and symbol mapping
     - Order free. Neither changes the other's result, and ``symbol_ready``
       can fall while the read runs.
   * - ``LINK.SELECT`` write and symbol mapping
     - A symbol uses the select in force at its acceptance edge. Symbols
       already in the ring keep their points.
   * - ``LINK.STEP`` write and bursts in flight
     - Step is latched at a burst start and travels with every sample of the
       burst. A burst that starts after the service edge uses the new step,
       every earlier burst keeps its own to the end.
   * - ``LINK.DELAY`` write
     - Delay is used only when the link realigns at a burst start. The new
       value acts at the first realignment after the service edge.
   * - ``LINK.ENABLE`` change and bursts in flight
     - Enable is latched at a burst start. A write that changes the enable bit
       makes the link fresh and clears the tag of any tap bank that names it. A
       burst already running keeps its enable, step and bank to its end. If its
       tag has been cleared, the bank is not written back and becomes free once
       its burst's updates have drained, so a start accepted 25 + 2 x ``BEATS``
       edges or more after the burst's last sample (or after the start that cut
       it) can take it. A bank whose write-back is running becomes free for a
       start accepted after the service edge. The next enabled burst of the
       link starts from the centre tap and realigns. A write that leaves the
       enable bit as it is changes nothing here.
   * - ``LINK`` write whose service edge is a burst start of that link
     - Order free. The burst uses either all old or all new settings:
       ``ENABLE``, ``STEP`` and ``DELAY`` are taken at one edge.
   * - Tap SRAM load and write-back
     - Not visible at the ports. A load has priority and a write-back pauses
       for it, so every burst starts on a fully loaded bank. The spacing rule
       of the specification decides when a burst gets a bank.
   * - Ring write and window read
     - Not visible at the ports. A symbol accepted at edge s can be read by
       every sample whose window is read from edge s + 8 on, which every sample
       accepted at or after s is.
   * - ``STATUS`` write-one-to-clear and a new event on the same bit
     - The bit stays set. The event's edge is the one given under the
       ``STATUS`` table (``r + 1`` of the saturated residual for ``clipped``),
       so a write whose service edge is that edge leaves it set and a later
       one clears it.
   * - Several pass-through causes for one sample
     - The sample sets the bit of its first cause in the order ``rate``,
       ``framing``, ``disabled``, ``no_bank``, then ``underrun`` or
       ``overrun``, and no other. A start that cuts a burst short sets
       ``framing`` in addition to whatever its own sample sets.
   * - APB access and core reset
     - See `Resets`_. A transfer that is waiting when the core reset asserts
       acts at one service edge, before the reset or after it, or not at all,
       and can complete with ``pslverr`` either way. A read that completes
       with ``pslverr`` = 0 returns the register as it stood at that edge.
   * - APB access and APB reset
     - See `Resets`_. The transfer never completes. Its effect in the core is
       either fully done or not done at all. An accumulator read is done only
       if the correlator took it before the core withdrew it.


Resets
------

Each reset is asserted asynchronously and released through its own two-flop
synchronizer in its own clock domain. Before the first reset every output is
unknown, and a testbench must judge none.

At power-up you must assert ``presetn`` before ``rst_n`` is released. The core
ignores a request until it has seen the request low once, which covers a bridge
that powers up with its request high, but the bridge must have been reset for the
request line to be defined at all. After the first reset either reset can be
applied alone.

Core reset alone
~~~~~~~~~~~~~~~~

Let E be the first ``clk`` edge at which the first flop of the core reset
synchronizer samples ``rst_n`` high. The synchronized reset is released after
edge E + 1, so registers leave reset at edge E + 2.

While ``rst_n`` is low:

* Composite samples are discarded and give no residual.
* ``residual_valid`` is 0 from the first edge after ``rst_n`` falls.
* ``symbol_ready`` is 0 from the moment ``rst_n`` falls.
* A sample whose residual was due at an edge after ``rst_n`` fell is lost.
* ``STATUS.clipped`` stays 0, even for a residual that saturated in the cycle
  before ``rst_n`` fell.

The core reset clears the link table (so every link is disabled), ``STATUS``
(``clipped`` included), ``IRQ_MASK``, the scheduler with its burst, bank and symbol-count state, and the
valid bits of the composite delay line. The correlator then clears all
accumulators in the 64 cycles after release. The constellation SRAM keeps its
contents. The tap SRAM and the ring keep theirs too, but they are never read
before they are written again, because every link must be enabled afresh and
every symbol count restarts from 0.

``rst_n`` must stay low for at least 100 ps. Every pulse of that length is
caught by both of its synchronizers, also one shorter than a ``clk`` period. A
shorter pulse can clear the core's synchronizer and not the bridge's, and a
transfer that waits then does not complete until ``presetn`` is asserted.

The APB side takes the core reset through a reset synchronizer on ``pclk`` that
asserts as soon as ``rst_n`` falls, followed by a two-flop synchronizer. Let Q
be the first ``pclk`` edge at which the first flop of that reset synchronizer
samples ``rst_n`` high. While the bridge sees the core reset, every transfer
completes with ``pslverr`` = 1 and no request reaches the core. ``irq`` falls
as ``STATUS`` and ``IRQ_MASK`` clear. After the reset the core ignores a
request until it has seen the request low once.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` must stay low for at least 100 ps. Let P be the first ``pclk``
edge at which the first flop of the APB reset synchronizer samples ``presetn``
high. The bridge leaves reset at ``pclk`` edge P + 2.

From the first ``pclk`` edge after ``presetn`` falls until the bridge leaves
reset, ``pready``, ``pslverr`` and ``irq`` are 0 and no transfer is accepted. A
transfer in flight is abandoned. If the core has not yet
carried it out, the core drops it when it sees the request fall. An
accumulator read that the correlator has not taken is withdrawn at the fourth
``clk`` edge after the request falls at the core, and the core is ready for the
next access two edges later. Such a read changes no accumulator and sets no
``STATUS.acc_timeout``. If the core has carried the transfer out, the effect
stays. A write is then done, and a read of ``ACC`` that the correlator had
taken has cleared its accumulator and its value is lost. After its reset the
bridge raises no request until it has seen the acknowledge low, so the first
transfer can wait a few cycles longer than usual.

The core domain runs on unchanged. Samples, symbols, registers, ``STATUS`` and
the accumulators are not touched. From edge P + 2 ``irq`` follows
``irq_level`` again.

First accepting cycle
~~~~~~~~~~~~~~~~~~~~~

=================  ==============  ===========================================
Port               After           First accepting cycle
=================  ==============  ===========================================
composite          core reset      The sample at edge E + 2. Samples at E + 1
                                   and before are discarded
symbol             core reset      ``symbol_ready`` is set at edge E + 2, so
                                   the first symbol is accepted at edge E + 3
APB                core reset      A transfer whose setup phase is sampled at
                                   ``pclk`` edge Q + 4 or later reaches the
                                   core. An earlier one completes with
                                   ``pslverr``
APB                APB reset       A transfer whose setup phase is sampled at
                                   ``pclk`` edge P + 2 or later
composite, symbol  APB reset       Not affected
=================  ==============  ===========================================


Trial top
---------

Release 2.1 places four blocks in the trial top ``regnitz_rrg_quad``. Its
ports, address map, added latency and resets are given in the trial top's
section of the specification. Each slot behaves as this document describes, seen
through the top's register stages. To apply a rule of this document at the
top, take the edges at the slot's pins:

* A composite sample at the top's port at edge n reaches the slot at edge
  n + 1.
* A symbol accepted at the top's port at edge n reaches the slot at the edge
  at which the slot takes it from the slice, n + 1 without a stall and later
  with one.
* A residual that the slot drives at edge r is on the top's port after edge
  r + 1.
* An APB access has the service edge that it has in its slot, because the
  decoder adds no cycle.

Where requests meet at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Symbol handshake at the top while slot s stalls
     - The slice takes a symbol at every edge at which ``symbol_valid[s]`` and
       ``symbol_ready[s]`` are both 1, whatever the slot does in that cycle.
       While slot s holds its ``symbol_ready`` low with a symbol in the output
       register, the slice takes at most one more symbol, into its skid buffer,
       and ``symbol_ready[s]`` is 0 from the next cycle. Both symbols wait with
       index and link unchanged and reach the slot in the order of acceptance.
       ``symbol_ready[s]`` is 1 again in the cycle after the edge at which the
       slot takes the first of them. No symbol is lost, repeated or reordered.
       The slice looks at ``symbol_valid[s]``, ``symbol_index`` and
       ``symbol_link`` only at edges where ``symbol_ready[s]`` is 1, so the
       source can change or withdraw them at any other time. A drop of the
       slot's own ``symbol_ready`` shows at the top only when the slice holds
       a symbol for the slot and takes another during the drop.
   * - APB access to slot s and composite, symbol or residual traffic of slot
       s
     - The outcomes of `Where requests meet`_ hold at the slot's edges. A
       symbol is mapped with the constellation as the SRAM holds it when the
       slot takes the symbol, so a constellation write whose service edge
       comes after the top accepted a symbol still applies to it if the
       symbol was waiting in the slice at the service edge. A ``LINK`` write
       meets a burst start of the top's edge a at the slot's edge a + 1. A
       residual that is on the top's port in the cycle after edge r sets
       ``STATUS.clipped`` at edge r, so a read whose service edge comes after
       r returns it.
   * - APB access to slot s and anything in another slot
     - No effect on each other. Every other slot sees ``psel`` low throughout
       the access, so its registers, accumulators, traffic and ``irq`` are
       unchanged. Accesses to different slots share the bus and run one
       after the other.
   * - Core reset asserted while slot s's slice holds a symbol
     - The slice is cleared as ``rst_n`` falls, through the top's reset
       synchronizer, which asserts at once. ``symbol_ready[s]`` is 0 from that
       moment, so no handshake completes at a later edge, and the symbols in
       the output register and the skid buffer are dropped and never reach the
       slot, as the slot drops the symbols in its own intake. The first symbol
       after the reset is accepted at the top at edge E + 3, with E as in the
       specification.
   * - Core reset and samples in the composite and residual stages
     - The stages have no reset. A sample on the top's port at edge E or
       before reaches the slot in its reset and is discarded, and the sample
       at edge E + 1 is accepted. A residual that the slot drove before
       ``rst_n`` fell still leaves the top at the first edge after the fall,
       and ``residual_valid`` is 0 from the second.
