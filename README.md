# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro in two speed grades on one layout, 1.2 GHz and
1.3 GHz, with eight complex MAC lanes (`LANES` = 8), about 58,700 placed function
cells, 627 spare cells (80 of them used by the metal-only ECO of release 1.3.1) and ten
SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.3 from `make final-picture` (the flow of
commit 72ad506, run `record13`): ring and constellation SRAMs in the west, tap and
accumulator SRAMs in the south row, logic from west to east, the APB port and clocks
on the north edge, and the 33 clusters of spare cells in yellow. Release 1.3.1 keeps
every cell of it; [doc/images/eco131_metal.png](doc/images/eco131_metal.png) (`make
eco-picture`, run `record131`) shows the SRAMs, the 80 spare cells that it uses and the
wires of the 138 nets that it routes again, in their layers' colours.

## Status

**Release 2.0 is in progress on main.** It is Regnitz-RRG-T, the tall derivative
(outline 1:1.6, width to height, pins on the south, north and west edges) with the
function of release 1.3.1 folded into `rtl/`, `tb/`, `model/` and `tests/`, and the ID
revision taken from eight metal-programmable tie cells. On main, `signoff lock` passes
and the locked testbench passes on the folded RTL. Its layout is not built yet, so
nothing of 2.0 is signed off. The text below describes releases 1.3 and 1.3.1, which
stay as released at commit 119c305 and rebuild from there; their configurations,
patches and CI steps are no longer on main.

This is **release 1.3.1**, a metal-only ECO of release 1.3 (commit 85be00c). It adds `STATUS.clipped` (bit 7, set by every residual whose I or Q
saturated), its enable `IRQ_MASK[7]` and revision 3 in `ID` (0x5252_4703)
([doc/interface.rst](doc/interface.rst)). Every cell of the 1.3 layout keeps its
master, orientation and place, fill included; 80 of its 594 spare cells are rewired,
so only the masks of M1 to M7 and V1 to V6 change and M8, M9, V7 and V8 are those of
1.3.

Release 1.3.1 is **not signed off**: in both grades every sign-off check passes but
one goal of the ECO, setup no more than 5 ps under 1.3's, which three attempts missed
by 1.2 ps (+20.8 ps at 769.2 ps against +22.0, +84.9 ps at 833.3 ps against +86.1).
The new branch from the residual's saturation select to the nearest spare cluster,
21.7 um away, costs the residual path 6 ps, and no nearer spare or other net holds the
out-of-range term. Both rows stand in `signoff/pending`, so the 1.3.1 verdicts are
`SIGNOFF OPEN`, and `SIGNOFF FAIL` on that goal alone with `--release`, which excuses
nothing. Release 1.3 stays **signed off in both grades** (`SIGNOFF PASS`).

What changed since 1.3:

- `eco/patches/` holds the RTL, model, testbench and case changes as patches that
  `make` applies to a copy; `rtl/`, `tb/`, `tests/` and `model/` are unchanged and
  `signoff lock` passes. The out-of-range terms of I and Q are registered in spare flops
  beside the residual and combined a cycle later; the accesses to ID, `STATUS` and
  `IRQ_MASK` are decoded from the request as it is latched, and the new read bits are
  ORed in after the answer register, so the register file's read path gains no load.
- The metal-only stage runs from a clean checkout on the routed 1.3 database
  ([eco/README.rst](eco/README.rst)): spare flops paired with the new registers,
  cones found by `scripts/eco_patch.py`, mapped onto the spare types and given free
  spares by `scripts/spare_map.py`, reconnected by `flow/metal_eco.tcl`, and routed
  with every other net held as special wiring (`flow/metal_route.tcl`,
  `scripts/def_splice.py`).
- `signoff/regnitz_rrg_1_3_1.toml` and `regnitz_rrg_1300_1_3_1.toml` sign off the ECO in
  each grade, with a `[frozen]` table against the 1.3 DEF (ports, pins, pin order,
  outline, base layers, clock tree with the 11 spare flops under `except`, layers M8,
  M9, V7 and V8) and the ECO's goals. `make signoff` builds 1.3, then 1.3.1 on it, and
  runs all four configurations with `--release` and the own checks on both layouts.

The estimate, the three attempts and the figures of both releases side by side are in
[runs/eco131.rst](runs/eco131.rst), and the bench's record in
[runs/eco131_bench.rst](runs/eco131_bench.rst). The figures below come from run
`record131` (sign-off with `--record` of both 1.3.1 configurations and `make
eco-own-checks` on the 1.3.1 layout); where 1.3 differs, its figure from run
`record13` is given.

