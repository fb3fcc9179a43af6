# Quanah-IRC

Quanah-IRC is the pulse-to-pulse interference canceller of a navigation radar processor, a hard
block on sky130hd at 100 MHz. It takes 14-bit I/Q samples on a source-synchronous DDR port (80 MS/s,
forwarded `rx_clk`), keeps six sweeps in twelve 512x32 SRAMs, compares each sweep with two earlier
and two later ones, flags cells that are strong and uncorrelated with their neighbors (another
radar's pulses), widens the flags across range and replaces the flagged cells with a phase-aligned
interpolation of the nearest clean neighbors. The result leaves on a 32-bit valid/ready stream at
one sample per core cycle, and an APB port holds thresholds and counters. The design has two
layouts: base (releases 1.0 and 1.1, level `quanah_irc`) and narrow (release 2.0, level
`quanah_irc_narrow`, for a slot at most 2,400 um wide).

![Layout narrow, run N33](runs/layout_narrow_small.png)

Layout narrow of release 2.0 (run N33), drawn at 400 pixels from its DEF by `flow/picture.tcl`.
Layout base is shown in the record *Release 1.0*.

## Targets and results

Each figure names its run or check, recorded in `runs/`. Base figures
come from sign-off runs R13 (release 1.0, commit `47277d5`) and R15 (release 1.1), narrow
figures from layout run N33 (commit `5c7297f`) and sign-off run S4. Release run R17 rebuilt all
three layouts bit for bit from commit `c6745d1`, and its record check matched `runs/signoff.csv`.
Figures that pass through the SRAM rest on its typical-only view and are estimates.

| Target | Requirement | Layout base (1.0, 1.1) | Layout narrow (2.0) | Status |
|---|---|---|---|---|
| Setup, core_clk 100 MHz at ss 1.60 V 100 C, 5% OCV | slack at least 0 | +0.051 ns func, +1.440 ns shift (R13, R15) | +0.335 ns func, +1.092 ns shift (S4) | met |
| Hold at ff and every corner and mode | slack at least 0 | +0.087 ns (R13, R15) | +0.101 ns (S4) | met |
| core_clk insertion delay at ss | at most 4.5 ns | 3.563 ns (clock report) | 4.311 ns (clock report) | met |
| core_clk skew at ss | at most 0.6 ns | 0.385 ns (clock report) | 0.326 ns, 0.458 ns with macro pins (clock report) | met |
| rx_clk insertion delay at ss | at most 1.5 ns | 1.426 ns (clock report) | 1.460 ns (clock report) | met |
| Skew of the 30 capture flops, ss and ff | at most 0.25 ns | 0.009, 0.006 ns (clock report) | 0.032, 0.018 ns (clock report) | met |
| Data-to-clock delay per lane, ss and ff | within 0.6 ns | 0.108, 0.039 ns (lane report, `runs/rx_lanes.rst`) | 0.211, 0.065 ns (lane report, `runs/rx_lanes_narrow.rst`) | met |
| Port budgets | rx data valid 2.2 ns around each edge, APB 16 ns, stream 4.5 ns, scan_clk 20 MHz | sdc, constrained and clocks checks pass; shift port skew 1.286 of 1.5 ns (R13, R15) | the same checks pass; 1.192 of 1.5 ns (S4) | met |
| Utilization | 58% | 58.3% placed, 61.1% final (floorplan check, utilization) | 57.8% placed, 61.4% final (floorplan check, utilization) | met |
| Outline | 2:1, 7 mm2; narrow 2,400 um wide, 6,205,200 um2 | 2973.90 x 1950.24 um, 5.80 mm2, 1.52:1 (R13, R15) | 2376.36 x 2611.20 um, 6.205 mm2, 1.10:1 (S4) | met |
| Pin edges | rx west, stream east, APB and scan north | as required (floorplan check) | as required (floorplan check) | met |
| Layers | signals met1 to met4, power met4 and met5 | as required (R13, R15) | as required (S4) | met |
| Static IR drop, 8 mW per macro | at most 3% per rail | 0.06%, estimate (R13, R15) | 0.105%, estimate (S4) | met |
| Throughput | 1.0 sample per cycle | 1.0000 (workload run, R13, R15) | 1.0000 (S4) | met |
| Lag, sweep n+2 in to sweep n out | at most 64 cycles | 56 (workload run, R13, R15) | 56 (S4) | met |
| Residue of injected pulses | at most 3 dB | -7.54 dB (workload run, R13, R15) | -7.54 dB (S4) | met |
| Size | about 90,000 cells, twelve SRAMs | 81,378 placed cells, 12 macros (R13, R15) | 82,914, 12 (S4) | met |
| DRC and LVS | clean | clean (R13, R15) | clean (S4) | met |
| Clock-pin slew at tt | at most 150 ps | 119 ps (R13, R15) | 124.8 ps (S4) | met |
| Scan | eight chains that flush, ends on live-reset control registers | flush (scan flush); chain 3's end broke the rule in 1.0, fixed in 1.1 (R15) | flush, ends meet the rule (scan flush, floorplan check) | met in 1.1 and 2.0 |
| Reset state of the routed netlist | no control output unknown | none (four-state check) | none (four-state check) | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4%, 99.0% (R13), 99.45%, 99.06% (R15); 100%, 100% | 99.45%, 99.06%; 100%, 100% (S4) | met |
| Equivalence of the routed netlist | proved | proved (`make equiv`, `make eco1-equiv`) | proved (`make narrow-equiv`) | met |
| Global-route overflow | none | 8 tracks on 8 gcell edges (route check) | none (route check) | open on base |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back (R14, R16) | written and read back (R17) | met |
| Power at tt, workload | not set | 264.2 mW, estimate (R13) | 266.9 mW, estimate (S4) | - |
| Sign-off | SIGNOFF PASS | R13, R15; with `--release` R14, R16, R17 | S4; with `--release` R17 | met |

## Releases

| Release | Commit | Level | Layout | Sign-off run | Release run | Open items |
|---|---|---|---|---|---|---|
| 1.0 | `bf10263` | `quanah_irc` | base | R13 | R14, R16, R17 | overflow, setup margin; two defects fixed in 1.1 |
| 1.1 | `928f3f1` | `quanah_irc_eco1` | base with a functional ECO | R15 | R16, R17 | overflow, setup margin |
| 2.0 | `c6745d1` | `quanah_irc_narrow` | narrow | S4 | R17 | none of its own |

Release 1.1 fixes four defects of release 1.0 by an ECO on its routed database, with each RTL and
test change a patch in `eco/` (record *Release 1.1: functional ECO*). Release 2.0 lays out
release 1.1's netlist anew with its own floorplan in `flow/narrow`, and no input of the earlier
releases changed (record *Release 2.0*). The RTL is frozen at commit `547b08e`, and from there on an
RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Closed and open

Every level prints SIGNOFF PASS from a clean checkout, every receive lane meets its budget and
every own check passes. On copies of the RTL at `NEIGHBORS` 2, 3, 5 and 6 all twelve testbench runs
pass with 1.0000 samples per cycle, lag 56 and residue -7.54 dB, in the four-state simulator only
(`make range-bench`, record *Testbench over the NEIGHBORS range*). Still open:

- Layout base ends global routing 8 tracks over capacity on 8 gcell edges, which detailed routing
  clears with no violation (own row `flow_grt_overflow` in `signoff/pending`, record *Global-route
  overflow after R9*).
- Layout base has a setup margin of +0.051 ns at ss, on a product lane's multiply (record
  *Closure after R9*).
