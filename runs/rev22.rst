Block revision 2.2
==================

Release 2.2 is a revision of the Regnitz-RRG-T block with the function, outline,
signal pins, macro placement and levels of 2.0, and the row of four signed off again
on its views. It recovers what the 2.0 and 2.1 records left open: the hold cells into
the SRAM inputs, the VSS drop at the block's 2.6% share, the constellation SRAM
clocked whenever the intake runs, and at the row a setup figure set by borrowing
lock-up latches, interface flops on no chain and no four-state run.

The release layout is run ``rev22``: the block's flow of commit c182abf in
``build/flow/lanes8`` (final DEF md5 1d87b76b) and the row's flow on its 2.2 views
(final DEF md5 975fc4eb). Both repeat byte for byte at a fixed thread count.

Baseline
--------

``.ci/run`` took 13 min 15 s (``real``) in a fresh clone of dd9be54 with an empty
environment and nothing else running on the machine (run ``ci22a``, 13 steps). Release
2.1's record had 29 min 24 s for the same steps beside the release run's four sign-off
runs. No step was changed for speed; 2.2 adds the gate test. In a fresh clone of
0337e08 the 14 steps took 20 min 42 s alone, with an empty environment (run
``ci22c``, on the machine of the release run ``release22b``): the sign-off command's
early check of the four configurations 485 s, its function checks of the block 368 s,
the gate test 14 s. The four early checks side by side at 3 cores each took 431 s,
since each block check then took 426 s, so the steps stay one after another.

The 2.0 layout was measured as it stands by ``make sram-table`` (the flow's own
extraction, one corner a session, both grades) on release 2.1's build of it. Hold
cells by class, from ``scripts/hold_cells.py``:

=======================  ========  ========
Hold cells               2.0       2.2
=======================  ========  ========
from input ports         38        40
into SRAM pins           595       6
into scan inputs         138       157
between registers        297       266
all                      1,068     469
=======================  ========  ========

Per SRAM clock pin at 769.2 ps (setup at SS, hold at FF; the 833.3 ps grade adds
64.1 ps to every setup figure). *Cells* counts the hold cells that reach the pin's
inputs and *FF max* the largest delay they add on one input at FF.

===============  ======  ===========  ===============  ===============  ===============  =============
SRAM             clock   cells, FF    input setup      enable setup     output setup     input hold
                         max (2.0)    2.0 / 2.2        2.0 / 2.2        2.0 / 2.2        2.0 / 2.2
===============  ======  ===========  ===============  ===============  ===============  =============
constellation    clk     41, 66.0     134.3 / 159.1    none / 286.4     408.2 / 514.0    25.0 / 58.3
ring[0]          clk     65, 54.3     66.2 / 39.6      338.3 / 308.4    266.3 / 320.4    21.9 / 30.9
ring[1]          clk     10, 37.3     85.4 / 62.0      315.6 / 254.0    254.2 / 306.7    15.4 / 36.5
ring[2]          clk     2, 28.8      78.3 / 44.4      344.8 / 269.9    299.5 / 298.9    11.4 / 27.1
ring[3]          clk     3, 30.6      97.5 / 41.2      333.2 / 273.9    291.8 / 291.5    10.9 / 17.5
tap              clk     10, 36.1     35.4 / 49.7      224.2 / 214.3    319.3 / 357.2    10.4 / 15.3
correlator[0]    rclk    0, 0         64.5 / 91.8      74.8 / 77.8      76.8 / 127.5     21.8 / 19.0
correlator[0]    wclk    135, 56.0    161.5 / 123.3    67.8 / 70.5      none             10.9 / 20.8
correlator[1]    rclk    0, 0         62.5 / 86.8      94.9 / 107.1     93.3 / 104.9     23.8 / 19.8
correlator[1]    wclk    120, 55.3    162.1 / 124.4    122.1 / 61.2     none             10.4 / 13.4
correlator[2]    rclk    3, 35.6      41.8 / 66.7      80.5 / 98.4      114.2 / 128.8    21.9 / 50.0
correlator[2]    wclk    94, 43.1     172.9 / 103.0    75.1 / 60.6      none             10.2 / 20.9
correlator[3]    rclk    0, 0         38.3 / 96.0      86.1 / 152.4     86.7 / 117.9     16.0 / 25.0
correlator[3]    wclk    112, 49.0    188.1 / 127.3    95.3 / 71.9      none             10.7 / 10.5
===============  ======  ===========  ===============  ===============  ===============  =============

