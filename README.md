# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared
over APB. The block is one flat ASAP7 hard macro closed at 1.2 GHz, with eight complex
MAC lanes (`LANES` = 8), about 55,000 placed cells and ten SRAMs.

![Placed layout](doc/images/placement.png)

The picture is the stitched placement of `make place` (run "placement 1" in
[runs/](runs/README.rst)): ring and constellation SRAMs in the west, tap and
accumulator SRAMs in the south row, logic from west to east.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow up to
stitched placement are in place; the clock tree, routing and the whole sign-off run
are not done yet. RTL freeze has not been declared.

Figures below come from commit 60d5090 unless the row names another run.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833.3 ps, setup uncertainty 25 ps | WNS -13.1 ps at stitched placement, ideal clocks | `make place` | open |
| Hold at FF | uncertainty 8 ps | not run | | open |
| APB clock | 10 ns, uncertainty 300 ps | no violating path at placement | `make place` | open |
| Throughput | one output per 2 cycles (600 Msps) | 2.000 cycles per output | bench `workload` | met |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | constrained from the mean clock arrival | `make early` | checked before the tree |
| Outline | 1.6:1 at 54% utilization | 203.4 x 126.9 um (1.603), 54.2% | `make gate` | met at placement |
| Pin edges | inputs west, residual east, APB, clocks and scan north | as placed | `make gate` | met |
| Routing layers | signals M1 to M7, grid M8 and M9 | set in the flow | flow settings | not routed yet |
| Static IR drop | 3% per rail | 1.2% (estimate, every M9 strap fed) | `make place` | open |
| SLVT share | at most 32% of cells | 0.9% | placed DEF | met at placement |
| Idle power | at most 12% of full load | not measured | | open |
| Partial-load power | at most 40% of full load | not measured | | open |
| Scan | 16 chains at 100 MHz | 16 chains stitched (72 pclk flops, about 832 clk flops each) | `make gate` | stitched, not simulated |
| Size | about 50,000 cells plus ten SRAMs | 55,629 placed cells, 10 SRAMs | placed DEF | as planned |

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10); sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks; `structure` and
`crossings` on the placed netlist; the early constraint check on the placed design.

Open: clock tree, routing, ECO, GDS and hand-off views; the whole sign-off run in both
modes; the project's own scan, four-state, power and IR scripts; RTL freeze. Known
weaknesses are listed in the run records.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the testbench at `LANES` 6 and 10, synthesis, the flow to stitched
placement, the placement gate in both modes, the floorplan check, equivalence of the
netlist with the RTL, and sign-off's early check on the placed design. Other targets:
`make help`.

The project needs these tools on the machine: the sign-off command `signoff`, which
judges the design and whose verdict alone counts; Verilator; OpenROAD; KLayout; and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, pipeline, scheduling, clocks, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, register map, collisions, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
