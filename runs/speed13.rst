Release 1.3: the 1.3 GHz speed grade
====================================

Release 1.3 closes the block at 769.2 ps (1.3 GHz) on a new layout with the
function, registers, pins and outline of 1.2, and signs that one layout off in
both grades: ``signoff/regnitz_rrg_1300.toml`` at 769.2 ps and
``signoff/regnitz_rrg.toml`` at the specification's 833.3 ps. The layout also
carries 33 clusters of spare cells for the next metal-only ECO.


Baseline
--------

The routed 1.2 layout (run ``record12``, final.def md5 fad58130) was timed with
the 1.3 GHz SDC by sign-off alone (run ``baseline1300``)::

    signoff run signoff/regnitz_rrg_1300.toml --only timing --out build/signoff/baseline1300

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.026539 ns (at least 0), u_fir.op_digits_i[3][2]$_DFFE_PP_/QN
          to u_fir.product_ii[3][16]$_DFFE_PP_/D; 241 of 26745 endpoints miss, by 1.667 ns in all

Everything else in the timing group passed, hold included. The failing endpoints
by class, from ``scripts/endpoint_classes.tcl`` and ``.py`` on the same layout
with sign-off's SS parasitics:

==============================  ========  =========  =====  ====================================
Class                           WNS (ps)  TNS (ps)   Count  Fix planned, cost
==============================  ========  =========  =====  ====================================
FIR products                    -26.5     -353.9     42     Synthesis at 769.2 ps (a faster final
                                                            adder, duplicated digit registers),
                                                            then SLVT on the carry-save tree;
                                                            some cells and leakage
Update lanes' products          -20.5     -136.8     19     The same as the FIR products
Correlator read-modify-write    -19.0     -1,094.8   159    SLVT and sizing on the forward, add
                                                            and saturate logic; the capture
                                                            registers are clocked 66 ps before
                                                            the launch at SS, so a later leaf
                                                            for them; as a last resort, compare
                                                            the forwarding addresses a cycle
                                                            earlier in the RTL (review rows)
Symbol intake and ring          -18.0     -18.0      1      Vt and sizing
Scheduler                       -14.2     -30.6      5      Vt and sizing
FIR adder tree                  -13.1     -24.1      2      Vt and sizing
Residual                        -1.3      -5.2       7      Vt and sizing
Tap loop (update to tap banks)  -1.3      -4.0       6      Vt and sizing
All                             -26.5     -1,667.4   241
==============================  ========  =========  =====  ====================================

No SRAM read data, SRAM input, clock-gate enable or port path failed. The worst
correlator path runs from ``stage_address`` through the 64-way ``cleared``
lookup, the forwarding compares and the saturating add into ``near_data``; the
SRAM's read data is one input of its mux and is not on the path. The worst
product paths are those of the 1.0 worst-path record (``worst_paths.rst``): a
digit register driving 24 partial-product gates and ten carry-save stages. The
1.2 layout was closed at 833.3 ps by synthesis that aimed at 90% of that period,
with SLVT priced 30% above LVT, so every class was planned first as synthesis
and layout at the faster period, where SLVT can take the paths that still miss;
the RTL change was held back for the case that this failed.


Attempts
--------

Each attempt is the flow of the commit named, at eight threads, judged at
placement, after the clock tree and at the routed layout; a1 and a4 were also
timed by sign-off.

============  =========  ===============================================  ===========  ===========  =========
Attempt       Commit     Change                                           Flow final   Flow final   Cells
                                                                          setup (ps)   hold (ps)
============  =========  ===============================================  ===========  ===========  =========
a1            f4547bf    synthesis and layout against 769.2 ps            +22.1        +9.9         59,171
a2            0de6054    a1 with the spare cells                          +19.7        +4.2         59,323
a3            (trial)    a2 with the routed repair aimed at 15 ps         +8.3         +12.7        60,182
a4            72ad506    a2 with the routed repair in rounds              +19.7        +10.1        59,323
============  =========  ===============================================  ===========  ===========  =========