In 2.2 no SRAM input has a hold cell but six on ``correlator[3]``'s write port. The
write clock of a register file launches nothing, so it has no output column; the
constellation SRAM had no gate in 2.0. The block's worst figures in the same tool
were +15.8 ps of setup and +5.1 ps of hold in 2.0, +31.6 ps and +6.1 ps in 2.2.

Hold at the SRAMs
-----------------

Every SRAM clock pin hung on the register tree, so its inputs, which ask 50 ps of
hold, needed about 60 ps from the launching clock at FF, of which a scan flop gives
about 41 ps. The clock tree stage (``flow/cts.tcl``) now moves each SRAM's gate ahead
after its first setup repair. The aim is the largest delay that the SRAM's hold cells
added at FF in 2.0 (the baseline table, ``sram_hold_delay`` in ``flow/settings.tcl``)
times the ratio of the gate's insertion at SS to that at FF, which the tree gave as
1.65 to 1.76. The aim is bounded by the smaller of the SS slack at the SRAM's inputs
and at its gate's enable, less 25 ps. The gate then climbs its branch to the first
tree net that clocks it by its aim, hung from that net through a buffer of its own
beside the net's driver.

An early version connected the gates straight to the higher nets. Their long wires
then loaded the top of the correlator's subtree, its registers came 70 ps later at FF
than the port budgets assumed, and a scan input missed hold by 23 ps in a one-corner
session; the tap buffer keeps the wire off the tree. Padding buffers at the gate were
provided to take back an overshoot, but none was needed in the release layout.

``cts.log`` of run ``rev22`` at SS (ps):

=============================  =============  =====  =====  ============  ============  =====  =====
Gate                           hold cells at  ratio  asked  input setup   enable setup  aim    moved
                               FF in 2.0
=============================  =============  =====  =====  ============  ============  =====  =====
constellation                  66.0           1.76   116.3  267.0         400.9         116.3  115.5
ring[0]                        54.3           1.74   94.5   96.1          236.4         71.1   61.5
ring[1]                        37.3           1.74   65.1   82.9          234.2         57.9   62.2
ring[2]                        28.8           1.71   49.2   62.5          231.8         37.5   42.5
ring[3]                        30.6           1.68   51.4   56.6          227.4         31.6   30.9
tap                            36.1           1.70   61.2   45.5          172.6         20.5   21.7
correlator[0] write            56.0           1.65   92.5   136.7         102.3         77.3   52.3
correlator[1] write            55.3           1.65   91.2   127.6         84.7          59.7   41.0
correlator[2] write            43.1           1.66   71.5   131.1         83.1          58.1   64.6
correlator[2] read             35.6           1.65   58.8   65.7          99.6          40.7   40.1
correlator[3] write            49.0           1.67   81.7   144.4         112.2         81.7   47.1
=============================  =============  =====  =====  ============  ============  =====  =====

The other three read gates had no hold cells in 2.0 and stay. The move is the step of
a whole tree level with its tap buffer, so it falls within 10 ps of the aim for six
gates and 20 to 35 ps short for the correlator write gates, whose branch has larger
steps. The outputs of every SRAM gained what its inputs lost, and its inputs and
enable keep +39.6 ps and +60.6 ps of setup at the least (769.2 ps, SS).

