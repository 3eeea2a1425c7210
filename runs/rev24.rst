Block revision 2.4
==================

Release 2.4 mends the one defect of the 2.3 block that its interface listed as a
limit: at ``LANES`` 8 to 10 a stream of bursts that starts cut short held
``symbol_ready`` at 0 for as long as it lasted. The mend goes into a new layout with
2.3's floorplan, pins, macros and grid, and the row of four is laid out and signed off
again on the 2.4 views. The interface gains the fewest symbols taken in any 128
cycles, and its recovery rule is corrected.

The release layout is run ``rev24``: the block's flow of commit fc307c1 in
``build/flow/lanes8`` (final DEF md5 19115420) and the row's flow of commit a8fabae on
the 2.4 views (final DEF md5 d5ea1b19), both at eight threads.

The defect
----------

A window that does not start on a word boundary needs words w and w + 4 of its link's
ring, which lie in one ring SRAM. Release 2.3 read that SRAM at the window's first read
and again in the next cycle, and the window reads come before the drains of the words
that wait in the write buffer. At two beats a sample a start of a link that gets no
symbols realigns its window to the same place, so a stream of such starts, one every
second cycle, put both reads of every window on one SRAM. No word could leave for it,
the buffer kept more than one word, and ``symbol_ready`` stayed 0.

The own directed test ``cut_stream`` (``make rule-tests``, ``tb/own/rrg_rules_tb.sv``)
drives that input at the ports: ``symbol_valid`` held at 1 with the other links'
symbols, and 3,000 cycles of one- and two-sample bursts cut short by the next start.
On the 2.3 RTL (commit b1eb1d0, in ``build/rules_rtl23``) every trial off a word
boundary failed the bounds at ``LANES`` 8 and 10, with every residual right::

    cut stream: 349 symbols taken in 3209 cycles, longest run of symbol_ready 0 2824 (bound 39),
    fewest 0 in 43 (bound 4), fewest 0 in 128 (bound 34), 0 short recoveries

At ``LANES`` 6 the SRAM is free one cycle in three, and 2.3 kept the bounds.

The mend
--------

Each tap bank now keeps word w + 4 of the doubled SRAM as its windows read it, with its
link and word number (commit fc307c1). A window whose bank holds word w or w + 4 reads
the other one with its first read and needs no second read. The lookup also sees a copy
that the window just before is still loading, so two windows of one burst two cycles
apart read the SRAM twice only once. A drain of the kept word drops it, and a load at
the edge of such a drain is skipped, so the copy always equals the SRAM, and the buffer
and the staging words keep their priority over SRAM and copy. The scheduler passes each
window's bank to the ring. The change adds 125 flip-flops (two copies of 59 bits and seven of
the window pipeline) and the lookup, and placed cells went from 59,129 to 59,821.

Within a burst only the first window on each word now reads an SRAM twice, and a start
that continues a link's base finds its first word kept. The worst stream left is two
banks whose starts alternate between continuing and realigning, which holds one SRAM
for 5 cycles in a row and frees it twice in any 8. The specification derives the bounds
from that (Symbols and the ring): a longest run of 25 cycles, 26 with a constellation
access, within the interface's 39, which stays.

Tests
-----

``cut_stream`` runs 18 trials at ``LANES`` 6, 8 and 10 and both periods, and compares
every residual of the bursting links with a model of the specification. On the 2.4 RTL
every run passes (``make rule-tests``: 20 passed, run ``rules24``). At ``LANES`` 8 and
833.3 ps, with the 2.3 RTL in parentheses (``make rule-cut-stream
RULES_RTL_DIR=<2.3 checkout>/rtl``):

