Release 2.0
===========

Release 2.0 is Regnitz-RRG-T, the tall derivative: the function of 1.3.1, folded
into the RTL, on a new layout of 135.0 x 216.0 um with the composite and symbol pins
on the south edge, the residual on the north edge and the APB port, clocks, resets
and scan on the west edge. One layout serves both grades. It was built against the
1.3 GHz constraints, as 1.3 was, and judged by ``signoff/regnitz_rrg_t.toml``
(833.3 ps) and ``signoff/regnitz_rrg_t_1300.toml`` (769.2 ps).

Layout
------

The chosen floorplan is candidate B of ``runs/floorplan20.rst``. The first full run
of it (``build/flow/t2``) routed without violations and passed sign-off's slack check
at 769.2 ps with +9.4 ps of setup and +4.1 ps of hold. The next run took the
revision row from the APB pins to the logic that reads it and the spare clusters
from a grid to the logic area of a trial placement (commit aad43c5), and is the
release layout (``build/flow/t3``, rebuilt in ``build/flow/lanes8``). It needed no
routed ECO beyond the flow's own routed repair:

=================  ============  ===========  ===========  ======  =========  ========
Stage (flow)       Setup WNS     Setup TNS    Hold WNS     Cells   Cell area  SLVT
=================  ============  ===========  ===========  ======  =========  ========
placed             +9.1 ps       0            +9.5 ps      57,496  9,645 um2  5.3%
place_repair       +54.9 ps      0            +23.4 ps     57,705  9,674 um2  3.1%
cts_repair         +4.2 ps       0            +5.2 ps      59,246  10,051     3.1%
global_repair      +19.0 ps      0            +8.1 ps      59,496  10,075     2.2%
routed             +15.7 ps      0            +3.8 ps      59,496  10,075     2.2%
final              +15.8 ps      0            +10.0 ps     59,670  10,085     2.2%
=================  ============  ===========  ===========  ======  =========  ========

The flow's figures are at 769.2 ps with its own extraction; sign-off reads the same
layout 6 ps better in setup and 4 ps worse in hold.

Figures against 1.3
-------------------

Sign-off figures are from run ``record20`` (``signoff run --record`` of both
configurations on the release layout, commit f6bb5a0 records them) and ``record13``
for 1.3. Power, clock tree and spares are from ``make own-checks`` on the same
layout, cells by class from ``scripts/cell_classes.py`` and ``scripts/hold_cells.py``,
SLVT leakage from ``scripts/slvt_leakage.py``.

================================  ======================  ======================  =========
Figure                            1.3 (``record13``)      2.0 (``record20``)      Limit
================================  ======================  ======================  =========
Setup slack at 769.2 ps, SS       +27.0 ps                +22.0 ps                0
Setup slack at 833.3 ps, SS       +91.1 ps                +86.1 ps                0
Hold slack, FF (both grades)      +6.5 ps                 +5.8 ps                 0
Hold cells                        946                     1,068
  from input ports                88                      38
  into SRAM pins                  506                     595
  into scan inputs                197                     138
  between registers               155                     297
clk insertion, SS, from the root  293.1 to 346.7 ps       291.7 to 346.8 ps
clk skew                          53.6 ps                 55.1 ps
pclk insertion, SS                172.5 to 177.7 ps       144.6 to 154.7 ps
IR drop VDD / VSS, 1.3 GHz        1.98% / 2.16%           2.23% / 2.54%           3%
IR drop VDD / VSS, 1.2 GHz        1.96% / 2.14%           2.19% / 2.50%           3%
Block power at 1.3 GHz, idle      5.47 mW                 5.47 mW                 7.0
Block power at 1.3 GHz, partial   23.02 mW                23.17 mW                32.0
Block power at 1.3 GHz, full      73.02 mW                73.39 mW                84.0
Shares at 1.3 GHz, idle, partial  9.2%, 33.4%             9.2%, 33.4%             12%, 40%
Block power at 1.2 GHz, idle      5.16 mW                 5.16 mW                 7.0
Block power at 1.2 GHz, partial   21.36 mW                21.49 mW                32.0
Block power at 1.2 GHz, full      67.51 mW                67.85 mW                84.0
Shares at 1.2 GHz, idle, partial  9.3%, 33.4%             9.2%, 33.4%             12%, 40%
Placed standard cells             59,323                  59,670
  function cells                  53,094                  53,412
  scan buffers                    544                     489
  clock buffers                   1,164                   1,150
  other repair cells              2,948                   2,575
  spare cells                     627 (33 clusters)       960 (40 clusters)
  revision tie cells              none                    16
SLVT share                        2.5% (1,459)            2.2% (1,303)            32%
Die                               214.272 x 133.92 um     135.0 x 216.0 um
                                  (28,695 um2, 1.6:1)     (29,160 um2, 1:1.6)
Utilization (check_floorplan)     54.77%                  53.95%                  54 +- 0.5
Largest flop to spare cluster     about 21 um             17.6 um                 20 um
================================  ======================  ======================  =========

