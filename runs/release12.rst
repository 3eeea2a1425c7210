Release 1.2
===========

Release 1.2 is commit 2224a45. The release run cloned it into an empty folder,
linked ``build`` to an empty folder, with the locked files in reach, and ran::

    make signoff THREADS=8

which built the 1.2 layout from synthesis to GDS, views and picture, ran the
sign-off command with ``--release``, and ran the own checks. The whole run took
34 minutes and ended with exit 0.

The layout came out exactly as the one of run ``record12`` (``final.def`` md5
fad58130...), with the same views, so sign-off's ``rebuilt`` check passed, and
the ``record`` check found every figure as recorded.


Sign-off
--------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg: 30 passed; not applicable: frozen, antenna, levels, faults

The other 18 checks passed as well. ``frozen`` has nothing to judge, since 1.2 is
a new layout. The figures equal those of run ``record12`` (``power12.rst``).


Own checks
----------

::

    scan_shift: all 16 chains flush, lengths 72, 832, 833
    four_state: all 4 runs pass: no control output unknown after reset
    check_floorplan: all checks passed
    check_layout: passed: Vt mix, floorplan, routing layers
    check_abstract: 193 pins, size and edges as specified and as in views/regnitz_rrg_1_1.lef
    feed_points: the sources in signoff/regnitz_rrg.toml match the DEF
    clock_tree: clk: 12501 register clock pins, insertion min 287.6 ps, max 336.6 ps, mean 321.6 ps, skew 49.0 ps
    power_shares: all 5 power limits met: both shares and the three block totals
    own checks: 9 passed, 0 failed


Hand-off package and CI
-----------------------

``make handoff THREADS=8`` in the same folder collected 12 files into
``build/handoff``, and ``MANIFEST.csv`` gives release 1.2 and commit 2224a45 in
every row. It ran the power measurement again for the package (13 minutes),
with the same figures.

``.ci/run`` in a fresh clone of 2224a45 with an empty environment (no HOME, no
FLOW_HOME) passed 7 of 8 steps and failed ``make gate``, whose recipe ran the
layout scripts without FLOW_HOME. Commit 3041c56 exports FLOW_HOME from the
Makefile, and ``.ci/run`` in a fresh clone of it passed 8 of 8 in 7 minutes. The
change alters no result.
