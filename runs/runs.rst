===============
Quanah-IRC runs
===============

Each run that decided something has a record in this folder. Slack is at ss_100C_1v60 unless a corner
is named. Overflow is the global router's, in tracks. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 9 7 12 9 7 10

   * - Run
     - What
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - R1
     - first synthesis, ``NEIGHBORS`` 4, no clock gate inferred
     - synthesis
     - -0.10 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 0.857
   * - R2
     - synthesis with inferred clock gates
     - synthesis
     - -0.15 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 0.704
   * - R3
     - sizing trial, ``NEIGHBORS`` 5
     - synthesis
     - -0.11 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 0.831
   * - R4
     - floorplan trials, cells allowed in every region
     - global route
     - n/a
     - n/a
     - n/a
     - 43,692
     - n/a
     - n/a
   * - R5
     - layout ``base``, cells kept to strips at the macro pins
     - GDS
     - +0.59 (flow)
     - 0
     - +0.12 (flow)
     - 2,751
     - 0
     - 0.999
   * - R6
     - first whole sign-off run on R5
     - sign-off
     - +0.646
     - 0
     - -0.906 (shift), +0.097 (func, ff)
     - 2,751
     - 0
     - 0.963
   * - R7
     - whole sign-off run on layout variant fix5
     - sign-off
     - +0.525
     - 0
     - +0.103
     - not read
     - 0
     - 0.974
   * - R8
     - whole sign-off run on fix6, the committed flow, stopped after timing
     - sign-off, partial
     - +0.29 (flow)
     - 0
     - +0.08 (flow)
     - not read
     - not run
     - n/a
   * - R9
     - whole sign-off run on r9, the committed flow with the net renamed
     - sign-off, 29 checks passed, record row stale
     - +0.433
     - 0
     - +0.070
     - 2,137
     - 0
     - 0.969
   * - R10
     - post-route ECO stage on copies of r9 and of r9 routed with hold misses, then fill and GDS
     - sign-off, slack and electrical only
     - +0.434 (r9), +0.145 (r9_holdmiss)
     - 0
     - +0.122 (r9), +0.085 (r9_holdmiss)
     - not read
     - 0 (router)
     - not read
   * - R11
     - layout trials c1 to c22 against global-route overflow, judged at global route
     - GDS (most), global route (c6, e1)
     - +0.04 to +0.51 (flow, ss)
     - 0
     - +0.09 to +0.13 (flow, ff)
     - 3,943 (r9) to 28 (c16)
     - 0 (router)
     - n/a
   * - R12
     - whole sign-off run on layout c16, stopped in its DRC check
     - sign-off, partial
     - passed (slack check)
     - 0
     - passed (slack check)
     - 28
     - not read
     - not read
   * - R13
     - whole sign-off run on layout base, the committed flow, with ``--record``
     - sign-off, SIGNOFF PASS
     - +0.051
     - 0
     - +0.087
     - 8
     - 0
     - 0.930
   * - R14
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit bf10263
     - sign-off, SIGNOFF PASS with ``--release``, own checks and views passed
     - +0.051
     - 0
     - +0.087
     - 8
     - 0
     - 0.930
   * - R15
     - whole sign-off run of release 1.1, the ECO on release 1.0's database
       (``signoff/quanah_irc_eco1.toml``), with ``--record``
     - sign-off, SIGNOFF PASS, own checks and views passed
     - +0.051
     - 0
     - +0.087
     - 8 (release 1.0's global route)
     - 0
     - 0.930
   * - R16
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 928f3f1,
       release 1.0 and release 1.1
     - sign-off, SIGNOFF PASS with ``--release`` for both, own checks, tests and views passed
     - +0.051
     - 0
     - +0.087
     - 8
     - 0
     - 0.930
   * - N1
     - narrow derivative, first floorplan (write channels 60 um, side margins 30 um)
     - GDS
     - n/a
     - n/a
     - n/a
     - 42 (109 at the first route)
     - 0
     - n/a
   * - N4, S1
     - narrow derivative, channels 70 um, margins 40 um; sign-off run S1
     - sign-off, failed clocks (shift port skew 2.247 ns) and electrical (a port without buffer)
     - +0.287 (after the ECO, before fill)
     - 0
     - +0.134 (after the ECO)
     - 4
     - 0
     - n/a
   * - N24, S3
     - narrow derivative, routability-driven placement, ECO setup margin 0.25 ns; sign-off run S3
     - sign-off, failed slack (core tree 5.287 ns in the clock report)
     - -0.125
     - n/a
     - +0.095
     - 0
     - 0
     - 0.988
   * - N30
     - narrow derivative, met4 straps at 108.56 um, gaps 123.28 um
     - GDS, clock report (receive tree 1.520 ns)
     - +0.945 (flow)
     - 0
     - +0.133 (flow)
     - 0
     - 0
     - n/a
   * - N33, S4
     - narrow derivative as committed at 5c7297f (receive mux at the ``rx_clk`` pin); sign-off
       run S4 with ``--record``
     - sign-off, SIGNOFF PASS, own checks passed
     - +0.335
     - 0
     - +0.101
     - 0
     - 0
     - 0.945
   * - R17
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit c6745d1,
       releases 1.0, 1.1 and 2.0
     - sign-off, SIGNOFF PASS with ``--release`` for all three, own checks, checksums and views passed
     - +0.335 (2.0), +0.051 (1.0, 1.1)
     - 0
     - +0.101 (2.0), +0.087 (1.0, 1.1)
     - 0 (2.0), 8 (1.0, 1.1)
     - 0
     - 0.945 (2.0)
   * - R18
     - layout base laid out anew from the synthesis of release 1.2's RTL, not kept
     - GDS after a change to the clock tree hook's lane delays
     - -0.18 (flow, recovery)
     - -0.21 (flow)
     - +0.11 (flow)
     - 323
     - 0
     - n/a
   * - N37
     - layout narrow laid out anew from the same synthesis, not kept
     - GDS, clock report (core tree 5.186 ns at ss against 4.5)
     - +0.276 (flow)
     - 0
     - +0.121 (flow)
     - 7
     - 0
     - n/a
   * - R19
     - release 1.2: ECO of six cells on release 1.1's final database (``flow/eco2.tcl``); sign-off
       run R19 with ``--record``
     - sign-off, SIGNOFF PASS, own checks passed
     - +0.051
     - 0
     - +0.087
     - 8 (release 1.0's)
     - 0
     - 0.930
   * - N38
     - release 2.1: the same ECO on release 2.0's final database
     - GDS, own checks passed
     - +0.290 (flow)
     - 0
     - +0.131 (flow)
     - 0 (release 2.0's)
     - 0
     - n/a
   * - R20
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
       e1e0cee, releases 1.2 and 2.1
     - sign-off, SIGNOFF PASS with ``--release`` for both, own checks, equivalence, checksums, tests and views passed
     - +0.051 (1.2), +0.335 (2.1)
     - 0
     - +0.087 (1.2), +0.101 (2.1)
     - 8 (1.2), 0 (2.1)
     - 0
     - 0.930 (1.2), 0.945 (2.1)

Records:

* *Synthesis and sizing* (R1 to R3): ``synthesis_and_sizing.rst``
* *Routing room in the floorplan* (R4, R5): ``floorplan_routing_room.rst``
* *Testbench bring-up and mutants*: ``bench_bringup.rst``
* *Reset tests*: ``bench_resets.rst``
* *First sign-off run* (R6): ``signoff_r6.rst``
* *Layout closure* (R7 to R9): ``signoff_r7_r9.rst``
* *Timing exceptions after R9*: ``exceptions.rst``
* *Post-route ECO* (R10): ``eco_stage.rst``
* *Global-route overflow after R9* (R11): ``routing_congestion.rst``
* *Closure after R9* (R13): ``closure_r13.rst``
* *Release 1.0* (R14): ``release_1_0.rst``
* *Release 1.1: functional ECO* (R15): ``eco1.rst``
* *Release 1.1* (R16): ``release_1_1.rst``
* *Assertions before the first reset*: ``assertions_reset.rst``
* *Floorplan of the narrow derivative* (N33): ``narrow_floorplan.rst``
* *Closure of the narrow derivative* (N1 to N36, S1, S3, S4): ``narrow_closure.rst``
* *Release 2.0* (R17): ``release_2_0.rst``
* *Testbench over the NEIGHBORS range*: ``range_bench.rst``
* *Pulse residue with nearby pulses* (run residue scenes): ``residue_scenes.rst``
* *Releases 1.2 and 2.1* (R18, N37, R19, N38, R20): ``release_1_2_2_1.rst``

``runs/signoff.csv`` holds the main figures of R13 (``quanah_irc``), of R15 (``quanah_irc_eco1``),
of R19 (``quanah_irc_eco2``) and of S4 (``quanah_irc_narrow``), written by the sign-off command's
``--record``.
