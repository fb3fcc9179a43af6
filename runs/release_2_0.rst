===========
Release 2.0
===========

Release 2.0 adds the narrow derivative, ``quanah_irc_narrow``, to releases 1.0 and 1.1, which
stay as they were. This record covers the checks that releases 1.0 and 1.1 are unchanged, the
release run and the CI run.

The derivative
==============

``quanah_irc_narrow`` is release 1.1's design laid out anew for a chip slot at most 2,400 um wide.
It takes release 1.1's patched RTL and synthesized netlist unchanged, so function, ports, clocks,
modes, budgets and bench figures are release 1.1's. The twelve macros stand in four rows of three,
mirrored about the central band, and the die is 2376.36 x 2611.20 um. Its floorplan, pins, fences,
grid, scan stitch, clock steps and ECO margin are new files in ``flow/narrow``, with a flow variant
and result folders of their own.

.. image:: layout_narrow.png
   :width: 800

Layout narrow, run N33, drawn at 800 pixels from its DEF by ``flow/picture.tcl``.

The gaps between the macros are sized from a count of the nets that cross each macro row in the
netlist (433 through row 2) against the met2 and met4 tracks left after pin access and straps, and
the band is derived last for 58% over the placeable area. The route to no global-route overflow
took 36 runs: 85 um write channels, a 50 um west margin for the west macros' side pins, padding
beside the crossbar's many-input cells, and met4 straps at twice release 1.0's pitch, whose via
stacks had cut the capacity of the band's busiest edges. The core clock's root stands at the band's
middle, which brings the core tree to 4.311 ns at ss, the receive mux at the ``rx_clk`` pin, and the
``scan_clk`` inputs of the receive and APB root muxes are delayed so that every port register lies
within the shift port window (records *Floorplan of the narrow derivative* and *Closure of the
narrow derivative*). The flow's setup margin at ss is +0.286 ns after fill.

Sign-off run S4 of ``signoff/quanah_irc_narrow.toml`` printed SIGNOFF PASS (29 checks passed;
frozen, rebuilt, levels, faults and record not applicable, the record being written by that run).
The seven own checks passed on its layout (scan flush through all eight chains, four-state reset
check, clock report at three corners in both modes, lane report, utilization per region, route
check, floorplan and scan check), the routed netlist is proved equal to the patched RTL, and ``make
narrow-views`` wrote and read back GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and both
modes' constraints as ``build/narrow/views/quanah_irc_narrow.*``.

Releases 1.0 and 1.1 unchanged
==============================

