=====================
Releases 1.2 and 2.1
=====================

Releases 1.2 and 2.1 mend two defects of the RTL in both layouts: release 1.2 is an ECO on release
1.1's final database (layout base, level ``quanah_irc_eco2``), and release 2.1 the same ECO on release
2.0's (layout narrow, level ``quanah_irc_narrow``). The RTL and testbench changes are patches in
``patches/``, applied after ``eco/`` to a copy under ``build/patched``, and the layout change is the
scripted stage ``flow/eco2.tcl``. A third defect, in the project's route check, is mended in the
script that serves every layout. Run R19 made release 1.2's ECO in the working build and signed it
off with ``--record``, run N38 made release 2.1's, and release run R20 built both from a fresh
clone and signed them off with ``--release``.

The defects
===========

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Defect
     - Cause and mend
     - Test
   * - A marker that meets the release of a receive reset counts a framing error.
     - The receive reset releases just after a rising edge of ``rx_clk``, so the falling-edge
       lanes capture live data half a cycle before the rising-edge lanes, and the first assembly
       paired a reset ``rise_sweep`` with a live ``fall_sweep``. A flag that the rising-edge lanes
       set at their first capture gates the marker and the framing error of that assembly
       (``patches/05-rx-first-assembly.patch``).
     - the resets run ends with rx_release: 48 receive resets at eight phases, a marker on each of
       the six rising edges after the release, ``FRAMING_ERRORS`` unchanged
   * - The APB port completes transfers while the APB domain is in reset.
     - ``apb_pready`` had no term for the domain's own reset. It and ``apb_pslverr`` are gated
       with the released reset (``patches/06-apb-ready-in-reset.patch``).
     - the apb run ends with apb_reset: 138 transfers held across APB resets at four setup edges
       and three release phases, none completing in the reset, each result checked, the waiting
       ones done within 40 cycles (the latest at edge 15)
   * - The route check passed a router log that reported 10, 20 or 120 unrouted nets.
     - A line counted only if it held "unrouted" and not "0 unrouted". The check reads each count
       as a number, and fails on a line that names unrouted nets without one.
     - ``make script-test``, in CI

Both runs come from ``patches/07-testbench-reset-edges.patch``. The sign-off command allows a bench
twelve runs, so they close the resets and apb runs rather than standing alone. On release 1.1's RTL
with the test patch, in the four-state simulator::

   ERROR   4121167.1 ns: receive reset 1, released 0.02 cycle after a rising edge, marker on rising edge 2: FRAMING_ERRORS 1, expected 0
   rx_release: 8 of 48 receive resets counted a framing error, 296 sweeps checked in the output
   ERROR   126006.1 ns: read of 0x00 with the setup phase at edge -4: apb_pready 1, apb_pslverr 0 and apb_prdata 00000000 at edge -3, during the APB reset

With patches 05 and 06 the same runs pass (``rx_release: 0 of 48 receive resets counted a framing
error``, ``apb_reset: 138 transfers held across APB resets, 0 completed with the domain in reset``),
and so do all twelve runs in both simulators. The route check's test fed the previous script logs
with 10 and 120 unrouted nets, and the check passed them, so the test failed as it should.

Why an ECO
==========

The patched netlist was first laid out anew with the committed flows, and neither result was kept.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What happened
     - Reading
   * - R18
     - Layout base from the patched synthesis. The clock tree hook stopped on the receive lane
       delays (``ODB-1200``), because placement had buffered one flop's branch of ``rx_data[1]``.
       With the hook delaying the port's net as a whole, global routing ended 323 tracks over on
       295 gcell edges (8 in release 1.0), and the final report's worst slack was -0.18 ns, a
       recovery check on the core reset tree, through a chain of about 25 repair buffers from the
       synchronizer at the north edge to a staging register at the west.
     - The base floorplan holds release 1.0's result only for that placement. A netlist with a
       handful of changed cells moved every cell and undid the closure.
   * - N37
     - Layout narrow from the same synthesis: routed clean at +0.276 ns, but the core clock tree
       reached 5.186 ns at ss against the limit of 4.5 (4.311 in release 2.0), and global routing
       ended 7 tracks over on 6 gcell edges (none in release 2.0).
     - The same: release 2.0's tree depth rests on its own placement.

.. image:: congestion_base_r18.png

Overflow that run R18 left after its last global route, with the macros outlined: the channels
between the macros of the second row and their mouths.

Both layouts were signed off as they stand, and the six cells that the mends need fit beside the
registers they serve, so an ECO on the routed databases keeps every result of releases 1.1 and 2.0
but those cells. The working changes of R18 to the flow were not committed. The clock tree hook's
lane delay of layout base (``flow/cts.tcl``) still fails when placement buffers one branch of a lane,
which release 1.0's placement does not do.

The ECO
=======

``flow/eco2.tcl`` reads the final database and its parasitics and:

