First whole sign-off
====================

The routed layout of run ``r11`` of the first route (netlist of commit 31d2669, the
constraints of commit 123357d) went through the whole sign-off command in both modes at
SS, TT and FF, in 26 minutes on 4 threads. It is the first run of every check on one
layout.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 14 ports meet logic with no buffer or pad between:
          composite_valid, presetn, psel, rst_n, symbol_index[0] and 9 more
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL regnitz_rrg (not signed off): 27 passed; failed: electrical, record

=====================  ============  ==========================================
Figure                 Value         Note
=====================  ============  ==========================================
Setup slack            +54.9 ps      worst over modes and corners
Hold slack             +1.5 ps       at an accumulator SRAM read address, FF
Power (workload, TT)   73.8 mW       cells and SRAMs
Static drop            2.4%          fed over the whole length of every M9 strap
Die                    28,742 um2    211.4 x 135.5 um
Cell area              10,022 um2
Wire length            446,540 um
=====================  ============  ==========================================

Two causes followed from it. The flow buffered no port, so placement repair now puts a
buffer beside every signal port (``scan_mode``, under case analysis, by hand). A rerun
of the electrical and slack checks on the new layout passes both (13 of 13 and 39 of
39). The ``record`` check needs ``runs/signoff.csv``, which only a passing run writes.

The drop of 2.4% assumed a feed along every M9 strap, which no package gives. With the
feed points of the bump array in ``[power]`` (8 VDD and 7 VSS bumps at a 40 um pitch)
the drop reads 26.1% on VDD and 30.9% on VSS, worst at the ring SRAM
``u_symbol_ring.g_memory[1]``. The M8 straps are 80 nm wide, so the M9 straps, which run
north to south, share current sideways through almost nothing. The grid is being
redesigned (``ir_drop.rst``).
