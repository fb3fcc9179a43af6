# Quanah-IRC

Quanah-IRC is the pulse-to-pulse interference canceller of a navigation radar processor, a hard
block on sky130hd at 100 MHz. It takes 14-bit I/Q samples on a source-synchronous DDR port (80 MS/s,
forwarded `rx_clk`), keeps six sweeps in twelve 512x32 SRAMs, compares each sweep with two earlier
and two later ones, flags cells that are strong and uncorrelated with their neighbors (another
radar's pulses), widens the flags across range and replaces the flagged cells with a phase-aligned
interpolation of the nearest clean neighbors. The result leaves on a 32-bit valid/ready stream at
one sample per core cycle, and an APB port holds thresholds and counters. The design has two
layouts: base (level `quanah_irc_eco2`, release 1.2) and narrow (level `quanah_irc_narrow`, release
2.1, for a slot at most 2,400 um wide). Releases 1.2 and 2.1 are the ones handed off.

![Layout narrow, run N33](runs/layout_narrow_small.png)

Layout narrow of release 2.0 (run N33), drawn at 400 pixels from its DEF by `flow/picture.tcl`.
Release 2.1 adds six cells to it. Layout base is shown in the record *Release 1.0*.

## Targets and results

Each figure names its run or check, recorded in `runs/`. Base figures come from sign-off run R19 of
release 1.2, narrow figures from release run R20 of releases 1.2 and 2.1 (a fresh clone of commit
`e1e0cee`, whose sign-off of 1.2 repeated R19's figures) and from the own checks of release 2.1's
layout (N38). Figures that pass through the SRAM rest on its typical-only view and are estimates.

| Target | Requirement | Layout base (1.2) | Layout narrow (2.1) | Status |
|---|---|---|---|---|
| Setup, core_clk 100 MHz at ss 1.60 V 100 C, 5% OCV | slack at least 0 | +0.051 ns func, +1.443 ns shift (R19) | +0.335 ns func, +1.093 ns shift (R20) | met |
| Hold at ff and every corner and mode | slack at least 0 | +0.087 ns (R19) | +0.101 ns (R20) | met |
| core_clk insertion delay at ss | at most 4.5 ns | 3.563 ns (clock report) | 4.311 ns (clock report) | met |
| core_clk skew at ss | at most 0.6 ns | 0.385 ns (clock report) | 0.326 ns, 0.458 ns with macro pins (clock report) | met |
| rx_clk insertion delay at ss | at most 1.5 ns | 1.426 ns (clock report) | 1.460 ns (clock report) | met |
| Skew of the 30 capture flops, ss and ff | at most 0.25 ns | 0.014, 0.009 ns (clock report) | 0.045, 0.025 ns (clock report) | met |
| Data-to-clock delay per lane, ss and ff | within 0.6 ns | 0.101, 0.038 ns (lane report, `runs/rx_lanes_1_2.rst`) | 0.210, 0.071 ns (lane report, `runs/rx_lanes_2_1.rst`) | met |
| Port budgets | rx data valid 2.2 ns around each edge, APB 16 ns, stream 4.5 ns, scan_clk 20 MHz | sdc, constrained and clocks checks pass; shift port skew 1.286 of 1.5 ns (R19) | the same checks pass; shift port skew 1.192 of 1.5 ns (R20) | met |
| Utilization | 58% | 58.3% placed, 61.1% final (floorplan check, utilization) | 57.8% placed, 61.4% final (floorplan check, utilization) | met |
| Outline | 2:1, 7 mm2; narrow 2,400 um wide, 6,205,200 um2 | 2973.90 x 1950.24 um, 5.80 mm2, 1.52:1 (R19) | 2376.36 x 2611.20 um, 6.205 mm2, 1.10:1 (R20) | met |
| Pin edges | rx west, stream east, APB and scan north | as required (floorplan check) | as required (floorplan check) | met |
| Layers | signals met1 to met4, power met4 and met5 | as required (R19) | as required (R20) | met |
| Static IR drop, 8 mW per macro | at most 3% per rail | 0.061%, estimate (R19) | 0.105%, estimate (R20) | met |
| Throughput | 1.0 sample per cycle | 1.0000 (workload run, R19) | 1.0000 (R20) | met |
| Lag, sweep n+2 in to sweep n out | at most 64 cycles | 56 (workload run, R19) | 56 (R20) | met |
| Residue of injected pulses | at most 3 dB | -7.54 dB on the workload run (R19), within 3 dB for pulses from cell 8 on with no other pulse within two sweeps and 8 cells; outside that, missed with no bound given (run residue scenes saw up to 19.52 dB) | the same (R20, run residue scenes) | missed for nearby pulses |
| Size | about 90,000 cells, twelve SRAMs | 81,384 placed cells, 12 macros (R19) | 82,920 placed cells, 12 (R20) | met |
| DRC and LVS | clean | clean (R19) | clean (R20) | met |
| Clock-pin slew at tt | at most 150 ps | 119 ps (R19) | 124.8 ps (R20) | met |
| Scan | eight chains that flush, ends on live-reset control registers | flush (scan flush); release 1.1's chains, whose ends meet the rule (R15) | flush, ends meet the rule (scan flush, floorplan check) | met |
| Reset state of the routed netlist | no control output unknown | none (four-state check) | none (four-state check) | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.45%, 99.06%; 100%, 100% (R19) | 99.45%, 99.06%; 100%, 100% (R20) | met |
| Equivalence of the routed netlist | proved | proved (`make eco2-equiv`) | proved (`make narrow-eco2-equiv`) | met |
| Global-route overflow | none | 8 tracks on 8 gcell edges, release 1.0's (route check) | none (route check) | open on base |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back (R20) | written and read back (R20) | met |
| Power at tt, workload | not set | 264.2 mW, estimate (R19) | 266.9 mW, estimate (R20) | - |
| Sign-off | SIGNOFF PASS | R19; with `--release` R20 | with `--release` R20 | met |

## Releases

| Release | Commit | Level | Layout | Sign-off run | Release run | Open items |
|---|---|---|---|---|---|---|
| 1.0 | `bf10263` | `quanah_irc` | base | R13 | R14, R16, R17 | overflow, setup margin; defects mended in 1.1 and 1.2 |
| 1.1 | `928f3f1` | `quanah_irc_eco1` | base with a functional ECO | R15 | R16, R17 | overflow, setup margin; defects mended in 1.2 |
| 2.0 | `c6745d1` | `quanah_irc_narrow` | narrow | S4 | R17 | defects mended in 2.1 |
| 1.2 | `e1e0cee` | `quanah_irc_eco2` | base with a second functional ECO | R19 | R20 | overflow, setup margin, residue with nearby pulses |
| 2.1 | `e1e0cee` | `quanah_irc_narrow` | narrow with the same ECO | R20 | R20 | residue with nearby pulses |

Releases 1.2 and 2.1 mend two defects of the RTL, a framing error counted for a marker at a receive
reset's release and APB transfers completing during the APB reset, by one scripted ECO
(`flow/eco2.tcl`) on the final databases of releases 1.1 and 2.0. The RTL and test changes are
patches in `patches/`, applied after those of release 1.1 in `eco/` (record *Releases 1.2 and 2.1*).
The RTL in `rtl/` is frozen at commit `547b08e`, and from there on an RTL change needs a reason from
a report, a review finding or a failing test, written in its commit. `make signoff` builds releases
1.0, 1.1 and 2.0 again as the starting layouts and checks them against their recorded checksums,
and signs off releases 1.2 and 2.1. Releases 1.0, 1.1 and 2.0 themselves are signed off by `make
signoff` at commit `9eb317c`, where their ECO and checks still run.

## Closed and open

Both handed-off levels print SIGNOFF PASS from a clean checkout, every receive lane meets its
budget and every own check passes. Still open:

- The residue target is missed outside one scene: it holds for a pulse that begins at cell 8 or
  later with no other pulse within two sweeps and closer than 8 cells (one sweep at
  `NEIGHBORS` 2), and for every generated case. Outside that scene the limit is missed and no
  bound is given, since nothing in the design limits how much of a neighbor's pulse the
  estimate carries. Run residue scenes saw up to 19.52 dB at `NEIGHBORS` 4 and 23.49 dB at 2 for
  pulses near each other, and up to 7.25 dB for an isolated pulse that begins in the first 8
  cells of a sweep (record *Pulse residue with nearby pulses*). These are the worst of its
  samples, not limits. The specification states the scene in section Estimate and residual
  test.
- Layout base ends global routing 8 tracks over capacity on 8 gcell edges, which detailed routing
  clears with no violation (own row `flow_grt_overflow` in `signoff/pending`, record *Global-route
  overflow after R9*).
- Layout base has a setup margin of +0.051 ns at ss, on a product lane's multiply (record *Closure
  after R9*).
- Laid out anew from the patched netlist, neither layout closed (layout base 323 tracks of
  overflow and -0.18 ns on the core reset tree, layout narrow a core tree of 5.186 ns), so both
  releases are ECOs. The lane delay step of layout base's clock tree hook fails when placement
  buffers one flop's branch of a lane (record *Releases 1.2 and 2.1*).
- The new receive flag of releases 1.2 and 2.1 is a plain register, off the scan chains.
- The assertion at `irc_stream.sv:85` fires before the first reset in 5 of 200 random starts of
  release 1.1's RTL, and the line is the same in every release (record *Assertions before the
  first reset*).
