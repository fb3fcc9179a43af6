# Quanah-IRC

Quanah-IRC is the pulse-to-pulse interference canceller of a navigation radar processor. It takes
14-bit I/Q samples from the digitizer on a source-synchronous DDR port (80 MS/s, forwarded `rx_clk`),
keeps six sweeps in twelve 512x32 SRAMs, compares each sweep with two earlier and two later ones,
flags cells that are strong and uncorrelated with their neighbors (another radar's pulses), widens the
flags across range and replaces the flagged cells with a phase-aligned interpolation of the nearest
clean neighbor sweeps. The result leaves on a 32-bit valid/ready stream to the pulse compressor at one
sample per 100 MHz core cycle. Thresholds and counters sit behind an APB port. The block is one flat
level, `quanah_irc`, on sky130hd, taken to GDS.

![Layout base](runs/layout.png) ![Layout narrow](runs/layout_narrow.png)

The pictures are layout base (release 1.0, left), which the committed flow builds, and layout narrow
(release 2.0, right), drawn from their DEFs by `flow/picture.tcl` at 800 pixels. Release 1.1 differs
from layout base in four registers and their wires, which do not show at this size.

The current release is 2.0, a second layout of release 1.1's design for a slot at most 2,400 um wide
(`quanah_irc_narrow`, see Release 2.0 below). Sign-off run S4 printed **SIGNOFF PASS** for it (29
checks passed; frozen, rebuilt, levels, faults and record not applicable, the record being written by
that run), every own check passed on its layout, and its global routing ends with no overflow.
Release 1.1 (`quanah_irc_eco1`, a functional ECO on release 1.0's layout) passed sign-off in run R15
and release 1.0 (`quanah_irc`, layout base) in run R13. Release run R17 rebuilt all three from a clean
checkout bit for bit and printed SIGNOFF PASS for each with `--release`.
Two items of releases 1.0 and 1.1 stay open. Their global routing ends 8 tracks over the capacity that
its layer adjustments leave, although detailed routing then finishes with no violation (listed in
`signoff/pending`, record *Global-route overflow after R9*), and their setup margin at ss is thin,
+0.051 ns on a product lane's multiply (record *Closure after R9*).

## Targets and results

The Layout column names the layout that a figure is from: 1.0 is layout base at commit `47277d5`
(sign-off run R13; release run R14 rebuilt it bit for bit and gave the same figures), 1.1 is the ECO's
layout (sign-off run R15; release run R16 rebuilt both and gave the same figures). Where both are
named, both runs gave the same figure. Checks of the placed
design and of the first global route are not redone by the ECO and come from 1.0. Runs are recorded in
`runs/`.

| Target | Requirement | Result | Layout | Run | Status |
|---|---|---|---|---|---|
| Timing at ss 1.60 V 100 C, OCV 5% | setup slack at least 0 | +0.051 ns (func), +1.440 ns (shift) | 1.0 and 1.1 | R13, R15 | met |
| Hold at ff, and at every corner and mode | hold slack at least 0 | +0.087 ns (func and shift, ff), worst of all | 1.0 and 1.1 | R13, R15 | met |
| core_clk 100 MHz | 10 ns | 10 ns, setup met | 1.0 and 1.1 | R13, R15 | met |
| core_clk insertion delay | at most 4.5 ns | 3.563 ns, latest sink (ss) | 1.0 and 1.1 | clock report on 1.0 and 1.1 | met |
| core_clk skew | at most 0.6 ns | 0.385 ns among registers (ss) | 1.0 and 1.1 | clock report on 1.0 and 1.1 | met |
| rx_clk insertion delay | at most 1.5 ns | 1.426 ns, latest sink (ss) | 1.0 and 1.1 | clock report on 1.0 and 1.1 | met |
| Skew across the 30 capture flops | at most 0.25 ns at ss and ff | 0.009 ns (ss), 0.006 ns (ff) | 1.0 and 1.1 | clock report on 1.0 and 1.1 | met |
| Per-lane data delay against clock insertion | within 0.6 ns at ss and ff | 0.108 ns (ss), 0.039 ns (ff) worst | 1.0 and 1.1 | lane report on 1.0 and 1.1 (`runs/rx_lanes.rst`) | met |
| rx, stream, APB and scan port budgets | as the specification's | sign-off's sdc, constrained and clocks checks pass; shift port skew 1.286 ns of 1.5 | 1.0 and 1.1 | R13, R15 | met |
| Utilization | 58% | 58.3% over the placeable area before the clock tree; 61.1% on the final layout | 1.0 (placed), 1.0 and 1.1 (final) | floorplan check on 1.0, utilization on 1.0 and 1.1 | met |
| Outline | at most 2:1, within 7 mm2; the outline of RTL freeze | 2973.90 x 1950.24 um, 5.80 mm2, 1.52:1 | 1.0 and 1.1 | R13, R15 (goal `die_area_um2`) | met |
| Pin edges | rx west, stream east, APB and scan north | as required | 1.0 and 1.1 | floorplan check on 1.0; pins unchanged in 1.1 (R15 frozen check) | met |
| Layers | signals met1 to met4, power met4 and met5 | as required | 1.0 and 1.1 | R13, R15 routing check, floorplan check on 1.0 | met |
| Static IR drop | at most 3% per rail | 0.06% (1.1 mV, 8 mW per macro, estimate) | 1.0 and 1.1 | R13, R15 | met |
| Throughput | 1.0 sample per core cycle | 1.0000 | 1.0 and 1.1 | workload run, R13, R15 | met |
| Lag, sweep n+2 in to sweep n out | at most 64 core cycles | 56 | 1.0 and 1.1 | workload run, R13, R15 | met |
| Residue of injected pulses | at most 3 dB over local clutter | -7.54 dB | 1.0 and 1.1 | workload run, R13, R15 | met |
| Size | about 90,000 cells with twelve macros | 81,378 placed cells, 12 macros | 1.0 and 1.1 | R13, R15 | met |
| DRC and LVS | clean | 0 DRC markers, LVS clean | 1.0 and 1.1 | R13, R15 | met |
| Clock-pin slew at typical | at most 150 ps | 119 ps | 1.0 and 1.1 | R13, R15 | met |
| Power at tt, workload | not set | 264.2 mW (estimate: the SRAM has a typical view only) | 1.0 and 1.1 | R13, R15 | - |
| Scan | eight chains that flush | all eight flush (2,213 to 2,278 registers) | 1.0 and 1.1 | own scan flush on 1.0 and 1.1 | met |
| Reset state on the routed netlist | no control output unknown | none unknown, scan_out included | 1.0 and 1.1 | own check on 1.0 and 1.1 | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.4% and 99.0% (1.0), 99.45% and 99.06% (1.1); 100% and 100% | 1.0 and 1.1 | R13, R15 | met |
| Global-route overflow | none before detailed routing | 8 tracks on 8 gcell edges, from 3,943 in R9 | 1.0 (the ECO keeps its global route) | route check on 1.0 and 1.1 | open, listed |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | 1.0 and 1.1 | R13, R15 | met |

Sign-off's check of the routed netlist against the RTL proves every output, clock and reset, but
not every register: 1,043 of its 54,706 compare points in R13 and 1,044 in R15, the energy lanes'
squares, rest on 20,000 random cycles (64 runs with no difference), not on a proof. The project's own
equivalence check (`make equiv`, `make eco1-equiv`) proves each routed netlist equal to its RTL in
full, with the macros compared at their pins, and CI runs it on every landing.

The derivative of release 2.0 is a layout of its own, `narrow`, and its figures stand in the table
below. All come from layout run N33 at commit `5c7297f` and sign-off run S4 on it, or from the
project's own checks on that layout (clock report, lane report, utilization, floorplan and route
check).

| Target | Requirement | Result, layout narrow | Run | Status |
|---|---|---|---|---|
| Timing at ss 1.60 V 100 C, OCV 5% | setup slack at least 0 | +0.335 ns (func, crossbar to product lane), +1.092 ns (shift) | S4 | met |
| Flow's setup margin at ss | at or above +0.1 ns before sign-off | +0.286 ns after fill | N33 route check | met |
| Hold at ff, and at every corner and mode | hold slack at least 0 | +0.101 ns (func, ff), worst of all | S4 | met |
| core_clk 100 MHz | 10 ns | 10 ns, setup met | S4 | met |
| core_clk insertion delay | at most 4.5 ns | 4.311 ns, latest sink with macros (ss) | clock report on N33 | met |
| core_clk skew | at most 0.6 ns | 0.326 ns among registers, 0.458 ns with macro clock pins (ss) | clock report on N33 | met |
| rx_clk insertion delay | at most 1.5 ns | 1.460 ns, latest sink (ss) | clock report on N33 | met |
| Skew across the 30 capture flops | at most 0.25 ns at ss and ff | 0.032 ns (ss), 0.018 ns (ff) | clock report on N33 | met |
| Per-lane data delay against clock insertion | within 0.6 ns at ss and ff | 0.211 ns (ss), 0.065 ns (ff) worst | lane report on N33 (`runs/rx_lanes_narrow.rst`) | met |
| rx, stream, APB and scan port budgets | as the specification's | sdc, constrained and clocks checks pass; shift port skew 1.192 ns of 1.5 | S4 | met |
| Utilization | 58% | 57.8% over the placeable area before the clock tree (band 59.2%); 61.4% on the final layout | floorplan check and utilization on N33 | met |
| Outline | at most 2,400 um wide, 2:1 and 7 mm2 | 2376.36 x 2611.20 um, 6.205 mm2, 1.10:1 | S4 (goals), floorplan check | met |
| Pin edges | rx and rx_clk west at the band, stream, core_clk and core_rst_n east at the band, APB and scan north | as required | floorplan check on N33 | met |
| Layers | signals met1 to met4, power met4 and met5 | as required | S4 routing check, floorplan check | met |
| Static IR drop | at most 3% per rail | 0.105% (1.89 mV on VDD, 8 mW per macro, estimate) | S4 | met |
| Global-route overflow | none before detailed routing | none | route check on N33 | met |
| Detailed routing | no violation | none, DRC and LVS clean | N33, S4 | met |
| Throughput, lag, residue | 1.0 sample per cycle; at most 64 cycles; at most 3 dB | 1.0000; 56; -7.54 dB (release 1.1's RTL) | S4 | met |
| Size | about 90,000 cells with twelve macros | 82,914 placed cells, 12 macros | S4 | met |
| Clock-pin slew at typical | at most 150 ps | 124.8 ps | S4 | met |
| Power at tt, workload | not set | 266.9 mW (estimate) | S4 | - |
| Scan | eight chains that flush, each ending on a core register with a live reset | all eight flush (2,213 to 2,282 registers), every end meets the rule | own scan flush, floorplan check on N33 | met |
| Reset state on the routed netlist | no control output unknown | none unknown, scan_out included | own check on N33 | met |
| Equivalence of the routed netlist | proved | equal to release 1.1's patched RTL (`make narrow-equiv`); sign-off's RTL check leaves 1,044 of 54,706 compare points to 20,000 random cycles | own check on N33, S4 | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.45% and 99.06%; 100% and 100% | S4 | met |
| Releases 1.0 and 1.1 unchanged | DEF and GDS as recorded | checksums match | `make release-checksums` in R17 | met |
| Release from a clean checkout | SIGNOFF PASS for every level | SIGNOFF PASS with `--release` for `quanah_irc`, `quanah_irc_eco1` and `quanah_irc_narrow` | R17 | met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | S4 | met |

## Release 1.0

Release 1.0 is commit `bf10263`. From a fresh clone of it with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` printed SIGNOFF PASS (30 checks, the record among them), passed all six own
checks and wrote and read back every view, in 33 minutes (run R14, record *Release 1.0*). Its layout
is the one of R13.

Signed off: the block `quanah_irc` in both modes at ss, tt and ff, with DRC and LVS clean, the
receive lanes within budget, and the scan chains and reset state checked on the routed netlist. Open:
8 tracks of global-route overflow that detailed routing clears, the end register of scan chain 3,
and a setup margin of +0.051 ns at ss.

To rebuild the hand-off views, run `make synth layout-final views` from a checkout. They land in
`build/views`: GDS, LEF, Liberty at ss, tt and ff, the netlist, SPEF and the constraints of both
modes, each read back once. `doc/integration.rst` says what each view assumes.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's routed database, made the way a signed-off block is
changed. Release 1.0's RTL, testbench, constraints and layout scripts stay as they are, and `make
layout-final` still rebuilds release 1.0 bit for bit. Each RTL or test change is a patch in `eco/`,
which make applies to a copy under `build/eco1/src`, and `flow/eco1.tcl` makes the netlist change on
release 1.0's final database (`make eco1-final`). It fixes four defects that release 1.0's records
listed:

- the core's staging register reset `COH_THR` and `RES_THR` to 24 and 16, where the register map
  gives 8 and 8 (three registers swapped to the other reset type, under their own names);
- scan chain 3 ended on `u_stream.out_valid`, which also drives the `out_valid` port (the chain now
  ends on `u_stream.spare_full`, which drives no port);
- the history bank's assertion fired before the core reset had acted in random-start runs, and so did
  the datapath's input checks (masked until the reset acts; 70 of 70 random starts pass with assertions
  on);
- `STATUS` bit 1 after an APB reset alone was unspecified (it reads 1 up to `apb_clk` edge 7 after the
  release and 0 from edge 8, and the testbench checks exactly that).

The ECO changed the master of 3 cells, moved 1, added and removed none, and routed 19 nets again (23
counting the neighbours that the router moved). Sign-off run R15 of `signoff/quanah_irc_eco1.toml`
printed SIGNOFF PASS, with the frozen check keeping ports, pins, outline, clock tree and placement of
release 1.0 but for the named cells, and equivalence of the ECO's netlist with the patched RTL's
synthesis. Every slack at every mode and corner equals release 1.0's (record *Release 1.1: functional
ECO*, `runs/eco1.rst`). `make eco1-views` writes the views of release 1.1 under `build/eco1/views`; at the
block's boundary only the views changed.

Release 1.1 is commit `928f3f1`. From a fresh clone of it with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt release 1.0 and printed SIGNOFF PASS for `quanah_irc` (30 checks),
then built the ECO and printed SIGNOFF PASS for `quanah_irc_eco1` (31 checks, frozen and goals among
them), passed the six own checks on both layouts and release 1.1's own tests, and wrote and read back
every view of release 1.1, in 65 minutes (run R16, record *Release 1.1*). Both layouts are bit for bit
those of R13 and R15. Still open: the 8 tracks of global-route overflow of release 1.0, which the ECO
keeps, and the setup margin of +0.051 ns at ss.

## Release 2.0

Release 2.0 adds `quanah_irc_narrow`, release 1.1's design laid out anew for a chip slot at most
2,400 um wide. It takes release 1.1's patched RTL and synthesized netlist unchanged, so function,
ports, clocks, modes, budgets and bench figures are release 1.1's. The twelve macros stand in four
rows of three, mirrored about the central band, and the die is 2376.36 x 2611.20 um. Its floorplan,
pins, fences, grid, scan stitch, clock steps and ECO margin are new files in `flow/narrow`, with a
flow variant and result folders of their own; every script, setting and input of releases 1.0 and
1.1 stays as it was, and `make release-checksums` compares the DEF and GDS of both rebuilt releases
with `runs/release_checksums.txt`.

The gaps between the macros are sized from a count of the nets that cross each macro row in the
netlist (433 through row 2) against the met2 and met4 tracks left after pin access and straps, and
the band is derived last for 58% over the placeable area. The route to no global-route overflow
took 36 runs: 85 um write channels, a 50 um west margin for the west macros' side pins, padding
beside the crossbar's many-input cells, and met4 straps at twice release 1.0's pitch, whose via
stacks had cut the capacity of the band's busiest edges. The core clock's root stands at the band's
middle, which brings the core tree to 4.311 ns at ss, the receive mux at the `rx_clk` pin, and the
`scan_clk` inputs of the receive and APB root muxes are delayed so that every port register lies
within the shift port window (records *Floorplan of the narrow derivative* and *Closure of the
narrow derivative*).

Sign-off run S4 of `signoff/quanah_irc_narrow.toml` printed SIGNOFF PASS, the seven own checks passed
on its layout (scan flush through all eight chains, four-state reset check, clock report at three
corners in both modes, lane report, utilization per region, route check, floorplan and scan check),
the routed netlist is proved equal to the patched RTL, and `make narrow-views` wrote and read back
GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and both modes' constraints as
`build/narrow/views/quanah_irc_narrow.*`. The integration notes say what differs from release 1.1 at
the boundary.

Release 2.0 is commit `c6745d1`. From a fresh clone of it with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` rebuilt releases 1.0 and 1.1 and printed SIGNOFF PASS for both, found their
DEF and GDS equal to the recorded checksums, built the derivative and printed SIGNOFF PASS for
`quanah_irc_narrow` (30 checks, the record among them), passed every own check on all three layouts,
proved the derivative's routed netlist, and wrote and read back the views of releases 1.1 and 2.0, in
107 minutes (run R17, record *Release 2.0*). All three layouts are bit for bit those of R13, R15 and
N33. Open: `irc_stream.sv:85` fires before the first reset in 5 of 200 random starts (record
*Assertions before the first reset*, for a later release, since release 1.1's sources stay as they
are), and releases 1.0 and 1.1 keep their 8 tracks of global-route overflow and their setup margin of
+0.051 ns.

## RTL freeze

The RTL is frozen at commit `547b08e`. From there on an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit.

## Using it

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model (`model/`) |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of the full design |
| `make layout-eco` | floorplan to routing, then the post-route ECO on the extracted wires |
| `make layout-final` | floorplan, placement, scan, clock trees, routing, the post-route ECO, fill and GDS |
| `make equiv` | equivalence of a netlist with the RTL |
| `make own-checks` | the project's own checks on the final layout |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views`, each read back once |
| `make rx-lanes-table RX_RUN=... RX_TABLE=...` | the receive lane table of both corners, as in `runs/rx_lanes.rst` |
| `make pin-table RX_RUN=... PIN_TABLE=...` | the pin table of the final layout, as in `runs/pins.rst` |
| `make eco1-sources` | the patched copy of `rtl/` and `tb/` for release 1.1 |
| `make eco1-final` | release 1.1: the ECO on release 1.0's final database, fill and GDS |
| `make eco1-own-checks` | the own checks on the release 1.1 layout |
| `make eco1-tests` | release 1.1's own tests: the staging register testbench and the random starts with assertions |
| `make eco1-views` | the hand-off views of release 1.1 under `build/eco1/views`, each read back once |
| `make eco1-equiv` | equivalence of the ECO's netlist with the patched RTL |
| `make narrow-final` | release 2.0: the narrow derivative's layout from release 1.1's netlist to GDS |
| `make narrow-own-checks` | the own checks on the derivative's layout, its floorplan and scan check among them |
| `make narrow-early`, `make narrow-floorplan-check`, `make narrow-route-check` | the early sign-off on the derivative's placed design, its floorplan and scan check, its route check |
| `make narrow-equiv` | equivalence of the derivative's routed netlist with the patched RTL |
| `make narrow-views` | the hand-off views of the derivative under `build/narrow/views`, named after its level, each read back once |
| `make release-checksums` | DEF and GDS of the rebuilt releases 1.0 and 1.1 against `runs/release_checksums.txt` |
| `make unit-regs` | the register unit testbench on release 1.1's patched copy (`make unit-regs-release` on release 1.0's RTL fails, a listed miss) |
| `make signoff` | everything from a clean checkout: the three releases, the sign-off command on each, the own checks, the checksum check and the views of releases 1.1 and 2.0 |
| `make ci` | the test command that CI runs |

The test command is `make ci`. It runs the sign-off command's source checks (lock, design, bench,
coverage, mutants), the model's tests, synthesis and the full layout flow to GDS, the early sign-off on the placed
design, the floorplan and scan check, the routed-layout check against `signoff/pending`, and
equivalence of the routed netlist with the RTL. For release 1.1 it adds the same source checks on the
patched copy, the ECO through detailed routing with its route check, and equivalence of the ECO's
netlist with the patched RTL. For release 2.0 it lays out the derivative beside release 1.0 and adds
the early sign-off on its placed design, its floorplan and scan check, its route check against
`signoff/pending` and equivalence of its routed netlist.

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS from it
counts as signed off. The synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`; nothing outside `tools/` names them. The open tools that the flow uses
(OpenROAD-flow-scripts, Verilator, KLayout) are the machine's.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for chip integration
- `runs/rx_lanes.rst` and `runs/pins.rst`: the receive lanes and the pins of layout base, generated
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/rx_lanes_narrow.rst` and `runs/pins_narrow.rst`: the same tables for layout narrow, generated
- `runs/runs.rst`: the table of runs and their records
