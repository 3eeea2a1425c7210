# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro in two speed grades on one layout, 1.2 GHz and
1.3 GHz, with eight complex MAC lanes (`LANES` = 8), 53,412 placed function cells,
960 spare cells, 16 revision tie cells and ten SRAMs.

![Routed layout of release 2.0](doc/images/routed_2_0.png)

The picture is the routed layout of release 2.0, Regnitz-RRG-T, from `make
final-picture` (the flow of commit aad43c5, run `record20`): a die of 135.0 x 216.0 um,
all ten SRAMs upright on the east side with their pin edges facing west into the
logic, the composite and symbol pins on the south edge, the residual pins on the north
edge, the APB port, clocks, resets and scan on the west edge, and the 40 clusters of
spare cells in yellow.

## Status

This is **release 2.0**, commit 9597d0d. It is **signed off in both grades**: in a
fresh clone of 9597d0d, `make signoff THREADS=8` rebuilt the layout exactly and ended in
`SIGNOFF PASS regnitz_rrg_t_1300: 30 passed` and `SIGNOFF PASS regnitz_rrg_t: 30 passed`
with `--release`, and the project's own checks passed 11 of 11 on that layout. The
commits after 9597d0d add records and documents only; nothing that the build reads
changed.

Release 2.0 is Regnitz-RRG-T, the tall derivative for the next hub chip, whose four
instances stand side by side between the channelizer (south) and the demodulators
(north). It has the function and registers of release 1.3.1 in an outline of 1:1.6
(width to height) and keeps the module name `regnitz_rrg`, so a chip holds either the
wide or the tall macro ([doc/integration.rst](doc/integration.rst)).

What changed since 1.3.1:

- The function of 1.3.1 is folded into `rtl/` in the ordinary way (commit fdab9dc):
  the residual stage registers a clipped flag beside the residual, the register file
  widens `STATUS`, `IRQ_MASK` and the clear to eight bits, and `ID` reads 0x5252_4703.
  The ECO's structure is gone (no selects latched from the request, no bits ORed in
  after the answer register). `tb/`, `model/` and `tests/` are 1.3.1's patched copies,
  byte for byte, and `signoff lock` passes. The port timing is that of 1.3.1, cycle
  for cycle, as the locked bench shows ([runs/fold20_bench.rst](runs/fold20_bench.rst)).
- The revision byte of `ID` comes from eight tie cells, one per bit, each beside a twin
  of the other value (`rtl/rrg_revision.sv`). Synthesis and layout keep them, and the
  read logic takes their nets. A revision change moves a bit's wire from one tie to
  its twin on M2 to M4 and V1 to V3 (`make revision-trial`, [eco/README.rst](eco/README.rst)).
