===========
Release 2.0
===========

Release 2.0 adds the narrow derivative, ``quanah_irc_narrow``, to releases 1.0 and 1.1, which
stay as they were. This record covers the checks that releases 1.0 and 1.1 are unchanged, the
release run and the CI run.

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