- Sign-off's RTL check leaves 1,046 (R19, layout base) and 1,047 (R20, layout narrow) of 54,709
  compare points to 20,000 random cycles. The project's equivalence check proves every routed
  netlist in full.
- The range bench runs the testbench at `NEIGHBORS` 2, 3, 5 and 6 on `rtl/` and `tb/`, release
  1.0's sources, in the four-state simulator only, and was not run on the copy of releases 1.2 and
  2.1 (record *Testbench over the NEIGHBORS range*). At 2 and 3 the lag is taken from sweep n+1.
- `flow/narrow` copies parts of release 1.0's scripts, and `flow/eco2.tcl` parts of `flow/eco1.tcl`
  and `flow/eco.tcl`, which may not change while releases 1.0 and 1.1 are rebuilt bit for bit. The
  narrow floorplan's crossing count gives macro rows 2 and 3 433 and 237 nets against 386 and 352
  routed (record *Floorplan of the narrow derivative*).

## Using it

| Command | What it does |
|---|---|
| `make cases`, `make model-test` | regenerate `tests/cases` from the reference model (`model/`), and the model's tests |
| `make residue-scenes` | the residue of every pulse in scenes of isolated and nearby pulses, in the reference model |
| `make script-test` | tests of the project's own check scripts |
| `make patched-sources`, `make patched-synth`, `make patched-bench` | the copy of releases 1.2 and 2.1 (`eco/` and `patches/` on `rtl/` and `tb/`), its synthesis and its testbench |
| `make patched-tests`, `make unit-regs-patched` | staging register testbench and random starts with assertions, and the register unit testbench, on that copy |
| `make layout-final`, `make eco1-final`, `make narrow-final` | the layouts of releases 1.0, 1.1 and 2.0, from which the ECOs start |
| `make eco2-final`, `make eco2-own-checks`, `make eco2-equiv`, `make eco2-views` | release 1.2 |
| `make narrow-eco2-final`, `make narrow-eco2-own-checks`, `make narrow-eco2-equiv`, `make narrow-eco2-views` | release 2.1 |
| `make release-checksums` | DEF and GDS of releases 1.0, 1.1 and 2.0 against `runs/release_checksums.txt` |
| `make bench`, `make range-bench`, `make elab-neighbors` | the testbench on `rtl/` and `tb/`, at other `NEIGHBORS` values, and elaboration at 1 to 7 |
| `make signoff` | releases 1.2 and 2.1 from a clean checkout, with sign-off, own checks, equivalence and views |
| `make ci` | the test command |

`make help` lists these and more targets.

The test command is `make ci`: the sign-off command's source checks on the copy of releases 1.2
and 2.1, the model's and scripts' tests, synthesis, every layout to GDS with both ECOs, the early
sign-off and floorplan checks of layout narrow, the route checks, the checksums of releases 1.0, 1.1
and 2.0, and equivalence of both ECO netlists.

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS from
it counts as signed off. The synthesis, layout, simulation and equivalence tools and their
versions are listed in `tools/README.rst`, and nothing outside `tools/` names them.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for chip integration, by release
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/runs.rst`: the table of runs and their records