The tall die holds the same logic in 1.6% more area. The drop rose by 0.25 points
on VDD and 0.38 on VSS. Its worst point lies at the constellation SRAM at the core's
south edge (93.3, 7.4 um); the cause was not analysed further, and both rails keep
0.46 points or more below the limit. The hold cells rose by 122: 89 more into SRAM
pins and 142 more between registers, 50 fewer from input ports and 59 fewer into
scan inputs. The ``pclk`` tree is shorter, likely because its pin now enters beside
the APB logic at the west edge.

Worst paths
-----------

The worst setup path is the same in both grades, from the update lanes to the tap
banks: ``u_tap_update.shift_q[6][0]`` to ``u_bank1.tap[30][30]``, +22.0 ps at 769.2 ps
and +86.1 ps at 833.3 ps. Its data path is 645 ps: the shifted error term, an adder of
six full-adder carries, the tap's saturation and the write select of the bank. The
launch clock comes through the pipeline gate and a leaf gate of the update lanes
(331 ps), the capture clock through the bank gate and a leaf gate of the bank
(264 ps into the next cycle). It is the tap update itself, as in 1.3, and the tall
die puts the banks (centre about 60, 147 um) beside the update lanes (38, 163 um), so
it is not a floorplan path.

The worst hold path is the ``symbol_link[3]`` input into
``u_symbol_intake.symbol_accept_link[3]``, +5.8 ps at FF against the port budget's
minimum of 0 ps, as in 1.3 (``composite_link[2]``, +6.5 ps). The next ones are a
residual error bit into the update lanes (+7.6 ps) and a ring address into ring
SRAM 3 (+7.8 ps).

The residual outputs, whose registers stay with the delay line in the south-west,
keep +174.1 ps at 769.2 ps and +238.2 ps at 833.3 ps against their 330 ps budget in the
flow's final timing, the symbol port +52.9 ps and +117.0 ps.

Sign-off
--------

Run ``record20``, both configurations with ``--record`` on the release layout::

    signoff run signoff/regnitz_rrg_t_1300.toml --record -j 6
    PASS  slack        39 of 39 items passed, 1188 s
    PASS  ir           2 of 2 items passed, 1827 s
    PASS  drc          3 of 3 items passed, 2393 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=29160 core_area_um2=26202 cell_area_um2=10085 power_mw=57.444
      period_ns=0.7692 setup_slack_ns=0.021955 hold_slack_ns=0.005806 ...
    SIGNOFF PASS regnitz_rrg_t_1300: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/regnitz_rrg_t.toml --record -j 5
    figures: ... power_mw=56.108 period_ns=0.8333 setup_slack_ns=0.086055 hold_slack_ns=0.005806 ...
    SIGNOFF PASS regnitz_rrg_t: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make own-checks`` on the same layout: 11 passed, 0 failed (netlist, spares,
revision, scan_shift, four_state, floorplan, layout, abstract, feed_points,
clock_tree, power_shares), recorded in ``own_checks20.rst``.

Release run
-----------

Run ``release20``: ``make signoff THREADS=8`` in a fresh clone of commit 9597d0d
with an empty build folder, run with only ``PATH``, ``HOME``, ``TERM`` and
``FLOW_HOME`` in the environment, on 2026-12-21 from 20:51 to 21:31 UTC. Synthesis,
the layout, the GDS and the views took two minutes; the two sign-off lanes of
seven threads each then ran side by side from 20:53, the 1.2 GHz run until 21:10
and the 1.3 GHz run until 21:14, and the own checks after it until 21:31.

The final DEF is byte for byte that of run ``record20`` (md5 9ec43594), and so are
the power tables and the clock tree figures. Sign-off's ``rebuilt`` check held the
built abstract and timing models equal to ``views/regnitz_rrg_2_0.*``, and ``record``
compared the run's figures with the rows of ``record20`` in ``runs/signoff.csv``::

    signoff run signoff/regnitz_rrg_t_1300.toml -j 7 --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 249 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=29160 cell_area_um2=10085 power_mw=57.444 period_ns=0.7692
      setup_slack_ns=0.021955 hold_slack_ns=0.005806 ...
    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 11 passed, 0 failed

    signoff run signoff/regnitz_rrg_t.toml -j 7 --release
    PASS  slack        39 of 39 items passed, 342 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=56.108 period_ns=0.8333 setup_slack_ns=0.086055 hold_slack_ns=0.005806 ...
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks are those of ``own_checks20.rst``, with the same results. ``make
handoff THREADS=8`` in the same clone then packed release 2.0 into
``build/handoff``: 14 files, every row of ``MANIFEST.csv`` with release 2.0 and
commit 9597d0d, among them the GDS (md5 ed464e3c), the abstract (ee402918) and the
netlist (e86c4352).

``.ci/run`` in a fresh clone of commit 6e3886c, which adds only this record's
picture and the own checks' record to 9597d0d, passed 10 of 10 with an empty
environment in 9 minutes 45 seconds, beside the release run's own checks.
