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
patched netlist against the new one and found all 14,326 compared inputs equal (the scan enables of the clock gates are held in both). Then
the patch was applied to a copy of the 1.0 database without placing it, and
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
