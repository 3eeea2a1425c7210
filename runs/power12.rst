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
