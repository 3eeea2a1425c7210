Own checks on the first routed layout
=====================================

``make own-checks`` ran the project's scripts on the routed layout of commit 4ce90a1
(``build/flow/lanes8/final``, port buffers in, the first grid), in 13 minutes on 4
threads, most of it the three power simulations.

=========================  ====================================================  =======
Check                      Result                                                State
=========================  ====================================================  =======
Scan shift                 all 16 chains flush: 72 flops on pclk, 832 or 833     pass
                           on clk; chains 5, 10 and 15 invert
Four-state                 no control output unknown after either reset, also    pass
                           with a 3-cycle core reset, on RTL and netlist
Floorplan                  core 202.77 x 126.90 um (1.598), 54.2% at placement,  pass
                           pins on their edges
Layout                     SLVT 9.6% (limit 32%), signals on M1 to M7, grid on   pass
                           M8 and M9
Clock tree at SS           clk 309.5 to 344.0 ps (mean 329.2, skew 34.5);        pass
                           pclk 206.5 to 216.7 ps (skew 10.2)
Idle power                 9.6% of full load (limit 12%)                          pass
Partial-load power         33.8% of full load (limit 40%)                         pass
=========================  ====================================================  =======

The layout check first failed on this layout, because the floorplan check counted fill
as netlist cells (92.5%). It now leaves fill and decap out and reads 53.8%.

Power comes from the ``idle``, ``partial`` and ``workload`` bench runs on the final
netlist, with the extracted parasitics, at TT (0.7 V, 25 C), over each run's steady
window, by one method for all three. Standard cells only:

==========  ==========  ==============  ===========
Run         Cells (mW)  All (mW)        SRAMs (mW)
==========  ==========  ==============  ===========
idle        3.99        21.42           17.43
partial     14.08       41.46           27.38
workload    41.66       87.18           45.52
==========  ==========  ==============  ===========

The SRAM figures rest on the kit's abstract, typical-only SRAM models and are estimates.
The four ring SRAMs and the tap SRAM are clocked by the free clock, so they keep
drawing clock power in idle, which is why the whole block's idle share (25%) lies far
above the cells' (9.6%). The specification's limit counts standard cells only. Gating
those five clocks would save most of the 17 mW and is left as it is.

Failing inputs
--------------

Each of the project's own checks was run once on an input made to fail, and failed:

==========================  ====================================================  ================================================
Check                       Bad input                                             What it printed
==========================  ====================================================  ================================================
Placement gate              a constraint file naming a missing port               ``[WARNING STA-0366] port 'nonexistent_port'
                                                                                  not found`` and ``gate: 4 failures``
Floorplan check             the tap SRAM turned to S                              ``macro u_tap_memory.u_macro stands S, not R0
                                                                                  or MY``
Scan shift                  the netlist before stitching                          ``FAIL chain 0 passes through TIELOx1_ASAP7_75t_L``
Scan shift                  one flop's scan enable tied low                       ``FAIL 1 of 16 chains do not flush``
Four-state                  no simulator on the path                              ``FAIL simulation failed with exit 2``
Layout check                a signal wire on M8                                   ``FAIL 1 signal nets reach above M7``
Clock tree                  a missing SPEF                                        ``FAIL missing SPEF``
Power shares                no simulator on the path                              ``FAIL simulate.sh failed with exit 2``
Feed points                 the DEF of the floorplan, before the grid             ``feed_points: no M9 straps on VDD``
Feed points                 a configuration with one VDD point moved by 1 um      ``FAIL the sources in /tmp/bad_feed.toml differ
                                                                                  from the DEF's at line 4 of the block``
Floorplan check             the placement of the old 211.41 x 135.54 um die       ``FAIL die aspect 1.5598 is more than 0.5% off
                                                                                  1.6``
Abstract check              the abstract with its SIZE changed                    ``FAIL SIZE 211.41 by 135.378 um is not the die
                                                                                  of the DEF``
Abstract check              ``residual_valid`` moved to the north edge            ``FAIL pin residual_valid lies on the north edge
                                                                                  on M5, not on the east edge on M4``
Abstract check              ``VSS`` with USE SIGNAL                               ``FAIL supply pin VSS has USE SIGNAL and 37
                                                                                  shapes``
Power shares                a power report cut inside the partial-load table      ``FAIL the power report of partial is missing or
                                                                                  cut short``
Hand-off manifest           a package with one file missing, one empty, one       ``FAIL missing regnitz_rrg_shift.sdc``,
                            extra                                                 ``FAIL stray.txt is not part of the package``
Cell origins                a DEF cut inside its components                       ``FAIL ... has no complete COMPONENTS section``
Layout check                the floorplan check's new outline line, before the    ``FAIL the floorplan check gave no outline
                            layout check was taught to read it                    figures``
Scan order (flow stage)     a placement with ``scan_in_buffered_5`` renamed       ``scan order: scan_in[5] has no net
                                                                                  scan_in_buffered_5 from scan_in_buffer_5``
Scan order (flow stage)     one flop's clock pin cut                              ``scan order: 1 of 12555 scan flops are reached
                                                                                  from neither clock port``
==========================  ====================================================  ================================================