No input of releases 1.0 and 1.1 changed. The command below compares with release 1.1's commit
every file that their layouts read (RTL, testbench, patches, constraints, design descriptions,
their sign-off configurations, the layout scripts and settings outside ``flow/narrow``, the make
includes and scripts in ``tools/`` and ``scripts/`` that existed then) and prints nothing::

    git diff --stat 928f3f1 -- rtl tb eco constraints design.json signoff/quanah_irc.toml \
      signoff/quanah_irc_eco1.toml signoff/quanah_irc.limits.toml \
      $(ls -d flow/* | grep -v '^flow/narrow$') \
      $(git ls-tree --name-only 928f3f1 tools/ | grep -v README) \
      $(git ls-tree --name-only 928f3f1 scripts/)

The Makefile gained the derivative's targets and the checksum check, and ``make signoff`` and
``make ci`` run them; no rule of releases 1.0 and 1.1 changed.

``make release-checksums`` (``scripts/layout_checksum.py``) compares the SHA-256 of the final DEF
and GDS of both releases with ``runs/release_checksums.txt``, which holds those of the build of
release run R16. In a GDS the library and structure timestamps are set to zero before hashing, since
KLayout writes the time of writing there. The check was run three times before the release run:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Build
     - Result
   * - the working build of release 1.1 (the layouts of R16)
     - all four files match
   * - a fresh build of releases 1.0 and 1.1 from commit 88d05d7 in a separate worktree
     - all four files match
   * - the same worktree with ``PLACE_DENSITY`` 0.65 in place of 0.64 in ``flow/config.mk``,
       releases 1.0 and 1.1 rebuilt
     - fails, as it should

The failing run printed::

    layout_checksum: FAIL build/flow/results/sky130hd/quanah_irc/base/6_final.def: 662032bb68e720b5 against recorded f85efcc986fdb0fd
    layout_checksum: FAIL build/flow/results/sky130hd/quanah_irc/base/6_final.gds: 1ba3fe26840de5bb against recorded fe0fd5155785e5a3
    layout_checksum: pass build/flow/results/sky130hd/quanah_irc/eco1/6_final.def
    layout_checksum: pass build/flow/results/sky130hd/quanah_irc/eco1/6_final.gds
    layout_checksum: 2 of 4 layouts differ from runs/release_checksums.txt

Release 1.1's two files passed there because its ECO stopped on the changed layout of release
1.0 (chain 3 still broke the end rule after the ECO's repair), so the worktree kept its earlier
ECO result. ``make signoff`` fails on such a stop by itself.

The derivative's own checks were seen to fail on bad inputs too: ``scripts/check_floorplan_narrow.py``
on release 1.0's placed layout fails ten items (width, rows, the edge and height of the clock pins, the FIFO fences
and chain 3's end, which reaches ``out_valid``), and ``scripts/grt_final.py`` on run N4's route
log, with its congestion report taken away, fails because the log shows overflow left.

Release run
===========

Release run R17 cloned commit ``c6745d1`` afresh beside the project, with an empty ``build/``, and ran
``make signoff SIGNOFF_FLAGS=--release`` on 8 threads for each sign-off. It took 106.8 minutes and
ended with ``signoff: PASS, release 1.0, release 1.1 and release 2.0``. Its lines:

::

    SIGNOFF PASS quanah_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: 6 passed, 0 failed
    SIGNOFF PASS quanah_irc_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own-checks: 6 passed, 0 failed
    eco1 tests: 2 passed, 0 failed
    views read-back: every view read without a warning
    layout_checksum: all 4 layouts match runs/release_checksums.txt
    SIGNOFF PASS quanah_irc_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    equiv: PASS
    narrow views: 9 files in build/narrow/views
    signoff: PASS, release 1.0, release 1.1 and release 2.0

The commits after ``c6745d1`` change documents and comments only (three comments of ``flow/narrow``
among them).

The record check compared each level's figures with ``runs/signoff.csv`` and passed (20, 20 and 22
figures). The three final DEFs are bit for bit those of the working build: layout base
``324ea253``, release 1.1 ``47a92e19`` and layout narrow ``4d90900c`` (MD5). Setup and hold at the
worst corner are +0.051 ns and +0.087 ns for releases 1.0 and 1.1 and +0.335 ns and +0.101 ns for
the derivative, as in R13, R15 and S4.

CI
==

``make ci`` is the test command that CI runs. It runs the sign-off command's source checks (lock,
design, bench, coverage, mutants), the model's tests, synthesis and the full layout flow to GDS, the
early sign-off on the placed design, the floorplan and scan check, the routed-layout check against
``signoff/pending``, and equivalence of the routed netlist with the RTL. For release 1.1 it adds the
same source checks on the patched copy, the ECO through detailed routing with its route check, and
equivalence of the ECO's netlist with the patched RTL. For release 2.0 it lays out the derivative
beside release 1.0 and adds the early sign-off on its placed design, its floorplan and scan check,
its route check against ``signoff/pending`` and equivalence of its routed netlist.


``.ci/run``, run with ``HOME`` unset on a fresh clone of commit ``c6745d1`` and an empty ``build/``,
passed in 19.5 minutes while the release run shared the machine. It laid out release 1.0 and the
derivative side by side after both floorplans, and its derivative is bit for bit layout N33 (the
same MD5 of ``6_final.def``, ``4d90900c``), its release 1.0 bit for bit R16's (``324ea253``). The
derivative's steps printed::

    SIGNOFF PARTIAL quanah_irc_narrow (not signed off): 5 passed; not run: ...
    check_floorplan_narrow: all checks passed
    grt_final: no overflow left after the last route (last full route: 0 / 0 / 0)
    check_route: 0 failed, 0 open and listed
    equiv: PASS
