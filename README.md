# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro in two speed grades on one layout, 1.2 GHz and
1.3 GHz, with eight complex MAC lanes (`LANES` = 8), about 58,700 placed function
cells, 627 spare cells and ten SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.3 from `make final-picture` (the flow of
commit 72ad506, run `record13`): ring and constellation SRAMs in the west, tap and
accumulator SRAMs in the south row, logic from west to east, the APB port and clocks
on the north edge, and the 33 clusters of spare cells in yellow.

## Status

This is **release 1.3**, commit 85be00c, and it is **signed off in both grades**.
Release 1.3 is a speed grade of 1.2 on a new layout. The layout is closed at 769.2 ps
(1.3 GHz, one output per two cycles at 650 Msps) and signed off there with
`signoff/regnitz_rrg_1300.toml`, and at the specification's 833.3 ps with
`signoff/regnitz_rrg.toml`. The function, the RTL, the registers (`ID` still reads
0x5252_4702), the outline and every pin are those of 1.2. The layout also carries
33 clusters of spare cells for metal-only ECOs.

What changed since 1.2:

- A grade's functional SDC sets only the core period and sources the shared functional
  constraints (`constraints/regnitz_rrg_func.sdc` at 833.3 ps,
  `constraints/regnitz_rrg_1300_func.sdc` at 769.2 ps). Synthesis and layout read the
  1.3 GHz one; crossing and reset bounds take 769.2 ps in both grades.
- Synthesis aimed at 769.2 ps met the period after layout with SLVT on 2.5% of the
  cells, so no RTL change was needed. The routed repair runs in rounds until the
  extracted wires meet its margins.
- `flow/spare_cells.tcl` fixes 33 clusters of 18 spares and a tie cell each before
  global placement ([doc/specification.rst](doc/specification.rst), "Spare cells"), and
  the own check `check_spares` finds every cluster in the final netlist and DEF.
- The power check measures both grades and holds both tables, the hand-off packs the
  SDC and the power table of each grade, and its manifest names the release and the
  grade of each file.
- `make bench` runs the twelve tests at both periods and `make bench-1300` runs them at
  769.2 ps on cases written for that period (see the first open item below).

The baseline, the attempts with their failing classes before and after, and the
figures beside 1.2's are in [runs/speed13.rst](runs/speed13.rst). The figures below
come from run `record13` (sign-off with `--record` for both grades and the own checks
on the 1.3 layout), and where 1.2 differs its figure from run `record12` is given.

| Target | Limit | Measured, 1.3 GHz grade | Measured, 1.2 GHz grade | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup uncertainty 25 ps | 769.2 ps (1.3 GHz), 833.3 ps (1.2 GHz) | setup slack +27.0 ps at 769.2 ps; the 1.2 layout read -26.5 ps there | +91.1 ps at 833.3 ps; 1.2: +37.6 ps | sign-off `slack` |
| Hold, SS and FF | uncertainty 8 ps | +6.5 ps (FF, `composite_link[2]` to its register); 1.2: +7.5 ps | +6.5 ps | sign-off `slack` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | met | sign-off `slack` |
| Scan shift | 100 MHz, 16 chains | met; every chain flushes | met | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles | 2.000 cycles per output (650 Msps) | 2.000 (600 Msps) | bench `workload` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met from the mean clock arrival | met | sign-off `sdc`, `clocks` |
| Outline | 1.6:1 at 54% utilization | die 214.272 x 133.92 um (1.600), equal to 1.2 | the same layout | floorplan and abstract checks |
| Pins | those of 1.2 | all 193 pins equal to `views/regnitz_rrg_1_2.lef` in name, layer, edge and position | the same layout | abstract check |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M1 to M7, grid M8 and M9; 0 router violations | the same layout | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 1.98%, VSS 2.16% at 57.3 mW; 1.2: 1.96%, 2.14% | VDD 1.96%, VSS 2.14% at 56.0 mW | sign-off `ir` |
| SLVT share | at most 32% of cells | 2.5% (1,459 cells, 18.2 uW of leakage at TT against 2.0 uW for the same cells in LVT); 1.2: 3.4% | the same layout | layout check, `slvt_leakage.py` |
| Block power, idle | at most 7.0 mW | 5.47 mW (4.18 standard cells, 1.29 SRAMs) | 5.16 mW; 1.2: 5.31 mW | `power_shares` |
| Block power, partial load | at most 32.0 mW | 23.02 mW | 21.36 mW; 1.2: 21.39 mW | `power_shares` |
| Block power, full load | at most 84.0 mW | 73.02 mW (45.22 standard cells with 11.13 clock tree, 27.80 SRAMs) | 67.51 mW; 1.2: 67.13 mW | `power_shares` |
| Standard-cell idle power | at most 12% of full load | 9.2% (4.18 of 45.22 mW) | 9.3%; 1.2: 9.7% | `power_shares` |
| Standard-cell partial-load power | at most 40% of full load | 33.4% (15.08 of 45.22 mW) | 33.4%; 1.2: 33.7% | `power_shares` |
| Clock tree | | clk 293.1 to 346.7 ps (skew 53.6 ps with the SRAM pins, 41.6 ps over the registers), pclk 172.5 to 177.7 ps at SS; 1.2: clk 287.6 to 336.6 ps (49.0 ps) | the same layout | `clock_tree`, sign-off `clocks` |
| Size | about 50,000 cells plus ten SRAMs | 59,323 placed cells: 58,696 function cells with 946 hold cells, and 627 spare cells; 10 SRAMs; 1.2: 57,814 with 1,150 hold cells | the same layout | sign-off `placement`, `check_spares` |
| Spare cells | about 1% of the cells, clustered, tied, fixed | 33 clusters, 594 spares and 33 tie cells (1.06%) | the same layout | `check_spares` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the SRAM power) is an estimate.

