Functional ECO for release 1.1
==============================

Release 1.1 closes the accumulator read timeout window. The change sits in the
register file alone: at the 4,096-cycle expiry the core withdraws the request
and waits two cycles for the correlator's answer in a new ``CLOSING`` state,
and ``ID`` reads 0x5252_4702. The state encoding has room for the new state, so
no flip-flop is added.

The change is done on the routed 1.0 database (layout of commit 48efc1f), so
the floorplan, clock tree and placement of 1.0 stay as they are.


Patch estimate
--------------

The patched RTL was synthesized with the same script, and
``scripts/eco_patch.py`` compared the 1.0 routed netlist (written from
``final.def``) with the new netlist before any layout run. It simulates both on
2,048 random patterns whose lanes range from 3% to 97% ones, so that wide
comparisons such as the count at its limit come true, and compares every input
of a register, clock gate and SRAM. Where an input changed, it copies the new
cone back to the nets that have a structural twin in the routed netlist (the
same source, or a cell of the same logic family on twin inputs, buffers and
inverter pairs looked through), and sweeps the 1.0 gates that the rewiring
leaves without loads.

=========================  ========
Figure                     Estimate
=========================  ========
Register inputs changed    49
Cells added                427
Cells removed              317
Nets added                 427
Nets touched               955
=========================  ========

The 49 registers are ``u_registers.state[0]`` and ``state[2]``,
``wait_count[11:0]``, ``acknowledge``, ``acknowledge_error``,
``acknowledge_data[31:0]`` and ``timeout_set``. ``state[1]`` and
``accumulator_request`` keep their next state, because ``CLOSING`` (101)
leaves bit 1 at 0 as the old fall-back to ``IDLE`` did, and the request is
already low in it.

Two checks ran on the patch before the layout stage. The script simulates the
patched netlist against the new one and found all 14,326 compared inputs
equal (the scan enables of the clock gates are held in both). Then the patch was applied to a copy of the 1.0 database without placing it, and
sign-off's ``equiv`` check compared that netlist with the 1.1 synthesis:

::

    PASS  equiv        6 of 6 items passed, 38 s
            note: compared only with scan_enable = 0

The same check on the unpatched 1.0 layout fails on exactly the 49 registers
that the script found:

::

    FAIL  equiv        5 of 6 items passed, 85 s
            fail registers: 49 of 12571 registers' next states differ from the
            synthesised netlist: u_registers.acknowledge, ...

The script also fails as it should when nothing differs: given the 1.0
synthesis in place of the 1.1 one, it stops with ``eco_patch: FAIL nothing
changed, so there is no patch``.

The [frozen] goals of the 1.1 sign-off configuration were set from this
estimate, at twice each figure: at most 854 cells added, 634 removed and 1,910
nets rerouted, and no cell moved.


The new run
-----------

The testbench side of the ECO extends ``accumulator_races``, because sign-off
takes at most twelve bench runs. Framing-error bursts on links 1 and 2 keep every
accumulator SRAM busy for about 4,200 cycles while a read of an accumulator of
link 5 waits. Ten such reads place the 4,096-cycle expiry from 200 cycles before
the correlator frees up to 250 cycles after it, with eight of them one cycle apart
across the window. Each read's response, ``STATUS.acc_timeout`` and a second read
of the same accumulator must agree with the model, and the reads must be served
before the first one times out.

On the 1.0 RTL, with the patched bench and cases at ``LANES`` 8, every run fails
on the ``ID`` value, and ``accumulator_races`` also loses the two reads that the
correlator takes in the expiring cycle and the one before:

::

    [1684000] mismatch: read of 000: expected 52524702 (mask ffffffff), seen 52524701
    [39304000] mismatch: accumulator 164: expected I -193 Q -196, read in total I 0 Q 0
    [43374000] mismatch: accumulator 165: expected I -236 Q -217, read in total I 0 Q 0
    BENCH FAIL

With only ``ID`` changed in the 1.0 RTL, the last two lines are the only
failures. On the 1.1 RTL all twelve runs pass at ``LANES`` 6, 8 and 10, and the
run reports ``accumulator reads: 6 returned the value, then 4 timed out``. It
takes 0.5 s in Verilator. At ``LANES`` 6 the stream leaves every third cycle
free, so it cannot hold the SRAMs busy to the expiry, and the sweep there checks
only that the reads are served.

The bench was built as the Makefile's bench rule does, with
``+define+RRG_CASES="build/eco11/src/tests/cases"`` and either ``rtl/`` or the
patched copy.


The ECO stage
-------------

