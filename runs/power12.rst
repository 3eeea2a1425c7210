Release 1.2: SRAM clock gating
==============================

Release 1.1 draws 21.65 mW at idle (TT, 0.7 V, 25 C, testbench activity), of
which 17.43 mW is in the SRAMs. The kit's SRAM views charge 1.345 pJ at every
edge of a clock pin whatever the chip enable, and the four ring SRAMs and the
tap SRAM run on the free clock, so they cost 3.23 mW each whenever ``clk``
runs. Release 1.2 gives every SRAM port that is clocked in cycles without an
access a clock gate of its own, enabled only in the cycles in which that port
reads or writes.


Estimate
--------

The estimate was made from the activity of release 1.1 before any 1.2 figure
was measured. The run ``eco11`` of the power check (``scripts/power_shares.py``
on the 1.1 layout) left the netlist and the activity of the ``workload``,
``idle`` and ``partial`` runs in ``build/eco11/checks/power``.
``scripts/sram_estimate.py`` reads them with the SRAM views:

1. For each SRAM and each run it takes the time that the enable pin
   (``ce_in``, or ``ren_in`` and ``wen_in`` for a register file's two clock
   pins) is high in the measured window and divides it by the clock period.
   The netlist runs without delays, so an enable changes only at clock edges
   and this is the number of access cycles.
2. A free-running clock pin costs its rise and fall energy at every cycle
   (2 x 1.345 pJ at 1.2 GHz is 3.23 mW), plus 0.129 mW of leakage a macro.
   This model gives 3.357 mW for a ring SRAM and 6.585 mW for a register file,
   against 3.370 and 6.581 mW from the timer in the same run, so the access
   energy of the other pins is negligible.
3. A gated pin costs the same energy only in its access cycles.
4. The whole block's estimate is the measured 1.1 block power with each gated
   SRAM's measured power replaced by its estimate. The 13 gates' own cells
   are left out (a few microwatts each).

Command, on the 1.1 power folder::

    python3 scripts/sram_estimate.py --work build/eco11/checks/power \
      --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeram_256x64,fakeram7_64x28,fakeregfile_64x64}.lib \
      --measured build/eco11/checks/power/power.log --table build/eco11/checks/power/power_table.csv

Access cycles in the measured windows (6,149 cycles at full load, 4,003 at
idle, 5,124 at partial load):

=========================  ===============  ===========  ==============
SRAM port                  Full load        Idle         Partial load
=========================  ===============  ===========  ==============
Ring SRAM 0 to 3, clk      3,721 to 3,735   0            778 to 780
                           (60.5 to 60.7%)               (15.2%)
Tap SRAM, clk              2,818 (45.8%)    0            580 (11.3%)
Register file 0 to 3,      3,059 (49.7%)    0            641 (12.5%)
rclk
Register file 0 to 3,      3,058 (49.7%)    0            641 (12.5%)
wclk
Constellation SRAM, clk    1,412 (23.0%)    0            294 (5.7%)
=========================  ===============  ===========  ==============

The four register files are behind the correlator's root gate, which runs
throughout the full-load window and 36% of the partial one, and their read and
write pins are each used in only half of the cycles in which the correlator
runs. Gating both pins saves 3.24 mW a register file at full load, more than
the ring and the tap SRAM together, so they are gated as well. The
constellation SRAM is behind the intake's root gate already; a gate of its own
would save 1.0 mW at full load, 0.5 mW at partial load and nothing at idle, and
its enable comes from ``symbol_valid`` through the intake in the same cycle, so
it is left as it is.

Estimated power of each SRAM, 1.1 as measured against 1.2:

=======================  ==============  ==============  ==============
SRAM (mW)                Full load       Idle            Partial load
=======================  ==============  ==============  ==============
Ring SRAM, each          3.370 / 2.09    3.357 / 0.129   3.360 / 0.62
Tap SRAM                 3.358 / 1.61    3.357 / 0.129   3.357 / 0.50
Register file, each      6.581 / 3.34    0.129 / 0.129   2.475 / 0.94
Constellation SRAM       2.358 / 2.358   0.129 / 0.129   0.686 / 0.686
All ten                  45.52 / 25.67   17.43 / 1.29    27.38 / 7.40
=======================  ==============  ==============  ==============

