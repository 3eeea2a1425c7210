# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro closed at 1.2 GHz, with eight complex MAC lanes
(`LANES` = 8), about 58,000 placed cells and ten SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.2 from `make final-picture` (the flow of
commit aa3ab42, run `record12`): ring and constellation SRAMs in the west, tap and
accumulator SRAMs in the south row, logic from west to east, the APB port and clocks
on the north edge.

## Status

This is **release 1.2**, commit 2224a45, and it is **signed off**. Release 1.2 is a
power revision of 1.1 on a new layout. Each of the four ring SRAMs, the tap SRAM and
the read and write ports of the four accumulator register files now has a clock gate
of its own that passes only the edges at which that port is accessed, forced on in
core reset and by `scan_enable`. The function, the registers (`ID` still reads
0x5252_4702), the outline and every pin are those of 1.1. The block draws 5.3 mW at
idle instead of 21.7 mW, and 67.1 mW at full load instead of 87.5 mW.

![SRAM clock gates](doc/images/sram_gates.png)

The picture is `make gate-picture` on the same layout: the ten SRAMs, the 13 gates and
the buffers at the SRAM clock pins, each gate in the nearest free site beside its
SRAM's clock pin.

What changed since 1.1:

- The four 1.1 patches are folded into `rtl/`, `model/`, `tb/` and `tests/`, which now
  equal the locked 1.1 testbench, cases and model. `make` builds 1.2 from them and
  applies no patch.
- `rtl/rrg_sram_256x64.sv` and `rtl/rrg_sram_64x64_1r1w.sv` hold the SRAM clock gates.
  The ring's gate enables are registered a cycle ahead, the tap SRAM's is the
  scheduler's enable register, and the register-file ports take their own enables.
  The specification's clock table gives each gate ([doc/specification.rst](doc/specification.rst)),
  and review rows P1 to P3 the cases they open ([doc/design_review.rst](doc/design_review.rst)).
- The layout places every pin as in the 1.1 abstract, fixes each gate by its SRAM
  before global placement and hangs it one tree level above the leaf buffers.
- The power check holds the whole-block totals, and the abstract check compares the
  pins and the size with the 1.1 abstract. `make sram-clocks` is the project's own test
  of the gates.

The estimate, the layout and the figures of 1.1 and 1.2 side by side are in
[runs/power12.rst](runs/power12.rst). The figures below come from run `record12`
(sign-off with `--record` and the own checks on the 1.2 layout), and where 1.1
differs its figure from run `eco11` is given.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps, setup uncertainty 25 ps | setup slack +37.6 ps, worst over modes and corners; 1.1: +38.2 ps | sign-off `slack` |
| Hold, SS and FF | uncertainty 8 ps | hold slack +7.5 ps (FF); 1.1: +7.3 ps | sign-off `slack` |
| SRAM clock gate enables | met at SS | +68.4 ps worst (register file write gates), ring and tap gates +259 ps and more | sign-off `slack`, [runs/power12.rst](runs/power12.rst) |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | sign-off `slack` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes (72 pclk flops, 832 or 833 clk flops) | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles (600 Msps) | 2.000 cycles per output | bench `workload` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival | sign-off `sdc`, `clocks` |
| Outline | 1.6:1 at 54% utilization | die 214.272 x 133.92 um (1.600), 54.0% at placement, equal to 1.1 | floorplan and abstract checks |
| Pins | those of 1.1 | all 193 pins equal to `views/regnitz_rrg_1_1.lef` in name, layer, edge and position | abstract check |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M1 to M7, grid M8 and M9; 0 router violations | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 1.96%, VSS 2.14% from the bump pads; 1.1: 2.41%, 2.66% | sign-off `ir` |
| SLVT share | at most 32% of cells | 3.4%; 1.1: 7.9% | layout check |
| Block power, idle | at most 7.0 mW | 5.31 mW (4.02 standard cells, 1.29 SRAMs); 1.1: 21.66 mW | `power_shares` |
| Block power, partial load | at most 32.0 mW | 21.39 mW; 1.1: 41.69 mW | `power_shares` |
| Block power, full load | at most 84.0 mW | 67.13 mW (41.39 standard cells with 10.29 clock tree, 25.74 SRAMs); 1.1: 87.47 mW | `power_shares` |
| Standard-cell idle power | at most 12% of full load | 9.7% (4.02 of 41.39 mW); 1.1: 10.1% | `power_shares` |
| Standard-cell partial-load power | at most 40% of full load | 33.7% (13.97 of 41.39 mW); 1.1: 34.1% | `power_shares` |
| Clock tree | | clk 287.6 to 336.6 ps (skew 49.0 ps with the SRAM pins, 31.4 ps over the registers), pclk 192.0 to 202.1 ps at SS; 1.1: clk 312.5 to 345.6 ps (33.1 ps) | `clock_tree`, sign-off `clocks` |
| Size | about 50,000 cells plus ten SRAMs | 57,814 placed cells with 1,150 hold cells, 10 SRAMs; 1.1: 58,231 with 1,429 | sign-off `placement` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the SRAM power) is an estimate.

`make signoff THREADS=8` in a fresh clone of 2224a45 took 34 minutes, rebuilt the 1.2
layout and views exactly and ended in `SIGNOFF PASS regnitz_rrg: 30 passed` with
`--release` and in `9 passed, 0 failed` for the own checks, and `make handoff` there
packed release 1.2 ([runs/release12.rst](runs/release12.rst)). `.ci/run` passed 8 of 8
in 7 minutes in a fresh clone of 3041c56, which exports FLOW_HOME from the Makefile for
callers without it. The other later commits add records and documents only.