| Target | Limit | Measured, 1.3 GHz grade | Measured, 1.2 GHz grade | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup uncertainty 25 ps | 769.2 ps (1.3 GHz), 833.3 ps (1.2 GHz) | setup slack +20.8 ps at 769.2 ps; 1.3: +27.0 ps | +84.9 ps at 833.3 ps; 1.3: +91.1 ps | sign-off `slack` |
| ECO setup goal | no more than 5 ps under 1.3 | +20.8 ps against +22.0 ps: **missed by 1.2 ps**, pending | +84.9 ps against +86.1 ps: **missed by 1.2 ps**, pending | sign-off `goals` |
| Hold, SS and FF | uncertainty 8 ps; ECO goal +5 ps | +5.6 ps (FF); 1.3: +6.5 ps | +5.6 ps | sign-off `slack`, `goals` |
| ECO cells | none added, removed, moved or resized | 0, 0, 0, 0 | the same layout | sign-off `frozen`, `goals` |
| ECO nets rerouted | at most 154 (twice the estimate) | 141 | the same layout | sign-off `frozen`, `goals` |
| Layers kept | M8, M9, V7, V8 and the base layers | unchanged; the change uses M1 to M7 and V1 to V6 | the same layout | sign-off `frozen`, `scripts/def_splice.py` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | met | sign-off `slack` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes; the 11 used spare flops are off the chains | met | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles | 2.000 cycles per output (650 Msps) | 2.000 (600 Msps) | bench `workload` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival | met | sign-off `sdc`, `clocks` |
| Outline and pins | 1.6:1 at 54% utilization; the pins of 1.2 | die 214.272 x 133.92 um; all 193 pins equal to `views/regnitz_rrg_1_2.lef` | the same layout | abstract check, sign-off `frozen` |
| Routing layers | signals M1 to M7, power M8 and M9 | as 1.3; 0 router violations | the same layout | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | 2.16% at 57.4 mW, as 1.3 | 2.14% at 56.0 mW, as 1.3 | sign-off `ir` |
| Block power, idle | at most 7.0 mW | 5.48 mW; 1.3: 5.47 mW | 5.17 mW; 1.3: 5.16 mW | `power_shares` |
| Block power, partial load | at most 32.0 mW | 23.04 mW; 1.3: 23.02 mW | 21.38 mW; 1.3: 21.36 mW | `power_shares` |
| Block power, full load | at most 84.0 mW | 73.05 mW (45.25 standard cells with 11.15 clock tree, 27.80 SRAMs); 1.3: 73.02 mW | 67.54 mW; 1.3: 67.51 mW | `power_shares` |
| Standard-cell idle power | at most 12% of full load | 9.3% (4.20 of 45.25 mW); 1.3: 9.2% | 9.3% | `power_shares` |
| Standard-cell partial-load power | at most 40% of full load | 33.4% (15.10 of 45.25 mW) | 33.4% | `power_shares` |
| Clock tree | | clk 293.1 to 347.6 ps (skew 54.6 ps with the SRAM pins), pclk 172.5 to 177.7 ps at SS; 1.3: clk 293.1 to 346.7 ps (53.6 ps) | the same layout | `clock_tree`, sign-off `clocks` |
| Size | about 50,000 cells plus ten SRAMs | 59,323 placed cells as in 1.3: 58,696 function cells and 627 spare cells, 80 of these now used; 10 SRAMs | the same layout | sign-off `placement`, `check_spares` |
| Spare cells | about 1% of the cells, clustered, tied, fixed | 80 used in 13 clusters (69 gates, 11 flops); 514 left tied and open (48 `NAND2`, 46 `INV`, 55 flops, 33 each of `BUF`, `NAND3`, `NOR3`, `AOI22`, `XOR2`, `XNOR2`, and 23 to 30 of the rest) | the same layout | `check_spares --used` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the SRAM power) is an estimate.

`make signoff THREADS=8` in a fresh clone of 19b73f9 rebuilt the 1.3 and 1.3.1 layouts
exactly and ended in `SIGNOFF PASS regnitz_rrg: 30 passed` and `SIGNOFF PASS
regnitz_rrg_1300: 30 passed` with `--release`;
1.3.1 ended in `SIGNOFF FAIL regnitz_rrg_1_3_1: 30 passed; failed: goals` and
`SIGNOFF FAIL regnitz_rrg_1300_1_3_1: 30 passed; failed: goals`, the goal being the pending setup goal, which `--release` does not
excuse, and every other check, `record` and `rebuilt` included, passing. The own checks
passed 10 of 10 on the 1.3.1 layout; on the 1.3 layout, byte for byte the one whose own
checks passed 10 of 10 at 85be00c, the first nine passed and the power check was
stopped unfinished to land in time. Three runs side by side outgrew the machine's
memory and the first 1.3.1 run at 1.3 GHz was stopped by the kernel; it was repeated
in the same clone, and `make signoff` now runs two lanes (0d086bc), which has not yet
run from a fresh clone. `make handoff REVISION=1.3.1` there packed release 1.3.1 in
both grades ([runs/release131.rst](runs/release131.rst)).

