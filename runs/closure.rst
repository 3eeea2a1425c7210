Closure on the fixed outline
============================

The block had passed sign-off in run ``full3`` on the layout of commit bbe131d. This
record covers the changes that took it from that pass to the release layout: the
outline as the specification gives it, scan chains ordered by clock leaf, more hold
margin, two-cut V5 in the grid stacks, and a count of where the placed cells come
from. The new layout was built by ``make route`` at commit 48efc1f and judged by the
sign-off runs ``c1`` (``--only slack,power,ir,electrical,goals``) and ``full4`` (the
whole command with ``--release --record``). Later commits do not change the layout.

Outline
-------

The floorplan stage used to size the core from the netlist at 1.6:1, and the die then
came out 211.41 x 135.54 um, an aspect of 1.560, because the margin adds the same
8.64 um to both sides. The die is the boundary that the chip sees, so the die is now
held at 1.6:1. The specification derives it once from the frozen synthesis (13,894 um2
of cells at scan area, taps and macros, at 54%), and ``flow/settings.tcl`` holds the
result as numbers, so the outline no longer follows the netlist.

The floorplan check used to compare the aspect and the utilization with the same
settings that made them, so a wrong setting passed. It now holds the die's aspect to
1.6 within 0.5% and the utilization to 54% within one point as its own constants, and
checks that the margin is the same on every side. On the old placement it fails::

    check_floorplan: die 211.410 x 135.540 um, aspect 1.5598, core 202.770 x 126.900 um
    check_floorplan: FAIL die aspect 1.5598 is more than 0.5% off 1.6

=====================  =========================  =========================
Figure                 full3 (bbe131d)            full4 (48efc1f)
=====================  =========================  =========================
Die                    211.410 x 135.540 um       214.272 x 133.920 um
Die aspect             1.560                      1.600
Die area               28,655 um2                 28,695 um2
Core                   202.770 x 126.900 um       205.632 x 125.280 um
Utilization (check)    54.08%                     54.02%
=====================  =========================  =========================

The macros and pins are placed by the same rules as before. The ring block's upper
row moved down with the lower core top, and the south row kept its positions.

Scan order
----------

The chains were stitched by location after global placement, before the clock tree
existed, so neighbouring flops on different leaves were linked, and the clock stage
padded those links with delay cells. ``flow/scan_order.tcl`` now stitches them again
right after the tree is built. It walks each clock tree depth first from its port, so
that the leaves under one buffer or one clock gate follow each other, takes the flops
of each leaf together in placement order, keeps the ``pclk`` flops alone in chain 0 and
cuts the ``clk`` order into 15 chains of 832 or 833 flops. Links longer than 25 um get a
buffer beside the launching flop (217 buffers). The synchronizers stay off the chains.
The scan flush passes on all 16 chains of the final netlist.

Of 12,539 links, 11,602 now join two flops of one leaf and 937 cross leaves. On the
placement of the old outline the clock stage alone had put 2,209 delay cells on 933
scan links; after reordering, 14 of its hold cells sat on scan links. The hold cells that remain pad
SRAM inputs (about 700 at the clock stage) and flop data pins, as before.

Hold margin
-----------

Sign-off read hold about 4 ps worse than the flow's own extraction (+1.1 ps against
+5.1 ps in ``full3``). The routed repair now aims at 10 ps and the global-route
repair at 8 ps. The routed repair then padded 222 endpoints with 227 cells, and the
flow ended at +10.1 ps. Sign-off reads +7.4 ps at FF, on an SRAM write-data pin (see
``worst_paths.rst``).

Grid stacks
-----------

Every stack from the M2 rails and from the macros' M4 bars to M9 had two cuts at every
level but V5. The kit's generated V5 rule has a cut spacing of 0.308 um, which keeps
signal vias single, so the stack generator placed one V5 cut in every stack. The grid
now leaves that rule out of the stacks (``-dont_use_vias``), and the stacks take the
fixed two-cut VIA56, 15,957 of them. No stack was dropped, and the router and the DRC
deck found nothing. The drop fell on both rails.

Placed cells
------------

``scripts/cell_origins.py`` counts the final DEF's cells by the name that the stage
adding them gives. Resized cells keep their synthesis names.

=====================  =========================  =========================
Origin                 full3 (bbe131d)            full4 (48efc1f)
=====================  =========================  =========================
Synthesis              52,603                     52,524
Tie cells              81                         81
Scan                   295                        490
Clock tree             1,116                      1,186
Port buffers           153                        161
Hold repair            3,336                      1,432
Setup and slew repair  2,146                      2,244
Placed cells           59,730                     58,118
=====================  =========================  =========================

The synthesized netlist holds 53,763 cells. The placed count stays above the plan's
50,000 because the registers are kept as written (about 5% more cells), scan and the
clock tree add 1,700 cells, and repair adds 3,800. ``LANES`` = 8 is the smallest lane
count that meets 600 Msps, and no function was cut or padded to move the count.

Results
-------

=====================  =========================  =========================
Figure                 full3 (bbe131d)            full4 (48efc1f)
=====================  =========================  =========================
Setup slack (SS)       +36.8 ps                   +38.2 ps
Hold slack (FF)        +1.1 ps                    +7.4 ps
Static drop, VDD       2.63%                      2.41%
Static drop, VSS       2.89%                      2.66%
Placed cells           59,730                     58,118
Cell area              9,935 um2                  9,851 um2
Router violations      0                          0
=====================  =========================  =========================

The worst VSS drop, 18.6 mV, is still at the register files, at
``u_correlator.g_memory[0]``. The figures at the SRAMs rest on the kit's typical-only
views and are estimates.
