Block revision 2.3
==================

Release 2.3 mends four defects of the 2.2 block that break rules of the interface,
and measures idle and partial-load power with the outbound symbols running, as the
hub sends them. Both go into one new layout with 2.2's floorplan, pins, macros and
grid, and the row of four is laid out and signed off again on its views.

The release layout is run ``rev23``: the block's flow of commit 634578b in
``build/flow/lanes8`` (final DEF md5 57c15002) and the row's flow on the 2.3 views
(final DEF md5 b57b6fb9), both at eight threads.

Defects and their tests
-----------------------

Each defect was reproduced at the ports of ``regnitz_rrg`` before the mend. The own
directed tests of ``make rule-tests`` (``tb/own/rrg_rules_tb.sv``) drive the ports and
judge each rule from the interface and the arithmetic of the specification, not from
the reference model.

==============================  =======================================  ===============================================
Defect (2.2)                    Mend                                     Rule test, 2.2 RTL / 2.3 RTL
==============================  =======================================  ===============================================
A no_bank sample whose window   ``underrun`` and ``overrun`` are set     ``status_order``: STATUS 0x1A and 0x2A, not
fails also sets underrun or     only for a sample with a bank            0x0A / 0x0A in both cases
overrun                         (commit 3dcf2b1)
APB answer cleared by a core    The answer registers leave the core      ``reset_answer``: 70 and 71 of 150 races wrong /
reset under the bridge          reset and load only as the acknowledge   none wrong
                                rises (44c190a)
LINK settings torn at a burst   ``DELAY`` is latched with ``ENABLE``     ``link_start``: new ``DELAY`` with old ``STEP``
start                           and ``STEP`` at the start (3dcf2b1)      at the torn offset / all old or all new
Accumulator read kept after     ``ACCUMULATOR`` and ``CLOSING``          ``abandoned_read``: first transfer after the
its request fell                withdraw the read when the request       reset waited 57 to 343 ``pclk``, STATUS 0x42 /
                                falls, and set no timeout (44c190a)      4 ``pclk``, no ``acc_timeout``
==============================  =======================================  ===============================================

On the 2.2 RTL none of the 14 cases of the four tests passed, and on the 2.3 RTL all
14 pass, in 20 s. The locked testbench passes at ``LANES`` 8 (23 runs and the listed
miss of ``accumulator_races`` at 769.2 ps on the locked cases), at ``LANES`` 6 and 10
(``make bench-lanes``, the same single listed miss at ``LANES`` 10) and on the 13-cycle
cases (12 of 12 at each lane count). The SRAM clock test, the gate test and the clipped
status test pass on the 2.3 RTL. The weaknesses of the rule tests are listed in
``tb/own/README.rst``.

Power with the symbols running
------------------------------

The generator's ``idle`` run now sends every link one symbol a burst period, and
``partial`` gives the 12 links without bursts their symbols at the same rate
(commit d387159, which also regenerates ``tests/cases_1300``). On the 2.2 layout the
new runs gave (run ``power_base``, ``scripts/power_shares.py`` on 2.2's final
netlist and parasitics at TT):

============  ==========  ===========  ===========
1.3 GHz       block (mW)  block limit  cells' share
============  ==========  ===========  ===========
full load     71.64       84.0
idle          7.55        7.0          11.3%
partial load  24.21       32.0         34.9%
============  ==========  ===========  ===========

At idle the standard cells drew 5.16 mW, their clock tree 2.08 mW of it, and the SRAMs
2.39 mW. The block missed its 7.0 mW at idle in both grades (7.07 mW at 1.2 GHz, 11.4%). The
SRAMs at idle were near their floor: the constellation SRAM 1.01 mW, one lookup a
symbol, each ring SRAM 0.17 to 0.19 mW, the other six their leakage of 0.13 mW. The
standard cells carried the rise, in two groups that ran at every edge while symbols
flowed. The intake's root gate was held open for the lookup and ring-write stages as
well as for the count, and the ring's 16 staging words and next-slot registers,
loaded 12 bits at a time, had no leaf gate from synthesis and took every clock edge.

Commit 09f224c opens the intake gate only for the count edge, moves the one-bit
lookup and ring-write stages to the free clock, and gives each link's staging word
and slot a clock gate of its own. On the 2.2 floorplan with that change alone, idle
read 5.84 mW at 1.3 GHz (7.9%, run ``power_trial``). On the 2.3 layout (run ``power23``, ``make
build/checks_run/lanes8/power/power_table_1200.csv THREADS=4``, 34 min):

