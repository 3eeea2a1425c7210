# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro closed at 1.2 GHz, with eight complex MAC lanes
(`LANES` = 8), about 60,000 placed cells and ten SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of `make route` at commit 48efc1f: ring and
constellation SRAMs in the west, tap and accumulator SRAMs in the south row, logic from
west to east, the APB port and clocks on the north edge.

## Status

This is **release 1.1**, commit 989a783, and both revisions are **signed off**.
Release 1.1 is a functional ECO on the routed layout of release 1.0: an accumulator read
that the correlator has taken now always completes with its value, a read that it has not
taken when the 4,096-cycle count expires changes nothing, and `ID` reads 0x5252_4702
(revision 2). `rtl/` and `tb/` stay at 1.0, every change of 1.1 is a patch in
[eco/](eco/README.rst), and the ECO runs as scripted stages on the 1.0 database, so the
floorplan, pins, clock tree and placement of 1.0 are kept. The ECO added 430 cells,
removed 317 and moved none ([runs/eco11.rst](runs/eco11.rst)).

![Cells added by the 1.1 ECO](doc/images/eco11_cells.png)

The picture shows the SRAMs and the 430 cells that the ECO added, from `make eco-picture`
on the 1.1 layout of run `eco11`: they sit in the register file's region in the
south-west, between the constellation SRAM and the tap SRAM, where the 317 removed cells
and the fill left room.

Release 1.0 is commit 42fbd16, with its layout built at commit 48efc1f. `make` still
rebuilds that layout exactly, and the 1.1 layout is made from it. `make signoff THREADS=8`
in a fresh clone of 989a783 rebuilt both layouts exactly and ended in
`SIGNOFF PASS regnitz_rrg: 30 passed` and `SIGNOFF PASS regnitz_rrg_1_1: 31 passed`, both
with `--release`, and in `9 passed, 0 failed` for the own checks of each, as recorded in
[runs/release11.rst](runs/release11.rst). Later commits add that record and documents only.

RTL freeze is declared at commit f441a58, the last commit that changed `rtl/`. The
outline fixed at freeze is a die of 214.272 x 133.92 um (28,695 um2, 1.6:1) with a core
of 205.632 x 125.28 um inside a 4.32 um margin, derived in the specification.

Figures below come from the sign-off runs and the project's own checks recorded in
[runs/](runs/README.rst): `full4` for 1.0 and `eco11` for 1.1. Where 1.1 differs from 1.0,
both are given.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps, setup uncertainty 25 ps | setup slack +38.2 ps, worst over modes and corners, in both releases | sign-off `slack`, `eco11`, `full4` |
| Hold, SS and FF | uncertainty 8 ps | hold slack +7.3 ps (FF); 1.0: +7.4 ps | sign-off `slack`, `eco11`, `full4` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | sign-off `slack`, `full4` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes (72 pclk flops, 832 or 833 clk flops) | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles (600 Msps) | 2.000 cycles per output | bench `workload`, `eco11`, `full4` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival | sign-off `sdc`, `clocks`, `full4` |
| Outline | 1.6:1 at 54% utilization | die 214.272 x 133.92 um (1.600), 54.0% at placement | floorplan check, sign-off goal `die_area_um2` |
| Pin edges | inputs west, residual east, APB, clocks and scan north | 41 west (M4), 30 east (M4), 120 north (M5) | floorplan and abstract checks |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M1 to M7, grid M8 and M9; 0 router violations | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 2.41%, VSS 2.66% from the bump pads, in both releases | sign-off `ir`, `eco11`, `full4` |
| SLVT share | at most 32% of cells | 7.8% | layout check |
| Full-load power | | 41.95 mW standard cells (10.82 mW clock tree), 45.52 mW SRAMs, TT, in both releases | `power_shares` |
| Idle power | at most 12% of full load | 10.1% (4.22 of 41.95 mW, standard cells, TT) | `power_shares` |
| Partial-load power | at most 40% of full load | 34.1% (14.30 of 41.95 mW) | `power_shares` |
| Clock tree | | clk 312.5 to 345.6 ps (skew 33.1 ps), pclk 234.4 to 242.1 ps (skew 7.6 ps) at SS; 1.0: clk skew 33.2 ps, pclk 234.4 to 241.6 ps (7.2 ps) | `clock_tree` |
| Size | about 50,000 cells plus ten SRAMs | 58,231 placed cells, 10 SRAMs; 1.0: 58,118 | sign-off `placement`, `eco11`, `cell_origins` |
| ECO bounds (1.1) | no 1.0 cell moved; added, removed and rerouted at most twice the estimate; hold at least +5 ps, setup at most 5 ps under 1.0 | 0 moved; 430 added (854), 317 removed (634), 1,309 nets rerouted (1,910); hold +7.3 ps, setup +38.2 ps (at least +33.2) | sign-off `frozen`, `goals`, `eco11` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the SRAM power) is an estimate.