* adds ``u_rx.rise_live$_DFF_PN0_`` (``dfrtp_1``, the name synthesis gives it) and its tie cell
  beside ``u_rx.rise_sweep``, on that register's clock and reset nets;
* puts an AND gate ahead of the D pins of ``u_rx.sample_marker`` and ``u_rx.framing_error``, with the
  flag on its second input;
* gates ``apb_pready`` and ``apb_pslverr`` with the APB domain's released reset ahead of the cell
  that drives each port: an AND behind a buffer or delay cell (layout base), ``or2b`` (A or not
  B_N) behind an inverter (layout narrow);
* legalizes the new cells alone, routes the 13 nets whose pins changed, repairs antennas and puts
  the fill back, and writes the result only when it is routed with no violation.

The new register is a plain flop, off the scan chains, like the reset synchronizers. Scan flush
passes through all eight chains, which are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (flow, ss unless named)
     - 1.1
     - 1.2
     - 2.0
     - 2.1
   * - setup, func (ns)
     - +0.030
     - +0.037
     - +0.286
     - +0.290
   * - setup, shift (ns)
     - +1.566
     - +1.594
     - +1.170
     - +1.218
   * - hold, func at ff (ns)
     - +0.129
     - +0.127
     - +0.134
     - +0.131
   * - cells added, moved, resized
     -
     - 6, 0, 0
     -
     - 6, 0, 0
   * - nets routed again (sign-off's count)
     -
     - 13 (16)
     -
     - 13 (18)
   * - router violations, antenna violations
     -
     - 0, 0
     -
     - 0, 0

Sign-off
========

Sign-off run R19 of ``signoff/quanah_irc_eco2.toml`` on the working build printed SIGNOFF PASS (30
checks passed; rebuilt, levels, faults and record not applicable, the record being written by that
run). Release run R20 cloned commit ``e1e0cee`` afresh with an empty ``build/`` and ran ``make
signoff SIGNOFF_FLAGS=--release`` on 8 threads for each sign-off. It took 106.8 minutes and ended
with ``signoff: PASS, release 1.2 and release 2.1``. Its lines::

   layout_checksum: all 6 layouts match runs/release_checksums.txt
   SIGNOFF PASS quanah_irc_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 6 passed, 0 failed
   equiv: PASS
   views read-back: every view read without a warning
   SIGNOFF PASS quanah_irc_narrow: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   equiv: PASS
   narrow views: 9 files in build/narrow_eco2/views
   eco1 tests: 2 passed, 0 failed
   signoff: PASS, release 1.2 and release 2.1

Its two ECO layouts are bit for bit those of the working build (DEF MD5 ``1bf64789`` and
``31db6876``), and so are those of the CI dry run (``.ci/run`` with ``HOME`` unset on a fresh clone
of ``e1e0cee``, passed in 21.3 minutes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 1.2 (R19, R20)
     - 2.1 (R20)
   * - setup at ss, func and shift (ns)
     - +0.051, +1.443
     - +0.335, +1.093
   * - hold, worst corner (ns)
     - +0.087
     - +0.101
   * - clock-pin slew at tt (ps)
     - 119.0
     - 124.8
   * - shift port skew (ns, at most 1.5)
     - 1.286
     - 1.192
   * - placed cells
     - 81,384
     - 82,920
   * - static IR drop, worst rail
     - 0.061%
     - 0.105%
   * - power at tt, workload (mW)
     - 264.2
     - 266.9
   * - lines, branches covered
     - 99.45%, 99.06%
     - 99.45%, 99.06%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - compare points left to random cycles
     - 1,046 of 54,709
     - 1,047 of 54,709

Against releases 1.1 (R15) and 2.0 (S4), setup in func mode, hold, slew and port skew are the
same, setup in shift mode is 3 ps and 1 ps better, the placed cells are six more and power is 4 and
7 uW more. The release run's record check found every figure within 2% of
``runs/signoff.csv``.

Equivalence
===========

The project's equivalence check proves each ECO netlist equal to the patched RTL, with the patched
synthesis's stages as hints (``make eco2-equiv`` and ``make narrow-eco2-equiv``, about 25 s each).
With the stages of the synthesis that each layout grew from, the checker paired few registers: the
proof of release 1.2 took 1,231 s on 6 threads, and that of release 2.1 ran out of its 2,400 s with 29
compare points undecided, which counts as a failure.

What was not run
================

* The range bench (``make range-bench``) runs on ``rtl/`` and ``tb/``, release 1.0's sources, and
  was not run on the copy of releases 1.2 and 2.1. The two new checks passed at ``NEIGHBORS`` 2, 3, 5
  and 6 in the four-state simulator on a scratch copy, outside the committed flow.
* The receive unit testbench (``tests/unit/rx_tb.sv``) does not build since the reset synchronizer
  lost its ``scan_mode`` port at commit 547b08e, and no make target runs it.
* The apb_reset checks read only ``FRAMING_ERRORS`` and ``DROPPED_SAMPLES`` as non-zero counters,
  keep the core out of reset, and judge levels between edges at half cycles.
