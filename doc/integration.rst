Regnitz-RRG integration
=======================

Regnitz-RRG is a flat ASAP7 hard macro that removes the hub's own outbound
carriers from the composite of one receive channelizer port. The modem holds four
instances, one for each port. Each instance has its own clock, reset, APB, scan
and supply pins, so you place, feed and time every one of them in the same way. The function is described in the
specification (``doc/specification.rst``), and the ports and registers in the
interface description (``doc/interface.rst``).

This is release 2.0, Regnitz-RRG-T, the tall macro. It has the function and the
registers of release 1.3.1 in an outline of 1:1.6 (width to height), made for a
slot between the channelizer to the south and the demodulators to the north. The
composite and symbol inputs enter on the south edge, the residual leaves on the
north edge, and the APB port, the clocks, the resets and scan are on the west
edge. Releases 1.0 to 1.3.1 are the wide macro (`Releases`_). Both macros keep
the module name ``regnitz_rrg``, so a chip holds either the wide or the tall
macro, never both. Release 2.0 comes in two speed grades on one layout, 1.2 GHz
and 1.3 GHz, which differ only in the period of ``clk`` (`Clocks`_).

Release 2.1 keeps the 2.0 layout and changes its views only: an abstract whose M9
supply straps are open for your bump pads, and timing models of both modes. It
adds a trial top of four instances in a row, signed off above the block, which
shows what your chip must do around each instance (`Four instances in a row`_).

Releases 2.2 to 2.4 revise the block and keep the outline, signal pins and
macro placement of 2.0. Release 2.3 mends four defects of 2.2 at the ports
(interface, Where requests meet) and clocks the symbol intake more finely.
Release 2.4 keeps the symbol port within its bounds under bursts cut short
(interface, Symbol port), on a new layout with 2.2's floorplan and grid. Use its
views, ``regnitz_rrg_2_4.*``. Its abstract is byte for byte that of 2.2. Size
the symbol source's buffer from the bounds of the Symbol port, which from 2.4
hold whatever arrives at the composite port.

The power tables below are release 2.4's. Every other figure below that comes
from the layout (pins, feed points, clock insertion, drop and chain lengths) is
taken from the 2.0 final layout, unless it names a later release, in
``build/flow/lanes8``, from which the 2.0 views in ``views/`` were built, with
its sign-off runs ``record20_1300`` and ``record20_1200`` (in ``build/signoff``)
and the project's own checks of that layout in ``build/checks_run/lanes8``.
These figures change with every new layout.


Views
-----

``make views`` writes the views from the final layout into
``build/flow/lanes8/views``, and ``make gds`` writes the GDS beside the layout.
``make handoff`` builds what is missing and collects the files below into
``build/handoff``, together with ``MANIFEST.csv``, which lists each file with its
kind, its grade (``1.2 GHz``, ``1.3 GHz`` or ``both``), its corner or mode, its
size, its checksum, the release and the commit it was built from.
The abstract and the three timing models are also committed in ``views/``, those
of 2.0 as ``regnitz_rrg_2_0.lef`` and ``regnitz_rrg_2_0_*.lib`` and those of 2.1 as
``regnitz_rrg_2_1.lef`` and ``regnitz_rrg_2_1_*.lib``, and ``views/README.rst``
says how they are refreshed. The hand-off of 2.1 packs the 2.1 abstract and
models. Use them: the 2.0 abstract obstructs the M9 straps that your pads must
reach, and the 2.0 models hold no ``scan_enable`` arcs, so a chip cannot be timed
in shift with them.

======================================  ==============================  =========  ==================
File in ``build/handoff``               View                            Grade      Corner or mode
======================================  ==============================  =========  ==================
``regnitz_rrg.gds``                     Layout, filled                  both
``regnitz_rrg.lef``                     Abstract                        both
``regnitz_rrg_slow.lib``                Timing model                    both       SS, 0.63 V, 100 C
``regnitz_rrg_typical.lib``             Timing model                    both       TT, 0.70 V, 25 C
``regnitz_rrg_fast.lib``                Timing model                    both       FF, 0.77 V, 0 C
``regnitz_rrg.v``                       Netlist, without tap and fill   both
                                        cells
``regnitz_rrg_slow.spef``               Parasitics                      both       SS
``regnitz_rrg_typical.spef``            Parasitics                      both       TT
``regnitz_rrg_fast.spef``               Parasitics                      both       FF
``regnitz_rrg_func.sdc``                Constraints, ``clk`` 833.3 ps   1.2 GHz    function mode
``regnitz_rrg_1300_func.sdc``           Constraints, ``clk`` 769.2 ps   1.3 GHz    function mode
``regnitz_rrg_shift.sdc``               Constraints                     both       shift mode
``regnitz_rrg_power_typical_1200.csv``  Power measurements at 1.2 GHz   1.2 GHz    TT, 0.70 V, 25 C
``regnitz_rrg_power_typical_1300.csv``  Power measurements at 1.3 GHz   1.3 GHz    TT, 0.70 V, 25 C
======================================  ==============================  =========  ==================

