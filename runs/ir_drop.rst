Static IR drop
==============

The block is fed from the modem's flip-chip bumps, 40 um apart in x and 42.5 um in y,
with VDD and VSS alternating like a chessboard. Each bump's pad, about 16 um square,
lands on the M9 straps of its net that pass under it. ``scripts/feed_points.py`` reads
the final DEF and prints the ``[power]`` sources for that model, four points along each
such strap within the pad. All figures below are sign-off's ``ir`` check at TT, 0.7 V,
with the workload power of 73.9 mW, run as
``signoff run CONFIG --only power,ir -j 6`` on a copy of the configuration that holds
the generated sources.

Cause
-----

The macros draw most of the current. With the power that sign-off adds for the IR
analysis, each 256x64 SRAM takes 5.4 mW and each register file 6.6 mW, 56 of the
74 mW, or 80 of the 105 mA of each rail. Each VDD bump then carries about 13 mA and
each VSS bump about 15 mA. M8 and M9 read 0.4 ohm a square in sign-off, so a 0.8 um
M9 strap has 0.5 ohm per um.

In the old grid the M8 straps were 0.08 um wide every 10.8 um, which is 0.7% of M8 for
each net, and pdngen cut them around every macro. Sideways, current could only flow on
M8, so a macro column without a bump of its own hung on its M9 straps alone. The east
ring column (``u_symbol_ring.g_memory[1]`` and ``[3]``) lies under no bump, and its
two SRAMs drew 15 mA down 80 um of three straps.

The M8 straps could not simply be made wider. Every rail reaches M9 through a via
stack at each M9 crossing, and a horizontal M8 strap that covers a rail of the other
net blocks all of that rail's stacks. Over a macro, pdngen also drops every stack from
an M4 supply bar that an M8 strap of either net comes within spacing of.

Fix
---

The grid in ``flow/power_grid.tcl`` now has these parts, with its numbers in the power
grid section of ``flow/settings.tcl``:

* An M8 strap 0.144 um wide in every gap between two rails, alternating the nets, so
  27% of M8 for each net. The straps keep 0.043 um from the stacks' landings on the
  rails.
* M9 straps 1.6 um wide every 5.4 um for each net (30% of M9), at an offset that puts
  two straps of each net over every register file and three straps of its net under
  every bump pad.
* A macro grid for each SRAM with M8 straps of its own, in line with the core straps
  but only in the gaps whose straps clear every supply bar by the bar's half height,
  half the strap width and 0.04 um. That leaves 24 straps over a 256x64 SRAM and 58
  over a register file, and every bar keeps its stacks.
* ``flow/pdn.tcl`` runs pdngen without trimming and then joins each macro strap to the
  core strap in line with it across the 0.04 um that pdngen leaves between the grids
  (300 joins on VDD, 366 on VSS), so that M8 carries current across the macros.

Every rail and every supply bar reaches M9 through a stack of two cuts a level. More
cuts per stack did not help the register files. V5 takes a single cut in this kit,
and with three or more columns pdngen ripped up the stacks of one strap on three of
the four register files.

Results
-------

=====================================  =========  =========  ========  ==========
Grid                                   VDD        VSS        DRC       Setup/hold
=====================================  =========  =========  ========  ==========
Old grid, one point a bump             26.1%      30.9%      0         +37.7/+5.0
Old grid                               20.3%      18.8%      0         +37.7/+5.0
M8 in every gap, M9 1.6 um             23.1%      23.8%      0         +38.9/+5.1
Macro M8 straps, joined                2.97%      3.88%      0         +47.4/+5.1
M9 offset 2.99 um                      2.60%      2.99%      0         +37.4/+5.1
M9 offset 3.23 um (this grid)          2.63%      2.89%      0         +33.0/+5.1
=====================================  =========  =========  ========  ==========

DRC is the router's count after the routed repair, and setup and hold are the flow's
final figures in ps. Every row except the first uses the bump model.
The report lines before the change were::

    fail drop/VDD: 20.307 % (at most 3), 142 mV at u_symbol_ring.g_memory[1].u_sram.u_macro (44.648, 109.728)
    fail drop/VSS: 18.828 % (at most 3), 132 mV at u_correlator.g_memory[1].u_memory.u_macro (113.908, 18.24)

With the macro straps joined, the cells saw at most 12 mV, and the worst drops were at
the register files, whose stacks sat under one strap of each net. The offset of 2.99 um
gave each of them two, but left the VSS bump at (145, 25) with two straps under its
pad, and VSS stood at exactly the limit. An offset of 3.23 um keeps two straps of each
net over every register file and puts three under every pad. The check's items on this
grid read::

    drop/VDD: 2.6281 % (at most 3), 18.4 mV at u_correlator.g_memory[2].u_memory.u_macro (132.916, 18.24)
    drop/VSS: 2.8891 % (at most 3), 20.2 mV at u_correlator.g_memory[0].u_memory.u_macro (94.9, 18.24)

The cells see at most 8.4 mV on VDD and 12.1 mV on VSS. At a register file about
8 mV more falls in its 38 stacks of each net, of which V5 is the largest part.

The flow's final timing report on this grid gives a setup WNS of +33.0 ps at the slow
corner and a hold WNS of +2.9 ps at the fast corner, against +37.7 ps and +3.8 ps
before. Sign-off's ``grid``, ``routing`` and ``macros`` checks pass on it.

Open points
-----------

VSS keeps only 0.8 mV of margin, at the register files. Sign-off puts each macro's
current on its supply bars, and the SRAM power comes from the kit's abstract Liberty
plus the figures of the specification, so the drops at the macros are estimates. DRC,
LVS and sign-off's timing were not run on this grid. The trial top in
``flow/trial_route.tcl`` runs pdngen with trimming and without the joins.