- A new outline, 135.0 x 216.0 um (29,160 um2, height over width 1.600, utilization
  53.95%), with the pins on new edges, placed by query from a floorplan description per
  outline (`flow/floorplans/tall_b.tcl`; the wide block's `wide.tcl` stays beside it).
  Two candidates were placed and routed globally; candidate B, every SRAM on the east
  side facing west, was taken ([runs/floorplan20.rst](runs/floorplan20.rst)).
- 40 spare clusters, each with 1.3's mix plus a second `AND2`, `OR2`, `NOR2`, `AOI21`
  and `OAI21`, placed over the logic of a trial placement so that every flop lies
  within 20 um of one (17.6 um at most). The clock roots stand beside the `clk` and
  `pclk` pins on the west edge.
- New own checks of the floorplan (aspect, utilization, pin edges, macro orientation and
  spacing), the revision cells and the spare distance, each seen failing on a bad
  input ([runs/own_checks20.rst](runs/own_checks20.rst)).
- `signoff/regnitz_rrg_t.toml` (1.2 GHz) and `signoff/regnitz_rrg_t_1300.toml` (1.3 GHz)
  judge the one layout with the locked limits files `regnitz_rrg_t.limits.toml` and
  `regnitz_rrg_t_1300.limits.toml`, copied unchanged. The configurations, patches and
  CI steps of 1.3 and 1.3.1 left main; they stay at 119c305.

## Targets of release 2.0

Figures of 2.0 come from run `record20` (sign-off with `--record` of both
configurations on the release layout, built by the flow of commit aad43c5, and `make
own-checks` on it; commit f6bb5a0 records them), and the release run of 9597d0d below
rebuilt the same layout byte for byte and repeated its verdicts, figures and power
tables. 1.3's figures come from run `record13`. The
details, the worst paths and their causes are in [runs/release20.rst](runs/release20.rst).

| Target | Limit | 2.0, 1.3 GHz grade (1.3 beside) | 2.0, 1.2 GHz grade (1.3 beside) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup uncertainty 25 ps | 769.2 ps (1.3 GHz), 833.3 ps (1.2 GHz) | setup slack +22.0 ps at 769.2 ps (1.3: +27.0) | +86.1 ps at 833.3 ps (1.3: +91.1) | sign-off `slack` |
| Hold, SS and FF | uncertainty 8 ps | +5.8 ps at FF (1.3: +6.5) | +5.8 ps (1.3: +6.5) | sign-off `slack` |
| Hold cells | | 1,068: 38 from inputs, 595 into SRAM pins, 138 into scan inputs, 297 between registers (1.3: 946; 88, 506, 197, 155) | the same layout | `scripts/hold_cells.py` |
| APB clock | 10 ns, uncertainty 300 ps | met in both modes | met | sign-off `slack` |
| Scan shift | 100 MHz, 16 chains | met; all 16 chains flush (72, 832 and 833 flops) | met | sign-off `slack`, `scan_shift` |
| Throughput | one output per 2 cycles | 2.000 cycles per output (650 Msps) | 2.000 (600 Msps) | bench `workload` |
| Port budgets | composite 330 ps, symbol 375 ps, residual 330 ps, APB 4 ns | met; residual outputs +174.1 ps, symbol +52.9 ps in the flow's timing | met; +238.2 ps, +117.0 ps | sign-off `sdc`, `clocks` |
| Die area | 28,600 to 29,600 um2 | 135.0 x 216.0 um, 29,160 um2 (1.3: 214.272 x 133.92 um, 28,695 um2) | the same layout | sign-off `goals`, floorplan check |
| Outline and pins | 1:1.6 within 0.5%, 54% utilization within half a point, pins by edge | height over width 1.6000, 53.95% (1.3: 1.6:1, 54.77%); 41 pins south, 30 north, 120 west, 2 supply | the same layout | floorplan and abstract checks |
| Macros | upright; 10.8 um of logic before each pin edge, 30 um between facing pin edges, none before a pin group | ten upright, all pin edges west, none facing another | the same layout | floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 router violations | the same layout | sign-off `routing`, layout check |
| Static IR drop | 3% per rail | VDD 2.23%, VSS 2.54% at 57.4 mW (1.3: 1.98%, 2.16%) | 2.19%, 2.50% at 56.1 mW (1.3: 1.96%, 2.14%) | sign-off `ir` |
| Block power, idle | at most 7.0 mW | 5.47 mW (1.3: 5.47) | 5.16 mW (1.3: 5.16) | `power_shares` |
| Block power, partial load | at most 32.0 mW | 23.17 mW (1.3: 23.02) | 21.49 mW (1.3: 21.36) | `power_shares` |
| Block power, full load | at most 84.0 mW | 73.39 mW: 45.59 standard cells with 11.62 clock tree, 27.80 SRAMs (1.3: 73.02) | 67.85 mW (1.3: 67.51) | `power_shares` |
| Standard-cell idle power | at most 12% of full load | 9.2% (1.3: 9.2%) | 9.2% (1.3: 9.3%) | `power_shares` |
| Standard-cell partial-load power | at most 40% of full load | 33.4% (1.3: 33.4%) | 33.4% (1.3: 33.4%) | `power_shares` |
| SLVT cells | at most 32% | 2.2% (1,303 cells; 1.3: 2.5%) | the same layout | sign-off `placement` |
| Clock tree from the west root | | clk 291.7 to 346.8 ps at SS, skew 55.1 ps (1.3: 293.1 to 346.7, 53.6); pclk 144.6 to 154.7 ps (1.3: 172.5 to 177.7) | the same layout | `clock_tree`, sign-off `clocks` |
| Size | about 50,000 cells plus ten SRAMs | 59,670 placed cells: 53,412 function, 489 scan buffers, 1,150 clock buffers, 1,068 hold cells, 2,575 other repair cells, 960 spare cells, 16 revision cells (1.3: 59,323 with 627 spares); 10 SRAMs | the same layout | `scripts/cell_classes.py`, sign-off `placement` |
| Spare cells | clustered, tied, fixed; every flop within 20 um of a cluster | 40 clusters of 24 cells; largest distance 17.6 um (1.3: 33 clusters, about 21 um) | the same layout | `check_spares` |
| Revision cells | eight tie pairs, twin within 3 um, fixed | revision 0x03, twins 0.16 um apart | the same layout | `check_revision` |

The SRAM views are the kit's typical-only abstracts, so every figure at an SRAM pin
(its timing, its share of the drop, the SRAM power) is an estimate.

The release run (`release20`, [runs/release20.rst](runs/release20.rst)) was `make
signoff THREADS=8` in a fresh clone of 9597d0d with an empty build folder, run with
only `PATH`, `HOME`, `TERM` and `FLOW_HOME` in the environment. It took 40 minutes.
Its final DEF is byte for byte the one of run `record20` (md5 9ec43594), sign-off's
`rebuilt` check held the built views equal to the committed ones, and `record` passed
18 of 18 against `runs/signoff.csv`:

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 11 passed, 0 failed
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults

RTL freeze for 2.0 was declared at commit fdab9dc. The outline fixed then, 135.0 x
216.0 um with a core of 126.36 x 207.36 um inside a 4.32 um margin, is derived in the
specification (Floorplan, Outline) and printed by `scripts/outline.py`. RTL freeze for
1.0 was at commit f441a58, and the wide outline of 214.272 x 133.92 um held from 1.0 to
1.3.1.

## Earlier releases

| Release | Commit | Layout | Views in `views/` |
|---|---|---|---|
| 1.0 | 42fbd16 | built at 48efc1f | `regnitz_rrg_1_0.*` |
| 1.1 | 989a783 | functional ECO on the 1.0 layout | `regnitz_rrg_1_1.*` |
| 1.2 | 2224a45 | new layout with the SRAM clock gates | `regnitz_rrg_1_2.*` |
| 1.3 | 85be00c | new layout at 769.2 ps with spare cells, signed off at 1.3 and 1.2 GHz | `regnitz_rrg_1_3.*` |
| 1.3.1 | 19b73f9 (record 119c305) | metal-only ECO on the 1.3 layout, not signed off (one ECO goal missed by 1.2 ps) | `regnitz_rrg_1_3_1.*` |
| 2.0 | 9597d0d | tall derivative, new layout, built at aad43c5 | `regnitz_rrg_2_0.*` |

Main builds only 2.0. To rebuild an earlier release, check out its commit in a clone
of its own and run its own targets there:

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
everything but `lock` rebuilds as it was. Run `rebuild131` showed it for 1.3 and
1.3.1: in a clone of 119c305, `make route THREADS=8` and `make eco THREADS=8` gave the
1.3 DEF with md5 341f894a and the 1.3.1 DEF with md5 723b619e, both as recorded in
`runs/release131.rst` at 119c305, and `signoff run signoff/regnitz_rrg.toml --only
lock` failed there with "49 of 89 locked files are missing or changed". 1.0, 1.1 and
1.2 were not rebuilt in this release.

## Hand-off package

    make handoff THREADS=8

builds the layout if needed and collects release 2.0 into `build/handoff`: the GDS, the
abstract LEF, Liberty at SS, FF and TT, the netlist, SPEF at each corner, the
functional SDC of each grade and the shift SDC, the power table at TT of each grade and
`MANIFEST.csv` (each file with its kind, grade, corner or mode, checksum, release and
commit). In the release clone it packed 14 files, every manifest row with release 2.0 and commit 9597d0d. The abstract and the three timing models are also committed
in [views/](views/README.rst) as `regnitz_rrg_2_0.*`, and sign-off's `rebuilt` check
holds them equal to the ones built. [doc/integration.rst](doc/integration.rst) tells
the chip team how to place, feed, clock, reset and test the four instances of the tall
macro, which SDC each grade uses, and what 2.0 changes for them: a new outline and new
pin edges, the same ports, registers and port timing as 1.3.1, and `ID` 0x5252_4703.
Software cannot tell 1.3.1 from 2.0, since their `ID` is the same; the manifest can, by
its release column and the checksums.

## Closed and open

Closed: the fold-in of 1.3.1 into the RTL, with the locked testbench passing at
`LANES` 6, 8 and 10 at 833.3 ps and on the 769.2 ps cases with only 1.3.1's listed
miss, coverage and mutants on the new RTL and an own test that kills all 38 mutants of
the new logic; the metal-programmable revision cells, kept through synthesis and
layout and proved equal to the RTL; the tall outline, pins and floorplan with the study
of two candidates; the spare clusters; the flow from synthesis to a filled, routed GDS
with its hand-off views; every check of the sign-off command that applies to this
block, in both grades with `--release` from a fresh clone; the project's own checks (netlist, spare cells,
revision cells, scan flush, four-state, floorplan, layout, abstract, feed points,
clock tree, power of both grades) on the 2.0 layout; the power targets at both
frequencies.