Take the functional SDC of the grade that your chip runs the block at. The two
files differ only in the period of ``clk``; the port budgets, the uncertainties and
the APB and shift timing are the same, and the bounds on the clock-domain crossings
and the reset inputs are 769.2 ps in both. The netlist, the SPEF, the timing models
and the abstract serve both grades.

Each timing model is written in a run of its own with only its corner's libraries
loaded, from the function-mode constraints without their port driving cells, so
that your own drivers take their place. The 2.0 models cover function mode only.
The 2.1 models are written with ``scan_enable`` free, so they also hold its arcs
and serve shift mode, and their ``rst_n`` and ``presetn`` arcs carry the worst
delay that the block's latency-free reset bound sees, with no clock latency, since
an arc relative to ``clk`` had been up to 148 ps optimistic against flat timing. The kit's extraction rules hold one model, so the three SPEF files carry the
same wires and the corners differ in their cells only.

The SDC files are the constraints as written for the built clock tree. Their
clocks are propagated, and every port delay refers to the clock pin of the register
whose arrival lies nearest the mean (``-reference_pin``). Use them to time the
block's netlist and SPEF inside a flat timing run of the chip. Times in the models
and the SDC files are in ps and capacitances in fF, as in the kit's libraries.


Releases
--------

=======  ========  ===========================================================
Release  Commit    Change
=======  ========  ===========================================================
1.0      42fbd16   first release, ``ID`` 0x5252_4701
1.1      989a783   functional ECO on the 1.0 layout: accumulator read timeout
                   (``doc/interface.rst``), ``ID`` 0x5252_4702
1.2      2224a45   power revision on a new layout: each ring, tap and
                   accumulator SRAM clock gated by its accesses
1.3      85be00c   speed grade on a new layout: closed at 1.3 GHz and signed
                   off at 1.3 and 1.2 GHz, with spare cells for metal-only
                   ECOs
1.3.1    19b73f9   metal-only ECO on the 1.3 layout: ``STATUS.clipped``,
                   ``IRQ_MASK[7]``, ``ID`` 0x5252_4703
2.0      9597d0d   tall derivative on a new layout: the function of 1.3.1
                   folded into the RTL, with the revision of ``ID`` taken
                   from metal-programmable tie cells
2.1      this one  views of the 2.0 layout for a row of four: abstract with
                   open M9 straps, models of both modes, trial top
=======  ========  ===========================================================

Releases 1.0 to 1.3.1 are the wide macro, 214.272 x 133.92 um, and 2.0 is the
tall one. Release 2.0 keeps the registers, the ports, the constraints, the port
budgets, the clocks, the resets and the scan modes of 1.3.1, and the testbench of
1.3.1 passes on it unchanged, comparing the ports cycle for cycle. What you must
change when you move a chip from a wide release to 2.0 is the physical view of
every instance:

* the abstract, ``views/regnitz_rrg_2_0.lef``, which replaces none of the wide
  abstracts
* the outline, 135.0 x 216.0 um instead of 214.272 x 133.92 um
* the pin edges and layers, because every group moves: ``composite_*`` and
  ``symbol_*`` from the west edge on M4 to the south edge on M5, ``residual_*``
  from the east edge on M4 to the north edge on M5, and the APB port, clocks,
  resets, scan and ``irq`` from the north edge on M5 to the west edge on M4
* the bump feed points above each instance (`Feed points`_)

Take the ``_2_0`` timing models, and the 2.0 GDS, netlist and SPEF, in either
grade. Choose the grade by the functional SDC (`Views`_) and the power table of
that grade (`Power at TT`_).

Software sees the same registers as in 1.3.1, and ``ID`` reads 0x5252_4703 in
both, so firmware written for 1.3.1 runs unchanged and cannot tell the two
releases apart. The chip team can, by the package: the manifest gives the release
and the grade in each row. Keep the manifest with the chip's own records of which
views were integrated.

The revision byte of ``ID`` is not a constant of the read logic. Each of its eight
bits comes from one of a pair of tie cells that stand side by side, a ``TIEHIx1``
and a ``TIELOx1``, fixed in one row near the register file
(``u_registers.u_revision.g_bit[i].u_high`` and ``.u_low``). The tie of the bit's
value drives the read logic, and its twin has no load. A later revision of 2.0
can then be made as a metal-only ECO that moves the read net of each changed bit
from one tie to its twin and routes only that short net again. A chip that has
taped out 2.0 then needs new masks only for the lowest metal and via layers that
those nets use near the pairs. A trial on the 2.0 layout (``make revision-trial``,
revision 0x07) moved bit 2 in 6.8 um of new wire on M2 to M4, so M1 to M4 and V1
to V3 changed there. Every cell, M8, M9, the outline, the pins and the abstract
stay as they are, and ``ID`` reads the new revision. The trial stays in its own
folder, and release 2.0 reads revision 3.