## Hand-off package

    make handoff THREADS=8

builds the layout if needed and collects into `build/handoff` the GDS, the abstract
LEF, Liberty at SS, FF and TT, the netlist, SPEF at each corner, the SDC of the
function and shift modes, the power table at TT and `MANIFEST.csv` (each file with its
kind, corner or mode, checksum and commit). The abstract and the three timing models
are also committed in [views/](views/README.rst), and sign-off's `rebuilt` check holds
them equal to the ones built. [doc/integration.rst](doc/integration.rst) tells the chip
team how to place, feed, clock, reset and test the four instances.

    make handoff REVISION=1.1 THREADS=8

collects the same package of release 1.1 in `build/eco11/handoff`, and the manifest
gives the release of every file. The 1.1 abstract is the 1.0 abstract byte for byte,
because the ECO moved no pin, and the 1.1 timing models are committed beside 1.0's
with `_1_1` in their names.

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10); the flow from
synthesis to a filled, routed GDS with its hand-off views; every check of the sign-off
command that applies to this block, with `--release`, for 1.0 and for 1.1; the
project's own checks (scan flush, four-state, floorplan, layout, abstract, feed
points, clock tree, power) on both layouts; the 1.1 ECO with its patches, its scripted
stages on the 1.0 database and its own configuration with a `[frozen]` table and goals.

Nothing of the sign-off is open, so `signoff/pending` has no rows. These weaknesses,
found by probes or by reasoning, are known and left as they are:

- The IR figure holds only for the bump feed that the integration notes give as a
  requirement on the chip. The block leaves 4.1 mV on VDD and 2.4 mV on VSS of the 3%
  for the chip's own grid and package.
- Hold at the SRAM inputs is the smallest margin (+7.3 ps in 1.1, at an accumulator
  SRAM's read address at FF; +7.4 ps in 1.0, at a ring SRAM's write data), and it rests
  on the typical-only SRAM views.
- About 1,400 hold cells remain, most of them at SRAM inputs, whose views ask 50 ps of
  hold. 937 scan links still cross clock leaves where a chain moves between subtrees,
  and a few of them need padding.
- The four ring SRAMs and the tap SRAM run on the free clock, and the kit's views charge
  their clock energy whatever the chip enable, so the block draws 21.7 mW in idle at TT:
  4.2 mW in the standard cells and 16.8 mW in these five SRAMs (estimates of the views).
- No capture-mode constraints, test patterns or fault coverage come with the block.
- A write that races a short core reset can take effect and still end with `pslverr`.
  An accumulator read-and-clear cut short by an APB reset can clear the accumulator
  without returning its value. No run covers an APB reset while a read waits for the
  correlator's answer after the 4,096-cycle expiry.
- `presetn` must be applied before `rst_n` is released at power-up
  ([doc/interface.rst](doc/interface.rst)).
- Three mutants of the main draw survive: a step bit that recovers by the last beat at
  eight lanes, the correlator's clock-hold counter (power only), and a pairing tag that
  only moves term timing that the specification leaves free.
- The views have not been used in a chip-level run, and the four instances have not
  been timed together in a flat run of the chip.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the testbench at `LANES` 6 and 10, synthesis, the flow to stitched
placement, the placement gate in both modes, the floorplan check, equivalence of the
netlist with the RTL, sign-off's early check on the placed design, and the 1.1
configuration's `lock`, `design`, `bench` and `mutants` on the patched copy of the
sources (`make eco-function`), in about eleven minutes.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, runs the
sign-off command with `--release` and the project's own checks on 1.0, then makes the
1.1 ECO on the 1.0 database (`make eco`) and runs the sign-off and the own checks of
1.1, in about 80 minutes.
The layout stages repeat exactly only at a fixed thread count, and the committed views
were built at 8 threads, so `rebuilt` holds only at `THREADS=8`. Other targets:
`make help`.

The project needs these tools on the machine: the sign-off command `signoff`, which
judges the design and whose verdict alone counts; Verilator; OpenROAD; KLayout; and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, pipeline, scheduling, clocks, floorplan, grid |
| [doc/interface.rst](doc/interface.rst) | ports, register map, collisions, resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline and pins, supply feed and drop, power, clocks, port timing, resets and scan for chip integration |
| [views/README.rst](views/README.rst) | committed abstract and timing models |
| [eco/README.rst](eco/README.rst) | release 1.1: its patches and how the ECO runs on the 1.0 database |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
