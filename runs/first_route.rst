First route
===========

The placed design of the flat netlist (LANES 8) was taken through placement repair,
the clock tree, global and detailed routing, a routed repair and fill, and then
streamed to GDS with the hand-off views. The stages and their files are listed below.
Every stage ran on 8 threads, and the chain from the floorplan to the views took about
two minutes.

===================  ======================  =================================  ======
Script               Reads                   Writes                             Time
===================  ======================  =================================  ======
place_repair.tcl     place.odb               place_repair.odb, .def             5 s
cts.tcl              place_repair.odb        cts.odb, .def, cts_clocks.rpt      14 s
route.tcl            cts.odb                 global_route.odb, route.odb, .def  15 s
eco.tcl              route.odb               final.odb, .def, final.spef        12 s
stream_gds.py        final.def               final.gds                          13 s
views.tcl            final.odb               netlist, LEF, SPEF, SDC            8 s
timing_model.tcl     final.odb, SPEF         Liberty, one session a corner      4 s
final_timing.tcl     final.odb, SPEF         timing report, one session a mode  4 s
===================  ======================  =================================  ======

Results
-------

The run below is the complete chain on the netlist of commit 31d2669, with shift-mode
constraints that hold both resets inactive. Timing is at SS for setup and at FF for
hold, both corners loaded, with the estimate from the placement before routing and
the extraction with the platform's rules after it. In these stages ``scan_enable`` is
left free, so the scan links are timed for hold too.

=================  ========  ========  =========  ======  ==========  =====  =====
Stage              WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area (um2)  Util.  SLVT
=================  ========  ========  =========  ======  ==========  =====  =====
placed             -13.1     -56.2     +6.6       57,862  9,486       54.8%  5.6%
placement repair   +69.9     0.0       +6.6       57,607  9,498       54.9%  6.7%
clock tree         +42.7     0.0       -34.0      58,808  9,794       56.0%  6.5%
clock tree repair  +42.7     0.0       +5.0       61,736  10,005      56.8%  6.2%
global route       +34.4     0.0       -5.4       61,736  10,005      56.8%  6.2%
global repair      +34.4     0.0       +3.3       61,843  10,013      56.9%  6.2%
routed             +46.3     0.0       -0.3       61,843  10,013      56.9%  6.2%
final              +46.2     0.0       +5.1       61,998  10,022      56.9%  6.2%
=================  ========  ========  =========  ======  ==========  =====  =====

Cells and area leave out taps and fill, and utilization counts cells, taps and macros
over the core. The final cells include 1,201 clock buffers and 3,107 delay cells.

The final timing report reads the layout in one session a mode, with the SPEF of each
corner::

    func   slow  setup WNS    46.2 ps  TNS      0.0 ps  hold WNS   12.3 ps  TNS      0.0 ps
    func   fast  setup WNS   272.5 ps  TNS      0.0 ps  hold WNS    5.1 ps  TNS      0.0 ps
    shift  slow  setup WNS   620.7 ps  TNS      0.0 ps  hold WNS   12.3 ps  TNS      0.0 ps
    shift  fast  setup WNS   728.1 ps  TNS      0.0 ps  hold WNS    5.1 ps  TNS      0.0 ps

OpenROAD, reading the final DEF and extracting it afresh with the same rules, gave
+54.9 ps of setup and +1.5 ps of hold in the functional mode. The router's timer on
that SPEF gives the same figures, so the gap lies in the extraction. Over the 2,930
ends within 15 ps of failing hold, OpenROAD's wires read on average 0.4 ps and at
most 4.0 ps worse, most at the accumulator SRAM inputs::

    u_correlator.g_memory[0].u_memory.u_macro/raddr_in[5]     +1.5 ps (this flow +5.5 ps)

A routed repair aimed 10 ps past zero, in place of 5, added 2,690 delay cells for
4.4 ps of hold, and was not kept.

Global routing ended with no gcell edge short of tracks. One edge, on M6 over the
east ring SRAM column, uses one track of the share held back for pin access
(``1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks``).
The detailed router ended with 0 violations in the route and again in the routed
repair, which added 155 delay cells and routed 312 nets again. No slew, capacitance
or fanout limit is broken. Signal wire totals 446,540 um with 682,279 vias.

Clock tree
----------

The five root gates are fixed in a column of five rows under the ``clk`` pin before
global placement. The tree is built on an M5 wire estimate with BUFx4, BUFx8 and
BUFx12f cells under a BUFx16f root, at most 24 sinks a cluster, a 60 ps slew aim and
a 25 ps skew limit. Arrivals at the register clock pins (late, with derates) are as
follows.