The layout carries 40 clusters of spare cells (920 spare gates and flops and 40
tie cells, 960 cells in all), named ``spare_c00_*`` to ``spare_c39_*``, with their
inputs tied low and their outputs open. They have no function and need nothing
from you: they appear in the netlist and the GDS, not in the timing models, and
the 80 spare flops' clock pins are tied low, so a flat timing run of the chip
reports them as unclocked registers. A later metal-only ECO of the block
reconnects them inside its outline and leaves the abstract unchanged. The
specification says how.

The wide releases stay as released. Their views stay in ``views/`` with ``_1_0``
to ``_1_3_1`` in their names. Their packages are built from their release
commits, as the top-level README describes, and the integration notes at those
commits describe them. Among them, 1.3.1 changed only the wiring and via masks
of 1.3 (M1 to M7 and V1 to V6), and ``ID`` reads 0x5252_4702 in 1.1, 1.2 and 1.3.


Outline and pins
----------------

The outline that the chip sees is the die, which is also the abstract's size.

=============  =================================================================
Item           Value
=============  =================================================================
Die            135.0 x 216.0 um (29,160 um2), 1:1.6 (width to height)
Core           126.36 x 207.36 um, 4.32 um inside the die on every side
Origin         lower left corner of the die
Orientation    R0, MX, MY or R180
=============  =================================================================

Rotations by 90 degrees are not allowed, because the fins and gates of the kit's
cells run one way across the whole chip. In a flipped instance the pins, the supply
straps and the feed points described under `Power`_ flip with the block.

=====  =====  ====  =================  =========================================
Edge   Layer  Pins  Pin centres (um)   Ports
=====  =====  ====  =================  =========================================
south  M5     41    x 48.444 to        ``composite_*``, ``symbol_*``
                    75.516
north  M5     30    x 40.764 to        ``residual_*``
                    59.196
west   M4     120   y 105.132 to       ``clk``, ``rst_n``, ``scan_mode``,
                    182.892            ``scan_enable``, ``scan_in``,
                                       ``scan_out``, ``pclk``, ``presetn``, the
                                       APB port, ``irq``
top    M9                              ``VDD`` and ``VSS``, as straps over the
                                       core
=====  =====  ====  =================  =========================================

The west pins run from south to north in the order of the table, ``clk`` lowest
and ``irq`` highest. Each signal pin is a rectangle of 0.024 x 0.084 um at the die
edge, centred on a track at 0.012 um plus a multiple of 0.048 um from the origin
(in x on the south and north edges, in y on the west edge), and reaching
0.084 um into the die. The LEF gives every pin's coordinates. Place the origin so
that these centres fall on the chip's M4 and M5 tracks. The east edge has no
pins.

Inside the block, signals route on M1 to M7. The power grid has rails on M1 and M2
and a mesh on M8 and M9, and M3 to M7 carry only the via stacks that join them. The
abstract's obstruction covers the whole outline on every metal from M1 to M9 (and
on the threshold-voltage implant layers), so your router must not cross the block
on any of them. Route around it. Above M9, only the bump pads of the supply feed
may lie over the block.


Power
-----

The block has one supply, which the SRAMs share, and no power switch or retention.

=====  ======  =====================================  ===========================
Net    Use     Voltage                                Pins
=====  ======  =====================================  ===========================
VDD    power   0.63 V (SS), 0.70 V (TT), 0.77 V (FF)  23 M9 straps 1.6 um wide,
                                                      one every 5.4 um, running
                                                      south to north over the
                                                      core height
VSS    ground  0 V                                    the same, between the VDD
                                                      straps
=====  ======  =====================================  ===========================

Feed points
~~~~~~~~~~~

The block is fed from the chip's flip-chip bumps straight above it, and its drop
figure holds only for the feed it was analysed with. You must put a bump of the
given net over each of these points, in the block's own coordinates, for every
instance. The bumps stand 40 um apart in x and 42.5 um in y with VDD and VSS
alternating like a chessboard, and each pad, about 16 um square, must land on the
M9 straps of its net beneath it. The tall die holds 15 bumps, three columns of
five.

=====  ==========================================================================
Net    Bump centres from the origin (um)
=====  ==========================================================================
VDD    (25, 25), (25, 110), (25, 195), (65, 67.5), (65, 152.5), (105, 25),
       (105, 110), (105, 195)
VSS    (25, 67.5), (25, 152.5), (65, 25), (65, 110), (65, 195), (105, 67.5),
       (105, 152.5)
=====  ==========================================================================

