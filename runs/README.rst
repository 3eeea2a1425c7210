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

.. _r11_macro_trial.rst: r11_macro_trial.rst
.. _first_placement.rst: first_placement.rst
