Metal-only ECO
==============

A metal-only ECO changes the logic of a routed layout by reconnecting its spare
cells. Every cell keeps its master, orientation and place, fill included, so
only wiring and via masks are made again. Release 1.3.1 was such an ECO on the
routed layout of release 1.3. Its patches, configurations and record
(``runs/eco131.rst``) stay at commit 119c305, because they apply to the 1.3
sources. Release 2.0 folds its function into ``rtl/``, and the stage and its
scripts stay here as the tools of the next metal-only ECO. They are not part of
``make signoff`` or CI. They last ran at commit d816a4c, on the 2.0 layout, where
``make revision-trial`` moved one revision bit. Releases 2.3 and 2.4 mend their
defects in the RTL on new layouts and need no ECO, and the stage has not been
run on either layout.

Release 1.1 was a functional ECO, which places new cells. Its patches and
record are in commit 989a783, and ``flow/functional_eco.tcl`` is its layout
stage, kept for the next ECO of that kind.


Patches
-------

``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as released. Every change of
the ECO is a patch in ``eco/patches/``, applied in name order to a copy in
``build/eco/src``. A patch that does not apply exactly stops the build. The
next ECO is release 2.4.1 unless ``ECO_RELEASE`` names another; it needs its
patches, ``eco/design.json`` for the patched copy and the sign-off
configurations ``signoff/regnitz_rrg_t_2_4_1.toml``, ``regnitz_rrg_t_1300_2_4_1.toml``
and ``regnitz_rrg_t_layout_2_4_1.toml``, written as 1.3.1's were. Until then the
ECO's targets stop.

A change of the ``ID`` revision alone needs no spare. Each revision bit reads one
of two fixed tie cells that stand side by side (``doc/specification.rst``,
Metal-programmable revision), and the ECO moves the bit's load from one tie to
its twin. ``make revision-trial REVISION_ID=0x07`` runs that change through the
stage into ``build/revision`` and checks the result: on the 2.0 layout it moved
bit 2 in 6.8 um of new wire on M2 to M4.


Running it
----------

The ECO starts from the routed LANES 8 layout of the release in
``build/flow/lanes8`` (``make route``), or from the run folder that
``ECO_BASE_DIR`` names::

    make eco THREADS=8              # the metal-only stage, GDS and views
    make eco-patch THREADS=8        # only the patch and its estimate
    make eco-bench-lanes THREADS=4  # the patched testbench at LANES 6, 8 and 10
    make eco-signoff THREADS=8      # both grades' sign-off and the own checks

The stage runs these steps:

#. Synthesis of the patched RTL with the release's synthesis script.
#. ``scripts/spare_map.py pair`` chooses a spare flop for each register that
   the patch adds (``build/eco/patch/pairs.txt``).
#. ``scripts/eco_patch.py`` finds the register inputs whose next state changed
   and copies their new cones back to the routed nets
   (``cones.json``, ``estimate.txt``).
#. ``scripts/net_slack.tcl`` measures the setup slack of the routed nets that
   the cones read.
#. ``scripts/spare_map.py map`` maps the cones onto the spare types, gives each
   gate a free spare, each spare flop a clock leaf, and writes the edits and the
   estimate (``metal_edits.tcl``, ``metal_estimate.txt``, ``used_spares.txt``).
#. ``flow/metal_eco.tcl`` makes the connections on the routed database and
   destroys the wires of the nets whose pins changed.
#. ``flow/metal_route.tcl`` routes those nets in a session of their own with
   every other net held as special wiring, and ``scripts/def_splice.py``
   splices their wires into the edited DEF and checks that nothing else moved.
#. ``flow/metal_final.tcl`` writes the database and the parasitics, and the
   release's scripts write the GDS and the views.

The layout targets exist at ``LANES`` 8 only.
