Runs
====

Each row is one run of the flow that decided something. The record beside it gives the
report lines, the cause and what followed. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and the specification's uncertainty. Before the clock tree the
clocks are ideal and the wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - macro trial
     - 260bb2a
     - detailed route (trial top)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - `r11_macro_trial.rst`_
   * - lanes
     - d3c58f5
     - synthesis at LANES 6, 8, 10
     - -44.3, -54.3, -39.6
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,528, 8,287, 8,950
     - `first_placement.rst`_
   * - placement 1
     - c4dbb04
     - stitched placement
     - -16.8
     - -43.1
     - +7.9
     - 0
     - n/a
     - 9,675
     - `first_placement.rst`_

   * - first route
     - 31d2669
     - final (filled, GDS, views)
     - +46.2
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 10,077
     - `first_route.rst`_
   * - first sign-off
     - 123357d
     - whole sign-off on the first route
     - +54.9
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 10,022
     - `first_signoff.rst`_

   * - bump-fed grid
     - bbe131d
     - final, IR with bump feed
     - +33.0
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 9,935
     - `ir_drop.rst`_
   * - sign-off pass
     - bbe131d
     - whole sign-off, SIGNOFF PASS
     - +36.8
     - 0
     - +1.1
     - 0
     - 0
     - 9,935
     - `signoff_pass.rst`_

   * - closure (c1, full4)
     - 48efc1f
     - whole sign-off on the 1.6:1 die, SIGNOFF PASS
     - +38.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 9,851
     - `closure.rst`_, `worst_paths.rst`_

   * - release 1.0
     - 42fbd16
     - fresh clone, make signoff with --release, own checks
     - +38.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 9,851
     - `release.rst`_
   * - eco11
     - 853da16
     - 1.1 ECO on the 1.0 database, sign-off with --record, own checks
     - +38.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 9,863
     - `eco11.rst`_
   * - release 1.1
     - 989a783
     - fresh clone, make signoff with --release for 1.0 and 1.1, own checks of both
     - +38.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 9,863
     - `release11.rst`_
   * - record12
     - fd56281
     - 1.2 layout with SRAM clock gates (flow of aa3ab42), sign-off with --record, own checks
     - +37.6
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 9,819
     - `power12.rst`_
   * - release 1.2
     - 2224a45
     - fresh clone, make signoff with --release, own checks, hand-off package
     - +37.6
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 9,819
     - `release12.rst`_
   * - baseline1300
     - 752dcc2
     - 1.2 layout timed at 769.2 ps by sign-off
     - -26.5
     - -1,667.4
     - n/a
     - 0
     - 0
     - 9,819
     - `speed13.rst`_
   * - a1 to a4
     - f4547bf to 72ad506
     - 1.3 trials: synthesis and layout at 769.2 ps, spare cells, routed repair in rounds
     - +19.7 to +22.1 (flow)
     - 0
     - +4.2 to +12.7 (flow)
     - 0
     - 0
     - 9,995 to 10,083
     - `speed13.rst`_
   * - record13
     - a9eb9a5
     - 1.3 layout (flow of 72ad506), sign-off with --record in both grades, own checks
     - +27.0 at 769.2, +91.1 at 833.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 10,033
     - `speed13.rst`_
   * - release 1.3
     - 85be00c
     - fresh clone, make signoff with --release for both grades, own checks, hand-off package
     - +27.0 at 769.2, +91.1 at 833.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 10,033
     - `release13.rst`_
   * - eco131 a1
     - dfbb966
     - 1.3.1 metal-only stage, cones mapped onto the nearest spares (28 gates, 4 flops, 77 nets)
     - -50.3 at 769.2 (flow)
     - -355.2 (flow)
     - +10.1 (flow)
     - 0
     - 0
     - 10,033
     - `eco131.rst`_
   * - eco131 a2
     - dfbb966 with an uncommitted RTL patch
     - selects latched from the request, new read bits after the answer register (51 gates, 9 flops, 130 nets)
     - +4.8 at 769.2 (flow)
     - n/a
     - n/a
     - 0
     - 0
     - 10,033
     - `eco131.rst`_
   * - eco131 a3
     - b87b1b3
     - read and write selects apart, gates built near their aim, copies by slack (69 gates, 11 flops, 141 nets)
     - +13.5 at 769.2 (flow); sign-off +20.8 at 769.2, +84.9 at 833.3
     - 0
     - +5.6 (FF, sign-off)
     - 0
     - 0
     - 10,033
     - `eco131.rst`_
   * - record131
     - 19b73f9
     - 1.3.1 layout (flow of b87b1b3), sign-off with --record in both grades, own checks
     - +20.8 at 769.2, +84.9 at 833.3 (goals +22.0 and +86.1 missed, pending)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 10,033
     - `eco131.rst`_
   * - release 1.3.1
     - 19b73f9
     - fresh clone, make signoff with --release for four configurations, own checks, hand-off of 1.3.1
     - +27.0 and +91.1 (1.3); +20.8 and +84.9 (1.3.1, goal missed by 1.2 ps)
     - 0
     - +6.5 (1.3), +5.6 (1.3.1), FF
     - 0
     - 0
     - 10,033
     - `release131.rst`_

   * - study
     - dbe12cf
     - floorplan candidates A and B of the tall outline, placement and global route
     - A -59.5, B +9.1 at 769.2 (placement); A -16.8, B +25.3 (global route)
     - A -59.5, B 0
     - n/a
     - A 2,545, B 1,218 first pass
     - n/a
     - n/a
     - `floorplan20.rst`_
   * - t2
     - fdab9dc with the floorplan work uncommitted
     - first full run of the tall layout (candidate B)
     - sign-off +9.4 at 769.2
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0
     - 10,044
     - `release20.rst`_
   * - record20
     - aad43c5 (layout), f6bb5a0 (record)
     - 2.0 layout, sign-off with --record in both grades, own checks
     - +22.0 at 769.2, +86.1 at 833.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 10,085
     - `release20.rst`_
   * - release20
     - 9597d0d
     - fresh clone, make signoff with --release for both configurations, own checks, hand-off
     - +22.0 at 769.2, +86.1 at 833.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 10,085
     - `release20.rst`_
   * - quad_try_a, try_b
     - before 519a83c
     - the quad top placed with each supply way; sign-off macros, grid, ir on the placed and routed top
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `quad21.rst`_
   * - quad21
     - 519a83c
     - the quad top routed and streamed with the block's GDS; repeated byte for byte (DEF md5 b8228136) at 4 and 8 threads
     - +20.8 at 769.2, +84.9 at 833.3 (flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0
     - 421.6 (top's own cells)
     - `quad21.rst`_
   * - flat21
     - 519a83c
     - flat run of the whole row and the model comparison in func and shift, SS and FF, both periods
     - slots +15.8 at 769.2, +79.9 at 833.3
     - 0
     - +10.0 (FF, slots)
     - n/a
     - n/a
     - n/a
     - `quad21.rst`_
   * - t1300_full, t_full
     - 519a83c
     - both block configurations again with the 2.1 views and cases, --release
     - +22.0 at 769.2, +86.1 at 833.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 10,085
     - `quad21.rst`_
   * - quad1300_full
     - c32bc6f
     - sign-off of the top at 769.2 ps; gatesim, power and ir failed on a simulator fault that the bench then avoided
     - 0.0 (latches borrow)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 421.6
     - `quad21.rst`_
   * - quad_record, quad_1300_record
     - 9fa9950
     - sign-off of the top with the mended bench, --record, both grades
     - 0.0 (latches borrow)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 421.6
     - `quad21.rst`_
   * - release21
     - a6a2dd7
     - fresh clone, make signoff with --release for the block and the top in both grades, own checks of both levels, hand-off at 5263dd8
     - block +22.0 at 769.2, +86.1 at 833.3; top 0.0 (latches)
     - 0
     - block +5.8, top +2.2 (FF)
     - 0
     - 0
     - 10,085 and 421.6
     - `quad21.rst`_
   * - rebuild131
     - 119c305
     - 1.3 layout (DEF md5 341f894a) and 1.3.1 ECO (723b619e) rebuilt as recorded; sign-off lock fails there on 49 of 89 locked files
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - README, Earlier releases
   * - ci22a
     - dd9be54
     - .ci/run alone in a fresh clone, empty environment, nothing else running: 13 of 13 steps in 13 min 15 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - sram20
     - 0d07816
     - make sram-table on release 2.1's build of the 2.0 layout: the per-SRAM baseline, 1,068 hold cells
     - +15.8 at 769.2 (flow)
     - 0
     - +5.1 (FF, flow)
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - adv1 to adv3
     - 0d07816
     - SRAM clock advance trials at the clock tree: gates straight on higher nets (70 ps late registers, -23 ps hold), then through a tap buffer
     - +22.6 to +30.0 (flow)
     - 0
     - -23.3 to +7.5 (FF, one corner)
     - 0
     - n/a
     - 10,110
     - `rev22.rst`_
   * - skew12
     - 0d07816
     - the tree's skew bound at 12 ps instead of 25: the same tree and the same 595 hold cells
     - +26.9 (flow)
     - 0
     - +7.0 (FF, one corner)
     - 0
     - n/a
     - 10,115
     - `rev22.rst`_
   * - ir study
     - 0d07816
     - make ir-study of four grids: M8 over macros, M9 offset, M9 width; 16.91 to 16.29 mV at the east register file
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - t1300_22, t_22
     - 8b8943a
     - first sign-off of the 2.2 block: everything but record passed (wire length moved); the own spare check failed on two flops at 24.4 um
     - +31.5 at 769.2, +95.6 at 833.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 10,115
     - `rev22.rst`_
   * - rev22
     - c182abf
     - the 2.2 block routed with the spare fix (DEF md5 1d87b76b), 469 hold cells, and the row on its views (DEF md5 975fc4eb)
     - +31.6 at 769.2 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0
     - 10,028
     - `rev22.rst`_
   * - t1300_rec, t_rec
     - c182abf
     - sign-off of the 2.2 block with --record, both grades: SIGNOFF PASS
     - +33.7 at 769.2, +97.8 at 833.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 10,028
     - `rev22.rst`_
   * - quad1300_rec, quad_rec
     - c182abf
     - the row's sign-off on the 2.2 views with --record: all passed but equiv and rtl, whose [[inserted]] named slot pins; recorded
     - +50.5 at 769.2, +114.6 at 833.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 439.5 (top's own cells)
     - `rev22.rst`_
   * - quad1300_fix, quad_fix
     - c182abf, with the [[inserted]] entry mended
     - equiv, rtl, gatesim and power of the row again, the latches' D held at 0 in function mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - flat22
     - c182abf
     - make quad-own-checks on the 2.2 row: floorplan, scan flush, four-state and the flat run, 4 of 4
     - slots +31.6 at 769.2 (flat)
     - 0
     - +10.0 (FF, flat)
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - apbcount21
     - c0a0f1a
     - make apb-access-count on release 2.1's sign-off build: 96 of 96 runs with every access at the pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - ci22b
     - 2f2250a
     - .ci/run in a fresh clone, niced beside the row's two sign-off runs: 14 of 14 in 28 min 38 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - release22
     - 0337e08
     - fresh clone, make signoff THREADS=8 with --release for the block and the row in both grades (69 min), own checks 12 of 12 and 4 of 4 with the flat run, hand-off of 15 files
     - block +33.7 at 769.2, +97.8 at 833.3; row +50.5, +114.6
     - 0
     - block +5.2, row +9.1 (FF)
     - 0
     - 0
     - 10,028 and 439.5
     - `rev22.rst`_
   * - apbcount22
     - 0337e08
     - make apb-access-count on release22's sign-off build of the 2.2 netlist: 96 of 96 runs with every access at the pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - ci22c
     - 0337e08
     - .ci/run alone in a fresh clone with an empty environment: 14 of 14 in 20 min 42 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev22.rst`_
   * - release22b
     - bcb4a54
     - release22 repeated on the new machine: fresh clone, make signoff THREADS=8, SIGNOFF PASS with --release for all four (153 min), own checks 12 of 12 and 4 of 4, hand-off of 15 files, APB count 96 of 96
     - block +33.7 at 769.2, +97.8 at 833.3; row +50.5, +114.6
     - 0
     - block +5.2, row +9.1 (FF)
     - 0
     - 0
     - 10,028 and 439.5
     - `rev22.rst`_
   * - power_base
     - d387159
     - the new idle and partial runs (symbols running) on the 2.2 layout: idle 7.55 mW at 1.3 GHz (11.3%) and 7.07 mW at 1.2 GHz, over the 7.0 mW limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - power_trial
     - 09f224c
     - the intake and ring gating on the 2.2 floorplan: idle 5.84 mW at 1.3 GHz (7.9%), partial 22.51 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - rev23
     - 634578b
     - the 2.3 block with the four mends and the intake gating (DEF md5 57c15002, 59,129 cells), and the row on its views (DEF md5 b57b6fb9)
     - +26.4 at 769.2 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0
     - 9,994.6
     - `rev23.rst`_
   * - power23
     - 634578b
     - power on the 2.3 layout, symbols running: idle 6.08 / 5.72 mW (8.4%), partial 22.72 / 21.08 mW (32.7%), full 70.06 / 64.78 mW at 1.3 / 1.2 GHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - t1300_rec23, t_rec23
     - 47baefd
     - sign-off of the 2.3 block with --record in both grades: SIGNOFF PASS, 29 passed each (record not applicable)
     - +36.8 at 769.2, +100.9 at 833.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 9,994.6
     - `rev23.rst`_
   * - quad23a, quad1300_23a, quad_23a
     - 634578b
     - the row on the 2.3 views with 2.2's flow (DEF md5 b57b6fb9); sign-off failed drop (0.81% VDD at the root buffer, 0.48% VSS), hold into slot 0 (-1.7 ps at FF) and port skew at 769.2 ps (41.0 of 38.5 ps)
     - +43.9 (flow)
     - 0
     - -1.7 (FF)
     - 0
     - 0
     - 449.0
     - `rev23.rst`_
   * - quad23b
     - 183c82f
     - clock buffers between their rails' stacks and 15 ps of hold reserve into the slots (DEF md5 b70232ba): slack and clocks pass in both grades, drop passes at 833.3 ps, VSS 0.426% at 769.2 ps
     - +47.4 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 465.5
     - `rev23.rst`_
   * - quad23, quad1300_rec23, quad_rec23
     - 0b072aa
     - clock buffers midway between neighbouring stacks (DEF md5 8bc316cd); the row's sign-off with --record in both grades: SIGNOFF PASS, 29 passed each (record not applicable); drop 0.373% / 0.345%
     - +41.0 at 769.2, +105.1 at 833.3
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 463.0
     - `rev23.rst`_
   * - own23, quadown23
     - 0b072aa
     - make own-checks on the 2.3 block: 12 of 12; make quad-own-checks on the row: 4 of 4 (floorplan, scan flush, four-state, flat run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - ci23
     - 183c82f
     - .ci/run in a fresh clone with an empty environment: 15 of 15 in 33 min 37 s, niced beside two sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - ci23b
     - 3810fbd
     - .ci/run alone in a fresh clone with an empty environment: 15 of 15 in 25 min 24 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev23.rst`_
   * - rules24
     - fc307c1
     - make rule-tests with cut_stream: on the 2.3 RTL (b1eb1d0) fails at LANES 8 and 10, symbol_ready 0 for 2,746 to 2,983 cycles; on 2.4 20 of 20, longest run 9 to 21 cycles, fewest 68 to 96 in 128; make ring-mutants 16 of 17 killed, one equivalent
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev24.rst`_
   * - rev24
     - fc307c1
     - final (filled, GDS, views) of the block with the kept ring word
     - +18.5
     - 0
     - +10.1
     - 0
     - 0
     - 10,180.5
     - `rev24.rst`_
   * - quad24a
     - e03ba1b
     - the row on the 2.4 views; sign-off's electrical check failed at psel, a port meeting logic without its buffer
     - +36.7
     - 0
     - +10.2
     - 0
     - 0
     - 433.9
     - `rev24.rst`_
   * - quad24
     - a8fabae
     - the row with every lone port buffer kept from repair: final, GDS
     - +7.1
     - 0
     - +10.2
     - 0
     - 0
     - 442.5
     - `rev24.rst`_
   * - t1300_rec24, t_rec24
     - fc307c1
     - sign-off of the block with --record: SIGNOFF PASS in both grades, 29 passed
     - +21.4 at 769.2, +85.5 at 833.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,180.5
     - `rev24.rst`_
   * - quad1300_rec24, quad_rec24
     - a8fabae
     - sign-off of the row with --record, every group but drc: 28 passed in both grades
     - +11.1 at 769.2, +75.2 at 833.3
     - 0
     - +10.4 (FF)
     - 0
     - n/a
     - 442.5
     - `rev24.rst`_
   * - ci24
     - d11ff7a
     - .ci/run in a fresh clone with an empty environment: 15 of 15 in 14 min 37 s, niced beside two sign-off runs of the row
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev24.rst`_
   * - quaddrc24
     - a8fabae
     - sign-off's drc alone on the row: 3 of 3 in 38 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - `rev24.rst`_
   * - release24
     - cf15824
     - make signoff THREADS=8 in a fresh clone: both layouts byte for byte, SIGNOFF PASS with --release for the block and the row in both grades (record 18 of 18 each), own checks 12 of 12 and 4 of 4, power 5.83 / 22.44 / 69.45 mW at 1.3 GHz, in 72 min
     - +21.4 at 769.2 (row +11.1)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,180.5
     - `rev24.rst`_
   * - handoff24
     - ec21a85
     - make handoff THREADS=8 in the release clone: 15 files, every manifest row release 2.4 from ec21a85
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rev24.rst`_
.. _rev24.rst: rev24.rst
.. _rev23.rst: rev23.rst
.. _rev22.rst: rev22.rst
.. _speed13.rst: speed13.rst
.. _floorplan20.rst: floorplan20.rst
.. _release20.rst: release20.rst
.. _quad21.rst: quad21.rst
.. _fold20_bench.rst: fold20_bench.rst
.. _eco131.rst: eco131.rst
.. _release131.rst: release131.rst
.. _release13.rst: release13.rst
.. _r11_macro_trial.rst: r11_macro_trial.rst
.. _ir_drop.rst: ir_drop.rst
.. _signoff_pass.rst: signoff_pass.rst
.. _first_route.rst: first_route.rst
.. _first_signoff.rst: first_signoff.rst
.. _first_placement.rst: first_placement.rst
.. _closure.rst: closure.rst
.. _worst_paths.rst: worst_paths.rst
.. _release.rst: release.rst
.. _eco11.rst: eco11.rst
.. _release11.rst: release11.rst
.. _power12.rst: power12.rst
.. _release12.rst: release12.rst
