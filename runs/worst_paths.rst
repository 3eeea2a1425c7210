Worst paths of the release layout
=================================

These excerpts come from sign-off's own timing reports of run ``full4`` on the layout
of commit 48efc1f (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's
output folder). Times are in ns. Each mode is timed at SS with maximum RC and at FF
with minimum RC, with 5% OCV and 10% on the SRAMs, whose views are typical only.

Setup, function mode, SS
------------------------

The worst path of ``clk`` runs through one of the update lanes' 12x6 products, from a
digit register of the multiplier's operand to a partial-product register::

    Startpoint: u_tap_update.digits_i[5][1]$_DFFE_PP_ (clk)
    Endpoint: u_tap_update.product_ii[5][16]$_DFFE_PP_ (clk)
         0.3266 ^ u_tap_update.digits_i[5][1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
         0.4169 ^ u_tap_update.digits_i[5][1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
         0.4475 v _064926_/Y (INVx3_ASAP7_75t_SL)     fanout 24
         ...      ten FAx1 carry stages, one MAJx2
         1.0600 ^ u_tap_update.product_ii[5][16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
         1.0982   data required time
         0.0382   slack (MET)

The digit drives 24 partial-product gates, and the sum then ripples through ten full
adders of the carry-save tree. The next step would be to split the digit register
(register duplication) or to replace the last carry-propagate stages by a faster adder
cell, both in synthesis, where the limit is set.

Setup, shift mode, SS
---------------------

In shift mode both clocks run at 10 ns, so the ``clk`` paths have over 9 ns to spare.
The smallest slack is on the APB-to-core data, which is bounded by a 0.8333 ns
``set_max_delay`` as a crossing::

    Startpoint: u_apb_bridge.request_data[4]$_DFFE_PP_ (pclk)
    Endpoint: u_registers.access_low[4]$_DFFE_PP_ (clk)
    Path Group: path delay
         0.1358   data arrival time
         0.8333   max_delay
         0.6577   slack (MET)

The bound is the core period, so that the access is stable by the time the
synchronized request is seen. Nothing needs trying here.

Hold, both modes, FF
--------------------

The worst hold path is the same in both modes, write data into a ring SRAM::

    Startpoint: u_symbol_ring.entry_data[177]$_DFFE_PP_ (clk)
    Endpoint: u_symbol_ring.g_memory[0].u_sram.u_macro (clk)
         0.1662 ^ u_symbol_ring.entry_data[177]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         0.2071 ^ .../QN (SDFHx1_ASAP7_75t_L)
         0.2514 v u_symbol_ring.g_memory[0].u_sram.u_macro/wd_in[33] (fakeram_256x64)
         0.1941 ^ u_symbol_ring.g_memory[0].u_sram.u_macro/clk
         0.0500   library hold time
         0.0074   slack (MET)

The SRAM view asks 50 ps of hold on every input, and its clock comes from a buffer of
its own, 28 ps after the write-data register's leaf. The routed repair aimed at
10 ps and the flow ended at +10.1 ps, which sign-off reads as +7.4 ps. The next step would be
a hold target of 12 ps in the routed repair for the SRAM inputs alone, or hanging each
SRAM's clock buffer one level higher in the tree, which makes the SRAM earlier and
costs setup on its read data instead.
