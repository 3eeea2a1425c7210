Own checks of release 2.0
=========================

``make own-checks THREADS=4`` on the 2.0 layout (``build/flow/lanes8``, run
``record20``) passed 11 of 11:

================  =====================================================================
Check             Result
================  =====================================================================
netlist           written from the final DEF, without 5 physical masters
spares            40 clusters complete, 960 cells tied, fixed and off the chains,
                  every flop within 17.6 um of a cluster centre
                  (``u_fir.product_qq[3][6]`` to ``spare_c20``)
revision          revision 0x03 from 8 tie pairs, twins open, 0.16 um apart, fixed
scan_shift        all 16 chains flush, 72, 832 and 833 flops
four_state        no control output unknown after reset, 4 runs
floorplan         die 135.0 x 216.0 um, height over width 1.6000, utilization 53.95%,
                  pins on the south (41), north (30) and west (120) edges, no macro in
                  front of a group, ten macros upright with pins west
layout            Vt mix, floorplan, signals on M1 to M7
abstract          193 pins, size and edges as the tall floorplan gives them
feed_points       96 VDD and 84 VSS points, equal to the configuration's
clock_tree        clk 291.7 to 346.8 ps (skew 55.1), pclk 144.6 to 154.7 ps (skew 10.1)
power_shares      every limit met in both grades
================  =====================================================================

Tests of the new and changed checks
-----------------------------------

Each check that 2.0 adds or changes was seen to fail on a bad input:

======================================  ===========================================================
Test                                    Failing case and the line it printed
======================================  ===========================================================
``scripts/check_floorplan_test.sh``     the wide 1.3 DEF with the tall settings: ``FAIL die aspect
                                        0.6250 (height over width) is more than 0.5% off 1.6``,
                                        ``FAIL utilization 54.77% is more than 0.5 points off
                                        54%``, ``FAIL 41 of 41 south ports are off the south
                                        edge``, and seven more; the tall DEF passes
``scripts/check_spares_test.sh``        cluster ``spare_c24`` removed: ``FAIL flop
                                        u_correlator.g_memory[3].near_data[36] lies 29.4 um from
                                        the centre of the nearest cluster spare_c29, and 132 flops
                                        lie more than 20.0 um from one``; a used spare on its tie
                                        net, a used spare left off the list and an unused one on it
                                        fail too
``scripts/check_revision_test.sh``      bit 2 moved to its twin: ``FAIL bit 2 reads u_high (1) on
                                        _016634_, but revision 0x03 needs u_low (0)``; a twin
                                        removed: ``FAIL bit 5 has no u_high in the netlist``; a
                                        wrong expected revision and a missing DEF fail
``scripts/check_abstract.py``           the wide 1.3 abstract with the tall edges: 191 failures,
                                        such as ``pin symbol_valid lies on the west edge on M4,
                                        not on the south edge on M5``
``scripts/revision_edits.py``           a revision the layout already reads, and 0x1FF: ``FAIL``
``scripts/hold_cells.py``               the synthesized netlist: ``FAIL no hold cell (hold<N>) in
                                        the netlist``; a missing file
``scripts/cell_classes.py``             a netlist instead of a DEF: ``FAIL ... has no complete
                                        COMPONENTS section``
``scripts/feed_points.py``              the configuration before the tall sources were written:
                                        ``the generated sources ... do not end``
======================================  ===========================================================

The revision check also fails on the result of ``make revision-trial
REVISION_ID=0x07`` when it expects the RTL's 0x03, and passes with ``--revision
0x07``.
