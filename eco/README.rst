Release 1.1 ECO
===============

Release 1.1 is a functional ECO on the routed database of release 1.0. An
accumulator read that the correlator has taken now always completes with its
value, a read not taken when the 4,096-cycle count expires changes nothing, and
``ID`` reads 0x5252_4702 (see doc/interface.rst). ``rtl/`` and ``tb/`` stay at
1.0, so that ``make`` rebuilds the 1.0 layout exactly, and every change of the
ECO is a patch in this folder.

===============  ============================================================
Patch            Changes
===============  ============================================================
``rtl.patch``    ``rrg_registers.sv``: the ``CLOSING`` state and the revision
``model.patch``  the reference model, and the sweep of a read's expiry across
                 the correlator's free cycles, added to ``accumulator_races``
``tb.patch``     the testbench: a case folder that the bench can be given, and
                 the instructions that align a read and count its outcomes
``cases.patch``  the test cases that the patched model writes
===============  ============================================================

``make`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco11/src`` and applies the patches there in the order of the table.
``eco/design.json`` describes the patched design and bench for the sign-off
configuration ``signoff/regnitz_rrg_1_1.toml``.


Layout
------

The ECO runs on the 1.0 ``final.odb`` in these steps:

1. Synthesis of the patched RTL with the 1.0 synthesis script.
2. ``scripts/eco_patch.py`` compares the netlist written from the 1.0 layout
   with the new one, finds the register inputs whose next state changed,
   copies their new cones back to nets that the layout already has, sweeps the
   gates left dead and writes the edits as Tcl lists.
3. ``flow/functional_eco.tcl`` applies the edits to the 1.0 database, places
   the new cells with every 1.0 cell locked, repairs only the cells and nets of
   the patch, routes the nets whose pins changed, checks antennas, fills and
   writes ``final.odb``, ``final.def`` and ``final.spef`` of 1.1.
4. The GDS, the abstract and the timing models come from the 1.0 scripts run
   on the 1.1 folder.

Run it with::

    make eco THREADS=8           # layout, GDS and views of 1.1
    make eco-signoff THREADS=8   # the 1.1 sign-off and the own checks

The record of the ECO is runs/eco11.rst.