=============  ==============  ==============  ===============  ===============
Grade          full load (mW)  idle (mW)       partial (mW)     limits
=============  ==============  ==============  ===============  ===============
1.3 GHz, 2.2   71.64           7.55, 11.3%     24.21, 34.9%     84.0; 7.0, 12%;
1.3 GHz, 2.3   70.06           6.08, 8.4%      22.72, 32.7%     32.0, 40%
1.2 GHz, 2.2   66.24           7.07, 11.4%     22.45, 34.9%
1.2 GHz, 2.3   64.78           5.72, 8.4%      21.08, 32.7%
=============  ==============  ==============  ===============  ===============

At idle and 1.3 GHz the standard cells fell from 5.16 to 3.69 mW and the clock tree
from 2.08 to 1.74 mW. Every limit is met in both grades. The idle figure leaves
0.92 mW of the block's 7.0 mW at 1.3 GHz.

Layout
------

The 2.3 layout is the 2.2 flow on the new netlist, with no change of constraints or
settings. The flow's own figures (``build/flow/lanes8/reports/figures.txt``):

=============  ==============  ===========  ======  ===========  =====
Stage          setup WNS (ps)  hold (ps)    cells   area (um2)   SLVT
=============  ==============  ===========  ======  ===========  =====
placed         -72.8           +6.7         56,982  9,609.9      5.3%
clock tree     +21.8           +2.4         58,693  9,968.4      5.6%
global route   +23.9           +8.0         58,900  9,981.4      5.6%
final          +26.4           +10.1        59,129  9,994.6      5.6%
=============  ==============  ===========  ======  ===========  =====

The flow finished in 2 min 49 s at eight threads from synthesis, and the GDS and
views in 1 min 35 s. The 2.3 abstract is byte for byte 2.2's. The row's flow on the
2.3 views ended at +43.9 ps of setup and +10.2 ps of hold with 4,027 cells.

The row of four
---------------

The row's flow on the 2.3 views, unchanged from 2.2 (run ``quad23a``, final DEF md5
b57b6fb9), ended at +43.9 ps of setup and +10.2 ps of hold in its own timing. Its
sign-off runs (``quad1300_23a``, ``quad_23a``) failed three items::

    FAIL  ir      fail drop/VDD: 0.81171 % (at most 0.4), 5.68 mV at clkbuf_0_clk (2.862, 102.33)
                  fail drop/VSS: 0.476 % (at most 0.4), 3.33 mV at clkbuf_0_clk_branch_2 (342.198, 102.06)
    FAIL  slack   fail hold/func/FF: -0.001673 ns (at least 0), g_port[0].u_symbol_slice.slot_index[4]$_DFFE_PP_/QN to u_slot0/symbol_index[4]
    FAIL  clocks  fail port_skew/func/SS/clk: 0.040955 ns (at most 0.03846), g_port[0].u_symbol_slice.skid_link[2]$_DFFE_PP_/CLK at 0.4732, mean 0.5142

The drop sat in one row. The tree had put the root buffer, a BUFx16f, at x = 2.9 um,
4.7 um west of the row's first VDD via stack (7.56 um), so its current ran along the
18 nm rails from one side and the rail fell linearly to 5.7 mV at the buffer; the rows
around it read under 0.1 mV. In 2.2 the root stood at 5.5 um, 2 um from that stack
(rebuilt here byte for byte from f2c9001). The VSS figure came from a branch buffer 2.5 um past the last VSS stack before
slot 2. The clock tree stage now moves every cell that drives a clock net to the
nearest point of its row with via stacks of both rails on both sides (53 cells, 0.3 to
4.7 um, commit 183c82f).

Hold and port skew had one cause. Slot 0's branch takes its delay from one long net
from the south to the north margin, which the flow's extraction reads at 31.5 fF and
sign-off's at 12.3 fF (ground capacitance 28.6 against 9.5 fF), so sign-off saw that
branch about 30 ps earlier than the flow, which had balanced it without a delay
stage. Across all nets the two extractions agree within 8% at the median, and a few
dozen differ by more than twice. Moving the buffers alone cleared the port skew, and
left the hold into slot 0 at -3.0 ps. The routed repair now gives the slots' clock
pins 15 ps more hold uncertainty than the SDC's. With the reserve on ``clk`` alone,
slack and clocks passed in both grades, the hold then +0.1 ps at the APB inputs into
slot 0, so the reserve covers ``pclk`` too.