Whole block, estimated against the 1.2 targets:

============  ========  ==============  ==========
Load          1.1 (mW)  1.2 estimate    1.2 target
============  ========  ==============  ==========
Idle          21.66     5.52            7.0
Partial load  41.69     21.71           32.0
Full load     87.47     67.62           84.0
============  ========  ==============  ==========

The estimate keeps the standard cells at their 1.1 figures. The new layout,
the 13 gates, their buffers and the four enable registers of the ring will
move them, by less than the margins above if the tree and the repair come out
as in 1.1.

A first layout with the gates ran before this record was written, to try the
flow's new steps; no power was measured on it, and its pins were found moved
(below).


Layout
------

The layout is new, from the same floorplan script, grid and settings as 1.1.
Three things changed in the flow:

- The pin placer moved 162 of the 193 pins of the 1.1 abstract in the first
  1.2 floorplan, which the abstract check's comparison with
  ``views/regnitz_rrg_1_1.lef`` caught. The floorplan now places every
  signal pin on the layer and rectangle of the 1.1 abstract, so the outline
  and the pins equal 1.1's.
- The 13 gates are fixed before global placement in the nearest free site
  3 um out from their SRAM's clock pin (``make gate-picture``).
- The clock-tree stage takes the gates off their root nets with the SRAM
  pins and hangs them after the tree. Hung first on the leaf buffers' own
  net, the gated SRAMs were clocked about 20 ps after the registers, and the
  routed layout held 1,747 hold cells, 1,097 of them at SRAM inputs. Each
  gate drives its SRAM through a buffer, so it was moved one tree level up,
  where a register's path also has two stages left. The same netlist then
  routed with 1,150 hold cells, 472 at SRAM inputs, and the flow's final
  setup slack rose from +27.6 to +32.6 ps (commit aa3ab42).

The enable paths of the gates at SS, from sign-off's timing of run
``record12``:

====================================  ===================  ==============
Gates                                 Worst setup (ps)     Start point
====================================  ===================  ==============
Register files' write gates           +68.4 to +113.1      ``sweep_word``
Register files' read gates            +120.5 to +190.3     ``shift_beat``
Ring gates                            +259.4 to +358.2     core reset
Tap gate                              +403.9               core reset
====================================  ===================  ==============

The ring and tap gates' worst paths start at the core reset, which forces them
on. Their own enables come straight from registers (hold +159 to +207 ps at
SS).

.. image:: ../doc/images/sram_gates.png

The picture is ``make gate-picture`` on the 1.2 layout: the ten SRAMs, the 13
gates and the 14 buffers at the SRAM clock pins, each beside its SRAM's pin
corner.


Results
-------

Power from the project's power check (``make own-checks``) on the final
netlist with extracted parasitics, TT, 0.7 V, 25 C. 1.1 is run ``eco11``, 1.2
is run ``record12`` on the same layout as the sign-off below.

======================  ===============  ===============  ===============
SRAM (mW), 1.1 / 1.2    Full load        Idle             Partial load
======================  ===============  ===============  ===============
Ring SRAM 0             3.370 / 2.093    3.357 / 0.129    3.361 / 0.623
Ring SRAM 1             3.370 / 2.098    3.357 / 0.129    3.360 / 0.622
Ring SRAM 2             3.370 / 2.101    3.357 / 0.129    3.360 / 0.623
Ring SRAM 3             3.370 / 2.098    3.357 / 0.129    3.360 / 0.622
Tap SRAM                3.358 / 1.609    3.357 / 0.129    3.357 / 0.495
Register file 0 to 3,   6.581 / 3.345    0.129 / 0.129    2.475 / 0.937
each
Constellation SRAM      2.358 / 2.358    0.129 / 0.129    0.686 / 0.686
All ten                 45.52 / 25.74    17.43 / 1.29     27.38 / 7.42
======================  ===============  ===============  ===============