RTL freeze for 1.0 was declared at commit f441a58. The outline fixed then is a die of
214.272 x 133.92 um (28,695 um2, 1.6:1) with a core of 205.632 x 125.28 um inside a
4.32 um margin, derived in the specification, and every release since keeps it.

## Earlier releases

| Release | Commit | Layout | Views in `views/` |
|---|---|---|---|
| 1.0 | 42fbd16 | built at 48efc1f | `regnitz_rrg_1_0.*` |
| 1.1 | 989a783 | functional ECO on the 1.0 layout | `regnitz_rrg_1_1.*` |
| 1.2 | 2224a45 | new layout with the SRAM clock gates | `regnitz_rrg_1_2.*` |
| 1.3 | 85be00c | new layout at 769.2 ps with spare cells, signed off at 1.3 and 1.2 GHz | `regnitz_rrg_1_3.*` |
| 1.3.1 | 19b73f9 (record 119c305) | metal-only ECO on the 1.3 layout | `regnitz_rrg_1_3_1.*` |

Main builds only the tall derivative 2.0. To rebuild an earlier release, check out
its commit in a clone of its own and run its own targets there:

    git worktree add ../regnitz-rrg-1.3.1 119c305
    cd ../regnitz-rrg-1.3.1
    make signoff THREADS=8          # 1.3, then the 1.3.1 ECO on it, all four configurations
    make handoff THREADS=8          # 1.3
    make handoff REVISION=1.3.1 THREADS=8

At 989a783 the same targets rebuild 1.0 and the 1.1 ECO on it (`make handoff
REVISION=1.1`), at 42fbd16 they rebuild 1.0 alone, and at 2224a45 they rebuild 1.2 (run
those two with `FLOW_HOME` set in the environment, which their Makefile does not yet
export). Each commit rebuilds its layouts exactly at eight threads. Their sign-off
`lock` check compares the project with today's locked files, so it fails at every one
of them: today's locked testbench, model and cases are 1.3.1's patched copies, which
differ from the files committed before 2.0, and the derivative's limits files are
missing there. The recorded verdicts of those releases stand as recorded, and
everything but `lock` rebuilds as it was.

## Hand-off package

    make handoff REVISION=1.3.1 THREADS=8

builds the layouts if needed and collects release 1.3.1 into `build/eco/handoff` (and,
without `REVISION`, release 1.3 into `build/handoff`): the GDS, the abstract
LEF, Liberty at SS, FF and TT, the netlist, SPEF at each corner, the functional SDC of
each grade and the shift SDC, the power table at TT of each grade and `MANIFEST.csv`
(each file with its kind, grade, corner or mode, checksum, release and commit). The abstract and the three
timing models are also committed in [views/](views/README.rst), and sign-off's
`rebuilt` check holds them equal to the ones built.
[doc/integration.rst](doc/integration.rst) tells the chip team how to place, feed,
clock, reset and test the four instances, which SDC each grade uses, and what 1.3.1
changes for them: software sees `STATUS.clipped`, `IRQ_MASK[7]` and `ID` revision 3,
and a chip that has 1.3 needs new masks of M1 to M7 and V1 to V6 only. Software cannot
tell 1.1, 1.2 and 1.3 apart, since their `ID` is the same; the manifest can, by its
release column and the checksums of the GDS, the netlist and the timing models. The
1.3.1 abstract holds the lines of the 1.3 abstract, which is byte for byte the 1.2 and
1.1 abstract, with the two supply pins listed first.

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10 on the 1.3 RTL and,
patched, on the 1.3.1 RTL, at 833.3 ps and on cases for that period at 769.2 ps); the
flow from synthesis to a filled, routed GDS with its hand-off views; the metal-only ECO
stage of 1.3.1 from a clean checkout; every check of the sign-off command that applies
to this block, with `--release`, in both grades of 1.3, and every check but one goal in
both grades of 1.3.1; the project's own checks (spare cells, scan flush, four-state,
floorplan, layout, abstract with the 1.2 pins, feed points, clock tree, power of both
grades) on both layouts; the own test of the SRAM clock gates; the power targets at both
frequencies in both releases.

Open: the ECO's setup goal of 1.3.1 in both grades, 1.2 ps short after three attempts
(`signoff/pending`, [runs/eco131.rst](runs/eco131.rst)). 1.3 has no open item. These
weaknesses, found by probes or by reasoning, are known and left as they are:

- The 11 spare flops of 1.3.1 have no scan input, so scan no longer reaches them, and
  their cones are tested by the functional bench only. The clip terms have no reset;
  `residual_valid` qualifies them, and no run can tell that qualifier from its absence.
  The answer bits' clear outside the answer state cannot be seen at the ports either.
