# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro closed at 1.2 GHz, with eight complex MAC lanes
(`LANES` = 8), about 60,000 placed cells and ten SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of `make route` at commit bbe131d: ring and
constellation SRAMs in the west, tap and accumulator SRAMs in the south row, logic from
west to east, the APB port and clocks on the north edge.

## Status

The design is **signed off**: the whole sign-off run `full3` on the layout of commit
bbe131d ended in `SIGNOFF PASS regnitz_rrg: 29 passed` (not applicable: frozen,
antenna, rebuilt, levels, faults), and the project's own checks ended in
`own checks: 7 passed, 0 failed`.

RTL freeze is declared at commit f441a58, the last commit that changed `rtl/`. After
it, an RTL change needs a reason from a report, a review or a failing test. At freeze
the outline is a core of 202.77 x 126.90 um (25,731 um2) in a die of
211.41 x 135.54 um (28,655 um2).

Figures below come from the whole sign-off run `full3` and the project's own checks on
the layout of commit bbe131d (`make signoff`), recorded in [runs/](runs/README.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps, setup uncertainty 25 ps | setup slack +36.8 ps, worst over modes and corners | sign-off `slack` |
| Hold, SS and FF | uncertainty 8 ps | hold slack +1.1 ps | sign-off `slack` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | sign-off `slack` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes (72 pclk flops, 832 or 833 clk flops) | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles (600 Msps) | 2.000 cycles per output | bench `workload` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival; port skew 15 ps | sign-off `sdc`, `clocks` |
| Outline | 1.6:1 at 54% utilization | 202.77 x 126.90 um (1.598), 54.0% at floorplan | floorplan check |
| Pin edges | inputs west, residual east, APB, clocks and scan north | 41 west, 30 east, 120 north | floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (M1 for pin access), grid M8 and M9; 0 router violations | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 2.63%, VSS 2.89% from the bump pads | sign-off `ir` |
| SLVT share | at most 32% of cells | 8.8% | layout check |
| Idle power | at most 12% of full load | 9.6% (4.0 of 41.7 mW, standard cells, TT) | `power_shares` |
| Partial-load power | at most 40% of full load | 33.8% (14.1 of 41.7 mW) | `power_shares` |
| Clock tree | | clk 317 to 348 ps (skew 31 ps), pclk 213 to 222 ps (skew 10 ps) at SS | `clock_tree` |
| Size | about 50,000 cells plus ten SRAMs | 59,730 placed cells, 10 SRAMs | sign-off `placement` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the macro power) is an estimate.

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10); the flow from
synthesis to a filled, routed GDS with its hand-off views; every check of the sign-off
command that applies to this block; the project's own checks (scan flush, four-state,
floorplan, layout, clock tree, power shares).

Nothing of the sign-off is open, so `signoff/pending` has no rows. These weaknesses,
found by probes or by reasoning, are known and left as they are:

- The hold slack of +1.1 ps (an accumulator SRAM read address at FF) and the VSS drop
  margin of 0.8 mV (the single-cut V5 in the register files' via stacks) are thin.
- About 3,100 hold cells serve scan links between flops on different clock leaves.
  Ordering the chains by leaf after the clock tree would cut them.
- The ring and tap SRAMs run on the free clock, so the block draws 21 mW in idle, of
  which the standard cells take 4 mW.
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

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the testbench at `LANES` 6 and 10, synthesis, the flow to stitched
placement, the placement gate in both modes, the floorplan check, equivalence of the
netlist with the RTL, and sign-off's early check on the placed design, in about six
minutes.

    make signoff

rebuilds everything from a clean checkout to GDS and the hand-off views (GDS, abstract
LEF, Liberty at SS and FF, netlist, SPEF, SDC in `build/flow/lanes8/views`), runs the
sign-off command, then the project's own checks, in about 37 minutes on 12 threads. Other targets:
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
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
