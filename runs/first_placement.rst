Lane count and first placement
==============================

Lane count
----------

The first synthesis of the full RTL (commit d3c58f5, SS corner, 833.3 ps) was run at three
lane counts. Every count includes the ten SRAMs and the register policy that keeps every
RTL register.

=====  ======  ======  ================  ==============  ==================
LANES  BEATS   Cells   Cell area (um2)   Flops           Worst slack (ps)
=====  ======  ======  ================  ==============  ==================
6      3       46,372  7,528             11,642          -44.3
8      2       52,422  8,287             12,326          -54.3
10     2       56,895  8,950             13,128          -39.6
=====  ======  ======  ================  ==============  ==================

Six lanes would come nearest to 50,000 placed cells, but they need three beats a sample,
so the block would take one sample every three cycles (400 Msps), and the specification
asks for one every two (600 Msps, the goal ``bench_cycles_per_output`` at most 2.0). Of
the counts that keep two beats, eight is the smallest and the nearest to 50,000.
``LANES`` is therefore 8.

First placement
---------------

The flow ran from the RTL of commit c4dbb04 to stitched, legal placement with
``make place`` (synthesis, floorplan, grid, scan swap, timing-driven global placement,
stitching into 16 chains, detailed placement), in 26 s on 4 threads.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Synthesized cells              53,820 (12,569 flops), 1.3% SLVT
Placed cells                   55,629 and 4,369 taps, 0.9% SLVT
Core                           203.4 x 126.9 um, aspect 1.603
Utilization                    54.2% (cells, taps, macros over the core)
Worst setup slack              -16.8 ps, TNS -43.1 ps
Worst hold slack               +7.9 ps
Global route                   0 overflow, 13.9% of the resources used
Static drop (estimate)         7.7 mV on VDD (1.2%), fed over every M9 strap
=============================  ==========================================

The worst paths all start at a Booth digit register of the update lanes::

    u_tap_update.digits_i[6][6]/QN (SDFHx1)      164.1  slew 279 ps, fanout 2
    u_tap_update._12645_/Y (INVx3)               249.7  fanout 22
    ...
    u_tap_update.product_qi[6][16]/D             802.4  slack -16.8

The digit register became a weak scan flop (SDFHx1) in the scan swap and drives 22 loads
through one inverter, so its slew is 279 ps. The placement stage does not yet repair
drivers or resize cells, which the clock-tree and repair stages will do. The result lies
within 5% of the period (42 ps), the aim for this stage. The same placement passes the
placement gate in both modes, the floorplan check and sign-off's early check (sdc,
constrained, exceptions, taps).

Not run at this stage: clock tree, routing, extraction, and every sign-off check that
needs them.