The goal for the hold cells between registers named the skew between registers as
its lever. A trial with the tree's skew bound at 12 ps instead of 25 gave the same
tree and the same 595 hold cells in a layout before the spare fix below, so the bound
does not bind, and it stays at 25 ps. The count between registers fell from 297 to
266 with the new placement, not by a change of skew, and the total goal is met by the
SRAM advance alone.

Spare clusters
--------------

The first 2.2 layout failed the spare check: two enable registers of the ring SRAM
gates lay 24.4 um from the nearest cluster, in the channel east of the ring SRAMs,
where the trial placement of the spare stage, which has no gate in place, found no
logic. The stage now counts each SRAM gate spot as logic, and every flop lies within
17.7 um of a cluster centre (``check_spares``).

Drop
----

Sign-off's ``ir`` check peaked at the constellation SRAM in 2.0 (VSS 17.8 mV, 2.54%,
at 57.4 mW) and next at the east register file ``correlator[2]`` (16.8 mV, 2.40%).
Sign-off places an SRAM's current at one node near its centre, so its drop is the
grid's drop to that point plus the path from there to the nearest stack of its net.
The gate cut the constellation SRAM's power at the 1.3 GHz workload from 3.40 to 2.56 mW
(sign-off's figures, from the bench's activity), and its drop on VSS fell from 17.8 to
13.4 mV.

The grid was strengthened in M8 and M9 only. Signal routing uses M2 to M7 and no via
stack was added, so no signal track changed. ``make ir-study`` reads the layout with
OpenROAD's solver, the SRAMs at sign-off's power figures of 2.0 and the cells by area,
fed at the bump points of the layout itself; it read 2.0 within 1.3% of sign-off
(18.04 against 17.81 mV). With the constellation SRAM at 2 mW:

==============================================  ============  ============
Grid (study, VSS at correlator[2])              VSS           VDD worst
==============================================  ============  ============
2.0 grid                                        16.91 mV      15.14 mV
M8 over the macros 0.23 um wide where clear     16.85 mV      15.22 mV
M9 shifted 0.45 um, a ground strap mid-file     16.52 mV      15.73 mV
M9 widened to 1.7 um (1.0 um spacing)           16.29 mV      15.53 mV
==============================================  ============  ============

Halving M8's, M9's or the stacks' resistance each took off 2.4 to 2.9 mV, so no layer
alone set the drop; the register files' point lay 1.8 um from their nearest ground
stack. All three changes were kept: the M8 width where the bars leave room, the M9
offset that puts a ground strap across the middle of the east register files, and
the widest M9 that the rule's 1.0 um spacing allows. Sign-off's DRC passed on both.

Sign-off's ``ir`` on the 2.0 layout (release 2.1's release run ``release21``)
and on the 2.2 layout (runs ``t1300_rec`` and ``t_rec``), worst point of each rail:

=========  ================================  ================================
Grade      2.0, VDD / VSS                    2.2, VDD / VSS
=========  ================================  ================================
1.3 GHz    2.23% / 2.54% (constellation)     2.20% / 2.30% (correlator[3], [2])
1.2 GHz    2.19% / 2.50% (constellation)     2.17% / 2.28% (correlator[3], [2])
=========  ================================  ================================

Both rails stay within the goal of 2.4%, VSS by 0.10 points at 1.3 GHz (0.7 mV). The
worst points are now the east register files, whose drop is mostly the path from their
centre to the nearest stack; a larger cut would need more stacks over the register
files, which take M5 to M7 tracks, or the bumps nearer.

.. image:: ../doc/images/drop_2_0.png
   :alt: Static drop of release 2.0, VDD left and VSS right

.. image:: ../doc/images/drop_2_2.png
   :alt: Static drop of release 2.2, VDD left and VSS right

The maps (``scripts/drop_map.py`` on sign-off's voltage files of the 1.3 GHz runs,
``release21`` and ``t1300_rec``) show VDD left and VSS right, blue
at no drop to red at the block's 2.6%; each SRAM's single point is a framed square.