=====  =====  ==========  ======  ========  =========  ========  =========
Clock  Scene  Sinks       Count   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====  =====  ==========  ======  ========  =========  ========  =========
clk    slow   registers   12,488  308.1     322.3      336.0     27.8
clk    slow   SRAMs       10      316.4     321.2      329.6     13.2
clk    slow   pipe        4,529   308.1     323.1      335.8     27.7
clk    slow   bank0       1,024   312.5     322.3      335.0     22.5
clk    slow   bank1       1,024   316.6     322.3      331.9     15.2
clk    slow   intake      167     320.1     324.9      330.5     10.4
clk    slow   correlator  2,410   310.1     322.5      335.1     25.0
clk    slow   free        3,334   311.4     320.9      336.0     24.6
clk    fast   registers   12,488  177.0     190.0      205.4     28.4
clk    fast   SRAMs       10      177.9     186.9      192.7     14.8
pclk   slow   registers   90      173.7     175.7      178.8     5.1
pclk   fast   registers   90      94.6      96.4       99.3      4.8
=====  =====  ==========  ======  ========  =========  ========  =========

The branch means lie within 4 ps of each other at SS. At FF they spread from 182.9 ps
(free clock) to 195.0 ps (correlator), because the tree is balanced at the slow corner.
The largest clock slew at SS is 49 ps, at the accumulator SRAMs.

What was changed on the way
---------------------------

The first tree hung each SRAM clock pin straight onto the nearest leaf net of its own
branch. An SRAM clock pin loads 25 fF, about 40 flop clock pins, so the leaves that
took two or four of them became slow::

    489.7 u_correlator.g_memory[3].u_memory.u_macro/rclk
    466.9 u_correlator.g_memory[3].stage_clear$_DFF_P_/CLK

The clock stage now gives each SRAM a buffer of its own, driven from the net that
feeds the nearest leaf buffer, so it sits at the same depth as the leaves. A BUFx8
left 68 ps of slew at SS on the two clock pins of each accumulator SRAM, so those
four get a BUFx12f (49 ps), and the single-pin SRAMs keep the BUFx8.

Hold was then repaired with the delay cells (HB1 to HB4) freed, which the platform
bars along with every xp size. The remaining hold work is mostly scan links, QN
straight to SI, between flops on different leaves. Left to itself, the repair also
pads ends that meet the margin narrowly: on the global routes and in the routed
repair it added 1,520 and 1,156 buffers for 9 and 1 failing ends. Every hold repair
now mends only the ends that miss (``-hold_missed_only``), and the routed repair aims
5 ps past zero.

=================================  =========  ==========  ===========  ===========
Figure (netlist before 31d2669)    Leaf hang  Own buffer  Delay cells  Misses only
                                                                       on routes
=================================  =========  ==========  ===========  ===========
clk skew at SS, registers (ps)     170.8      29.5        30.9         30.9
Hold cells in the clock stage      11,354     7,849       4,247        4,247
Hold cells on routes and in ECO    n/a        n/a         2,676        24
Cells at the end                   n/a        n/a         63,341       60,689
=================================  =========  ==========  ===========  ===========

=================================  =====================  =====================
Figure (netlist of 31d2669)        Clock stage pads ends  Clock stage mends
                                   near the margin        misses only
=================================  =====================  =====================
Hold cells in the clock stage      4,043                  2,876
Hold cells on routes and in ECO    38                     259
Cells at the end                   62,945                 61,998
Setup WNS at the end (ps)          +45.4                  +46.2
Hold WNS at the end (ps)           +5.1                   +5.1
=================================  =====================  =====================

With the platform's 25% held back on every layer, 50 gcell edges over the ring SRAMs
used tracks of the held-back share. The macros block M1 to M4, so M6 is the only
horizontal layer there and reaches no pin. M6 now keeps 10% back, which left 4 on
that netlist and 1 on the current one.

The shift constraints of commit 8cffd64 gave ``rst_n`` and ``presetn`` input delays.
With them, the recovery check from ``rst_n`` (4,000 ps on ``clk``) into the ``pclk``
reset synchronizer fell under the 833.3 ps bound between the clocks (-4,031.5 ps), and
the removal checks from ``presetn`` missed by 47.8 ps. A trial repair with both modes
loaded found no room for delay cells on those pins. Both went away once the shift
constraints held the resets constant.

Not checked
-----------

Sign-off was not run on this layout. The router's own checker reports no violation.
OpenROAD's checker, read from the final DEF, gives 105 markers with tiles of 17 um and
39 with tiles of 21.3 um, and no marker appears at both sizes, so all of them are
taken to be the tile-edge markers that sign-off leaves out. The SRAM views have one
corner, and the platform's extraction rules have one model, so both SPEF files hold
the same wires, and every figure at an SRAM pin is an estimate. The enable register
of the intake gate stays near the symbol intake, about 90 um from its gate, with
208 ps of slack on the enable.

The kit's KLayout deck did not finish on the whole GDS within an hour. It was run on
eight windows of 10 um (clock root, ring SRAM pins, accumulator SRAM pins, the tap
SRAM corner, the west channel, the APB block and two logic areas) and on a 50 x 34 um
window round the clock root. Every marker found lies in a rule that stock blocks break
too, except two ACTIVE.LUP.1 markers in the small clock-root window, which has no tap
inside it. They are gone in the larger window, so they come from the cut. LVS was not
run.