The measured SRAM figures are within 0.3% of the estimate.

=======================  ==================  ==================  ========
Figure                   1.1 (``eco11``)     1.2 (``record12``)  Limit
=======================  ==================  ==================  ========
Block power, full load   87.47 mW            67.13 mW            84.0
Block power, idle        21.66 mW            5.31 mW             7.0
Block power, partial     41.69 mW            21.39 mW            32.0
Standard cells, full     41.95 mW            41.39 mW
Standard cells, idle     4.23 mW (10.1%)     4.02 mW (9.7%)      12%
Standard cells, partial  14.30 mW (34.1%)    13.97 mW (33.7%)    40%
Clock tree, full load    10.82 mW            10.29 mW
Setup slack, SS          +38.2 ps            +37.6 ps            0
Hold slack, FF           +7.3 ps             +7.5 ps             0
IR drop VDD / VSS        2.41% / 2.66%       1.96% / 2.14%       3%
Placed cells             58,231              57,814
Hold cells               1,429               1,150
SLVT share               7.9%                3.4%                32%
clk insertion, SS        312.5 to 345.6 ps   287.6 to 336.6 ps
clk skew, SRAMs among    33.1 ps             49.0 ps
the sinks
=======================  ==================  ==================  ========

The smallest hold margin stays at an SRAM input: +7.5 ps at the write data of
register file 1 at FF (1.1: +7.3 ps at a register file's read address). The
clock figures are the own clock-tree check's, from the ``clk`` pin with its
constraint driver, over every register and SRAM clock pin. The earliest pins of
1.2 are the register files' read clocks (287.6 to 297.7 ps), clocked before the
registers because their gates hang one level above the leaf buffers; over the
registers alone sign-off reads 31.4 ps of skew. Sign-off's workload power, used
for the drop, fell from 74.1 to 56.0 mW.

Sign-off (``signoff run signoff/regnitz_rrg.toml --record``, run
``record12``)::

    PASS  ir           2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS regnitz_rrg: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks (``make own-checks``)::

    power_shares: all 5 power limits met: both shares and the three block totals
    check_abstract: 193 pins, size and edges as specified and as in views/regnitz_rrg_1_1.lef
    own checks: 9 passed, 0 failed

The mutants of the main draw leave the same three survivors as in 1.1, with
their reasons in the README. One mutant of the draw hit a gate (the write gate
of register file 2 with its output stuck at 0), and the bench caught it in
``relink``. A gate stuck on costs only power, which no bench run can see, so the
own test ``make sram-clocks`` covers it and fails on the tap gate forced on
(``make sram-clocks-mutant``) while the bench passes.

.. image:: ../doc/images/routed.png

The routed layout of 1.2 (``make final-picture``, run ``record12``).


Checks seen to fail
-------------------

Each check that this job added or changed was run once on a bad input:

- ``scripts/check_power_table.sh`` judges the 1.1 power table
  (``runs/power_table_1_1.csv``, a copy of the table of run ``eco11``) with
  ``power_shares.py --table``, which ends in
  ``power_shares: FAIL idle: block at 21.656 mW, over the limit of 7.0 mW`` and
  the same for partial and full load, and five other tables with a missing
  row or column, an unparsed value, an unbalanced sum or figures within the
  limits.
- The abstract check with ``--reference`` failed on a copy of the 1.1 abstract
  with one pin moved by a track (``FAIL pin composite_link[0] is moved by 0
  0.048 um ... still on the west edge``), and on the first 1.2 floorplan with
  162 moved pins.
- ``make sram-clocks-mutant`` forces the tap SRAM's gate on in a copy of the
  RTL: the locked bench passes, and the monitor fails with
  ``u_tap_memory.u_macro.clk differs from its accesses: 14687 pulses without
  access``.