The row's pads find the slots' M9 straps by query. On the 2.2 abstract the top's
floorplan check found all 40 VDD and 40 VSS pads on their bumps, the supply over the
slots on M9, V9 and Pad only, and the grid stage landed the 80 pads through 582 V9
arrays, as in 2.1.

Constellation gate
------------------

The wrapper ``rrg_sram_64x28`` now holds an ``rrg_clock_gate`` on the free clock whose
enable is the SRAM's chip enable, ``symbol_accept || access_run``, and whose test
enable is ``scan_enable``. The specification's gate table and its reason were
updated (Clocks, resets and test). The directed test ``make gate-test`` runs APB
writes and read-backs of all 64 words with no symbols, isolated symbols each followed
by an idle cycle, runs of symbols, symbols beside constellation reads and shift, and
judges every edge at the SRAM pin against its access (22,493 edges, 388 pulses for
388 accesses on the RTL). It passes on the RTL at both periods and in four states and
on the final netlist (own checks), fails on the 2.1 netlist (73 pulses without access),
kills all 14 mutants of ``make gate-test-mutants`` (among them the gate enabled from
the pins' accepted symbol, which maps an isolated symbol to the previous lookup's
point) and covers all 247 points of the new logic (``make gate-test-coverage``).

Block power at TT from the own check ``power_shares`` (the bench's workload, idle and
partial runs on the extracted layout), 2.0 (release 2.1's build) against 2.2:

================  ==================  ==================  ==================
Grade             idle (mW)           partial load (mW)   full load (mW)
================  ==================  ==================  ==================
1.3 GHz, 2.0      5.47                23.17               73.39
1.3 GHz, 2.2      5.79                22.95               71.64
1.2 GHz, 2.0      5.16                21.49               67.85
1.2 GHz, 2.2      5.45                21.29               66.24
================  ==================  ==================  ==================

At full load the SRAMs draw 26.19 mW at 1.3 GHz against 27.80 mW, and the block
1.74 mW less. At idle the block draws 0.32 mW more: the SRAMs' share is their leakage
in both, and the clock tree's rises from 1.59 to 1.89 mW, since the new gate and the
advanced gates' tap buffers run on the free clock. The standard cells' shares are 9.9%
at idle (limit 12%) and 33.9% at partial load (limit 40%).

Residual registers
------------------

The residual output registers stay where 2.0 put them, beside the delay line in the
south-west. The composite reaches the block at the south edge and the residual leaves
at the north edge, so about 140 ps of route lies between them. Today it sits in the
output port's path, which keeps more than 170 ps of its 330 ps budget; moved beside
the pins, the registers would put that route into the subtract, round and saturate
stage, which had about +47 ps at 769.2 ps in release 1.3 (review row V4).

Views
-----

``make views`` wrote the 2.2 abstract (M9 straps open for the row's pads) and the
timing models of both modes, one corner a session with ``scan_enable`` free and the
reset arcs mended, and ``views/regnitz_rrg_2_2*`` are their copies under
``[[rebuilt]]``. The 2.0 and 2.1 views stay in ``views/`` as released; they came from
the 2.0 layout, which this flow no longer builds, so they are no longer rebuilt. The
abstract check holds the 2.2 abstract to 2.0's size and 191 signal pins; the supply
pins are left out of that comparison since the straps moved.

The row
-------

Function timing. In ``func`` the 48 lock-up latches are disabled
(``constraints/regnitz_rrg_quad_func_mode.sdc``): ``scan_enable`` is 0, so nothing
moves along the chains, and the latches had borrowed time so that sign-off's setup
figure read 0.0 ps. Disabling the latches rather than the slots' scan arcs keeps the
hold check from the ``scan_in`` ports into the first slot, and leaves no half-cycle
path from a latch into a flop. Both the cell and its check at D are disabled, since the
timer keeps a cell's checks when only the cell is named. The shift mode still times
the chains through the latches.

Chains. The top's layout swaps the 312 interface flops without reset (composite and
residual stages, the symbol slices' data registers) to ``SDFHx1`` after the floorplan
(``flow/quad/scan_insert.tcl``) and stitches each slot's flops after that slot's
``scan_out``, before the next lock-up latch or the ``scan_out`` port, by location after
global placement (``flow/quad/scan_stitch.tcl``). The link from one slot's
``scan_out`` to the next already runs round the slot through the margin where that
slot's interface flops stand, so the chains grow by little wire and each latch still
stands where a chain crosses between slot branches. Chain 0 (``pclk``) takes none; chains
1 to 12 take 21 flops and 13 to 15 take 20. The 12 control flops of the symbol slices
(asynchronous reset, so that ``symbol_ready`` falls as ``rst_n`` asserts) and the two
flops of the reset synchronizer stay off, since the kit has no scan flop with a reset
and synchronizers stay off chains. The tree's register pattern now takes scan flops,
and the tree stage stops if a cell other than a slot is left on a root net; without
the pattern fix it stops on the first composite flop. The equivalence proof holds
``scan_enable`` at 0 and reads a copy of the netlist with the stitched links joined
back to where the RTL has them.

==========================================  ====================  ==================================
Row (sign-off, runs ``quad21`` records       2.1                   2.2 (``quad1300_rec``,
and ``quad1300_rec``, ``quad_rec``)                                ``quad_rec``)
==========================================  ====================  ==================================
setup at 769.2 ps, SS                       0.0 ps (latches)      +50.5 ps, ``symbol_link[0]`` to
                                                                  ``g_port[0]`` slice ``slot_link[0]``
setup at 833.3 ps, SS                       0.0 ps (latches)      +114.6 ps, the same path
hold at FF                                  +2.2 ps               +9.1 ps
interface flops on chains                   0 of 326              312 of 326
chain lengths                               288, 3,328 to 3,332   288, 3,348 to 3,353
top's placed cells                          3,965                 4,131
top's drop at 1.3 GHz, VDD / VSS            0.359% / 0.358%       0.365% / 0.365%
==========================================  ====================  ==================================

The flush (``make quad-scan-shift``) passes all 16 chains through the four slots (288,
3,348, 3,349, 3,352 and 3,353 shifts) and fails on three new bad inputs: a scan input
among the top's flops tied low, a top flop taken off its chain, and one with its scan
enable tied low. ``make quad-clocks`` shows the 78 scan flops of each slot on that
slot's branch.

Four-state. ``make quad-four-state`` runs the row's netlist (the top's final netlist
with the block's in every slot) and its RTL from X, with a 40-cycle and a 3-cycle core
reset, traffic on all four slots and each reset alone in mid-traffic, and checks every
bit of ``residual_valid``, ``symbol_ready``, ``pready``, ``pslverr`` and ``irq``: 1,806
core checks and 36 to 39 APB checks a slot, none unknown. It fails on a netlist whose
``slot_valid`` flop of slice 2 lost its reset. Losing the reset of ``ready`` or
``skid_valid`` alone shows no unknown at a port, since both clear within one edge while
``slot_valid`` is held clear; the test script says so.

Flat run. ``make flat-timing`` on the 2.2 row (six runs, both modes, SS and FF, both
periods) passed: the model against flat lies within -1.02 to +0.31 ps in ``func``, and
is up to 103.4 ps pessimistic at ``symbol_ready`` in shift, as in 2.1. Flat setup at
769.2 ps reads +31.6 ps in the slots and +44.6 ps at the top, hold at FF +10.0 ps.

The locked bench
----------------

The block's locked bench starts back-to-back APB accesses by calling its step task
from itself, the pattern that Verilator 5.046 with ``--timing`` mis-evaluated at the
row. ``make apb-access-count`` rebuilds sign-off's own gate-level simulation from
sign-off's command, with the same Verilator, options and sources and one monitor
bound into the block, runs every test from sign-off's own arguments and compares the
accesses at the netlist's pins (``psel && penable && pready`` at a rising ``pclk``, with
direction and address) with the cases' programs and the bench's own count. On the 2.0
netlist of release 2.1 every one of 96 runs (12 tests, both grades, four starts)
agreed, the only missing accesses being the six that ``apb_reset`` cuts with
``presetn`` on purpose. A case with one access dropped fails. The run was repeated on
the 2.2 netlist in the build of the release run ``release22`` (run ``apbcount22``,
``make apb-access-count APB_COUNT_JOBS=8``, 5 min 40 s): "PASS 96 of 96 runs: every
issued access reached the netlist's pins". So every APB access of the locked bench
reaches the design in sign-off's netlist build of both netlists; the bench was not
changed.

Sign-off
--------

The block's runs ``t1300_rec`` and ``t_rec`` (``signoff run --record`` on the layout of
c182abf) passed in both grades::

    SIGNOFF PASS regnitz_rrg_t_1300: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS regnitz_rrg_t: 29 passed; not applicable: frozen, antenna, levels, faults, record