Open: no target of release 2.0 is open, and `signoff/pending` is empty. These weaknesses, found by probes or by
reasoning, are known and left as they are:

- The residual registers stay with the delay line in the south-west of the logic, so
  the residual pins on the north edge lie 120 um from them on average (floorplan study). The outputs keep
  +174.1 ps of their 330 ps budget at 769.2 ps, so nothing was moved; a chip that
  tightens the budget would need them nearer the north edge.
- The floorplan study compares one run of each candidate with one set of settings, so
  it shows no spread between runs; B led at every stage compared.
- Two spare clusters lie in the channels between SRAM columns, where they serve few
  flops. They are kept, since the check asks for every flop's distance, not for every
  cluster's use.
- The drop rose by 0.25 points on VDD and 0.38 on VSS against 1.3, with its worst point
  at the constellation SRAM at the core's south edge; the cause was not analysed. The
  block leaves 5.4 mV on VDD and 3.2 mV on VSS of the 3% (at the 1.3 GHz grade's
  workload) for the chip's own grid and package, and the figure holds only for the bump
  feed that the integration notes give as a requirement on the chip.
- 1,068 hold cells remain, 122 more than in 1.3: 595 drive SRAM inputs, whose views ask
  50 ps of hold, 138 drive scan inputs where a chain moves between clock subtrees, and
  the rest functional paths. The smallest hold margin, +5.8 ps at FF at the
  `symbol_link[3]` input, rests on the port budget of 0 ps minimum delay.
