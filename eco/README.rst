Functional ECO
==============

A functional ECO changes the logic of a routed layout and keeps its floorplan,
pins, clock tree and placement. Release 1.1 was made this way on the routed
layout of 1.0 (commit 989a783 holds its patches and its record in
``runs/eco11.rst``). Release 1.2 folded those patches into ``rtl/``, ``model/``,
``tb/`` and ``tests/``, so this folder holds no patch now, and the scripts
below wait for the next ECO.


Running the next ECO
--------------------

Write each change as a patch against the released sources in
``eco/patches/`` (``git diff`` from the repository's root gives the right
form), or name another folder with ``ECO_PATCH_FOLDER``. ``make`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/src`` and applies the patches there in name order. A patch that does
not apply exactly stops the build.

The ECO runs on the routed database of the release (``build/flow/lanes8``), or
on another run folder that you name with ``ECO_BASE_DIR``:

1. Synthesis of the patched RTL with the release's synthesis script
   (``make eco-synth``).
2. ``scripts/eco_patch.py`` compares the netlist written from the routed
   layout with the new one, finds the register inputs whose next state
   changed, copies their new cones back to nets that the layout already has,
   sweeps the gates left dead and writes the edits as Tcl lists, with an
   estimate of the cells added and removed (``make eco-patch``).
3. ``flow/functional_eco.tcl`` applies the edits to the routed database, places
   the new cells with every old cell locked, repairs only the cells and nets of
   the patch, routes the nets whose pins changed, checks antennas, fills and
   writes ``final.odb``, ``final.def`` and ``final.spef`` into
   ``build/eco/flow`` (``make eco``, which also writes the GDS and the views).

Before the sign-off targets run, write the ECO's configuration
``signoff/regnitz_rrg_eco.toml`` (or name another with ``ECO_CONFIG``) and a
design file for the patched sources (``ECO_DESIGN``, by default
``eco/design.json``). Take the release configuration as the start, point it at
``build/eco/src`` and ``build/eco/flow/final``, and add a ``[frozen]`` table
against the base layout and goals set from the estimate, as 1.1 did. Then::

    make eco-function THREADS=8    # sign-off's function checks on the patched sources
    make eco-signoff THREADS=8     # the ECO's sign-off and the own checks on its layout

With no patch in ``eco/patches`` the copy equals the release, and
``make eco-patch`` stops with ``nothing changed, so there is no patch``.


Trial on release 1.2
--------------------

``eco/trial/id_revision.patch`` changes the revision field of ``ID`` from 2
to 3. It is no release. It shows that the scripts still run on the layout of
the release::

    make eco ECO_PATCH_FOLDER=eco/trial ECO_DIR=build/eco_trial THREADS=8

On the 1.2 layout of commit aa3ab42 the patch changed one register input and
added 37 cells, removed 4, moved none and rerouted 108 nets, and the stage kept
the setup slack of +32.6 ps and the hold slack of +10.1 ps of the flow's own
timing. The trial has no sign-off configuration, so the ECO's own sign-off
was not run on it.
