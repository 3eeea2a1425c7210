Release 1.1
===========

Release 1.1 is commit 989a783. The release run cloned it into an empty folder,
linked ``build`` to an empty folder and ran::

    make signoff THREADS=8

which built the 1.0 layout from synthesis to GDS and views, ran the sign-off
command with ``--release`` and the own checks on it, then made the 1.1 ECO on
that database (patched copy, synthesis, netlist patch, ECO stage, GDS, views and
pictures), and ran the 1.1 sign-off with ``--release`` and the own checks on 1.1.
The whole run took 78 minutes and ended with exit 0.

The 1.0 layout came out exactly as that of commit 48efc1f (``final.def`` md5
7c438385...), and the 1.1 layout exactly as the one of run ``eco11``
(``final.def`` md5 12aca065...), with the same views, so sign-off's ``rebuilt``
check passed at both revisions. The netlist patch again found 49 register inputs
and wrote 427 cells to add and 317 to remove.


Sign-off of 1.0
---------------

::

    SIGNOFF PASS regnitz_rrg: 30 passed; not applicable: frozen, antenna, levels, faults

The checks and figures are those of release 1.0 (``release.rst``).


Sign-off of 1.1
---------------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 317 changes
    PASS  crossings    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg_1_1: 31 passed; not applicable: antenna, levels, faults

``record`` held the run's figures to the 1.1 row that run ``eco11`` wrote, and
``goals`` held the ECO to its bounds (430 cells added, 317 removed, 1,309 nets
rerouted, none moved) and to its timing rules (hold +7.3 ps against at least
+5 ps, setup +38.2 ps against at least +33.2 ps). The three mutant survivors are those of 1.0.


Own checks
----------

Both sets passed 9 of 9. The tail lines of the 1.1 set::

    scan_shift: all 16 chains flush, lengths 72, 832, 833
    four_state: all 4 runs pass: no control output unknown after reset
    check_floorplan: all checks passed
    check_layout: passed: Vt mix, floorplan, routing layers
    check_abstract: 193 pins, size and edges as specified
    feed_points: the sources in signoff/regnitz_rrg_1_1.toml match the DEF
    clock_tree: clk: 12497 register clock pins, insertion min 312.5 ps, max 345.6 ps, mean 331.1 ps, skew 33.1 ps
    clock_tree: pclk: 82 register clock pins, insertion min 234.4 ps, max 242.1 ps, mean 239.5 ps, skew 7.6 ps
    power_shares: idle          idle          4.226          1.824    17.430    21.656     10.1       12  pass
    power_shares: partial load  partial      14.304          4.360    27.384    41.688     34.1       40  pass
    own checks 1.1: 9 passed, 0 failed


Continuous integration
----------------------

``.ci/run`` in another fresh clone of 989a783, with an empty ``HOME``, passed
all eight steps in 11 minutes, the 1.1 function checks (``eco-function``) in
213 s of them::

    ci: eco-function passed in 213 s
    ci: 8 passed, 0 failed


Hand-off packages
-----------------

``make handoff THREADS=8`` and then ``make handoff REVISION=1.1 THREADS=8``
collected both packages in a fresh clone of db02be5, an earlier commit on the way to the
release. It differs from the release only in the 1.1 configuration's timing
goals and in documents, and it built the same two layouts and views to the
byte. Each package took about 11 minutes, most of it the power simulations,
and holds the same twelve files as the 1.0 package of ``release.rst``::

    handoff_manifest: build/handoff/MANIFEST.csv: 12 files of release 1.0 from commit db02be5
    handoff_manifest: build/eco11/handoff/MANIFEST.csv: 12 files of release 1.1 from commit db02be5

Every row of each manifest gives its release. The abstract has the same
checksum in both packages (``90df47d7...``).


What went unchecked
-------------------

The list of ``release.rst`` holds for both revisions. For 1.1 in addition, no
run covers an APB reset while a read waits for the correlator's answer after
the expiry (``eco11.rst``).
