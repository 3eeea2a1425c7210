Integration trial, release 2.1
==============================

Release 2.1 builds the hub chip's row of four Regnitz-RRG-T instances as a trial top,
``regnitz_rrg_quad``, above the 2.0 block, and signs it off in both grades
(``signoff/regnitz_rrg_quad.toml`` at 833.3 ps and ``regnitz_rrg_quad_1300.toml`` at
769.2 ps) on one layout built against 769.2 ps. The block's layout is 2.0's, rebuilt
byte for byte (final DEF md5 9ec43594). Run ``quad21`` is the top's flow of commit
519a83c in ``build/flow/quad`` (final DEF md5 b8228136, repeated byte for byte from
scratch in ``build/flow/quad_check``).

.. image:: ../doc/images/quad_routed_2_1.png
   :alt: Routed quad top of release 2.1

The picture (``make quad-picture``) shows the routed top: four slots in R0, the top's
wires in the 25 um gaps and the 13 um margins, the APB, clock, reset and scan pins on
the west edge, each slot's composite and symbol pins below it and its residual pins
above it.

Floorplan
---------

The four origins are the points nearest x = 25 + 160 s um on the grid that the sites
and the M5 tracks share (0.432 um), at 25.056, 184.896, 345.168 and 505.008 um, all
at y = 12.96 um. The die is 650.16 x 241.92 um. Global routing had no overflow, with
its fullest cell at 75% in the north margin beside gap 1; a trial with 10.8 um margins
read 81% with no overflow and no violations, and 12.96 um was kept for headroom.
``make quad-floorplan-check`` passes all 18 items on the routed DEF.

Supply
------

Both ways of the plan were tried on the placed top (``build/flow/quad/try_a``,
``try_b``), judged by sign-off's ``macros``, ``grid``, ``ir`` and, once routed,
``routing`` and ``lvs`` groups.

=============================================  =================  ==================
Trial                                          Top's drop         Verdict
=============================================  =================  ==================
A, margin rows fed only through the gaps       1.06% / 0.67%      over 0.4%
A, top's M9 trimmed 1 um short of the slots    0.51% / 0.44%      over 0.4%
A, comb on Pad, M9 up to the slot edges        0.359% / 0.358%    taken
B, block straps continued, joined on M8        63 mV in margins   not taken
=============================================  =================  ==================

Way A puts a 16 um pad on the Pad layer at every bump and lands it through V9 arrays
on each M9 strap of its net beneath it, the slots' strap pins and the top's own straps
in the gaps. The pads of each net are joined on Pad as a comb. It needs no change to
the block's layout: the 2.1 abstract only leaves out the M9 obstruction, which covered
nothing but the supply straps. Way B fed the slots as well (0.03 mV) but needs the
block's straps carried to its outline, which is a layout change and a new sign-off of
both block configurations, and its margin rows dropped 63 mV until they got via stacks
of their own. Way A was taken. At 231.7 mW (each slot at its 1.3 GHz run's 57.4 mW)
the top drops 2.51 mV on each rail; the slots' pins see 0.79 mV (VDD) and 1.66 mV
(VSS) of it, and the worst points are clock buffers in the first gap.

Clock balance
-------------

The tree reaches the four ``clk`` pins within 9.6 ps (SS) and then delays each slot's
interface registers by the model's insertion (260.4 ps on ``clk``, 94.8 ps on ``pclk``
at SS), with BUFx2 stages on each slot's branch. From ``make quad-clocks`` on the
routed top, in ps from the clock pins:

=======================================  ===============  ===============
Sinks                                    SS               FF
=======================================  ===============  ===============
slot ``clk`` pins                        291.8 to 301.4   196.4 to 199.8
slot registers (pin plus insertion)      552.1 to 561.8   352.8 to 356.2
interface registers, mean per slot       530.4 to 540.0   338.5 to 344.1
``clk`` lock-up latches                  527.2 to 535.0   336.1 to 342.1
slot ``pclk`` pins                       295.6 to 303.3   197.2 to 201.4
``pclk`` lock-up latches                 388.9 to 396.8   251.1 to 255.7
=======================================  ===============  ===============