An earlier pair on the first 2.2 layout (``t1300_22``, ``t_22``) failed only ``record``,
since the wire length had moved by 2.9%, and its own spare check failed (above).

The row's runs ``quad1300_rec`` and ``quad_rec`` passed every check but ``equiv`` and
``rtl``, whose ``[[inserted]]`` entry named the slots' ``scan_in`` pins, which sign-off
takes only as top ports. Named as ``scan_out*`` alone, the proofs then found the 45
lock-up latches before slots 1 to 3 with other next states than in the RTL, since
their D now comes from the top's last scan flop. The latches carry only chain data, so
the entry holds their D pins at 0 on both sides in function mode, and ``equiv`` and
``rtl`` passed. Runs ``quad1300_fix`` and ``quad_fix`` repeated ``equiv``, ``rtl``,
``gatesim`` and ``power`` with the mended entry: all four passed in both grades (gatesim 20 of 20 items, power 4 of 4).

Release run
-----------

Run ``release22``: ``make signoff THREADS=8`` in a fresh clone of 0337e08 with an empty
build folder and an empty environment, 69 min (``real``), the two levels' lanes side by
side. It rebuilt the block and the row from committed files (final DEF md5 1d87b76b and
975fc4eb, as in ``rev22``) and ended::

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` holding 18 of 18 items in each configuration. The block's own checks
passed 12 of 12, the top's 4 of 4 (floorplan, scan flush, four-state run and the flat
run, which passed in six runs with no model more than 10 ps optimistic). Each block
configuration took about 19 min of sign-off (1,120 s and 1,176 s), each top
configuration about 35 min (2,099 s and 2,096 s). In the same clone ``make handoff
THREADS=8`` collected 15 files, every manifest row release 2.2 from commit 0337e08
(11 min 44 s), and ``make apb-access-count`` ran on its netlist build (above).

The logs of ``release22`` stayed on its machine, which was replaced before the
hand-in, so the run was repeated as ``release22b`` on the new machine: ``make signoff
THREADS=8`` in a fresh clone of bcb4a54 (records and documents only after 0337e08)
with an empty build folder and an empty environment. It rebuilt the final DEFs byte for
byte (md5 1d87b76b and 975fc4eb), held ``record`` at 18 of 18 items in each
configuration and ended::

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 12 passed, 0 failed
    own checks of the top: 4 passed, 0 failed

It took 152 min 36 s: 7 min for both layouts and the views, about 40 min for the block's
runs, 75 min for the top's and 29 min for the block's own checks after them, about
twice ``release22``'s times, as CI took 20 min 42 s there against 13 min 15 s. In the
same clone ``make handoff THREADS=8`` collected 15 files, every manifest row release
2.2 from commit bcb4a54 (28 min 33 s), and ``make apb-access-count APB_COUNT_JOBS=8``
gave "PASS 96 of 96 runs: every issued access reached the netlist's pins" (run
``apbcount22b``, 13 min).
