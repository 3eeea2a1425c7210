Release 1.3.1, metal-only ECO
=============================

Release 1.3.1 adds ``STATUS.clipped`` (bit 7), its mask bit ``IRQ_MASK[7]`` and ID
revision 3 to the routed layout of release 1.3 (commit 85be00c) by reconnecting
spare cells. Every cell keeps its master, orientation and place, fill included,
so only wiring and via masks change. The RTL change is ``eco/patches/10_rtl.patch``.


Estimate
--------

The estimate below was written from ``make eco-patch`` (``build/eco/patch/estimate.txt``,
``metal_estimate.txt`` and ``metal_estimate.json``) before the first run of the
metal-only stage, and the goals of ``signoff/regnitz_rrg_layout_1_3_1.toml`` were
set from it.

Seven register inputs change: ``D`` of the four spare flops that take the new
registers, and ``D`` of ``acknowledge_data[0]`` (the ID bit), ``acknowledge_data[7]``
(the read of the two new bits) and ``irq_level``. The cones that
``scripts/eco_patch.py`` copies hold 30 gates of the patched synthesis, 12 nets of
which reuse a routed net of equal value and 5 the inverse of one, and three of
which are patched at a routed net with one term added or taken away. Mapped onto
the spare types, the patch needs 28 gates and 4 flops.

============================  =====  ==============================================
Spare type                    Gates  Clusters
============================  =====  ==============================================
``AND2x2``                    5      c13, c20, c21, c27, c28
``OR2x2``                     4      c13, c22, c24, c31
``NOR2x1``                    4      c07, c13, c14, c20
``NAND2x1``                   3      c13, c14 (2)
``AOI21x1``                   3      c13, c20, c25
``OAI21x1``                   3      c13, c14, c20
``INVx2``                     3      c13, c24, c31
``AO22x1``                    2      c13, c14
``NOR3x1``                    1      c13
``DFFHQNx1``                  4      c13 (2), c24 (2)
============================  =====  ==============================================

Eleven clusters give spares. No type ran short, but the clusters hold one
``AND2``, ``OR2``, ``NOR2``, ``AOI21`` and ``OAI21`` each, so the register file's
gates spread from c13 over c14, c20, c21, c07, c27 and c28, 25 um apart, and the
``AND2`` gates of the three synchronous resets run out nearest first.

Flops and clocks:

======================================  ====================  ===========================  ==========
Register                                Spare flop            Clock leaf (gating)          Distance
======================================  ====================  ===========================  ==========
``u_registers.irq_mask[7]``             ``spare_c13_flop_0``  ``clknet_leaf_47_clk``       4.6 um
                                                              (ungated ``clk``)
``u_registers.status[7]``               ``spare_c13_flop_1``  ``clknet_leaf_47_clk``       6.8 um
``u_residual.clip_i``                   ``spare_c24_flop_0``  ``clknet_leaf_23__013178_``  10.1 um
                                                              (``u_pipe_gate``)
``u_residual.clip_q``                   ``spare_c24_flop_1``  ``clknet_leaf_23__013178_``  7.9 um
======================================  ====================  ===========================  ==========

Nets to reroute: 77. They are 32 new nets, 11 tie nets of the clusters used, the
two clock leaves, the routed nets that the patch reads (among them two copies of
the core reset and the four out-of-range nets of the residual) and the three old
register-input nets that lose their load. Every other net is held as special
wiring while these are routed, so no neighbour is expected to move. The longest
is ``net2091``, a core-reset copy of 108.5 um half perimeter, which gains one
pin; 45 nets span more than 20 um.

Layers: the changed nets are routed on M2 to M7 with their pin access on M1 and
V1, so the change needs the masks of M1 to M7 and V1 to V6 at most. M8, M9, V7
and V8, and the power grid on them, stay as they are, and ``[frozen] layers``
holds them.

Goals set from this: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` at most 154, hold at FF at least +5 ps, and
setup at least +22.0 ps at 769.2 ps and +86.1 ps at 833.3 ps (1.3: +27.0 and
+91.1 ps, run ``record13``).

The out-of-range terms of the residual are taken from the nets that select the
saturated value (``_035070_`` and ``_035074_`` for I, ``_049669_`` and
``_049666_`` for Q), which had 19.7 to 58.0 ps of setup slack at 769.2 ps in the
1.3 layout. The mapping places these gates first and takes the ``OR2`` and
``INV`` of c31 and c24, about 22 um from the selecting logic, the nearest
clusters there are. The new branches load the residual's critical path, so
setup at 769.2 ps is the figure most at risk.