- One mutant of the new logic, which drops `held_valid` from the clipped flag, differs
  only while the reference is unknown after reset; only the own test's four-state run
  kills it.
- The revision trial changed one bit (0x03 to 0x07). The other seven bits use the same
  script and stage but have not been moved on the layout.
- The floorplan check's own test needs a wide DEF, release 1.3's or one that `make
  place FLOW_DIR=build/flow/wide FLOORPLAN=wide` builds; without it the test fails
  rather than skips, and it is not among the CI steps.
- The locked testbench cannot run all twelve tests at 769.2 ps. Its committed cases
  count 12 `clk` cycles in each 10 ns `pclk` period, and at 769.2 ps there are 13, so
  `accumulator_races` misses its expected tally at `LANES` 8 and 10. It stays in `make
  bench` as a listed miss. `make bench-1300` runs all twelve tests at 769.2 ps on cases
  that the same model writes for 13 cycles, and passes at `LANES` 6, 8 and 10; those
  cases are generated, not locked. Both sign-off configurations therefore run the bench
  at 833.3 ps, and only the 1.3 GHz grade's power check runs the `workload` at 769.2 ps.
- The constellation SRAM has no clock gate of its own and runs whenever the intake's
  root gate is on, because its lookups follow `symbol_valid` in the same cycle. Every
  other SRAM port is gated. The own test of the gates judges the RTL with its cell
  models; it does not look at glitches or at the enable's timing against the gate's
  latch (sign-off's clock-gating checks cover the timing).
- A spare flop has no reset and no scan input, so logic built from it is outside the
  chains. No capture-mode constraints, test patterns or fault coverage come with the
  block.
- A write that races a short core reset can take effect and still end with `pslverr`.
  An accumulator read-and-clear cut short by an APB reset can clear the accumulator
  without returning its value. `presetn` must be applied before `rst_n` is released at
  power-up ([doc/interface.rst](doc/interface.rst)).
- Three mutants of the main draw survive, as in earlier releases: a step bit that
  recovers by the last beat at eight lanes, the correlator's clock-hold counter (power
  only), and a pairing tag that only moves term timing that the specification leaves
  free.