Each pad covers three straps of its net. The analysis feeds each rail at four
points on each of those straps within the pad, 96 points for VDD and 84 for VSS.
They are the ``[power]`` sources of ``signoff/regnitz_rrg_t_layout.toml``, which
``scripts/feed_points.py`` writes from the final DEF. If the chip's bumps form one
regular grid, a VDD bump must stand at (25, 25) from every instance's origin, so
two origins differ by 40 i um in x and 42.5 j um in y with i + j even. Side by
side, the closest spacing is 160 um (a gap of 25.0 um), and one above the other
it is 255 um (a gap of 39.0 um). The four instances in a row therefore take their
origins at (0, 0), (160, 0), (320, 0) and (480, 0) um from the first. In an MY
instance the points lie at 135.0 um minus their x, and in an MX instance at
216.0 um minus their y. The track grid of 0.048 um does not divide the bump
pitch, so an origin on the tracks can miss the bump grid by up to 0.024 um, which
is small against the pad.

Static drop
~~~~~~~~~~~

Sign-off's static analysis (runs ``record20_1300`` and ``record20_1200``) takes
the pads as ideal sources and sign-off's own workload power at TT, in each grade.
The table gives the 1.3 GHz grade, whose power is higher; at 1.2 GHz (56.1 mW)
the drop is 2.19% and 2.50%. The 3% limit of each rail covers the whole path
from the chip's supply to the cells, so your bumps, package and chip-level grid
must fit into what the block leaves. Since release 2.1 the limit is shared between
the levels: the block keeps 2.6% of each rail and your chip 0.4%. The block's drop rests on the SRAM views and
is an estimate (see `Estimates`_).

=====  =================  ================  ===============  ===================
Rail   Workload power     Block's own drop  Limit            Left of the 3%
=====  =================  ================  ===============  ===================
VDD    57.4 mW            15.6 mV (2.23%)   18.2 mV (2.6%)   5.4 mV (0.77%)
VSS    57.4 mW            17.8 mV (2.54%)   18.2 mV (2.6%)   3.2 mV (0.46%)
=====  =================  ================  ===============  ===================

The worst drop of both rails lies at the constellation SRAM near the south edge
(93.3, 7.4 um from the origin). The tall block leaves your chip less of each rail
than the wide block did (7.1 mV of VDD and 5.9 mV of VSS in 1.3.1).

The analysis takes each SRAM's power from its timing view under the workload
activity and adds the figure of the specification to every instance.

=====================  =====  ===========================  ===========
SRAM                   Count  Kind                         Added (mW)
=====================  =====  ===========================  ===========
``fakeram_256x64``     5      single port (ring and taps)  2 each
``fakeram7_64x28``     1      single port (constellation)  2
``fakeregfile_64x64``  4      1R1W (accumulators)          4 each
=====================  =====  ===========================  ===========

Power at TT
~~~~~~~~~~~

``make own-checks`` measures the power of the final netlist with its extracted
parasitics at TT (0.70 V, 25 C), over the steady window of three testbench runs,
by one method for all three (``scripts/power_shares.py``), once for each grade with
the testbench clocked at that grade's period. It writes the tables below as
``power_table_1200.csv`` and ``power_table_1300.csv`` in its work folder, and the
hand-off carries them as ``regnitz_rrg_power_typical_1200.csv`` and
``regnitz_rrg_power_typical_1300.csv``. The limits are the same in both grades. The
shares of full load count standard cells only, and the block limits count standard
cells and SRAMs. The clock tree column is part of the standard cells. It holds the
buffers and clock gates that drive clock nets, with the switching power of those
nets, while the registers' own power at their clock pins stays outside it. The SRAM
column rests on the SRAM views and is an estimate.

Idle means no bursts while every link's outbound symbols go on at their
full-load rate, one symbol of each link a burst period (32 x ``BEATS`` cycles, so
one every 2 x ``BEATS`` cycles at the port). Partial load is 4 of 16 links at
their full-load rate with the other 12 links' symbols at the same rate. These are
the ``idle`` and ``partial`` runs of the testbench. The figures below are release
2.4's, measured on its final layout.

1.3 GHz grade (``clk`` at 769.2 ps):

============  ========  ==========  ==========  =======  =======  ===========  =========  =========
Measurement   Run       Cells (mW)  Clock tree  SRAMs    Block    Block limit  Share of   Share
                                    (mW)        (mW)     (mW)     (mW)         full load  limit
============  ========  ==========  ==========  =======  =======  ===========  =========  =========
Full load     workload  44.34       11.51       25.11    69.45    84.0
Idle          idle      3.44        1.48        2.39     5.83     7.0          7.8%       12%
Partial load  partial   14.35       4.34        8.09     22.44    32.0         32.4%      40%
============  ========  ==========  ==========  =======  =======  ===========  =========  =========

1.2 GHz grade (``clk`` at 833.3 ps):

============  ========  ==========  ==========  =======  =======  ===========  =========  =========
Measurement   Run       Cells (mW)  Clock tree  SRAMs    Block    Block limit  Share of   Share
                                    (mW)        (mW)     (mW)     (mW)         full load  limit