On that layout (``quad23b``, final DEF md5 b70232ba, 4,249 cells) slack and clocks
passed in both grades and the drop passed at 833.3 ps, but at 769.2 ps VSS read::

    fail drop/VSS: 0.42614 % (at most 0.4), 2.98 mV at clkbuf_3_1_0_clk (251.1, 10.26)

a BUFx12f 2.6 um from both neighbouring VSS stacks in the south margin, between them
but at the point farthest from either. The two rails' stacks alternate every 2.7 um,
so the tree stage now sets each cell that drives a clock net midway between two
neighbouring stacks, 1.35 um from either rail's, inside the span that both rails
cover (109 cells, commit 0b072aa). The row's final layout (``quad23``, final DEF md5
8bc316cd) has 4,177 cells, +54.2 ps of setup and +10.2 ps of hold in the flow's
timing with the reserve, and 8.2% SLVT cells against 5.1% before.

Sign-off
--------

The block's runs ``t1300_rec23`` and ``t_rec23`` (``signoff run --record`` on the
layout of 634578b, about 35 min each side by side) passed in both grades::

    SIGNOFF PASS regnitz_rrg_t_1300: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS regnitz_rrg_t: 29 passed; not applicable: frozen, antenna, levels, faults, record

=======================================  ==========  ==========
Block figure (sign-off)                  2.2         2.3
=======================================  ==========  ==========
setup at 769.2 ps, SS                    +33.7 ps    +36.8 ps
setup at 833.3 ps, SS                    +97.8 ps    +100.9 ps
hold at FF                               +5.2 ps     +8.3 ps
drop VDD / VSS, 1.3 GHz                  2.20/2.30%  2.20/2.31%
drop VDD / VSS, 1.2 GHz                  2.17/2.28%  2.17/2.28%
synthesized / placed cells               54,360 /    53,893 /
                                         59,533      59,129
wire length                              436,434 um  435,750 um
mutants killed, lines / branches         not kept    90%; 98.9%
                                                     / 96.9%
=======================================  ==========  ==========

The row's runs ``quad1300_rec23`` and ``quad_rec23`` on the layout of 0b072aa:

    SIGNOFF PASS regnitz_rrg_quad_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS regnitz_rrg_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ==========  ==========
Row figure (sign-off)                    2.2         2.3
=======================================  ==========  ==========
setup at 769.2 ps, SS                    +50.5 ps    +41.0 ps
setup at 833.3 ps, SS                    +114.6 ps   +105.1 ps
hold at FF                               +9.1 ps     +9.9 ps
drop, 1.3 / 1.2 GHz                      0.365% /    0.373% /
                                         0.337%      0.345%
port registers' skew at 769.2 ps, SS                 18.4 ps
placed cells                             4,131       4,177
wire length                              132,997 um  133,113 um
=======================================  ==========  ==========

Each run took about 100 min beside the other, and its DRC on the merged GDS (330
windows) ended last, at 99 min, against about 35 min for a whole row run in 2.2's
release run. CI ran beside them for 34 min of it.

The block's own checks (``own23``, ``make own-checks`` on the 2.3 block) passed 12 of
12, among them the scan flush, the four-state run, the gate test on the netlist, the
clock tree (clk 297.6 to 339.2 ps at SS, skew 41.6 ps) and both grades' power tables,
which repeat those of ``power23``. The row's own checks (``quadown23``) passed 4 of 4:
its floorplan check (18 items), the scan flush of the 16 chains through the four slots,
its four-state runs on RTL and netlist, and the flat run against the 2.3 models.

CI (``ci23``): ``.ci/run`` in a fresh clone of 183c82f with an empty environment
passed 15 of 15 steps in 33 min 37 s, niced beside the row's two sign-off runs. Run
``ci23b`` repeated it in a fresh clone of 3810fbd with nothing else running: 15 of 15
in 25 min 24 s.

No release run with ``--release`` in a fresh clone was made in this round. The block's
and the row's figures in ``runs/signoff.csv`` come from the runs above, so the
``record`` check has not yet compared a rebuild with them.
