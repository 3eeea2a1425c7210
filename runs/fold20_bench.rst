Fold-in of 1.3.1: bench record
==============================

Release 2.0 folds the function of release 1.3.1 into ``rtl/`` in the ordinary
way (commit fdab9dc). The residual stage registers a clipped flag beside the
residual, the register file widens ``STATUS``, ``IRQ_MASK`` and the clear to eight
bits, and the revision byte of ``ID`` reads the nets of eight tie pairs
(``rtl/rrg_revision.sv``). The locked testbench, model and cases are 1.3.1's
patched copies, unchanged, so the bench decides equality with 1.3.1 at the ports,
cycle for cycle.

Locked bench
------------

``make bench`` at ``LANES`` 8 and ``make bench-lanes`` (``LANES`` 6 and 10), each
twelve runs at 833.3 ps and at 769.2 ps on the committed cases, and ``make
bench-1300``, twelve runs at 769.2 ps on cases written for that period, on the
RTL of fdab9dc:

=====  ===============================  =====================  ==============
LANES  ``make bench``                   Listed miss            ``bench-1300``
=====  ===============================  =====================  ==============
6      24 passed                        none                   12 passed
8      23 passed, 1 listed miss         ``accumulator_races``  12 passed
                                        at 0.7692 ns
10     23 passed, 1 listed miss         ``accumulator_races``  12 passed
                                        at 0.7692 ns
=====  ===============================  =====================  ==============

The two listed misses are those of 1.3 and 1.3.1: the committed cases count 12
``clk`` cycles a ``pclk`` period, and 769.2 ps gives 13 (README, Closed and
open). No other run fails.

Sign-off's function checks of ``regnitz_rrg_t`` on the same RTL::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        16 of 16 items passed, 64 s
    figures: ... bench_cycles_per_output=2
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 417 s
      all:     90 %, 27 of 30 caught (2 others proved equivalent)
      control: 100 %, 20 of 20 caught (1 others proved equivalent, 2 set aside)

The three survivors are those of the earlier releases (``u_fir.beat_info[4]``
inverted, ``u_scheduler.correlator_hold[0]`` stuck at 0, ``u_tap_update.shift_tag[0]``
stuck at 0), none in the new logic. The draw put only one mutant into the new
logic (the write qualifier of the status clear), which the bench caught.

Own test of the new logic
-------------------------

Because the draw hardly reached the new logic, ``tb/own/rrg_clipped_tb.sv`` tests
it from the specification at the ports: pass-through samples at full scale never
set the bit, residuals of 2047 and -2048 do not and 2048 and -2049 do (I and Q),
reads and clears one edge before, at and after the set edge (the event wins over
a clear at the same edge), ``irq`` from bit 7 under ``IRQ_MASK``, the reset of the
flag, ``STATUS[7]`` and ``IRQ_MASK[7]`` with a clipped residual on the port, and
``ID`` 0x5252_4703.

========================================  ==========================================
Run                                       Result
========================================  ==========================================
``make clipped-status``                   12 passed, 0 failed: ``LANES`` 6, 8, 10 at
                                          833.3 and 769.2 ps, two and four states
``make clipped-status-mutants``           38 killed, 0 survived, 0 not applied
Locked bench on the same 38 mutants       37 caught
========================================  ==========================================

The one mutant that the locked bench misses drops ``held_valid`` from the clipped
flag. It differs only while the reference is unknown after reset, so it shows in
the four-state run of the own test and in no two-state run.

Equivalence and layout
----------------------

Synthesis keeps the sixteen tie cells, each revision net has one load, and each
twin is open. The netlist is proved equal to the RTL with the ties in place
(``make equivalence``, EQUIVALENT, 39 s).