**a1.** Synthesis read the 1.3 GHz SDC and aimed at 90% of 769.2 ps. It gave
54,115 cells against 53,295 for 1.2 (+1.5%) and estimated the clock missed by
47 ps before layout (65 ps at 833.3 ps for 1.2). Placement with repair reached
+58.5 ps, the clock tree with repair +29.6 ps, the routed layout +22.1 ps. The
first run stopped in the clock-tree stage: setup repair at placement had removed
the buffer of ``scan_in[1]``, whose name the chain ordering after the tree
looks for. The placement repair now holds the 16 scan-in buffers and their nets
during setup repair. Sign-off on a1 (runs ``a1_1300``, ``a1_full`` and
``a1_power``) passed every timing, logic and layout check at 769.2 ps: setup
+27.2 ps, hold +3.9 ps at FF (``scan_in[2]`` to its first flop), SLVT 2.3%,
workload power 57.4 mW, IR 2.17%. No class failed; the endpoints under 60 ps
of slack:

==============================  ================  =====
Class                           Worst slack (ps)  Count
==============================  ================  =====
FIR products                    +27.2             68
Tap loop (update to tap banks)  +31.0             116
Scheduler                       +31.4             17
Update lanes' products          +33.4             57
Correlator read-modify-write    +40.3             149
SRAM inputs                     +40.1             1
Symbol intake and ring          +43.3             35
FIR adder tree                  +43.7             10
Residual                        +47.2             16
Rest of the tap loop            +50.5             2
SRAM clock-gate enables         +58.7             1
==============================  ================  =====

The retargeted synthesis met the period with SLVT on only 2.3% of the cells,
so neither the RTL change nor a larger Vt budget was needed.

**a2.** The spare cells (below) went in before global placement. Setup moved
by 2 to 3 ps, but the routed repair left hold at +4.2 ps in the flow: it had
brought an APB input (``pwdata[25]``) to +10.1 ps by its estimate, and the
rerouted nets took it back to +2.6 ps at FF. Sign-off reads hold a few ps under
the flow, so a2 was not signed off.

**a3.** Aiming the routed repair at 15 ps in one round reached +11.1 ps at FF,
but took 1,008 hold cells where a2 took 149 and cost 11 ps of setup. Rejected.

**a4.** The routed repair now extracts again after each round and repairs once
more while a margin is missed, up to three rounds. The second round changed one
cell and ended at +10.1 ps. This is the release layout, rebuilt exactly by
``make`` at eight threads (final.def md5 341f894a).

Endpoints under 60 ps of slack on the release layout, from sign-off's SS
parasitics of run ``record13``:

==============================  ================  =====
Class                           Worst slack (ps)  Count
==============================  ================  =====
Residual                        +27.0             12
FIR products                    +30.4             63
Scheduler                       +31.7             20
Update lanes' products          +31.8             71
Correlator read-modify-write    +33.0             222
Registers and APB bridge        +34.4             10
Tap loop (update to tap banks)  +36.3             187
SRAM inputs                     +38.3             4
FIR adder tree                  +38.9             9
Rest of the tap loop            +41.3             10
Symbol intake and ring          +44.6             45
==============================  ================  =====


Loop and RTL
------------

The RTL is that of 1.2. No register moved, so the loop from an update of output
n to the taps of output n + 6 is unchanged and needs no new review rows for the
pipeline. The locked testbench passes its twelve runs at ``LANES`` 6, 8 and 10
at 833.3 ps. At 769.2 ps ``accumulator_races`` fails at ``LANES`` 8 and 10,
because its committed cases were written for 12 ``clk`` cycles a ``pclk``
period and a 769.2 ps clock gives 13 (review row G1). ``make bench-1300`` runs
all twelve at 769.2 ps on cases that the model writes for 13 cycles, and they
pass at ``LANES`` 6, 8 and 10. On the committed cases at ``LANES`` 8, the race
ended with 3 reads served and 7 timed out, against at least 4 and 3 expected;
on the cases for 13 cycles it ended with 7 and 3, as the model expects.


Spare cells
-----------

``flow/spare_cells.tcl`` fixes 33 clusters before global placement: 594 spare
gates and flops and 33 tie cells, 627 cells in all, 1.06% of the placed cells.
The specification gives the grid, the mix and the ECO procedure. With the
spares, every root and SRAM clock gate was fixed in the same site as without
them, global placement overflow was 0.0992 against 0.0990, and the clock tree
took none of the spare flops as a sink. Without dont_touch, placement repair
gave every tied input a tie cell of its own (1,005 tie cells instead of 81);
the gates, ties and tie nets are now marked. The cluster at (197.1, 16.8) um in
the south-east corner has no logic near it, because placement leaves that
corner empty; it is kept, since the grid is the same in every layout.
``check_spares`` passes on the release layout (33 clusters, 627 cells) and
fails on a copy without cluster 7 (``scripts/check_spares_test.sh``).


Results
-------