============  ========  ==========  ==========  =======  =======  ===========  =========  =========
Full load     workload  40.94       10.63       23.28    64.22    84.0
Idle          idle      3.18        1.36        2.30     5.48     7.0          7.8%       12%
Partial load  partial   13.25       4.01        7.57     20.82    32.0         32.4%      40%
============  ========  ==========  ==========  =======  =======  ===========  =========  =========

The testbench drives the same core traffic, cycle for cycle, at either period.
Its ``pclk`` stays at 10 ns, so at 769.2 ps the APB accesses come every 13 ``clk``
cycles instead of 12, as they would in a chip with a 100 MHz APB.

Sign-off's workload power, used for the drop, differs from the full-load row
because it averages the whole workload run with its set-up phase and includes the
SRAM figures added above.

The kit's SRAM views charge 1.345 pJ at every edge of a clock pin whatever the chip
enable, so an SRAM whose clock runs draws 3.23 mW at 1.2 GHz whether it is accessed
or not. From release 1.2 each ring SRAM, the tap SRAM and each read and write port
of the accumulator register files has a clock gate of its own that passes only the
edges at which the port is accessed, and from release 2.2 the constellation SRAM
has one too. Without an access an SRAM draws its leakage of 0.13 mW and nothing
more, against 3.36 mW for each ring and tap SRAM whose clock runs. At idle with
the symbols running, the constellation SRAM draws 0.94 mW at 1.2 GHz (one lookup
a symbol), each ring SRAM about 0.18 mW and the other six their leakage. At full
load and 1.2 GHz the ten SRAMs draw 24.27 mW. The views do not model what a chip enable saves,
so the SRAM figures are estimates of the views and not of a production memory.
For the chip's standby budget, take the block column of the idle row, which
includes the outbound symbols that go on while no burst arrives.


Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. Every signal that crosses
between them passes a synchronizer inside the block, so you can give them any
phase.

=========  =====  ================  ===========  =================  ================
Clock      Pin    Function mode     Shift mode   Setup uncertainty  Hold uncertainty
=========  =====  ================  ===========  =================  ================
``clk``    west   833.3 ps or       10 ns        25 ps              8 ps
                  769.2 ps
``pclk``   west   10 ns             10 ns        300 ps             8 ps
=========  =====  ================  ===========  =================  ================

Both clock pins are on the west edge, ``clk`` at y = 105.132 um and ``pclk`` at
y = 129.324 um. The clock root and the five root clock gates stand at the west
edge beside the ``clk`` pin, so your clock tree ends at the same edge as the APB
port.

``clk`` runs at 833.3 ps in the 1.2 GHz grade and at 769.2 ps in the 1.3 GHz
grade. The layout was closed at 769.2 ps and passes sign-off at both periods.

The block was closed with these uncertainties and with derates of 5% early and
late on every cell and net, and 10% on the SRAMs.

The timing models give the insertion delay from each clock pin to the register
clock pins as their shortest and longest clock tree paths, without the derates and
for a rising edge with an ideal transition at the pin. Both rise by about 10 ps at a
transition of 40 ps, and the models give the rest. Their difference is the skew that
the models carry.

=========  =================  =========  =========  =========
Clock      Corner             Shortest   Longest    Skew
                              (ps)       (ps)       (ps)
=========  =================  =========  =========  =========
``clk``    SS, 0.63 V, 100 C  228.1      292.6      64.5
``clk``    TT, 0.70 V, 25 C   170.7      215.9      45.2
``clk``    FF, 0.77 V, 0 C    136.5      176.3      39.8
``pclk``   SS, 0.63 V, 100 C  87.8       101.8      14.0
``pclk``   TT, 0.70 V, 25 C   65.8       75.6       9.8
``pclk``   FF, 0.77 V, 0 C    53.1       61.4       8.2
=========  =================  =========  =========  =========

The port budgets count from the mean clock arrival, the average arrival over the
registers of the clock, midway between early and late. ``make own-checks``
measures it on the final layout at SS (``scripts/clock_tree.tcl``), with the
extracted parasitics and the function-mode constraints. These include the
``BUFx2_ASAP7_75t_L`` driver at each clock pin, which the models leave out, so
its shortest and longest paths read 53 to 64 ps later than the models':

=========  =================  =========  =========  =========  =========  =========
Clock      Corner             Clock      Shortest   Mean       Longest    Skew
                              pins       (ps)       (ps)       (ps)       (ps)
=========  =================  =========  =========  =========  =========  =========
``clk``    SS, 0.63 V, 100 C  12,504     291.7      321.4      346.8      55.1
``pclk``   SS, 0.63 V, 100 C  82         144.6      150.4      154.7      10.1
=========  =================  =========  =========  =========  =========  =========

The mean at TT and FF has not been measured on the 2.0 layout. The SRAMs' clock
gates hang one level above the leaf buffers, so the gated SRAMs are clocked before
most registers.