``make eco`` ran ``flow/functional_eco.tcl`` on the 1.0 ``final.odb`` in about
20 s at 8 threads, and the GDS and views after it in about two minutes.

==========================================  ======
Figure                                      Count
==========================================  ======
1.0 cells removed                           317
1.0 cells moved or resized                  0
Cells added from the patch                  427
Cells added by the repair                   3
New cells resized by the repair             122
Nets whose pins changed, routed again       958
Other nets whose wires the router moved     34
Router violations                           0
==========================================  ======

Of the removed cells, 293 are synthesis gates of the old cones, 19 are 1.0
restructured gates, 3 hold buffers and 2 repair buffers in front of the
rewired registers.

The new cells start at the mean of the placed cells they join, and the
legalizer places them with all 57,796 1.0 cells locked, into the sites that the
removed cells and the fill leave in the register file's region, south-west of
the die between the constellation SRAM and the tap SRAM
(``doc/images/eco11_cells.png``, from ``make eco-picture``). The
repair runs with every 1.0 cell and net that the patch does not touch marked
dont_touch. Before it, with the new cells at synthesis sizes, the slack at the
49 rewired pins was -128.3 ps on global-route estimates. The repair resized 122
new cells and added three slew buffers, and after detailed routing and
extraction the rewired pins have +138.1 ps of setup and +32.7 ps of hold. The
router also moved the wires of 34 nets beside the new ones, three of them clock
leaves (``clknet_leaf_49_clk``, ``_50_`` and ``_74_``); the clock tree's cells,
places and sinks are unchanged. No layer of the kit has antenna rules, so the
antenna check had nothing to judge.


1.0 and 1.1
-----------

=======================================  ========================  ========================
Figure                                   1.0 (``full4``)           1.1 (``eco11``)
=======================================  ========================  ========================
Setup slack, SS                          +38.2 ps                  +38.2 ps
Hold slack, FF                           +7.4 ps                   +7.3 ps
Worst hold path                          ring SRAM write data      ``accumulator_index[6]``
                                                                   to an accumulator SRAM
IR drop VDD / VSS                        2.41% / 2.66%             2.41% / 2.66%
Standard-cell power, full load, TT       41.95 mW                  41.95 mW
Idle / partial load share                10.1% / 34.1%             10.1% / 34.1%
Placed cells                             58,118                    58,231
Cell area                                9,851 um2                 9,863 um2
SLVT share                               7.8%                      7.8%
clk skew at SS (own check)               33.2 ps                   33.1 ps
=======================================  ========================  ========================

Hold stays above the 5 ps that the ECO allows and setup did not move. The 0.02 ps
of hold that 1.1 loses is on a path the patch does not touch, and comes from the
new wires beside it.


Sign-off
--------

Run ``eco11``, ``signoff run signoff/regnitz_rrg_1_1.toml -j 8 --record`` on
the layout of ``make eco``, which wrote the 1.1 row of runs/signoff.csv:

::

    PASS  frozen       7 of 7 items passed, 263 s
            note: placement: frozen.except allows 317 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1094 s
    SIGNOFF PASS regnitz_rrg_1_1: 30 passed; not applicable: antenna, levels, faults, record

The goals read 430 cells added (at most 854), 317 removed (at most 634), 1,309
nets rerouted (at most 1,910) and none moved. The ECO's timing rules, hold of at
least +5 ps and setup no more than 5 ps under 1.0's, became goals of the
configuration after this run (``hold_slack_ns`` at least 0.005 ns,
``setup_slack_ns`` at least 0.0332 ns); the release run judged them. Sign-off counts the 317 nets of the
removed cells among the rerouted ones, which the estimate's 955 touched nets
leave out. Mutants caught 27 of 30 and 20 of 20 in control logic, with the
three survivors of 1.0 in ``rrg_fir``, ``rrg_scheduler`` and ``rrg_tap_update``.
Eight mutants put by hand into the ``CLOSING`` logic were all caught by
``accumulator_races``. The own checks on 1.1 passed 9 of 9: all 16 chains flush
on the 1.1 netlist, and no control output is unknown after reset.

A first sign-off run of 1.1 stopped with errors in ``ir``, ``mutants`` and
``drc`` when the build disk filled up. Old build folders were removed, and the
run above repeated them.


Not checked
-----------

An APB reset that arrives while a read waits in ``CLOSING`` is not covered by a
run (its ``armed`` branches are the only lines of the change that coverage
misses), and ``STATUS.acc_timeout`` is checked once for each read, after the
stream ends. The sweep's position rests on latencies measured in the RTL (the
read reaches the core 14 cycles after its setup phase, and the correlator frees
up 34 cycles after the stream), so a change of those latencies would show only in
the tally line.
