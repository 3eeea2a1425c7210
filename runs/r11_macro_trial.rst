Routed macro trial (R11)
========================

The trial confirms that the SRAM pins can be reached when the macros stand upright
(R0 or MY) with their pin edge toward a channel of logic, as the floorplan places
them. It answers design review finding R11.

Set-up
------

The trial top holds one macro of each type and a second 256x64 so that both
orientations of that type are routed. Every signal pin is driven or read by a flop.
``flow/trial_route.tcl`` places them with the settings of the floorplan, builds the
same power grid, places about 1,300 cells and routes in detail.

=========================  =================  ===========  ===========
Instance                   Macro              Orientation  Signal pins
=========================  =================  ===========  ===========
``u_ring_0_macro``         fakeram_256x64     R0           139
``u_ring_1_macro``         fakeram_256x64     MY           139
``u_constellation_macro``  fakeram7_64x28     R0           65
``u_tap_macro``            fakeram_256x64     MY           139
``u_accumulator_macro``    fakeregfile_64x64  MY           208
=========================  =================  ===========  ===========

The ring pair stands back to back with the west pin edge facing a 13 um channel, the
constellation SRAM sits under the west column, and the tap and accumulator SRAMs
stand in a south row with 10.8 um channels, as in the full floorplan.

First run
---------

The first run left 242 violations in the router's report, all on the power grid
and none at a pin::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (5.3710, 6.5000) - (5.3800, 6.5550) on Layer V8
    ...
    124 of Cut Spacing on V8, 118 of Metal Spacing on M8

The M8 straps are meant to lie halfway between two rails, so that the via stacks from
the rails to M9 pass beside them. The grid generator reads the strap offset as the
position of the strap centre, not of its lower edge, so every strap sat 40 nm low and
its V8 cuts came 55 nm from the cuts of the neighbouring stack (57 nm needed). The
offset in ``flow/power_grid.tcl`` now places the centre.

Second run
----------

::

    [INFO DRT-0199]   Number of violations = 16.     (iteration 0: M2, V3, M4, V4)
    [INFO DRT-0199]   Number of violations = 7.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.      (iteration 2)
    [INFO DRT-0198] Complete detail routing.
    trial: 0 unrouted macro pins, 0 router violations

===============================  =========  ==========
Figure                           First run  Second run
===============================  =========  ==========
Router violations at the end     242        0
Violations at a macro pin        0          0
Unrouted macro signal pins       0          0
===============================  =========  ==========

Every one of the 690 macro signal pins carries wire, and the router cleared the
violations of its first iterations by itself. The whole trial takes under 2 s.

What was not checked
--------------------

The routed DEF was also read into OpenROAD and its own checker was run on it. That
checker finds 8 M1 spacing markers on the clock net, at VIA12 landings on the CLK pins
of four flops that stand right after a tap cell at x = 81.8 um. None lies at a macro
or on the grid. The router does not report them, and they must be looked at again
after the clock tree, which moves the clock off M1.

A first detailed route of the whole placed design (the current RTL at LANES 8), with
a clock tree and hold repair, also ended with no router violation. The same OpenROAD
checker finds 511 markers there (284 end-of-line keep-out, 102 metal spacing, 78
corner spacing, 40 end-of-line spacing, 7 minimum width, most on M2 and M3). Eleven
of them lie within 1 um of a macro pin edge, on M5 and M6 beside two accumulator
SRAMs and one ring SRAM. Pin access at full density must therefore be judged again
by the routing stage, with the checker that sign-off uses.

The trial runs without a clock tree and without hold repair, so the buffers that
the macro inputs will need for hold at the fast corner are not in it. Antennas are not
judged (ASAP7 has no antenna rules).