`make signoff THREADS=8` in a fresh clone of 85be00c took 66 minutes, rebuilt the 1.3
layout and views exactly and ended in `SIGNOFF PASS regnitz_rrg: 30 passed` and
`SIGNOFF PASS regnitz_rrg_1300: 30 passed` with `--release`, and in `10 passed, 0
failed` for the own checks; `make handoff` there packed release 1.3 in both grades
([runs/release13.rst](runs/release13.rst)). `.ci/run` passed 9 of 9 in 9 minutes in a
fresh clone of dce4bfe with an empty environment; the commits after 85be00c add the
release record, the README's figures and this line.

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

To rebuild an earlier release, check out its commit in a clone of its own and run its
own targets there:

    git worktree add ../regnitz-rrg-1.1 989a783
    cd ../regnitz-rrg-1.1
    make signoff THREADS=8          # 1.0, then the 1.1 ECO on it, both signed off
    make handoff REVISION=1.1 THREADS=8

At 42fbd16, `make signoff THREADS=8` and `make handoff THREADS=8` rebuild 1.0 alone,
and at 2224a45 they rebuild 1.2 (run them with `FLOW_HOME` set in the environment, which
that commit's Makefile does not yet export). Each of these commits rebuilds its layout
exactly at eight threads. Their sign-off `lock` check compares the project with the
locked files of today: at 42fbd16 the testbench differs (today's is 1.1's), and before
1.3 the locked limits of the 1.3 GHz grade are missing, so `lock` fails there;
everything else rebuilds as it was recorded.

## Hand-off package

    make handoff THREADS=8

builds the layout if needed and collects into `build/handoff` the GDS, the abstract
LEF, Liberty at SS, FF and TT, the netlist, SPEF at each corner, the functional SDC of
each grade and the shift SDC, the power table at TT of each grade and `MANIFEST.csv`
(each file with its kind, grade, corner or mode, checksum, release and commit). The abstract and the three
timing models are also committed in [views/](views/README.rst), and sign-off's
`rebuilt` check holds them equal to the ones built.
[doc/integration.rst](doc/integration.rst) tells the chip team how to place, feed,
clock, reset and test the four instances, which SDC each grade uses, and what 1.3
changes for them. Software cannot tell 1.1, 1.2 and 1.3 apart, since `ID` is the same.
The manifest can, by its release column and the checksums of the GDS, the netlist and
the timing models. The 1.3 abstract is byte for byte the 1.2 and 1.1 abstract.

## Closed and open

Closed: specification, interface and review table; bit-exact reference model and the
self-checking testbench (twelve runs, passing at `LANES` 6, 8 and 10 on the 1.3 RTL,
which is 1.2's, at 833.3 ps, and on cases for that period at 769.2 ps); the flow from
synthesis to a filled, routed GDS with its hand-off views; every check of the sign-off
command that applies to this block, with `--release`, in both grades; the project's
own checks (spare cells, scan flush, four-state, floorplan, layout, abstract with the
1.2 pins, feed points, clock tree, power of both grades) on the 1.3 layout; the own
test of the SRAM clock gates; the power targets at both frequencies.

Nothing of the sign-off is open, so `signoff/pending` has no rows. These weaknesses,
found by probes or by reasoning, are known and left as they are:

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
`LANES` 6 and 10 at both periods with `make bench-1300`, the own test of the SRAM clock
gates (`make sram-clocks`), the power table check's own test, synthesis, the flow to
stitched placement with the spare cells, the placement gate in both modes, the
floorplan check, equivalence of the netlist with the RTL and sign-off's early check on
the placed design in both grades, in about 9 minutes.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, and runs the
sign-off command with `--release` for both grades and the project's own checks, in
about 66 minutes.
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