Timing in the flow
------------------

From the flow's own figures at 769.2 ps (``make quad-timing``), worst setup at flops,
slot pins and ports, and hold at FF:

=================  ============  ===========  ===========  ======
Stage              769.2 ps      833.3 ps     Hold (FF)    Cells
=================  ============  ===========  ===========  ======
placement          +104 ps       +168 ps      +3.6 ps      2,433
clock tree         +6.9 ps       +71 ps       +4.7 ps      3,028
routed, extracted  +20.8 ps      +84.9 ps     +10.7 ps     3,965
=================  ============  ===========  ===========  ======

The whole-design WNS reads 0.0 where the lock-up latches borrow time. The top's 909
synthesized cells became 3,965 placed cells: about 350 port buffers, 107 clock cells,
504 hold cells and about 2,100 repeaters on the APB, read-data and scan wires, which
run up to 500 um from the west pins. 919 of the repeaters came in the repair after
global routing. The router ended with no violations.

Views mended
------------

The first flat run found the 2.1 models 116 to 148 ps optimistic at SS (69 to 86 ps at
FF) at every slot's ``rst_n`` and ``presetn`` pins. Both levels bound the resets with a
maximum delay that ignores clock latency, while the model's setup arcs subtract the
block's clock insertion (about 97 ps), and the worst flat endpoint is the reset
synchronizer's scan bypass (about 31 ps more), for which the model had no arc; the
falling edge, with no table of its own, added up to 26 ps. ``flow/timing_model_reset.tcl``
now measures the worst delay that the block's bound sees from each reset pin, rise and
fall, over every endpoint, and ``scripts/mend_reset_arcs.py`` writes it into those arcs.
At ``u_slot2/rst_n`` at SS the model read 368.24 ps against 220.50 ps flat before, and
220.45 ps after.

Model against flat
------------------

``make flat-timing`` (commit 519a83c, about 1.5 minutes, 1.5 GB a session) times the
whole row flat and with the models, one session per mode, corner and period, and
compares every slot pin.

===============  ================  ================  =================  ========================
Run              Flat setup WNS    Flat hold WNS     Slots' own setup   Model minus flat
===============  ================  ================  =================  ========================
func 769.2, SS   0.0 (latches)     +24.5 ps          +15.8 ps           -0.76 to +0.39 ps
func 769.2, FF   +92.4 ps          +10.0 ps          +205.3 ps          -0.64 to +0.31 ps
func 833.3, SS   0.0 (latches)     +24.5 ps          +79.9 ps           -0.76 to +0.39 ps
func 833.3, FF   +124.4 ps         +10.0 ps          +241.9 ps          -0.64 to +0.31 ps
shift, SS        +429.1 ps         +24.5 ps          +570.2 ps          -127.30 to +0.39 ps
shift, FF        +671.4 ps         +10.0 ps          +671.4 ps          -72.27 to +0.31 ps
===============  ================  ================  =================  ========================

TNS is 0 in every run. The largest optimism of the model is 0.39 ps (hold at
``u_slot2/prdata[13]``, SS), the largest pessimism 127.3 ps (setup at
``u_slot3/symbol_ready`` in shift, SS). The only differences beyond 5 ps are those
eight ``symbol_ready`` pins in shift: the model keeps the function-mode path from the
reset synchronizer's second stage, which shift mode holds still with ``rst_n`` and
``scan_mode``. At 769.2 ps the slots' own worst setup in the row is +15.8 ps against
+22.0 ps alone, and their hold +10.0 ps against +5.8 ps alone. The check failed, as it
must, on a copy of the slow model with the clock arc of ``residual_link[0]`` made
20 ps faster (``make flat-timing-test``: 20.78 ps more optimistic than flat in all four
slots).

Sign-off of the top
-------------------