The release layout (a4) in both grades beside 1.2 (run ``record12``). Sign-off
figures are from runs ``record13`` (``--record``, both configurations); power,
clock tree and spares are from ``make own-checks`` on the same layout; SLVT
leakage from ``scripts/slvt_leakage.py``.

=============================  ==================  ==================  =========
Figure                         1.2 (``record12``)  1.3 (``record13``)  Limit
=============================  ==================  ==================  =========
Setup slack at 769.2 ps, SS    -26.5 ps            +27.0 ps            0
Setup slack at 833.3 ps, SS    +37.6 ps            +91.1 ps            0
Hold slack, FF                 +7.5 ps             +6.5 ps             0
Block power at 1.3 GHz, full   72.66 mW            73.02 mW            84.0
Block power at 1.3 GHz, idle   5.64 mW             5.47 mW             7.0
Block power at 1.3 GHz,        23.07 mW            23.02 mW            32.0
partial
Shares at 1.3 GHz, idle and    9.7%, 33.7%         9.2%, 33.4%         12%, 40%
partial
Block power at 1.2 GHz, full   67.13 mW            67.51 mW            84.0
Block power at 1.2 GHz, idle   5.31 mW             5.16 mW             7.0
Block power at 1.2 GHz,        21.39 mW            21.36 mW            32.0
partial
Shares at 1.2 GHz, idle and    9.7%, 33.7%         9.3%, 33.4%         12%, 40%
partial
SLVT share                     3.4% (1,967)        2.5% (1,459)        32%
SLVT leakage at TT             28.9 uW (2.9 in     20.2 uW (2.0 in
                               LVT)                LVT)
Placed cells                   57,814              59,323
Spare cells                    0                   627 (33 clusters)
Hold cells                     1,150               946
clk insertion, SS              287.6 to 336.6 ps   293.1 to 346.7 ps
clk skew with the SRAM pins    49.0 ps             53.6 ps
clk skew over the registers    31.4 ps             41.6 ps
(sign-off)
IR drop VDD / VSS, 1.3 GHz     n/a                 1.98% / 2.16%       3%
IR drop VDD / VSS, 1.2 GHz     1.96% / 2.14%       1.96% / 2.14%       3%
=============================  ==================  ==================  =========

The 1.2 figures at 1.3 GHz are the power check run on the 1.2 layout while the
check was extended to both grades (``runs/power_table_1_2_1300.csv``); the 1.2
figures at 1.2 GHz are those of ``record12``, measured with a clock of 834 ps,
where the check now clocks the testbench at the grade's period within 1 ps and
scales the window to it. The worst setup path at 769.2 ps runs from
``u_fir.sum_i[1]`` into the residual register; the worst hold path is the
``composite_link[2]`` input at FF, against the port budget's minimum of 0 ps.
The SLVT leakage is the libraries' mean over states; the block's whole
leakage at TT in sign-off's workload is 1.39 mW, most of it in the SRAMs.

.. image:: ../doc/images/routed.png

The picture is ``make final-picture`` on the release layout, with the spare
cells in yellow.

Sign-off of the release layout, both configurations with ``--record`` (run
``record13``)::

    signoff run signoff/regnitz_rrg_1300.toml --record -j 10
    PASS  slack        39 of 39 items passed, 204 s
    PASS  power        4 of 4 items passed, 471 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  rtl          7 of 7 items passed, 1234 s
    figures: ... power_mw=57.336 period_ns=0.7692 setup_slack_ns=0.027007 hold_slack_ns=0.006462 ...
    SIGNOFF PASS regnitz_rrg_1300: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/regnitz_rrg.toml --record -j 10
    figures: ... power_mw=56.004 period_ns=0.8333 setup_slack_ns=0.091107 hold_slack_ns=0.006462 ...
    SIGNOFF PASS regnitz_rrg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make own-checks`` on the same layout::

    check_spares: PASS all 33 clusters complete: 627 cells tied, fixed and off the scan chains
    scan_shift: all 16 chains flush, lengths 72, 832, 833
    clock_tree: clk: 12501 register clock pins, insertion min 293.1 ps, max 346.7 ps, mean 324.6 ps, skew 53.6 ps
    power_shares: 1.2 GHz: all 5 power limits met: both shares and the three block totals
    power_shares: 1.3 GHz: all 5 power limits met: both shares and the three block totals
    own checks: 10 passed, 0 failed

Not checked here: the 1.3 GHz grade's bench, gate simulation, coverage and
mutants run at 833.3 ps, as the README says, and the grade was not timed in a
flat chip-level run.