=========  =========  ================  ==============  ==============  ==============
Links      ``DELAY``  Longest run at 0  Fewest in 43    Fewest in 128   Taken
=========  =========  ================  ==============  ==============  ==============
15         14         9 (2,824)         25 (0)          92 (0)          2,516 (349)
3          2          9 (2,902)         25 (0)          92 (0)          2,516 (289)
9          7          9 (2,980)         25 (0)          92 (0)          2,516 (229)
6          8          9 (9)             25 (25)         92 (92)         2,516 (2,516)
5          21         19 (2,980)        6 (0)           68 (0)          2,344 (229)
12         40         13 (2,746)        17 (0)          84 (0)          2,479 (409)
8          100        11 (2,746)        21 (0)          88 (0)          2,507 (409)
2, 11      2, 6       9 (2,909)         25 (0)          92 (0)          2,475 (282)
6, 14      21, 25     21 (2,983)        6 (0)           71 (0)          2,326 (226)
7, 10      14, 21     13 (24)           19 (5)          86 (64)         2,454 (2,196)
1, 14, 12  2, 6, 2    9 (2,916)         25 (0)          92 (0)          2,435 (275)
5          1          11 (2,880)        21 (0)          89 (0)          2,614 (306)
9          17         18 (2,878)        13 (0)          82 (0)          2,557 (308)
3, 13      2, 18      12 (2,852)        17 (0)          78 (0)          2,595 (330)
11, 4      17, 8      8 (262)           25 (0)          96 (0)          10,311 (4,213)
=========  =========  ================  ==============  ==============  ==============

The trials are listed in ``tb/own/README.rst``. Links 7 and 10 put their second reads on
two SRAMs, so 2.3 kept the run short there but not the 128-cycle figure. At ``LANES`` 6
2.3 kept the bounds (longest run 14, fewest 86 to 88 in 128) and 2.4 gives 7 and 100.

``make ring-mutants`` runs 17 mutants of the kept word through ``cut_stream`` and the
locked ``workload`` run: 16 are killed and one is equivalent (the kept valid bits
without their core reset, since every word written after a reset is in the buffer or
drops the copy). Two mutants survived the first trials and got new ones. The locked
testbench passes at ``LANES`` 6, 8 and 10 at both periods, with the single listed miss
of ``accumulator_races`` at 769.2 ps on the locked cases at 8 and 10.

The 128-cycle figure
--------------------

With 4 in any 43 cycles and 4 cycles at 1 after a run, the interface allowed 4 symbols
in every 43 cycles for ever, below the full-load rate of one symbol every 2 x ``BEATS``
cycles. ``scripts/symbol_rate.py`` searches every timing of words in a model of the
buffer and the intake: ready while at most one word waits, a word four edges after its
symbol, the SRAM pattern of the worst stream, a full buffer and intake at the start,
and the 16 links' partly filled words completed one symbol each. It gives 38 symbols
in 128 cycles at two beats and 60 at three, and at most four constellation accesses
take one each, so the interface states 34 and 56. The same model gives 5 in 43 and 5
in 24 cycles, consistent with the table's 4 with one access. In 256 cycles the search
gives 126 at two beats, since the partly filled words run out.

Layout
------

The 2.4 layout is the 2.3 flow on the new netlist, with no change of constraints or
settings. The flow's own figures (``build/flow/lanes8/reports/figures.txt``):

=============  ==============  ===========  ======  ===========  =====
Stage          setup WNS (ps)  hold (ps)    cells   area (um2)   SLVT
=============  ==============  ===========  ======  ===========  =====
placed         +28.3           +6.7         57,644  9,710.3      6.7%
clock tree     +15.1           +5.1         59,389  10,130.4     2.0%
global route   +20.0           +8.1         59,664  10,171.5     1.8%
final          +18.5           +10.1        59,821  10,180.5     1.8%
=============  ==============  ===========  ======  ===========  =====

The flow ran from synthesis to GDS and views in 2 min 33 s at eight threads. The 2.4
abstract is byte for byte that of 2.3.

The row's first layout on the 2.4 views failed sign-off's electrical check at
``psel``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: psel

Timing-driven placement had put a BUFx3 on ``psel`` before the ports were buffered, so
buffering passed over it, and the step that keeps port buffers from repair marked only
BUFx2 cells. Repair then removed the BUFx3. Every lone buffer on a port is now kept
(commit a8fabae): 406 port buffers instead of 404. The row's final layout has 4,192
cells, +7.1 ps of setup and +10.2 ps of hold in the flow's timing at 769.2 ps.

Sign-off
--------

The block's runs ``t1300_rec24`` and ``t_rec24`` (``signoff run --record`` on the
layout of fc307c1, about 25 min each side by side) passed in both grades::

    SIGNOFF PASS regnitz_rrg_t_1300: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS regnitz_rrg_t: 29 passed; not applicable: frozen, antenna, levels, faults, record