- The assertion at `irc_stream.sv:85` fires before the first reset in 5 of 200 random starts of
  release 1.1's RTL, and the line is the same in every release (record *Assertions before the first reset*).
- Release 1.0 resets the staged `COH_THR` and `RES_THR` to 24 and 16 where the register map gives
  8 and 8 (`make unit-regs-release` fails, a listed miss) and ends scan chain 3 on a register that
  drives a port. Release 1.1 fixes both.
- Sign-off's RTL check leaves 1,043 (R13) and 1,044 (R15, S4) of 54,706 compare points to 20,000
  random cycles. The project's equivalence check proves every routed netlist in full.
- The narrow floorplan's crossing count gives macro rows 2 and 3 433 and 237 nets against 386 and
  352 routed (record *Floorplan of the narrow derivative*), and `flow/narrow` copies parts of
  release 1.0's scripts, which may not change.
- At `NEIGHBORS` 2 and 3 the lag is taken from sweep n+1, since every cell leaves before sweep
  n+2 arrives, and the restart case reaches the write-back guard only at 2 and 4 (record
  *Testbench over the NEIGHBORS range*).

## Using it

| Command | What it does |
|---|---|
| `make cases`, `make model-test` | regenerate `tests/cases` from the reference model (`model/`), and the model's tests |
| `make bench` | the twelve testbench runs on the RTL |
| `make elab-neighbors`, `make range-bench` | elaboration at `NEIGHBORS` 1 to 7, and the testbench at 2, 3, 5 and 6 |
| `make synth`, `make layout-final` | synthesis, and layout base from floorplan to GDS |
| `make equiv`, `make own-checks`, `make views` | equivalence, the own checks and the hand-off views of layout base |
| `make rx-lanes-table`, `make pin-table` | the lane and pin tables in `runs/` |
| `make eco1-final`, `make eco1-tests`, `make eco1-own-checks`, `make eco1-equiv`, `make eco1-views` | release 1.1 |
| `make narrow-final`, `make narrow-own-checks`, `make narrow-equiv`, `make narrow-views` | release 2.0 |
| `make release-checksums` | DEF and GDS of releases 1.0 and 1.1 against `runs/release_checksums.txt` |
| `make unit-regs` | the register unit testbench on release 1.1's patched copy |
| `make signoff` | all three releases from a clean checkout, with sign-off, own checks, checksums and views |
| `make ci` | the test command |

`make help` lists these and more targets.

The test command is `make ci`: the sign-off command's source checks, the model's tests, synthesis,
every layout to GDS, the early sign-off, floorplan and route checks, and equivalence of every routed
netlist (record *Release 2.0*, section CI).

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS from
it counts as signed off. The synthesis, layout, simulation and equivalence tools and their
versions are listed in `tools/README.rst`, and nothing outside `tools/` names them.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for chip integration, by release
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/runs.rst`: the table of runs and their records