Balance your clock tree so that each instance's ``clk`` and ``pclk`` pins are
reached earlier than your registers that exchange data with the instance, by the
mean arrival inside the block. Your registers and the block's then meet the port
budgets as they are stated below.


Port timing
-----------

Each input delay says when the data arrives at the pin, and each output delay says
how much of the cycle the outside needs after the pin, both counted from the mean
clock arrival at the block's registers. The maximum is for setup and the minimum
for hold. The budgets hold in function mode at every corner, and in shift mode the
functional ports keep them. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and
every port is loaded with 5 fF. If your drivers are weaker or your loads larger,
time the ports with the models and your own values.

=======  ============  ============  ==========================================
Clock    Input (ps)    Output (ps)   Ports
=======  ============  ============  ==========================================
clk      0 to 330                    ``composite_*``
clk      0 to 375                    ``symbol_valid``, ``symbol_index``,
                                     ``symbol_link``
clk                    0 to 375      ``symbol_ready``
clk                    0 to 330      ``residual_*``
pclk     0 to 4,000                  ``paddr``, ``psel``, ``penable``,
                                     ``pwrite``, ``pwdata``
pclk                   0 to 4,000    ``prdata``, ``pready``, ``pslverr``,
                                     ``irq``
pclk     0 to 4,000    0 to 4,000    ``scan_in[0]``, ``scan_out[0]``
clk      0 to 330      0 to 330      ``scan_in[1]`` to ``[15]``,
                                     ``scan_out[1]`` to ``[15]``
=======  ============  ============  ==========================================

``rst_n`` and ``presetn`` are asynchronous. Inside the block, each reaches the
first stages of its synchronizers within one ``clk`` period, and hold does not
apply to them. ``scan_mode`` and ``scan_enable`` are static in each mode (see
`Scan`_).

The ``residual_*`` outputs leave from registers that the placer keeps beside the
delay line in the south-west, so each of their paths runs about 175 um inside the
block to its north pin. The timing models include that wire, and the output
budget holds for them in both grades.


Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer
in its own clock domain, so you can release ``rst_n`` and ``presetn`` without
regard to the clocks. Hold each low for at least 100 ps, measured at the pin with
the port's driving cell. Every pulse of that length is caught by every
synchronizer, also one shorter than a ``clk`` period, while a shorter one can clear
the core's synchronizer and not the bridge's, and a transfer that waits then never
completes until ``presetn`` is asserted. At power-up you must assert ``presetn``
before ``rst_n`` is released, because the core reads the bridge's request line,
which is undefined until the bridge has been reset. After that first reset either
reset can be applied alone.

``rst_n`` alone clears the link table (every link is disabled), ``STATUS``,
``IRQ_MASK``, the scheduler and the valid bits of the composite delay line. The
correlator clears the accumulators in the 64 cycles after release, and the
constellation SRAM keeps its contents. While ``rst_n`` is low, composite samples are
discarded, ``residual_valid`` is 0 and ``symbol_ready`` is 0, and APB transfers that
the bridge sees during the reset complete with ``pslverr``. Firmware must set up the
block again after every core reset.

``presetn`` alone clears the bridge and ``irq``. From the first ``pclk`` edge after
``presetn`` falls until the bridge leaves reset, ``pready``, ``pslverr`` and
``irq`` are 0 and no transfer is accepted. A transfer in flight is abandoned, and
its effect in the core is either done in full or not at all. The core runs on
unchanged.

Let E be the first ``clk`` edge at which the first flop of the core reset
synchronizer samples ``rst_n`` high, Q the same ``pclk`` edge for the bridge's copy
of the core reset, and P the same ``pclk`` edge for ``presetn``.

=================  ============  ================================================
Port               After         First accepting cycle
=================  ============  ================================================
composite          core reset    the sample at edge E + 2
symbol             core reset    edge E + 3 (``symbol_ready`` is set at E + 2)
APB                core reset    a transfer whose setup phase is sampled at
                                 ``pclk`` edge Q + 4 or later
APB                APB reset     a transfer whose setup phase is sampled at
                                 ``pclk`` edge P + 2 or later
composite, symbol  APB reset     not affected
=================  ============  ================================================


Scan
----

The block has 16 scan chains, each inside one clock domain. Chain 0 holds every
``pclk`` flop, and chains 1 to 15 share the ``clk`` flops evenly. The synchronizer
and reset-synchronizer flops are left off the chains. The chains are stitched in
layout, so the RTL ties ``scan_out`` to 0 and only the netlist of the hand-off holds
them.

=========  =================  =================  ===================  ============
Mode       ``scan_mode``      ``scan_enable``    ``rst_n``,           Clocks
                                                 ``presetn``
=========  =================  =================  ===================  ============
Function   0                  0                  in use               833.3 or 769.2
                                                                      ps and 10 ns
Shift      1                  1                  held high            both 10 ns
Capture    1                  0                  from the pins        not timed
=========  =================  =================  ===================  ============

