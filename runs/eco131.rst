Release 1.3.1, metal-only ECO
=============================

Release 1.3.1 adds ``STATUS.clipped`` (bit 7), its mask bit ``IRQ_MASK[7]`` and ID
revision 3 to the routed layout of release 1.3 (commit 85be00c) by reconnecting
spare cells. Every cell keeps its master, orientation and place, fill included,
so only wiring and via masks change. The RTL change is ``eco/patches/10_rtl.patch``
and the bench's record is ``runs/eco131_bench.rst``.

Timing figures marked *flow* come from the flow's own timing of the final
database (slow corner, one SPEF, 769.2 ps, ``scripts/net_slack.tcl`` and
``report_checks``); those marked *sign-off* come from ``signoff run``. The flow's
figure for the 1.3 layout is 19.7 ps where sign-off reads +27.0 ps.


Estimate before the first run
-----------------------------

This estimate was written from ``make eco-patch`` (``build/eco/patch/estimate.txt``,
``metal_estimate.txt`` and ``metal_estimate.json``) before the first run of the
metal-only stage, and the goals of ``signoff/regnitz_rrg_layout_1_3_1.toml`` were
set from it. It is the patch of attempt 1 below.

Seven register inputs change: ``D`` of the four spare flops that take the new
registers, and ``D`` of ``acknowledge_data[0]`` (the ID bit), ``acknowledge_data[7]``
(the read of the two new bits) and ``irq_level``. Mapped onto the spare types, the
patch needs 28 gates and 4 flops.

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

Eleven clusters give spares. No type ran short, but each cluster holds one
``AND2``, ``OR2``, ``NOR2``, ``AOI21`` and ``OAI21``, so the register file's gates
spread from c13 over six clusters 25 um apart. The flops take their clocks from
``clknet_leaf_47_clk`` (ungated ``clk``, 4.6 and 6.8 um away) and
``clknet_leaf_23__013178_`` (behind ``u_pipe_gate``, 10.1 and 7.9 um away).

Nets to reroute: 77, of them 32 new nets, 11 tie nets, the two clock leaves, the
routed nets that the patch reads and the three old register-input nets that lose
their load. Every other net is held while these are routed, so no neighbour is
expected to move. The longest is ``net2091``, a core-reset copy of 108.5 um half
perimeter. The changed nets are routed on M2 to M7 with pin access on M1 and V1,
so the change needs the masks of M1 to M7 and V1 to V6 at most. M8, M9, V7 and V8
stay as they are.

