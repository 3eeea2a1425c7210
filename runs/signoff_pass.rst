Sign-off with the bump-fed grid
===============================

After the grid was rebuilt for the bump feed (``ir_drop.rst``), the layout of commit
bbe131d was rebuilt with ``make route gds views`` and went through the whole sign-off
command twice, and through the project's own checks once.

The first run (``full2``, with ``--record``) passed every check but one::

    FAIL  structure    6 of 7 items passed
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
          pwdata[12], pwdata[13], pwdata[14], pwdata[15], pwdata[28] and 3 more

No register has a field in bits 15:12 or 31:28 of the APB word, and the flat synthesis
removes the bridge's copies of those write data bits. They are now listed with that
reason. The run wrote ``runs/signoff.csv``.

The second run (``full3``, 17.5 minutes on 10 threads) is the sign-off of the block::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS regnitz_rrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  =========================  =========================
Figure                 First sign-off (r11)       This layout
=====================  =========================  =========================
Setup slack            +54.9 ps                   +36.8 ps
Hold slack             +1.5 ps                    +1.1 ps
Static drop            2.4% (every strap fed)     VDD 2.63%, VSS 2.89% (bumps)
Clock latency, skew    not recorded               310 ps, 28.7 ps
Port skew              not recorded               15.4 ps
Clock slew             not recorded               39.7 ps
Placed cells           61,998                     59,730
Cell area              10,022 um2                 9,935 um2
Wire length            446,540 um                 410,919 um
Router violations      0                          0
Power (workload, TT)   73.8 mW                    73.8 mW
=====================  =========================  =========================

The own checks on the same layout (``make own-checks``) end with
``own checks: 7 passed, 0 failed``: all 16 chains flush, no control output is unknown
after reset, idle power is 9.6% and partial-load power 33.8% of full load, SLVT is 8.8%
of cells, and clk reaches the registers in 317 to 348 ps at SS.

Two margins are thin and were left as they are: hold at +1.1 ps (an accumulator SRAM
read address at FF; raising the ECO's hold target to 10 ps cost 2,690 cells) and the
VSS drop at 0.8 mV under the limit (the single-cut V5 in the register files' stacks).

A third run checked that the result comes from committed files alone: ``make signoff``
in a fresh clone of commit c8b9419, on 12 threads, rebuilt synthesis, every layout
stage, the GDS and the views, and ended in
``SIGNOFF PASS regnitz_rrg: 29 passed`` and ``own checks: 7 passed, 0 failed`` with
the same figures, in 37 minutes.