- The 1.3.1 patch uses 69 spare gates where the cones of the patched synthesis need 53,
  because a cluster holds one `AND2`, `OR2`, `NOR2`, `AOI21` and `OAI21`, and the gates
  spread over 13 clusters; the longest new net spans 132 um.
- The five access selects of 1.3.1 hang on the access registers' gated clock leaf and
  add load to it; they are new crossings from the bridge, listed as qualified.
- The sign-off `rtl` check takes about 50 minutes on the 1.3.1 layout, because the new
  registers carry the names of their spare flops, so `make signoff` runs the four
  configurations in two lanes side by side.
- The locked testbench cannot run all twelve tests at 769.2 ps. Its committed cases
  count 12 `clk` cycles in each 10 ns `pclk` period, and at 769.2 ps there are 13, so
  `accumulator_races` misses its expected tally at `LANES` 8 and 10 (3 reads served and
  7 timed out, against at least 4 and 3). It stays in `make bench` as a listed miss.
  The design's answer at 13 cycles is judged by `make bench-1300`, which runs all twelve
  tests at 769.2 ps on cases that the same model writes for 13 cycles, and passes at
  `LANES` 6, 8 and 10; those cases are generated, not locked. Both sign-off
  configurations therefore run the bench at 833.3 ps (`design_1300.json` gives 0.8333 ns
  as the bench period and 0.7692 ns as the target), and only the 1.3 GHz grade's power
  check runs the `workload` at 769.2 ps, where it passes. Sign-off's `gatesim`,
  `coverage` and `mutants` of the 1.3 GHz grade thus run at 833.3 ps.
- One spare cluster, at (197.1, 16.8) um in the south-east corner, has no logic near
  it, because placement leaves that corner empty; it is kept so that the grid stays the
  same from layout to layout. A spare flop has no reset and no scan input, so logic
  built from it is outside the chains.
- What is left of the free-running SRAM clocks: the constellation SRAM has no gate of
  its own and runs whenever the intake's root gate is on (2.55 mW at full load at 1.3
  GHz, where a gate would save about 1.1 mW), because its lookups follow `symbol_valid`
  in the same cycle. Every other SRAM port is gated.
- The own test of the gates judges the RTL with its cell models. It does not look at
  glitches or at the enable's timing against the gate's latch (sign-off's clock-gating
  checks cover the timing), and the locked bench never shifts, so the gates' scan
  behaviour is covered only by the shift-mode timing, the floorplan check and the
  scan flush.
- The gated SRAMs are clocked before the registers, which trades setup at their
  inputs for hold. The smallest hold margin, +6.5 ps at FF at the `composite_link[2]`
  input in both grades, rests on the port budget of 0 ps minimum delay, and the SRAM
  input margins rest on the typical-only SRAM views.
- The IR figure holds only for the bump feed that the integration notes give as a
  requirement on the chip. The block leaves 7.1 mV on VDD and 5.9 mV on VSS of the 3%
  (at the 1.3 GHz grade's workload) for the chip's own grid and package.
- 946 hold cells remain: 479 drive SRAM inputs, whose views ask 50 ps of hold, 199 drive
  scan inputs where a chain moves between clock subtrees, and the rest functional
  paths.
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
- The block is about 58,700 placed function cells against the plan's 50,000, because
  register policy keep, scan, the clock tree and repair add cells; `LANES` stays 8 for
  throughput.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`, and `lock`, `design` and `bench` of the 1.3 GHz grade), the testbench at
`LANES` 6 and 10 at both periods with `make bench-1300`, the same checks of the 1.3.1
configurations on the patched copy (`make eco-function`: `lock`, `design`, `bench`,
`mutants`) and its bench at `LANES` 6, 8 and 10 (`make eco-bench-lanes`), the own test
of the SRAM clock gates (`make sram-clocks`), the power table check's own test,
synthesis, the flow to stitched placement with the spare cells, the placement gate in
both modes, the floorplan check, equivalence of the netlist with the RTL and sign-off's
early check on the placed design in both grades. `.ci/run` passed 11 of 11 in a fresh clone of 9d3fd66 with an
empty environment in 33 minutes, with a sign-off run beside it on the machine.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, 1.3 and then
the metal-only ECO 1.3.1 on it, and runs the sign-off command with `--release` for the
four configurations and the project's own checks on both layouts, in two lanes side
by side. The layout stages repeat exactly only at a fixed thread count, and the
committed views were built at 8 threads, so `rebuilt` holds only at `THREADS=8`. The
metal-only ECO and the scripts of the functional ECO of 1.1 are described in
[eco/README.rst](eco/README.rst). Other targets: `make help`.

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
| [eco/README.rst](eco/README.rst) | how the metal-only ECO of 1.3.1 runs on the routed layout |
| [tb/own/README.rst](tb/own/README.rst) | the own test of the SRAM clock gates |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