Goals set from this: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` at most 154, hold at FF at least +5 ps, and
setup at least +22.0 ps at 769.2 ps and +86.1 ps at 833.3 ps (1.3: +27.0 and
+91.1 ps, run ``record13``). No goal was changed after it.


Attempts
--------

Attempt 1 mapped the cones of the patched synthesis onto the nearest spares as
estimated above. The stage routed 74 nets with no violation, but the flow's
timing fell to -50.3 ps at 769.2 ps (``acknowledge_data[7]``), and
``acknowledge_data[8]``, which the patch does not touch, fell from +28.0 to
-39.6 ps. The new read bits tap the register file's address decode, the read
path that sets the 1.3 figure of that path. Two taps lie in series on it, each
a wire of about 15 um to the nearest cluster:

=================================  ==================  ==================
Driver                             Load (fF), 1.3      Load, attempt 1
=================================  ==================  ==================
``_059540_`` (``AND4x1``)          2.6                 5.2 (+14.8 ps)
``_075226_`` (``INVx1``)           1.3                 4.6 (+14.4 ps)
=================================  ==================  ==================

Attempt 2 kept the read path free of loads. The patched RTL decodes the three
addresses from the request as the access is latched, in three new registers, and
ORs ID bit 0 and bit 7 of ``STATUS`` and ``IRQ_MASK`` in after the answer
register from two more, so no read-decode net gains a load. The answer, an
``acknowledge_data`` register of 1.3, is unchanged. Synthesis cut the access
registers over two clock gates of equal enable where 1.3 had them otherwise, so
``scripts/eco_patch.py`` now takes the gate of most registers when the others
share its enable. The patch grew to 51 gates and 9 flops over 22 clusters,
because the mapper chose 19 ``AND2`` gates and a cluster has one. The flow's
worst path was +4.8 ps, again into ``acknowledge_data``: the new selects took
``!access_write`` from the weak ``QN`` of ``access_write`` (6.7 to 10.3 fF), and
three of the new flops hang on ``clkbuf_leaf_1__013197_``, which clocks it, and
made it 10.4 ps later. The residual fell from +19.7 to +13.2 ps.

Attempt 3 decodes read and write apart from the request (five selects), so
nothing reads ``access_write``, lets a gate take its complement and an inverter
or a ``NAND2`` with joined inputs where that keeps it nearer its aim, and takes
a copy of a routed net with little slack only when no other serves. The patch
needs 69 spare gates for 53 mapped gates (20 of them built from other types), 11
flops, 13 clusters and 141 rerouted nets (goal at most 154). The answer paths are
back at their 1.3 slack. What is left is the out-of-range tap of the residual:
the saturation select ``_035070_`` of I, an ``AND2x4`` on the residual's
critical path, lies 21.7 um from the nearest cluster (c31), and its new branch
raises its load from 4.4 to 8.5 fF, 4.8 ps there and 6.2 ps at
``residual_sample[4]`` in the flow's timing (+19.7 to +13.5 ps).

=========  ======  =======  ========  =====  ===================  ===================
Attempt    Gates   Flops    Clusters  Nets   Flow WNS at 769.2    Worst path
=========  ======  =======  ========  =====  ===================  ===================
1.3        n/a     n/a      n/a       n/a    +19.7                residual
1          28      4        11        77     -50.3                ``acknowledge_data``
2          51      9        22        130    +4.8                 ``acknowledge_data``
3          69      11       13        141    +13.5                residual
=========  ======  =======  ========  =====  ===================  ===================

Attempt 3 is the release. Sign-off reads setup +20.8 ps at 769.2 ps against the
goal of +22.0 ps (hold +5.6 ps). The miss of 1.2 ps is the clip tap of the
residual: the nearest spares are too far from the saturation select, and no
other net holds the out-of-range term. After three attempts it stands in the
pending list of both 1.3.1 configurations with this figure and cause.


What the stage did
------------------

The released stage (attempt 3, ``make eco`` at commit b87b1b3 and after) found 14
changed register inputs: ``D`` of the 11 spare flops, of ``prdata[0]`` and
``prdata[7]`` in the bridge, which take the answer bits, and of ``irq_level``. It
used 80 spares in 13 clusters:

=========  ==========================================================================
Cluster    Spares used
=========  ==========================================================================
c06        ``AND2``, ``INV``, ``NAND2``
c13        ``AND2``, ``AO22``, ``AOI21``, 2 ``INV``, 2 ``NAND2``, ``NOR2``,
           ``OAI21``, ``OR2``, 2 flops (the answer bits)
c14        ``AND2``, ``AO22``, 2 ``INV``, 2 ``NAND2``, ``NOR2``, flop (``STATUS[7]``)
c20        ``AND2``, ``AO22``, ``AOI21``, 2 ``INV``, 2 ``NAND2``, ``NOR2``,
           ``OAI21``, ``OR2``, 2 flops (``IRQ_MASK[7]``, read of ``ID``)
c21        ``AND2``, ``AOI21``, 2 ``INV``, 2 ``NAND2``, ``NOR2``, ``OAI21``, 2 flops
           (writes of ``STATUS`` and ``IRQ_MASK``)
c22        ``AND2``, 2 ``INV``, 2 ``NAND2``, ``OR2``
c24        ``INV``, ``OR2``, 2 flops (out-of-range terms of I and Q)
c25        ``AOI21``
c26        ``AND2``, ``INV``, ``NAND2``
c27        ``AND2``, 2 ``INV``, 2 ``NAND2``, ``NOR2``, ``OAI21``, 2 flops (reads of
           ``STATUS`` and ``IRQ_MASK``)
c28, c29   ``AND2``, 2 ``INV``, 2 ``NAND2`` each
c31        ``INV``, ``OR2``
=========  ==========================================================================

514 spares are left, tied and open: 46 ``INV``, 33 ``BUF``, 48 ``NAND2``, 33
``NAND3``, 28 ``NOR2``, 33 ``NOR3``, 23 ``AND2``, 28 ``OR2``, 29 ``AOI21``, 29
``OAI21``, 30 ``AO22``, 33 ``AOI22``, 33 ``XOR2``, 33 ``XNOR2`` and 55 flops
(``check_spares --used``).

The stage repeats exactly: a fresh clone of 19b73f9 rebuilt the 1.3 DEF (md5
341f894a) and the 1.3.1 DEF (md5 723b619e) byte for byte. The edits destroyed the
wires of 141 nets. Three of them, the old inputs of
``prdata[0]``, ``prdata[7]`` and ``irq_level``, keep only their driver and are not
routed again; the other 138 were routed in 15 s with every other net held, with 0
router violations. ``scripts/def_splice.py`` found the other 61,390 routed nets and
the grid unchanged and spliced 4,630 um of wire (M2 396, M3 902, M4 1,562, M5 1,102,
M6 593, M7 75 um) and 3,304 vias (V1 977, V2 1,042, V3 506, V4 451, V5 248, V6 80);
the router reached the pins on M1. The change therefore needs new masks of M1 to M7
and V1 to V6, 13 of the 9 metal and 8 via layers; M8, M9, V7, V8 and the base layers
stay. Sign-off's ``frozen`` check confirms it (``base_layers``, ``clock_tree`` with
the 11 spare flops excepted, ``layers`` M8, M9, V7 and V8), with ``nets_rerouted``
141 against the goal of at most 154 and no cell added, removed, moved or resized.

The worst endpoints of the two paths that the flag and the new read bits could
load, in the flow's timing at 769.2 ps:

=========================================  ===========  ===========
Endpoint                                   1.3 (ps)     1.3.1 (ps)
=========================================  ===========  ===========
``u_residual.residual_sample[4]``          +19.7        +13.5
``u_registers.acknowledge_data[8]``        +28.0        +26.0
``u_registers.acknowledge_data[7]``        +128.3       +127.7
=========================================  ===========  ===========

The picture ``doc/images/eco131_metal.png`` (``make eco-picture``) keeps only the
SRAMs, the used spares (yellow) and the wires of the 138 routed nets in their
layers' colours.


Both releases side by side
--------------------------

Sign-off figures from runs ``record13`` and ``record131``; power and clock from the
own checks on each layout.

=================================  ==================  ==================
Figure                             1.3                 1.3.1
=================================  ==================  ==================
Setup, 769.2 ps (1.3 GHz)          +27.0 ps            +20.8 ps
Setup, 833.3 ps (1.2 GHz)          +91.1 ps            +84.9 ps
Hold, FF                           +6.5 ps             +5.6 ps
IR drop, worst rail (1.3 GHz)      2.16%               2.16%
IR drop, worst rail (1.2 GHz)      2.14%               2.14%
Power 1.3 GHz, idle                5.47 mW             5.48 mW
Power 1.3 GHz, partial load        23.02 mW            23.04 mW
Power 1.3 GHz, full load           73.02 mW            73.05 mW
Power 1.2 GHz, idle                5.16 mW             5.17 mW
Power 1.2 GHz, partial load        21.36 mW            21.38 mW
Power 1.2 GHz, full load           67.51 mW            67.54 mW
clk insertion at SS                293.1 to 346.7 ps   293.1 to 347.6 ps
clk skew with the SRAM pins        53.6 ps             54.6 ps
Placed cells                       59,323              59,323 (80 spares
                                                       now used)
=================================  ==================  ==================

The new check on the 1.3 RTL: with the patched testbench and cases against the
released ``rtl/``, every run fails, ten of them on ``ID`` alone, and ``saturation``
on the new bit, its mask and ``irq``::

    [4434000] mismatch: read of 004: expected 00000080 (mask ffffffff), seen 00000000
    [4521000] mismatch: irq 0, expected 1
    [4834000] mismatch: read of 008: expected 000000ff (mask ffffffff), seen 0000007f


Own checks of the stage's scripts
---------------------------------

Both were run on the 1.3.1 outputs of ``build/eco`` at commit 19b73f9.
``scripts/check_spares_test.sh`` passes the 1.3 and the 1.3.1 netlist and fails the
bad copies it makes of them::

    check_spares_test: tied_input: check_spares: FAIL spare_c06: spare_c06_and2_0/A is on its tie net spare_c06_tie_lo, though spare_c06_and2_0 is listed as used and 1 more
    check_spares_test: unlisted: check_spares: FAIL spare_c31: spare_c31_or2_0 is used but not listed in .../unlisted.txt and 6 more
    check_spares_test: listed_unused: check_spares: FAIL spare_c00: spare_c00_and2_0 is listed as used but is still tied and open
    check_spares_test: every case judged as expected

``scripts/def_splice_test.sh`` passes the real splice and fails a held wire moved by
one track, a listed net missing from the routing session, a listed wire on M8 and a
routed net left off the list (``5 passed, 0 failed``).