``scan_enable`` at 1 selects the scan input of every flop and forces every clock
gate open. ``scan_mode`` at 1 lets the resets bypass their synchronizers and come
straight from the pins. The block's constraints cover function and shift modes
only, so capture has no timing of its own.

The scan flop has only an inverted output, so every stage inverts and a chain of an
odd number of flops delivers its data inverted. A bit shifted in appears at
``scan_out`` after as many shifts as the chain has flops.

=========================  =======  ======  ==============
Chains                     Clock    Flops   Inverts
=========================  =======  ======  ==============
0                          pclk     72      no
1, 4, 7, 10, 13            clk      832     no
2, 3, 5, 6, 8, 9, 11, 12,  clk      833     yes
14, 15
=========================  =======  ======  ==============

``make own-checks`` shifts random data through every chain of the final netlist
(``scripts/scan_shift.py`` with ``tb/regnitz_rrg_scan_tb.sv``) with both clocks in
phase at 10 ns, ``scan_mode`` and ``scan_enable`` at 1 and both resets high, and
checks that each chain delivers it after its length. On the 2.0 layout all 16
chains (12,562 scan flops) deliver it after 72, 832 or 833 shifts as in the table.
The 80 spare flops have no scan input and stay off the chains. No test patterns
come with the block, and no fault coverage has been measured.


Four instances in a row
-----------------------

Release 2.1 builds the row that the hub chip needs as a trial top,
``regnitz_rrg_quad``, and signs it off as a second level above the block in both
grades (``signoff/regnitz_rrg_quad.toml`` and ``regnitz_rrg_quad_1300.toml``). The
block keeps its 2.0 layout. The trial reads the block's 2.1 views: the abstract with
its M9 straps open and the timing models of both modes. Its ports, address map and
cycles are given in the specification (section "Trial top"). Use it as a worked
example of what your chip must do around each instance.

==============================  ==================================================
Item                            Trial top
==============================  ==================================================
Die                             650.16 x 241.92 um, core 2.16 um inside it
Instances                       ``u_slot0`` to ``u_slot3``, R0, y = 12.96 um,
                                x = 25.056, 184.896, 345.168 and 505.008 um
Grid of the origins             0.432 um in x, which the sites and the M5 tracks
                                share; each origin misses 25 + 160 s um by at most
                                0.168 um
Margins                         12.96 um south and north, 10.15 um east, gaps of
                                24.84 to 25.27 um west of each instance
Pins                            164 south and 120 north, each below or above its
                                instance's own pin; 125 west
Top's own cells                 909 after synthesis (326 flops, 48 lock-up
                                latches); 3,965 placed, of which about 2,100 are
                                repeaters on the long APB, read-data and scan
                                wires and 504 are hold cells
==============================  ==================================================

Interface registers
~~~~~~~~~~~~~~~~~~~

Register every instance's ports at the chip. The block's port budgets count from
the mean arrival of its own port registers, about 260 ps (SS) after its ``clk``
pin, so a chip register clocked at the ``clk`` pin's arrival misses hold into the
composite and symbol inputs by about 200 ps and gives the residual and
``symbol_ready`` too little setup. The trial top puts a register stage on
``composite_*`` and ``residual_*`` and a register slice with a skid buffer on the
``symbol_*`` handshake beside each instance's pins, and clocks them from a branch
that arrives one model insertion after the instance's ``clk`` pin. Its own port
budgets then count from those registers, as the block's do.

Clock balance
~~~~~~~~~~~~~

The trial's tree reaches the four ``clk`` pins and the four ``pclk`` pins within
a few ps of each other and delays each instance's interface registers by the
insertion that the model gives (``min_clock_tree_path`` and
``max_clock_tree_path``: 260.4 ps on ``clk`` and 94.8 ps on ``pclk`` at SS, 156.4
and 57.2 ps at FF). The table gives the routed trial's arrivals (``make
quad-clocks``), in ps from the top's clock pins.

=======================================  ===============  ===============
Sinks                                    SS               FF
=======================================  ===============  ===============
``clk`` pins of the four instances       291.8 to 301.4   196.4 to 199.8
their registers (pin plus insertion)     552.1 to 561.8   352.8 to 356.2
interface registers, mean per instance   530.4 to 540.0   338.5 to 344.1
``clk`` lock-up latches                  527.2 to 535.0   336.1 to 342.1
``pclk`` pins of the four instances      295.6 to 303.3   197.2 to 201.4
``pclk`` lock-up latches                 388.9 to 396.8   251.1 to 255.7
=======================================  ===============  ===============

The interface registers land about 20 ps (SS) and 14 ps (FF) before the instances'
own registers, which the block's hold margin at its inputs covers. The APB decoder
of the trial is combinational, so the APB inputs reach the instances with the
top's hold buffers only.

Supply join
~~~~~~~~~~~

