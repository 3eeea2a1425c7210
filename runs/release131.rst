Release 1.3.1 run
=================

``make signoff THREADS=8`` ran in a fresh clone of 19b73f9, with ``build`` linked to
an empty folder and an environment of ``PATH``, ``HOME``, ``TERM`` and ``FLOW_HOME``
only. It built 1.3 and then the metal-only ECO 1.3.1 on the routed 1.3 database in
15 minutes, and both layouts repeat exactly: the 1.3 DEF has md5 341f894a, as at
85be00c, and the 1.3.1 DEF md5 723b619e, as in the working tree where run
``record131`` was made.

That commit's Makefile then ran the four sign-off runs and both own checks in three
lanes side by side. Three runs at once outgrew the machine's 47 GB, and the kernel
stopped the run of ``regnitz_rrg_1300_1_3_1`` after 210 s (``Killed`` in
``build/signoff/lane_1.3.1-1300.log``); the lane went on to the own checks of 1.3.1.
That run was repeated by hand in the same clone with the same command once the other
runs had passed their DRC, and 0d086bc changed ``make signoff`` to two lanes, each
starting with one of the long 1.3.1 runs. The two-lane Makefile has not yet run from
a fresh clone.

Verdicts
--------

All four runs used ``--release``, ``-j 5`` (the three-lane Makefile) and the same
clone::

    SIGNOFF PASS regnitz_rrg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL regnitz_rrg_1_3_1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
    SIGNOFF FAIL regnitz_rrg_1300_1_3_1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

The goal that fails in both 1.3.1 runs is the ECO's setup goal that
``signoff/pending`` lists (``--release`` excuses no open item)::

    fail setup_slack_ns: 0.084913 (at least 0.0861) [open: 1.2 ps short after three attempts ...]

Every other check of 1.3.1 passes, ``frozen``, ``equiv``, ``rtl``, ``rebuilt`` (the
committed 1.3.1 views) and ``record`` (18 of 18 items within 2% of run ``record131``)
among them. ``rtl`` notes that 961 of 38,821 compare points rest on 20,000 random
cycles and took about 50 minutes in each 1.3.1 run.

Own checks
----------

``make eco-own-checks`` ran in the 1.3.1 lane: ``own checks ECO: 10 passed, 0
failed`` (spares with 80 used and 514 tied and open, all 16 chains flush, four-state,
floorplan, layout, abstract against the 1.2 pins, feed points, clock tree, power of
both grades within every limit). On the 1.3 layout, whose DEF is byte for byte the
one of release 1.3, the first nine own checks passed and the power check was stopped
before it ended, so that the release could land in time; it passed 10 of 10 in the
release run of 85be00c.

Hand-off
--------

``make handoff REVISION=1.3.1 THREADS=4`` in the same clone stopped at the manifest,
which took only release numbers of two parts. With the fix of 9b8a956 applied by
hand there (so its rows name ``19b73f9-dirty``), it packed 14 files of release 1.3.1
into ``build/eco/handoff``: the GDS, the abstract, the netlist, the three timing
models and SPEF files, the functional SDC of each grade, the shift SDC and the power
table of each grade, each row with release 1.3.1 and its grade.
