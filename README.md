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

This is **release 1.0**, commit 42fbd16, and the design is **signed off**. The release
layout was built at commit 48efc1f; later commits change documents, views and checks
only. `make signoff THREADS=8` in a fresh clone of 42fbd16 rebuilt that layout exactly
and ended in `SIGNOFF PASS regnitz_rrg: 30 passed` with `--release` (not applicable:
frozen, antenna, levels, faults) and `own checks: 9 passed, 0 failed`, as recorded in
[runs/release.rst](runs/release.rst). Commits after 42fbd16 add that record and
documents only.

RTL freeze is declared at commit f441a58, the last commit that changed `rtl/`. The
outline fixed at freeze is a die of 214.272 x 133.92 um (28,695 um2, 1.6:1) with a core
of 205.632 x 125.28 um inside a 4.32 um margin, derived in the specification.

Figures below come from sign-off run `full4` and the project's own checks on the layout
of commit 48efc1f, recorded in [runs/](runs/README.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps, setup uncertainty 25 ps | setup slack +38.2 ps, worst over modes and corners | sign-off `slack`, `full4` |
| Hold, SS and FF | uncertainty 8 ps | hold slack +7.4 ps (FF) | sign-off `slack`, `full4` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | sign-off `slack`, `full4` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes (72 pclk flops, 832 or 833 clk flops) | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles (600 Msps) | 2.000 cycles per output | bench `workload`, `full4` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival | sign-off `sdc`, `clocks`, `full4` |
| Outline | 1.6:1 at 54% utilization | die 214.272 x 133.92 um (1.600), 54.0% at placement | floorplan check, sign-off goal `die_area_um2` |
| Pin edges | inputs west, residual east, APB, clocks and scan north | 41 west (M4), 30 east (M4), 120 north (M5) | floorplan and abstract checks |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M1 to M7, grid M8 and M9; 0 router violations | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 2.41%, VSS 2.66% from the bump pads | sign-off `ir`, `full4` |
| SLVT share | at most 32% of cells | 7.8% | layout check |
| Full-load power | | 41.95 mW standard cells (10.82 mW clock tree), 45.52 mW SRAMs, TT | `power_shares` |
| Idle power | at most 12% of full load | 10.1% (4.22 of 41.95 mW, standard cells, TT) | `power_shares` |
| Partial-load power | at most 40% of full load | 34.1% (14.30 of 41.95 mW) | `power_shares` |
| Clock tree | | clk 312.5 to 345.7 ps (skew 33.2 ps), pclk 234.4 to 241.6 ps (skew 7.2 ps) at SS | `clock_tree` |
| Size | about 50,000 cells plus ten SRAMs | 58,118 placed cells, 10 SRAMs | sign-off `placement`, `cell_origins` |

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

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10); the flow from
synthesis to a filled, routed GDS with its hand-off views; every check of the sign-off
command that applies to this block, with `--release`; the project's own checks (scan
flush, four-state, floorplan, layout, abstract, feed points, clock tree, power).

Nothing of the sign-off is open, so `signoff/pending` has no rows. These weaknesses,
found by probes or by reasoning, are known and left as they are:

- The IR figure holds only for the bump feed that the integration notes give as a
  requirement on the chip. The block leaves 4.1 mV on VDD and 2.4 mV on VSS of the 3%
  for the chip's own grid and package.
- Hold at the SRAM inputs is the smallest margin (+7.4 ps, write data of a ring SRAM
  at FF), and it rests on the typical-only SRAM views.
- About 1,400 hold cells remain, most of them at SRAM inputs, whose views ask 50 ps of
  hold. 937 scan links still cross clock leaves where a chain moves between subtrees,
  and a few of them need padding.
- The four ring SRAMs and the tap SRAM run on the free clock, and the kit's views charge
  their clock energy whatever the chip enable, so the block draws 21.7 mW in idle at TT:
  4.2 mW in the standard cells and 16.8 mW in these five SRAMs (estimates of the views).
- No capture-mode constraints, test patterns or fault coverage come with the block.
- A write that races a short core reset can take effect and still end with `pslverr`.
  An accumulator read-and-clear cut short by an APB reset can clear the accumulator
  without returning its value. The 4,096-cycle read timeout can fire in the two cycles
  between the correlator taking a firmware access and answering it, which only a
  4,096-cycle stream of framing errors reaches.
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
netlist with the RTL, and sign-off's early check on the placed design, in about six
minutes.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, runs the
sign-off command with `--release`, then the project's own checks, in about 32 minutes.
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
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
