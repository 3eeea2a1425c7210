Release 1.0
===========

Release 1.0 is commit 42fbd16. Its layout is the one built at commit 48efc1f, since the
commits between them change documents, views and checks only. The release run cloned
42fbd16 into an empty folder, linked ``build`` to an empty folder and ran::

    make signoff THREADS=8

which built synthesis, every layout stage, the GDS and the views, ran the sign-off
command with ``--release``, then the project's own checks, in 32 minutes. The layout
repeated the figures of 48efc1f exactly (flow's final setup +33.5 ps, hold +10.1 ps,
58,118 cells), and sign-off's ``rebuilt`` check found the built abstract and timing
models equal to the ones committed in ``views/``.

Sign-off
--------

The summary lines of the run::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        39 of 39 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg: 30 passed; not applicable: frozen, antenna, levels, faults

Four checks had nothing to judge. ``frozen``: the configuration freezes nothing, since
the release has no ECO. ``antenna``: the kit has no antenna rules. ``levels``: the
block holds no hardened block. ``faults``: the project lists no planted fault of its
own. ``record`` held the run's figures within 2% of ``runs/signoff.csv``, which run
``full4`` wrote on the same layout.

Own checks
----------

The tail lines of each own check in the same run::

    scan_shift: all 16 chains flush, lengths 72, 832, 833
    four_state: all 4 runs pass: no control output unknown after reset
    check_floorplan: all checks passed
    check_layout: passed: Vt mix, floorplan, routing layers
    check_abstract: 193 pins, size and edges as specified
    feed_points: the sources in signoff/regnitz_rrg.toml match the DEF
    clock_tree: clk: 12497 register clock pins, insertion min 312.5 ps, max 345.7 ps, mean 331.0 ps, skew 33.2 ps
    clock_tree: pclk: 82 register clock pins, insertion min 234.4 ps, max 241.6 ps, mean 239.4 ps, skew 7.2 ps
    power_shares: idle          idle          4.222  1.821  17.430  21.652  10.1  12  pass
    power_shares: partial load  partial      14.300  4.357  27.384  41.683  34.1  40  pass
    own checks: 9 passed, 0 failed

The first own-checks run on this layout, in the working copy before the release
commit, ended ``own checks: 8 passed, 1 failed``: the layout check still looked for the
floorplan check's old outline line (``FAIL the floorplan check gave no outline
figures``). Commit 96559b2 taught it the new line.

Hand-off package
----------------

``make handoff THREADS=8`` in the same clone then collected the package in 14 minutes,
most of it a second run of the power simulations, and wrote ``MANIFEST.csv``::

    handoff_manifest: build/handoff/MANIFEST.csv: 12 files from commit 42fbd16

====================================  ==============  ===============  =====
File                                  Kind            Corner           Mode
====================================  ==============  ===============  =====
``regnitz_rrg.gds``                   layout
``regnitz_rrg.lef``                   abstract
``regnitz_rrg.v``                     netlist
``regnitz_rrg_slow.lib``              timing model    SS 0.63 V 100 C  func
``regnitz_rrg_fast.lib``              timing model    FF 0.77 V 0 C    func
``regnitz_rrg_typical.lib``           timing model    TT 0.70 V 25 C   func
``regnitz_rrg_slow.spef``             parasitics      SS 0.63 V 100 C
``regnitz_rrg_fast.spef``             parasitics      FF 0.77 V 0 C
``regnitz_rrg_typical.spef``          parasitics      TT 0.70 V 25 C
``regnitz_rrg_func.sdc``              constraints                      func
``regnitz_rrg_shift.sdc``             constraints                      shift
``regnitz_rrg_power_typical.csv``     power report    TT 0.70 V 25 C
====================================  ==============  ===============  =====

What went unchecked
-------------------

* The SRAM views are typical only, so timing at the SRAM pins, the SRAM power and
  the SRAMs' share of the drop are estimates.
* The drop holds only for the bump feed given in the integration notes.
* Capture mode has no constraints, and no test patterns or fault coverage exist.
* The views have not been used in a chip-level run.