The first whole run of ``regnitz_rrg_quad_1300`` (``quad1300_full``, commit c32bc6f,
36 minutes, 13.6 GB) passed timing, clocks, constraints, layout, routing, DRC, LVS and
levels, and failed ``gatesim`` on every run of both netlists, then ``power`` and ``ir``,
which run the workload on the final netlist::

    FAIL  gatesim      0 of 20 items passed, 193 s
            fail synth/run=registers: ... slot 0 unused: mismatch: read of 008: expected 00000081 ..., seen 00000018
    SIGNOFF FAIL regnitz_rrg_quad_1300 (not signed off): 26 passed; failed: gatesim, power, ir, record

The RTL bench, the equivalence proof and the project's own simulator on the same
netlists all passed. In sign-off's Verilator build the decode of ``paddr[13:12]`` kept
its start-up value, so every setup write also reached slot 0. The cause was the bench's
APB master, which started a back-to-back access by calling its step task from itself:
Verilator 5.046 with ``--timing`` does not re-evaluate logic fed only by writes inside
such a recursive call (a 27-line reproduction shows it without the netlist). The bench
now starts each access from a task of its own with the same assignments in the same
order (commit 9fa9950), and sign-off's gatesim at the top passed 20 of 20. The block's
locked bench has the same recursion; its netlist runs pass in both block
configurations, and why the hazard does not show there was not examined.

Runs ``quad_record`` and ``quad_1300_record`` (``signoff run --record``, commit 9fa9950,
about 39 minutes and 14 GB each, side by side) then passed every check and recorded the
figures in ``runs/signoff.csv``::

    SIGNOFF PASS regnitz_rrg_quad_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS regnitz_rrg_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  =========================  =========================
Figure                             ``regnitz_rrg_quad_1300``  ``regnitz_rrg_quad``
=================================  =========================  =========================
Setup slack, SS                    0.0 ps (latches borrow)    0.0 ps (latches borrow)
Setup slack, FF                    +72.0 ps                   +104.0 ps
Setup slack in shift, SS           +498.5 ps                  +498.5 ps
Hold slack, FF                     +2.2 ps                    +2.2 ps
Clock latency, skew, port skew     517.8, 64.1, 26.0 ps       the same
Power at TT (four slots and top)   231.3 mW                   225.8 mW
IR drop VDD / VSS                  0.359% / 0.358%            0.331% / 0.331%
Placed cells of the top            3,965                      the same
Cells of both levels               217,747                    the same
Coverage, lines and branches       98.9% / 98.1%              the same
Mutants, all and control           26 of 30, 18 of 20         the same
DRC, router                        0, 0                       0, 0
=================================  =========================  =========================

The setup slack of 0.0 ps at SS is the time that the scan lock-up latches borrow on
chains 10 to 13 in function mode; every flop, slot pin and port has positive slack, the
least +86.8 ps (the synchronized reset into a symbol slice's valid flop). The hold of
+2.2 ps at FF is ``scan_in[8]`` into ``u_slot0/scan_in[8]``, against +10.7 ps in the
flow. The four surviving mutants of the main draw and the two of the control draw lie
inside the block's RTL (symbol ring, correlator and SRAM wrapper), which the block's own
bench covers; none lies in the top's logic. DRC ran the deck on 330 of the die's 1,650
windows, as sign-off draws them, with 207,419 markers in the 17 rules that stock blocks
also break.

Release run
-----------

Run ``release21`` was ``make signoff THREADS=8`` in a fresh clone of a6a2dd7 with an
empty build folder and only ``PATH``, ``HOME``, ``TERM`` and ``FLOW_HOME`` set, 80
minutes in all. Both layouts came out byte for byte (block DEF md5 9ec43594, top DEF
md5 b8228136), and every configuration passed ``rebuilt`` and ``record``::

    signoff: lane a
    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 11 passed, 0 failed
    signoff: lane b
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the top: 3 passed, 0 failed

``make handoff THREADS=8`` in that clone failed at a6a2dd7, because this record did not
exist there yet; brought to 5263dd8, which adds records and documents only, it packed
15 files of release 2.1 (GDS md5 4ab1e828, abstract 4e68c06d, netlist e86c4352).