RTL freeze for 1.0 was declared at commit f441a58. The outline fixed then is a die of
214.272 x 133.92 um (28,695 um2, 1.6:1) with a core of 205.632 x 125.28 um inside a
4.32 um margin, derived in the specification, and every release since keeps it.

## Earlier releases

| Release | Commit | Layout | Views in `views/` |
|---|---|---|---|
| 1.0 | 42fbd16 | built at 48efc1f | `regnitz_rrg_1_0.*` |
| 1.1 | 989a783 | functional ECO on the 1.0 layout | `regnitz_rrg_1_1.*` |
| 1.2 | 2224a45 | new layout with the SRAM clock gates | `regnitz_rrg_1_2.*` |

To rebuild an earlier release, check out its commit in a clone of its own and run its
own targets there:

    git worktree add ../regnitz-rrg-1.1 989a783
    cd ../regnitz-rrg-1.1
    make signoff THREADS=8          # 1.0, then the 1.1 ECO on it, both signed off
    make handoff REVISION=1.1 THREADS=8

At 42fbd16, `make signoff THREADS=8` and `make handoff THREADS=8` rebuild 1.0 alone.
Both commits rebuild their layouts exactly at eight threads. Their sign-off `lock`
check compares `tb/` with the locked testbench of today, which is 1.1's, so at the
1.0 sources it fails; everything else rebuilds as it was recorded.

## Hand-off package

    make handoff THREADS=8

builds the layout if needed and collects into `build/handoff` the GDS, the abstract
LEF, Liberty at SS, FF and TT, the netlist, SPEF at each corner, the SDC of the
function and shift modes, the power table at TT and `MANIFEST.csv` (each file with its
kind, corner or mode, checksum, release and commit). The abstract and the three
timing models are also committed in [views/](views/README.rst), and sign-off's
`rebuilt` check holds them equal to the ones built.
[doc/integration.rst](doc/integration.rst) tells the chip team how to place, feed,
clock, reset and test the four instances and what 1.2 changes for them. Software
cannot tell 1.1 from 1.2, since `ID` is the same. The manifest can, by its release
column and the checksums of the GDS, the netlist and the timing models. The 1.2
abstract is byte for byte the 1.1 abstract.

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10 on the 1.2 RTL);
the flow from synthesis to a filled, routed GDS with its hand-off views; every check
of the sign-off command that applies to this block, with `--release`; the project's
own checks (scan flush, four-state, floorplan, layout, abstract with the 1.1 pins,
feed points, clock tree, power with the 1.2 totals) on the 1.2 layout; the own test
of the SRAM clock gates; the three power targets of 1.2.

Nothing of the sign-off is open, so `signoff/pending` has no rows. These weaknesses,
found by probes or by reasoning, are known and left as they are:

- What is left of the free-running SRAM clocks: the constellation SRAM has no gate of
  its own and runs whenever the intake's root gate is on (2.36 mW at full load, where a
  gate would save about 1.0 mW), because its lookups follow `symbol_valid` in the same
  cycle. Every other SRAM port is gated.
- The own test of the gates judges the RTL with its cell models. It does not look at
  glitches or at the enable's timing against the gate's latch (sign-off's clock-gating
  checks cover the timing), and the locked bench never shifts, so the gates' scan
  behaviour is covered only by the shift-mode timing, the floorplan check and the
  scan flush.
- The gated SRAMs are clocked before the registers (the register files up to 18 ps
  before the earliest register), which trades setup at their inputs for hold. The
  smallest hold margin, +7.5 ps at a register file's write data at FF, rests on the
  typical-only SRAM views.
- The estimate of 1.2 was written into its record after a first trial layout had run
  to try the flow's new steps (no power was measured on it), not before any layout.
- The IR figure holds only for the bump feed that the integration notes give as a
  requirement on the chip. The block leaves 7.3 mV on VDD and 6.0 mV on VSS of the 3%
  for the chip's own grid and package.
- About 1,150 hold cells remain: 472 at SRAM inputs, whose views ask 50 ps of hold,
  169 on scan links where a chain moves between clock subtrees, and the rest on
  functional paths.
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
- The block is about 58,000 placed cells against the plan's 50,000, because register
  policy keep, scan, the clock tree and repair add cells; `LANES` stays 8 for
  throughput.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the testbench at `LANES` 6 and 10, the own test of the SRAM clock gates
(`make sram-clocks`), synthesis, the flow to stitched placement, the placement gate in
both modes, the floorplan check, equivalence of the netlist with the RTL and sign-off's
early check on the placed design, in about 7 minutes.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, and runs the
sign-off command with `--release` and the project's own checks, in about 35 minutes.
The layout stages repeat exactly only at a fixed thread count, and the committed views
were built at 8 threads, so `rebuilt` holds only at `THREADS=8`. The scripts of a
functional ECO on the routed layout are kept for the next ECO
([eco/README.rst](eco/README.rst)). Other targets: `make help`.

The project needs these tools on the machine: the sign-off command `signoff`, which
judges the design and whose verdict alone counts; Verilator; OpenROAD; KLayout; and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, pipeline, scheduling, clocks and clock gates, floorplan, grid |
| [doc/interface.rst](doc/interface.rst) | ports, register map, collisions, resets |
| [doc/integration.rst](doc/integration.rst) | releases, hand-off views, outline and pins, supply feed and drop, power, clocks, port timing, resets and scan for chip integration |
| [views/README.rst](views/README.rst) | committed abstracts and timing models of each release |
| [eco/README.rst](eco/README.rst) | how a functional ECO runs on the routed layout |
| [tb/own/README.rst](tb/own/README.rst) | the own test of the SRAM clock gates |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
