# Regnitz-RRG

Regnitz-RRG is the adaptive reference regenerator of a satellite hub modem. For each
of up to 16 links it rebuilds the hub's own outbound carrier from the transmitted
symbols and a set of adaptive taps, subtracts it from the composite that the
channelizer delivers, and outputs the residual. The taps adapt by an LMS rule with a
shift step, and per-tap correlation accumulators can be read and cleared over APB. The
block is one flat ASAP7 hard macro in two speed grades on one layout, 1.2 GHz and
1.3 GHz, with eight complex MAC lanes (`LANES` = 8), ten SRAMs, 960 spare cells and
16 revision tie cells. Release 2.1 added a trial top of four instances in a row, as the
next hub chip places them, signed off as a second level above the block. Release 2.2
revised the block before that chip's tape-out, release 2.3 mended four defects of 2.2
at the ports and measured idle power with the outbound symbols running, and release
2.4 mends the symbol port, which a stream of bursts cut short could stop at `LANES` 8
to 10. Each revision has a new layout, with the row signed off again on it.

![Routed quad top of release 2.4](doc/images/quad_routed_2_4.png)

The picture is the routed row of release 2.4 from `make quad-picture` (run `rev24`):
four Regnitz-RRG-T instances in R0 on a die of 650.16 x 241.92 um, 160 um apart, the
top's wires and its scan flops in the 25 um gaps and the 13 um margins, each
instance's composite and symbol pins below it and its residual pins above it, and the
APB port, clocks, resets and scan on the west edge. The block's own layout of 2.4 is
in [doc/images/routed_2_4.png](doc/images/routed_2_4.png).

## Status

This is **release 2.4**. Its layouts come from commits fc307c1 (the block) and a8fabae
(the row), and its figures from the runs named below; the commits after a8fabae add
views, records and documents only. The release run `release24`, `make signoff
THREADS=8` in a fresh clone of cf15824 with an empty build folder, rebuilt both
layouts byte for byte and signed them off with `--release`, with `record` passing 18
of 18 in each configuration:

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 12 passed, 0 failed
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the top: 4 passed, 0 failed

The figures in `runs/signoff.csv` come from the runs `t1300_rec24`, `t_rec24`,
`quad1300_rec24` and `quad_rec24` with `--record` on the same layouts. `signoff/pending`
is empty. CI passed 15 of 15 in a fresh clone of d11ff7a with an empty environment in
14 min 37 s (run `ci24`).

Release 2.4 mends the one defect of 2.3 that its interface listed as a limit. A window
of 16 symbols that does not start on a word boundary needs two words from one ring
SRAM, and 2.3 read that SRAM twice, before any waiting word could be written. At two
beats a sample (`LANES` 8 to 10) a stream of starts that each cut a burst short could
put both reads of every window on one SRAM, so that the ring's write buffer stayed full
and `symbol_ready` stayed 0 for as long as the stream lasted. What changed since 2.3:

- Each tap bank keeps the second word of its last such window, with its link and word
  number, and a window that finds either of its two words there reads the other with
  its first read. A drain of the kept word drops it. Within a burst only the first
  window on each word now reads an SRAM twice.
- The own directed test `cut_stream` in `make rule-tests` (CI) drives 18 streams of
  cut bursts at `LANES` 6, 8 and 10, judges the symbol port's bounds and every residual,
  fails on the 2.3 RTL and passes on 2.4. `make ring-mutants` kills 16 of 17 mutants of
  the new logic; the 17th is equivalent.
- The interface's bounds of the symbol port hold whatever arrives at the composite
  port, and gain the fewest symbols taken in any 128 cycles (34 at `LANES` 8 to 10, 56
  at 6 and 7), derived with `scripts/symbol_rate.py`. The recovery rule after a run of
  `symbol_ready` at 0 now allows the one cycle of a constellation access.
- The row's placement keeps every lone buffer on a port from repair; on the 2.4 views
  repair had removed `psel`'s.

The record is [runs/rev24.rst](runs/rev24.rst).

## Release 2.4 against 2.3