The 2.0 abstract obstructs M1 to M9 over the whole outline, and the block's M9
straps stop 4.3 um inside it, so a chip-level strap cannot reach them. Two ways
were tried on the trial's placement. In the first, taken, each bump's pad is drawn
on the Pad layer, about 16 um square, and lands through V9 arrays on every M9
strap of its net beneath it: the instance's strap pins and the top's own straps in
the gaps. The pads of one net are joined on Pad as a comb: the VDD pads reach east
to a bar beside their column and the VSS pads west to one, the VDD bars meet a bar
along the south margin and the VSS bars one along the north margin, and the bars
land on the top's own M9 straps, which feed the rows of the margins and gaps. The
block's layout is unchanged. Its 2.1 abstract (``views/regnitz_rrg_2_1.lef``)
leaves out only the M9 obstruction, which covered nothing but the supply straps
that are its pins. In the second way the block's straps would run to its outline,
the top's M9 straps continue them into the margins and M8 joins them there. It fed
the instances as well, but it changes the block's layout and needs its sign-off
again, and in the trial the margin rows dropped 63 mV until they got via stacks of
their own. The first way was taken because it leaves the block as signed off.

The drops of the block and the chip add, so the 3% of each rail is shared: the
block keeps 2.6% and the chip 0.4%. The trial's own drop, with each instance at its
1.3 GHz run's 57.4 mW (231.7 mW in all), is 2.51 mV on VDD (0.359%) and 2.51 mV on
VSS (0.358%), of which the instances' pins see 0.79 and 1.66 mV. With the block's
own drop that is 2.59% on VDD and 2.90% on VSS. Two earlier trial grids dropped
1.06% (margin rows fed only through the gaps) and 0.51% (the top's M9 trimmed 1 um
short of the instances' edges).

Timing
~~~~~~

The trial is signed off with the block's models, 2.1's in release 2.1, 2.2's in
release 2.2, 2.3's in release 2.3 and 2.4's from release 2.4, which is how a chip times the row. In function mode the row
disables its lock-up latches, since ``scan_enable`` is 0 and nothing moves along the
chains; left in, they borrowed time and set the setup figure to 0.0 ps. Shift mode
times the chains through them. The project's flat run (``make flat-timing``) reads both levels' netlists and
parasitics, each instance's under its name, and times the whole row in function and
shift mode at SS and FF and both periods. Every instance meets setup and hold inside
the row: at 769.2 ps their worst setup is +15.8 ps at SS, against +22.0 ps for the
block alone, and their worst hold +10.0 ps at FF. On every pin of an instance the
model's slack lies within 1 ps of the flat slack in function mode, after the
``rst_n`` and ``presetn`` arcs were mended (see `Views`_). In shift mode the model
is 68 to 127 ps pessimistic at ``symbol_ready``, because it keeps the function-mode
path from the reset synchronizer, which shift holds still.

Bound ``rst_n`` and ``presetn`` at each instance with a maximum delay that ignores
clock latency, as the trial does. Give the scan chains a lock-up latch at every
instance boundary, clocked by ``pclk`` on chain 0 and by ``clk`` on the others,
which are transparent while their clock is low. From release 2.2 the trial's
interface flops without reset are scan flops on the chains, each instance's after its
``scan_out``, and stay on the instance's balanced branch of the tree. The trial
flushes all 16 chains through the four instances on both levels' final netlists
(``make quad-scan-shift``). In function mode it cuts setup to ``scan_out[1]`` to ``[15]``,
which no core period reaches from the last instance and nothing samples while
``scan_enable`` is low; shift mode times them at 10 ns.

What your chip must repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~

* register each instance's sample and symbol ports beside its pins, on a branch
  balanced to the model's insertion after its ``clk`` pin
* land the bump pads on the instance's M9 straps through V9 with the 2.4 abstract,
  whose straps lie where 2.2 moved them, and keep your own drop within 0.4% of each
  rail
* repair hold at the APB inputs, or register the bus
* set every clock buffer between via stacks of both rails, best midway between two
  neighbouring stacks: in the 2.3 trial a root buffer 4.7 um beyond the last VDD
  stack before the die edge drew 0.81% of drop on its own, and a BUFx12f 2.6 um
  from both its VSS stacks 0.43%
* bound the resets with a latency-free maximum delay of 769.2 ps
* put a lock-up latch at each instance boundary of every chain, disable the latches
  in function mode, and flush them all


Estimates
---------

The kit's SRAM timing views exist at the typical corner only, and the block uses
them at all three corners with a derate of 10% each way. These figures rest on them
and are estimates:

* every timing path inside the block that starts or ends at an SRAM pin, at SS and
  FF
* the SRAM column of the power table and the SRAMs' idle draw
* the SRAMs' share of the static drop, whose worst point on both rails lies at the
  constellation SRAM

Every port meets a register without passing through an SRAM, so the port arcs
of the three timing models do not rest on the SRAM views. The views were used in the trial
top of release 2.1 (`Four instances in a row`_), whose flat run timed the four
instances together; no chip-level run of the hub chip has been made.