The row's runs ``quad1300_rec24`` and ``quad_rec24`` recorded every group but ``drc``
(28 passed each); the first ``quad1300_rec24`` was killed by the kernel for memory
while both row runs, the row's DRC and CI ran at once, and was run again alone. The
row's DRC ran on its own (``quaddrc24``, 3 of 3 in 38 min) and again in the release
run.

=======================================  ==========  ==========
Figure (sign-off)                        2.3         2.4
=======================================  ==========  ==========
block setup at 769.2 ps, SS              +36.8 ps    +21.4 ps
block setup at 833.3 ps, SS              +100.9 ps   +85.5 ps
block hold at FF                         +8.3 ps     +8.7 ps
block drop, 1.3 / 1.2 GHz                2.31% /     2.29% /
                                         2.28%       2.27%
block synthesized / placed cells         53,893 /    54,512 /
                                         59,129      59,821
block wire length                        435,750 um  420,447 um
row setup at 769.2 / 833.3 ps, SS        +41.0 /     +11.1 /
                                         +105.1 ps   +75.2 ps
row hold at FF                           +9.9 ps     +10.4 ps
row drop, 1.3 / 1.2 GHz                  0.373% /    0.330% /
                                         0.345%      0.305%
row placed cells                         4,177       4,192
=======================================  ==========  ==========

The row's setup at 769.2 ps fell by 30 ps. Its worst paths run from the symbol ports
through hold cells into the interface registers, and the repair order changed with the
new views and the kept port buffer. The margin was not worked on.

Power
-----

The own check ``power_shares`` of the release run measured the three figures on the 2.4
layout at TT with extracted parasitics (``build/checks_run/lanes8/power`` of the
release clone):

=============  ==============  ==============  ===============  ===============
Grade          full load (mW)  idle (mW)       partial (mW)     limits
=============  ==============  ==============  ===============  ===============
1.3 GHz, 2.3   70.06           6.08, 8.4%      22.72, 32.7%     84.0; 7.0, 12%;
1.3 GHz, 2.4   69.45           5.83, 7.8%      22.44, 32.4%     32.0, 40%
1.2 GHz, 2.3   64.78           5.72, 8.4%      21.08, 32.7%
1.2 GHz, 2.4   64.22           5.48, 7.8%      20.82, 32.4%
=============  ==============  ==============  ===============  ===============

Every limit is met in both grades. Idle at 1.3 GHz fell by 0.25 mW, most of it in the
clock tree (1.74 to 1.48 mW) of the new placement; full load fell by 0.6 mW with
fewer second reads of the ring SRAMs (25.11 mW for the SRAMs against 26.19). Idle
leaves 1.17 mW of the block's 7.0 mW at 1.3 GHz.

Release run
-----------

Run ``release24`` was ``make signoff THREADS=8`` in a fresh clone of cf15824 with an
empty build folder and only ``PATH``, ``HOME``, ``TERM`` and ``FLOW_HOME`` in the
environment, in 72 min. Both layouts were rebuilt byte for byte (block DEF md5
19115420, row DEF md5 d5ea1b19), ``rebuilt`` held the built 2.4 views equal to the
committed ones, and ``record`` passed 18 of 18 in every configuration::

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 12 passed, 0 failed
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the top: 4 passed, 0 failed

The block's own checks flushed all 16 chains (72, 841 and 842 shifts), passed the
four-state runs, and read ``clk`` at 301.8 to 354.6 ps at SS (skew 52.8 ps). The row's
flat run against the 2.4 models gave +8.0 ps of setup at 769.2 ps (model +8.0 ps) and
+10.1 ps of hold at FF (model +10.7 ps).

CI (``ci24``): ``.ci/run`` in a fresh clone of d11ff7a with an empty environment
passed 15 of 15 steps in 14 min 37 s, niced beside the row's sign-off runs.

What was not done
-----------------

- The bounds of the symbol port are derived, not proven; the 128-cycle figure holds
  only if a bank never reads one SRAM twice at two of its windows in a row, which the
  derivation argues and the trials support. With two holds of 9 cycles in 128 cycles
  the same search gives 30.
- No trial reaches a window whose kept first word is still in the buffer or staging.
- The ``ID`` revision stays 3.
- The row's setup margin at 769.2 ps was not worked on.