Figures of 2.4 come from runs `t1300_rec24` and `t_rec24` (the block's sign-off with
`--record`), `quad1300_rec24` and `quad_rec24` (the row's), `rules24` and the release
run `release24`; those of 2.3 from its record (`rev23`).

| Figure | Goal or limit | 2.3 | 2.4 |
|---|---|---|---|
| Longest run of `symbol_ready` 0 at `LANES` 8, cut bursts | 39 cycles | 2,983 (no bound) | 21 in `cut_stream`; 25 derived |
| Fewest symbols in 128 cycles at `LANES` 8, cut bursts | 34 | 0 | 68 in `cut_stream`; 34 derived |
| Block power at 1.3 GHz, idle / partial / full | 7.0 / 32.0 / 84.0 mW | 6.08 / 22.72 / 70.06 mW | 5.83 / 22.44 / 69.45 mW |
| Block power at 1.2 GHz, idle / partial / full | 7.0 / 32.0 / 84.0 mW | 5.72 / 21.08 / 64.78 mW | 5.48 / 20.82 / 64.22 mW |
| Standard-cell share of full load, idle / partial | 12% / 40% | 8.4% / 32.7% | 7.8% / 32.4% |
| Block setup at 769.2 ps, SS | at least +15 ps | +36.8 ps | +21.4 ps |
| Block setup at 833.3 ps, SS | 0 | +100.9 ps | +85.5 ps |
| Block hold at FF, both grades | at least +5 ps | +8.3 ps | +8.7 ps |
| Block drop, 1.3 / 1.2 GHz | at most 2.4% (limit 2.6%) | 2.31% / 2.28% | 2.29% / 2.27% |
| Block cells | about 50,000 plus ten SRAMs | 59,129 placed | 59,821 placed |
| Row's setup at 769.2 / 833.3 ps, SS | 0 | +41.0 / +105.1 ps | +11.1 / +75.2 ps |
| Row's hold at FF | 0 | +9.9 ps | +10.4 ps |
| Row's own drop, 1.3 / 1.2 GHz | 0.4% | 0.373% / 0.345% | 0.330% / 0.305% |
| Row's placed cells | | 4,177 | 4,192 |

## Release 2.3 against 2.2

Figures of 2.3 come from runs `t1300_rec23` and `t_rec23` (sign-off of the block with
`--record` on the layout of commit 634578b), `quad1300_rec23` and `quad_rec23` (the
row's sign-off with `--record` on the layout of commit 183c82f), `power23` and
`own23` (`make own-checks`); those of 2.2 from its records (`rev22`, `power_base` for
2.2 with the symbols running).

| Figure | Goal or limit | 2.2 | 2.3 |
|---|---|---|---|
| Block power at 1.3 GHz, idle / partial / full, symbols running | 7.0 / 32.0 / 84.0 mW | 7.55 / 24.21 / 71.64 mW | 6.08 / 22.72 / 70.06 mW |
| Block power at 1.2 GHz, idle / partial / full, symbols running | 7.0 / 32.0 / 84.0 mW | 7.07 / 22.45 / 66.24 mW | 5.72 / 21.08 / 64.78 mW |
| Standard-cell share of full load, idle / partial, both grades | 12% / 40% | 11.3% / 34.9% (1.3 GHz) | 8.4% / 32.7% |
| Block setup at 769.2 ps, SS | at least +15 ps | +33.7 ps | +36.8 ps |
| Block setup at 833.3 ps, SS | 0 | +97.8 ps | +100.9 ps |
| Block hold at FF, both grades | at least +5 ps | +5.2 ps | +8.3 ps |
| Block drop, VDD / VSS, 1.3 GHz | at most 2.4% (limit 2.6%) | 2.20% / 2.30% | 2.20% / 2.31% |
| Block drop, VDD / VSS, 1.2 GHz | at most 2.4% (limit 2.6%) | 2.17% / 2.28% | 2.17% / 2.28% |
| Block cells | about 50,000 plus ten SRAMs | 59,533 placed | 59,129 placed |
| Row's setup at 769.2 / 833.3 ps, SS (sign-off) | 0 | +50.5 / +114.6 ps | +41.0 / +105.1 ps |
| Row's hold at FF (sign-off) | 0 | +9.1 ps | +9.9 ps |
| Row's own drop, 1.3 / 1.2 GHz | 0.4% | 0.365% / 0.337% | 0.373% / 0.345% |
| Row's placed cells | | 4,131 | 4,177 |

Release 2.3 mended four defects of 2.2 that broke rules of the interface, and measured
idle and partial-load power with the outbound symbols running. Both went into one new
layout of the block with 2.2's floorplan, pins, macros and grid, and the row of four
was laid out again on the 2.3 views. It was signed off with `--record` only; no
release run from a fresh clone was made for it. What changed since 2.2:

- A `no_bank` sample whose window also fails sets `no_bank` alone. The core keeps its
  APB answer through a core reset, so a transfer in flight never completes with a
  value that the reset cleared, and a refused access always ends with `pslverr`. A
  burst takes `ENABLE`, `STEP` and `DELAY` at one edge. An accumulator read whose
  request has fallen after an APB reset is withdrawn within a few cycles and sets no
  `acc_timeout`. Each mend has an own directed test in `make rule-tests` (CI), which
  fails on the 2.2 RTL and passes on 2.3.
- The generator's `idle` run sends every link one symbol a burst period and
  `partial` gives the 12 links without bursts their symbols at the same rate. On the
  2.2 layout idle then read 7.55 mW at 1.3 GHz, over the 7.0 mW limit. The intake's
  root gate now opens only for the count edge of each symbol, and each link's staging
  word and slot in the ring has a clock gate of its own, so idle reads 6.08 mW (8.4% of
  full load).
- The row's clock tree sets every clock buffer midway between neighbouring via stacks
  of its two rails, and its routed repair keeps 15 ps of hold reserve into the slots,
  against a drop of 0.81%, a hold miss of 1.7 ps and a port skew 2.5 ps over its
  bound on the row's first 2.3 layout.
- The interface and the specification state ten more rules exactly: when a bank
  whose tag was cleared goes free, bounds of `symbol_ready` and of the APB wait
  states, when `pready`, `pslverr` and `irq` fall at an APB reset, a transfer in
  flight at a core reset, the edge of each pass-through status bit, when the
  constellation must be written, the accumulator bounds of an open burst, and the
  reset pulse width of 100 ps. Of these, the bounds of `symbol_ready` excluded cut
  bursts at `LANES` 8 to 10, which release 2.4 mends.

The record is [runs/rev23.rst](runs/rev23.rst).

## Release 2.2

Release 2.2, commit 0337e08, was signed off at both levels in
both grades: the release run `release22` (`make signoff THREADS=8` in a fresh clone of
0337e08 with an empty build folder) gave SIGNOFF PASS with `--release` for
`regnitz_rrg_t_1300`, `regnitz_rrg_quad_1300`, `regnitz_rrg_t` and `regnitz_rrg_quad`,
the block's own checks passed 12 of 12 and the top's 4 of 4 with the flat run, and
`signoff/pending` is empty. Its figures are those of the records below, which the run's
`record` check held, 18 of 18 items in each configuration; the commits after 0337e08
change documents only. The release run was repeated as `release22b` on another
machine in a fresh clone of bcb4a54 (documents only after 0337e08), with an empty
environment and build folder, and rebuilt both layouts byte for byte (final DEF md5
1d87b76b and 975fc4eb):

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 12 passed, 0 failed
    own checks of the top: 4 passed, 0 failed

It took 153 minutes there against 69 for `release22`: the same steps ran about twice
as long on that machine, as CI did (20 min 42 s against 13 min 15 s).

Release 2.2 revises the block with the same function, outline, signal pins, macro
placement and levels as 2.0, and lays out and signs off the row of four again on its
views. What changed since 2.1:

- The constellation SRAM has a clock gate of its own on the free clock, enabled by its
  chip enable `symbol_accept || access_run` (review row V1), with an own directed test
  on RTL and netlist, 14 mutants and full coverage of the new logic.
- Each SRAM's clock gate moves ahead of the flops that launch its inputs, by the delay
  its hold cells added at FF in 2.0, scaled by the tree's ratio between the corners and
  bounded by the setup slack of its inputs and its enable (V2). Hold cells fall from
  1,068 to 469, into SRAM pins from 595 to 6.
- The grid is stronger in M8 and M9 only: wider M8 over the macros where their bars
  allow, M9 straps 1.7 um wide and shifted so that a ground strap crosses the east
  register files. The drop falls to 2.20% / 2.30% at 1.3 GHz from 2.23% / 2.54%.
- The row disables its lock-up latches in function mode, so its setup figure is a
  functional path's; its 312 interface flops without reset are scan flops on the 16
  chains, on their slots' balanced branches (V3); it has a four-state run of its own.
- `make sram-table` gives each SRAM's hold cells and its setup and hold sides in both
  grades, `make ir-study` compares grids in minutes, and `make apb-access-count` shows
  in sign-off's own netlist build that every APB access of the locked bench reaches
  the netlist's pins.
- The residual registers stay where 2.0 put them (V4).

The record is [runs/rev22.rst](runs/rev22.rst).

## Release 2.2 against 2.0 and 2.1

Figures of 2.2 come from runs `t1300_rec` and `t_rec` (sign-off of the block with
`--record` on the layout of commit c182abf), `quad1300_rec` and `quad_rec` (the row's
sign-off with `--record`), `rev22` (`make own-checks`, `make sram-table`, `make
quad-own-checks`), and those of 2.0 and 2.1 from their records (`record20`,
`release21`; the per-SRAM baseline from `make sram-table` on release 2.1's build of the
2.0 layout). The 2.0 block is the 2.1 block.

| Figure | Goal or limit | 2.0 / 2.1 | 2.2 |
|---|---|---|---|
| Hold cells in the block | at most 600 | 1,068: 38 from inputs, 595 into SRAM pins, 138 into scan inputs, 297 between registers | 469: 40, 6, 157, 266 |
| Block hold at FF, both grades | at least +5 ps | +5.8 ps | +5.2 ps |
| Block setup at 769.2 ps, SS | at least +15 ps | +22.0 ps | +33.7 ps |
| Block setup at 833.3 ps, SS | 0 | +86.1 ps | +97.8 ps |
| Block drop, VDD / VSS, 1.3 GHz | at most 2.4% (limit 2.6%) | 2.23% / 2.54% | 2.20% / 2.30% |
| Block drop, VDD / VSS, 1.2 GHz | at most 2.4% (limit 2.6%) | 2.19% / 2.50% | 2.17% / 2.28% |
| Block power at 1.3 GHz, idle / partial / full | 7.0 / 32.0 / 84.0 mW | 5.47 / 23.17 / 73.39 mW | 5.79 / 22.95 / 71.64 mW |
| Block power at 1.2 GHz, idle / partial / full | 7.0 / 32.0 / 84.0 mW | 5.16 / 21.49 / 67.85 mW | 5.45 / 21.29 / 66.24 mW |
| Constellation SRAM at the 1.3 GHz workload | | 3.40 mW, clocked whenever the intake runs | 2.56 mW, clocked at its accesses only |
| Block cells | about 50,000 plus ten SRAMs | 59,670 placed | 59,533 placed |
| Clock insertion of the registers, SS | | 291.7 to 346.8 ps (skew 55.1 ps) | 319.5 to 354.4 ps (skew 34.9 ps); SRAM pins 208.0 to 313.4 ps |
| Row's setup at 769.2 ps, SS (sign-off) | 0 | 0.0 ps, set by borrowing lock-up latches | +50.5 ps, `symbol_link[0]` to a symbol slice register |
| Row's setup at 833.3 ps, SS (sign-off) | 0 | 0.0 ps (latches) | +114.6 ps |
| Row's hold at FF (sign-off) | 0 | +2.2 ps (`scan_in[8]`) | +9.1 ps |
| Row's own drop, 1.3 / 1.2 GHz | 0.4% | 0.359% / 0.331% | 0.365% / 0.337% |
| Row's interface flops on the chains | | none of 326 | the 312 without reset; chains of 288 and 3,348 to 3,353 |
| Row's four-state run | | not run | passes, fails on a slice flop without its reset |
| Row's placed cells | | 3,965 | 4,131 |
| Model against flat, func | optimism at most 10 ps | within 1 ps | -1.02 to +0.31 ps |
## Release 2.1: the row of four

This section is release 2.1's, kept as recorded.

Figures of the block come from release 2.0 (run `record20`), rebuilt byte for byte and
signed off again in runs `t1300_full` and `t_full` (commit 519a83c). The trial's figures come from runs
`quad21` (the top's flow, commit 519a83c), `quad_1300_record` and `quad_record`
(sign-off of the top at 769.2 and 833.3 ps with `--record`, commit 9fa9950; commit
a6a2dd7 records them) and `flat21` (`make flat-timing`). Details in
[runs/quad21.rst](runs/quad21.rst).

| Figure | Limit | Block alone (2.0 layout) | Trial, four in a row |
|---|---|---|---|
| Static IR drop, VDD / VSS | block 2.6%, top 0.4% | 2.23% / 2.54% at 57.4 mW (1.3 GHz), 2.19% / 2.50% at 1.2 GHz | top 0.359% / 0.358% at 1.3 GHz, 0.331% / 0.331% at 1.2 GHz |
| Setup at 769.2 ps, SS | 0 | +22.0 ps | model-based +0.0 ps (lock-up latches borrow); flat: slots +15.8 ps, TNS 0 |
| Setup at 833.3 ps, SS | 0 | +86.1 ps | flat: slots +79.9 ps, TNS 0 |
| Hold, FF | 0 | +5.8 ps | model-based +2.2 ps (`scan_in[8]`); flat: slots +10.0 ps, TNS 0 |
| Shift at 10 ns | 0 | met | flat +429.1 ps setup, +24.5 ps hold (SS) |
| Model against flat | optimism at most 10 ps | n/a | largest optimism 0.39 ps, largest pessimism 127.3 ps (`symbol_ready`, shift) |
| Throughput | 2 cycles per output | 2.000 | 2.000 in every slot, all four at full load |
| Top's cells | 2,000 after synthesis | n/a | 909 synthesized (326 flops, 48 latches); 3,965 placed |
| Power at TT | | 57.4 mW at 1.3 GHz, 56.1 mW at 1.2 GHz | 231.3 mW and 225.8 mW: four slots at their own runs' power plus the top's logic |
| Clock insertion, SS | | 291.7 to 346.8 ps in the block | slot `clk` pins 291.8 to 301.4 ps, interface registers 530.4 to 540.0 ps (slots' inside 552.1 to 561.8) |
| Scan | 16 chains | 72 and 832 or 833 flops a chain | 288 and 3,328 or 3,332 a chain through four slots, all flush |

The release run (`release21`, [runs/quad21.rst](runs/quad21.rst)) was `make signoff
THREADS=8` in a fresh clone of a6a2dd7 with an empty build folder, run with only `PATH`,
`HOME`, `TERM` and `FLOW_HOME` in the environment. The block's final DEF is byte for
byte release 2.0's (md5 9ec43594) and the top's that of run `quad21` (md5 b8228136),
sign-off's `rebuilt` check held the built 2.0 and 2.1 views equal to the committed
ones, and `record` passed 18 of 18 in every configuration:

    SIGNOFF PASS regnitz_rrg_t_1300: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 11 passed, 0 failed
    SIGNOFF PASS regnitz_rrg_t: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS regnitz_rrg_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks of the top: 3 passed, 0 failed

The top's own checks were its floorplan check (18 items), the scan flush of the 16
chains through the four slots (288, 3,328 and 3,332 shifts) and the flat run against
the models (six runs, no model more than 10 ps optimistic). The run took 80 minutes:
about 5 minutes for both layouts and the views, 23 for the block's runs, 39 for the
top's, and 13 for the block's own checks after them.

### Running sign-off

`make signoff THREADS=8` builds the block and the top and runs four sign-off runs in
two lanes of seven threads, one lane a grade: the block's run, then the top's run,
which reads the block's run of its own grade, then the own checks (the block's in lane
a, the top's in lane b). Measured in run `release21`: a block run takes about 20 to 23
minutes and 10.7 GB, a top run about 36 to 39 minutes and 14 GB, most of it DRC on the
merged GDS (330 windows); the flat run 1.5 minutes and 1.5 GB a session. A block run
beside a top run, and two top runs side by side, peaked at about 30 GB of the machine's
47 GB, so two lanes fit and a third would not.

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
(its timing, its share of the drop, the SRAM power) is an estimate. The idle and
partial-load rows of this table were measured with no symbols. Release 2.3 measures
them with the outbound symbols running (Release 2.3 against 2.2).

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
| 2.1 | a6a2dd7 | the 2.0 layout with new views, and the trial top of four | `regnitz_rrg_2_1.*` |
| 2.2 | 0337e08 (record bcb4a54) | block revision on a new layout, the row of four on it | `regnitz_rrg_2_2.*` |
| 2.3 | b1eb1d0 (layout 634578b, row 0b072aa) | four defects mended and the intake gated, new layout, the row of four on it | `regnitz_rrg_2_3.*` |
| 2.4 | this one | the symbol port mended under cut bursts, new layout, the row of four on it | `regnitz_rrg_2_4.*` |

Main builds the 2.4 layout, its views and the row of four on them. To rebuild an earlier release, check out its commit in a clone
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

builds the layout if needed and collects release 2.4 into `build/handoff`: the GDS,
the 2.4 abstract with the M9 supply straps open, Liberty of both modes at SS, FF and
TT, the netlist, SPEF at each corner, the functional SDC of each grade and the shift
SDC, the power table at TT of each grade, the row's record (`regnitz_rrg_row.rst`, a
copy of [runs/rev24.rst](runs/rev24.rst)) and `MANIFEST.csv` (each file with its kind,
grade, corner or mode, checksum, release and commit). The abstract and the timing
models are also committed in [views/](views/README.rst): those of 2.4 as
`regnitz_rrg_2_4.*`, which sign-off's `rebuilt` check holds equal to the ones built,
those of 2.2 and 2.3 as released from their layouts, and those of 2.0 and 2.1 as
released, from the 2.0 layout. Main builds none of these earlier layouts.
[doc/integration.rst](doc/integration.rst) tells the chip team how to place,
feed, clock, reset and test the four instances, and its section "Four instances in a
row" gives what the row did and what a chip must repeat. `make handoff THREADS=8` in
the clone of the release run collected 15 files in `build/handoff`, every manifest row
release 2.4 from commit ec21a85 (run `handoff24`; its power tables, measured again,
equal the release run's).

## Closed and open

Closed in release 2.4: the symbol port's stop under a stream of bursts cut short at
`LANES` 8 to 10 (issue 41), mended by the kept ring word and removed from the
interface and the specification as a limit; its own directed test `cut_stream`,
which fails on the 2.3 RTL and passes on 2.4, and the mutant run of the new logic; the
interface's figure of the fewest symbols in any 128 cycles and the corrected recovery
rule after a run of `symbol_ready` at 0 (issue 40); the 2.4 layout and views, the row
laid out and signed off again on them with every lone port buffer kept; sign-off of
the block and the row in both grades with `--record`, and the release run
`make signoff THREADS=8` from a fresh clone with `--release` at both levels in both
grades, the three power figures measured on the new layout within every limit.

Open in release 2.4:

No goal of release 2.4 is open, and `signoff/pending` is empty. These weaknesses, found
by probes or by reasoning, are known and left as they are:

- The bounds of the symbol port are derived, not proven. The derivation rests on the
  argument that a bank never reads one SRAM a second time at two of its windows in a
  row, so that an SRAM is held for at most 5 cycles; the 128-cycle figure comes from a
  search over a model of the buffer and intake (`scripts/symbol_rate.py`) whose SRAM
  pattern is that worst stream. With holds of 9 cycles twice in 128 cycles the same
  search gives 30 symbols, below the stated 34, so the figure stands or falls with
  that argument. `cut_stream` saw at most 21 cycles at 0 and at least 68 symbols in
  128 at `LANES` 8.
- No trial of `cut_stream` makes a window find its first word both kept and still in
  the buffer or staging registers, so that priority is reached only by reasoning (the
  word is at least 13 symbols older than the window's newest).
- The row's setup at 769.2 ps fell from +41.0 to +11.1 ps. Its worst paths run from
  the symbol ports through hold cells into the interface registers; the layout
  changed only through the kept port buffer and the new views, and the margin was not
  worked on.
- The `ID` revision byte has read 3 since release 2.0, so software cannot tell 2.0 to
  2.4 apart; the 2.3 and 2.4 mends change the function at the ports without a new
  revision number.
- The idle figure at 1.3 GHz, 5.83 mW, leaves 1.17 mW of the block's 7.0 mW.
- The APB wait-state bound of the interface was seen in runs at both periods for
  transfers other than `ACC` reads. The `ACC` bound and the first transfer after each
  reset rest on reasoning, not on runs.
- The 32-cycle bound for terms written alone, also for a burst that stays open, is
  the specification's figure, checked against the correlator's 16-cycle ageing rule
  but not derived in full.
- The trial top's own reset synchronizer is described as asserting at once, without
  the minimum pulse that the block's resets state; review row S2 names runs that may
  not reach a bank freed without its write-back.
- The rule tests are two-state only (more in [tb/own/README.rst](tb/own/README.rst)).
- On some of the row's nets the flow's extraction and sign-off's disagree by more
  than twice (seen in 2.3); the cause was not found.
- The metal-only ECO stage and the revision trial ([eco/README.rst](eco/README.rst))
  are outside `make signoff` and CI; they last ran at commit d816a4c on the 2.0 layout
  and have not been run on the 2.3 or 2.4 layout.

Closed in release 2.3: the four defects of issue 35 in the RTL (a `no_bank` sample that
also set `underrun` or `overrun`, an APB answer cleared by a core reset under the
bridge, `LINK` settings torn at a burst start, an accumulator read kept after its
request fell), each with an own directed test in `make rule-tests` that fails on the
2.2 RTL and passes on 2.3; the crossing reason of the answer registers; idle and
partial-load power measured with the outbound symbols running, with the intake
gated one edge a symbol and the ring's link words on gates of their own, within
every limit in both grades; the locked generator and `idle` and `partial` cases, and
the 13-cycle cases regenerated from them; the ten interface and specification
statements of issue 37; the row laid out and signed off again on the 2.3 views, with its clock buffers
midway between via stacks and a hold reserve into the slots; the 2.3 views; sign-off of
the block and the row in both grades with `--record`.

Open in release 2.3:

No goal of release 2.3 is open, and `signoff/pending` is empty. The release run with
`--release` from a fresh clone has not been made. These weaknesses, found by probes or by reasoning, are known and left as they
are:

- (Closed in 2.4.) At `LANES` 8 to 10 a stream of bursts that starts cut short can hold `symbol_ready`
  at 0 for as long as the stream lasts, so the port's bounds in the interface hold only
  while no start cuts a burst short. This was found by reasoning on the ring's write
  buffer and seen in one run of a scratch testbench at `LANES` 8 (19,856 cycles low),
  which is not committed. Whole-burst traffic there stayed within the bounds (at most
  26 cycles low). The bounds themselves (39 cycles, 4 symbols in 43) are derived from
  the RTL, not proven.
- The APB wait-state bound of the interface was seen in runs at both periods for
  transfers other than `ACC` reads. The `ACC` bound and the first transfer after each
  reset rest on reasoning, not on runs.
- The 32-cycle bound for terms written alone, also for a burst that stays open, is
  the specification's figure, checked against the correlator's 16-cycle ageing rule
  but not derived in full.
- The trial top's own reset synchronizer is described as asserting at once, without
  the minimum pulse that the block's resets now state; review row S2 names runs that
  may not reach a bank freed without its write-back.
- The rule tests are two-state only, `status_order` covers only `no_bank` with
  `underrun` or `overrun`, and `reset_answer` only register accesses (more in
  [tb/own/README.rst](tb/own/README.rst)).
- The idle figure at 1.3 GHz, 6.08 mW, leaves 0.92 mW of the block's 7.0 mW.
- The metal-only ECO stage and the revision trial ([eco/README.rst](eco/README.rst))
  are outside `make signoff` and CI; they last ran at commit d816a4c on the 2.0 layout
  and have not been run on the 2.3 layout.

Closed in release 2.2: the CI baseline timed alone; the per-SRAM baseline of 2.0 in
both grades; the SRAM clock advance with its per-SRAM table before and after; the
stronger M8 and M9 with the drop maps of 2.0 and 2.2 and the row's pads found on
every slot's straps; the constellation SRAM's own gate with its specification, directed
test on RTL and netlist, mutants, coverage and power before and after; the 2.2 views
under `[[rebuilt]]`; the row's function-mode timing without the latches, its interface
flops on the chains, its four-state run, its layout, flat run and sign-off on the 2.2
views; the APB access count of the locked bench in sign-off's netlist build; the spare
check after the gate spots joined the logic area; sign-off of the block in both grades.

Open in release 2.2:

No goal of release 2.2 is open, and `signoff/pending` is empty. These weaknesses, found
by probes or by reasoning, are known and left as they are:

- The block's hold margin at FF is +5.2 ps against the goal of +5 ps, at an input port
  whose budget has a minimum delay of 0 ps. The goal of 600 hold cells is met by the
  SRAM advance alone; the tree's skew bound, the named lever for the hold cells between
  registers, did not bind (a bound of 12 ps gave the same tree), and those cells fell
  from 297 to 266 only with the new placement.
- The VSS drop at 1.3 GHz, 2.30%, is 0.10 points inside the goal of 2.4%; its worst
  point is the east register file's single current point, 1.8 um from the nearest
  ground stack. More stacks over the register files would take M5 to M7 tracks and were
  not tried.
- The correlator write gates moved 20 to 35 ps short of their aim, since their branch
  climbs in large steps; their inputs needed no hold cell but six.
- Idle power rose from 5.47 to 5.79 mW at 1.3 GHz, since the new gate and the advanced
  gates' tap buffers run on the free clock (limit 7.0 mW).
- CI takes about 21 minutes alone: 20 min 42 s for 14 of 14 steps in a fresh clone of
  0337e08 with an empty environment and nothing else running (run `ci22c`), against
  13 min 15 s for the 13 steps before the gate test on the machine of run `ci22a`. The
  sign-off command's early check (485 s for four configurations) and its function checks
  (368 s) take most of it; the four early checks side by side at 3 cores each took 431 s
  together, as the block's two took 426 s each, so they stay one after another.

Closed in release 2.1: the locked limits of the top and the block's shared drop; the
trial top's RTL, specification and bench, which runs every locked case in some slot,
reads every slot's `ID` and registers through the decoder and shows a write reaching
only its slot; coverage and mutants at the top; the top's floorplan, bump pads and
supply join, clock balance, routing and merged GDS; sign-off of the top's timing,
clocks, constraints, layout, routing, DRC, LVS and levels in both grades; the block's
2.1 views with the shift arcs and the mended reset arcs; the flat run of the whole row,
its comparison with the models and its failing test; the scan flush through the four
slots; the top's floorplan check; the 13-cycle cases and the 1.3 GHz grade's bench at
769.2 ps; both block configurations signed off again with `--release`.

Open in release 2.1:

No target of release 2.1 is open, and `signoff/pending` is empty. These weaknesses of
the trial, found by probes or by reasoning, are known and left as they are:

- The top's 909 synthesized cells became 3,965 placed cells, about twice the limits
  file's remark of 1,000 placed cells (its bar, 2,000, counts synthesized cells). About
  2,100 are repeaters on the APB, read-data and scan wires, which run up to 500 um from
  the west pins, 919 of them added in the repair after global routing, and 504 are hold
  cells. Neither a second metal rule for the long wires nor registering the APB bus was
  tried.
- (Closed in 2.2, where function mode disables the latches.) The model-based setup
  slack at SS read 0.0 ps, because the scan lock-up latches on chains 10 to 13 borrow
  time in function mode; the least slack at a flop, slot pin or
  port is +86.8 ps. The model-based hold at FF is +2.2 ps (`scan_in[8]` into the first
  slot), against +10.7 ps in the flow's own timing.
- In function mode the top cuts setup to `scan_out[1]` to `[15]`, since the last
  slot's chains end about 500 um from the west pins and nothing samples `scan_out`
  while `scan_enable` is low. Shift mode times them at 10 ns and hold stays timed.
  This rests on the specification's statement that `scan_out` carries data only while
  shifting; no bench assertion checks it.
- The interface registers are not on a scan chain (closed in 2.2 for the 312 without
  reset).
- The top's drop, 0.359% of 0.4% at 1.3 GHz, leaves 0.04 points; its worst points are
  clock buffers in the first gap, fed from the Pad comb through the gap's M9 straps.
- The 2.1 models are up to 127 ps pessimistic at `symbol_ready` in shift mode, and
  their reset arcs, which carry no clock latency, would be pessimistic by the block's
  insertion at a top that timed the resets with clock latency.
- The trial's supply way B was judged on a scratch abstract and grid at placement
  only, not routed or signed off.
- The quad bench avoids a recursive task, which Verilator 5.046 with `--timing`
  mis-evaluates; the block's locked bench keeps one and passes. Release 2.2 showed in
  sign-off's own netlist build, on the 2.0 netlist (run `apbcount21`) and on the 2.2
  netlist (run `apbcount22`), that every one of its APB accesses reaches the pins, 96
  of 96 runs each.
- The four surviving mutants of the top's main draw and the two of its control draw
  lie in the block's RTL, which the block's own runs cover; the top's draw catches 26 of
  30, exactly the bar.

Closed in release 2.0: the fold-in of 1.3.1 into the RTL, with the locked testbench passing at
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

No target of the block is open. These weaknesses of the block, found by probes or by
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
  at the constellation SRAM at the core's south edge (analysed and lowered in 2.2). The
  block leaves 5.4 mV on VDD and 3.2 mV on VSS of the 3% (at the 1.3 GHz grade's
  workload) for the chip's own grid and package, and the figure holds only for the bump
  feed that the integration notes give as a requirement on the chip.
- (2.0; 469 in 2.2.) 1,068 hold cells remain, 122 more than in 1.3: 595 drive SRAM inputs, whose views ask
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
- The locked testbench cannot run all twelve tests on the locked cases at 769.2 ps.
  Those cases count 12 `clk` cycles in each 10 ns `pclk` period, and at 769.2 ps there
  are 13, so `accumulator_races` misses its expected tally at `LANES` 8 and 10 on the
  locked cases at that period. It stays in `make bench` as a listed miss. The 1.3 GHz
  configurations and `make bench-1300` run every test at 769.2 ps on the cases of
  `tests/cases_1300`, which the same model writes for 13 cycles, and pass at `LANES` 6,
  8 and 10.
- (Closed in 2.2, which gates it by its own chip enable.) The constellation SRAM has
  no clock gate of its own and runs whenever the intake's root gate is on, because its
  lookups follow `symbol_valid` in the same cycle. Every
  other SRAM port is gated. The own test of the gates judges the RTL with its cell
  models; it does not look at glitches or at the enable's timing against the gate's
  latch (sign-off's clock-gating checks cover the timing).
- A spare flop has no reset and no scan input, so logic built from it is outside the
  chains. No capture-mode constraints, test patterns or fault coverage come with the
  block.
- A write that races a short core reset can take effect and still end with `pslverr`.
  An accumulator read-and-clear that the core had already carried out when an APB
  reset cut its transfer short has cleared the accumulator, and its value is lost.
  `presetn` must be applied before `rst_n` is released at power-up
  ([doc/interface.rst](doc/interface.rst)).
- Three mutants of the main draw survive, as in earlier releases: a step bit that
  recovers by the last beat at eight lanes, the correlator's clock-hold counter (power
  only), and a pairing tag that only moves term timing that the specification leaves
  free.
- The views have been used only in the trial top of release 2.1, not in a run of the
  hub chip itself.
- The block is about 53,400 placed function cells against the plan's 50,000, because
  register policy keep and scan add cells; `LANES` stays 8 for throughput.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs, step by step, sign-off's function checks of `regnitz_rrg_t` (`lock`, `design`,
`bench`, `coverage`, `mutants`) and of `regnitz_rrg_t_1300` (`lock`, `design`,
`bench`), the same `lock`, `design` and `bench` of `regnitz_rrg_quad` and
`regnitz_rrg_quad_1300`, the testbench at `LANES` 6 and 10 at both periods with `make
bench-1300`, the comparison of `tests/cases_1300` with its generator, the own test of
the SRAM clock gates, the own test of `STATUS.clipped`, `IRQ_MASK[7]` and `ID`, the
own tests of four request rules and of the symbol port under cut bursts (`make
rule-tests`), the power table check's own test, synthesis, the block's flow to stitched placement, the
placement gate in both modes with the floorplan check, equivalence of the block's
netlist with the RTL, the top's flow to placement with its floorplan check and the
proof of its placed netlist, and sign-off's early check on the placed block and top in
both grades. `.ci/run` passed 15 of 15 with an empty environment in a fresh clone of
d11ff7a in 14 minutes 37 seconds, niced beside the row's sign-off runs (run `ci24`);
release 2.3's took 25 minutes 24 seconds alone (run `ci23b`, 3810fbd).

    make signoff THREADS=8

rebuilds the block and the quad top from a clean checkout to GDS and the hand-off
views, and runs the sign-off command with `--release` for the four configurations and
the project's own checks of both levels, in two lanes side by side (see Running
sign-off above). The layout stages repeat exactly only at a fixed thread
count, and the committed views were built at 8 threads, so `rebuilt` holds only at
`THREADS=8`. `make floorplan-study` places and globally routes both tall candidates.
The next metal-only ECO, release 2.4.1 by default, and the revision trial are described
in [eco/README.rst](eco/README.rst). Other targets: `make help`.

The project needs these tools on the machine: the sign-off command `signoff`, which
judges the design and whose verdict alone counts; Verilator; OpenROAD; KLayout; and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, pipeline, scheduling, clocks and clock gates, floorplan, revision cells, grid, the trial top |
| [doc/interface.rst](doc/interface.rst) | ports, register map, collisions, resets |
| [doc/integration.rst](doc/integration.rst) | releases, hand-off views, outline and pins of the tall macro, supply feed and drop, power, clocks, port timing, resets and scan for chip integration, and the row of four |
| [views/README.rst](views/README.rst) | committed abstracts and timing models of each release |
| [eco/README.rst](eco/README.rst) | how the next metal-only ECO and a revision change run on the routed layout |
| [tb/own/README.rst](tb/own/README.rst) | the own tests of the SRAM clock gates, of the clipped status and of four request rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [model/README.rst](model/README.rst) | reference model and test cases |
| [runs/quad21.rst](runs/quad21.rst) | the trial top of release 2.1: floorplan, supply choice, clock balance, model against flat |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
| [tools/README.rst](tools/README.rst) | tools, versions and steps |