- The views have not been used in a chip-level run, and the four instances have not
  been timed together in a flat run of the chip.
- The block is about 53,400 placed function cells against the plan's 50,000, because
  register policy keep and scan add cells; `LANES` stays 8 for throughput.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs, step by step, sign-off's function checks of `regnitz_rrg_t` (`lock`, `design`,
`bench`, `coverage`, `mutants`) and of `regnitz_rrg_t_1300` (`lock`, `design`,
`bench`), the testbench at `LANES` 6 and 10 at both periods with `make bench-1300`, the
own test of the SRAM clock gates, the own test of `STATUS.clipped`, `IRQ_MASK[7]` and
`ID`, the power table check's own test, synthesis, the flow of the tall floorplan to
stitched placement with the spare and revision cells, the placement gate in both
modes with the floorplan check, equivalence of the netlist with the RTL and sign-off's
early check on the placed design in both grades. `.ci/run` passed 10 of 10 with an empty environment in fresh clones of 6e3886c (9 minutes 45 seconds, beside the release run's own checks) and of bb77a27 (9 minutes 6 seconds), which differ in records and documents only.

    make signoff THREADS=8

rebuilds everything from a clean checkout to GDS and the hand-off views, and runs the
sign-off command with `--release` for both configurations and the project's own checks,
in two lanes side by side. The layout stages repeat exactly only at a fixed thread
count, and the committed views were built at 8 threads, so `rebuilt` holds only at
`THREADS=8`. `make floorplan-study` places and globally routes both tall candidates.
The next metal-only ECO, release 2.0.1 by default, and the revision trial are described
in [eco/README.rst](eco/README.rst). Other targets: `make help`.

The project needs these tools on the machine: the sign-off command `signoff`, which
judges the design and whose verdict alone counts; Verilator; OpenROAD; KLayout; and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, pipeline, scheduling, clocks and clock gates, floorplan, revision cells, grid |
| [doc/interface.rst](doc/interface.rst) | ports, register map, collisions, resets |
| [doc/integration.rst](doc/integration.rst) | releases, hand-off views, outline and pins of the tall macro, supply feed and drop, power, clocks, port timing, resets and scan for chip integration |
| [views/README.rst](views/README.rst) | committed abstracts and timing models of each release |
| [eco/README.rst](eco/README.rst) | how the next metal-only ECO and a revision change run on the routed layout |
| [tb/own/README.rst](tb/own/README.rst) | the own tests of the SRAM clock gates and of the clipped status |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
