Release 1.3
===========

Release 1.3 is commit 85be00c. The release run cloned it into an empty folder,
linked ``build`` to an empty folder, with the locked files in reach, and ran::

    make signoff THREADS=8

which built the 1.3 layout from synthesis to GDS, views and picture, ran the
sign-off command with ``--release`` for both grades, and ran the own checks. The
whole run took 66 minutes and ended with exit 0.

The layout came out exactly as the one of run ``record13`` (``final.def`` md5
341f894a...), with the same views, so sign-off's ``rebuilt`` check passed in both
grades, and the ``record`` check found every figure as recorded.


Sign-off
--------

1.2 GHz grade (``signoff/regnitz_rrg.toml``)::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg: 30 passed; not applicable: frozen, antenna, levels, faults

1.3 GHz grade (``signoff/regnitz_rrg_1300.toml``)::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg_1300: 30 passed; not applicable: frozen, antenna, levels, faults

The other checks of each grade passed as well. ``frozen`` has nothing to judge,
since 1.3 is a new layout. The figures equal those of run ``record13``
(``speed13.rst``).


Own checks
----------

::

    check_spares: PASS all 33 clusters complete: 627 cells tied, fixed and off the scan chains
    scan_shift: all 16 chains flush, lengths 72, 832, 833
    check_abstract: 193 pins, size and edges as specified and as in views/regnitz_rrg_1_2.lef
    clock_tree: clk: 12501 register clock pins, insertion min 293.1 ps, max 346.7 ps, mean 324.6 ps, skew 53.6 ps
    power_shares: 1.2 GHz: all 5 power limits met: both shares and the three block totals
    power_shares: 1.3 GHz: all 5 power limits met: both shares and the three block totals
    own checks: 10 passed, 0 failed

The power tables equal those of ``record13``.


Hand-off
--------

``make handoff THREADS=8`` in the same clone took 16 minutes, most of it to
measure the power again through the hand-off's own rule, and wrote 14 files::

    handoff_manifest: regnitz_rrg_func.sdc: constraints, 1.2 GHz, 94838 bytes
    handoff_manifest: regnitz_rrg_1300_func.sdc: constraints, 1.3 GHz, 94838 bytes
    handoff_manifest: regnitz_rrg_shift.sdc: constraints, both, 94712 bytes
    handoff_manifest: regnitz_rrg_power_typical_1200.csv: power report, 1.2 GHz, 594 bytes
    handoff_manifest: regnitz_rrg_power_typical_1300.csv: power report, 1.3 GHz, 593 bytes
    handoff_manifest: build/handoff/MANIFEST.csv: 14 files of release 1.3 from commit 85be00c

The two functional SDC files differ only in the line that creates ``clk`` (833.3
and 769.2 ps). Every manifest row names release 1.3 and its grade.
