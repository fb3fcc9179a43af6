===========
Release 1.0
===========

Release 1.0 is commit ``bf10263`` on main. Its run, R14, started from a fresh clone of that commit
with an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout flow
to GDS with the post-route ECO, the sign-off command with ``--release``, the own checks and the views.
It took 1,964 s (32.7 minutes) on this machine, and its layout is bit for bit the layout base of
sign-off run R13 (same ``6_final.def``).

.. image:: layout.png
   :width: 800

Layout base, drawn at 800 pixels from its DEF by ``flow/picture.tcl``. Release 1.1 differs from it
in four registers and their wires, which do not show at this size.

The RTL is frozen at commit ``547b08e``. From there on an RTL change needs a reason from a report,
a review finding or a failing test, written in its commit, and after release 1.0 it is a patch in
``eco/``.

Verdicts
========

The sign-off command::

   PASS  slack        48 of 48 items passed, 372 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  lvs          10 of 10 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  gatesim      24 of 24 items passed, 1613 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS quanah_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the views::

   clock report: 0 of 6 sessions missed a limit or gave no report
   receive lane report: both corners within budget
   check_route: open flow_grt_overflow: 8 tracks on 8 gcell edges (pending: ...)
   check_route: 0 failed, 1 open and listed
   own-checks: 6 passed, 0 failed
   views read-back: every view read without a warning
   signoff: PASS

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss, func and shift (ns)
     - +0.051, +1.440
   * - hold slack, worst of all modes and corners (ns)
     - +0.087
   * - core_clk insertion and skew at ss (ns, clock report)
     - 3.563, 0.385
   * - receive lanes, worst data-to-clock difference at ss and ff (ns)
     - 0.108, 0.039
   * - die
     - 2973.90 x 1950.24 um, 5.80 mm2
   * - placed cells, synthesized cells
     - 81,378, 63,102
   * - static IR drop (estimate)
     - 0.06%
   * - power at tt on the workload (mW, estimate)
     - 264.2
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.4%, 99.0%, 100%, 100%

What is open
============

* Global routing ends 8 tracks over the capacity that its adjustments leave, on 8 gcell edges, and
  detailed routing finishes with no violation. It stands in ``signoff/pending`` as the own row
  ``flow_grt_overflow``, which the sign-off command's ``--release`` did not count against the release.
* Scan chain 3 ends on ``u_stream.out_valid``, which also drives the ``out_valid`` port through
  buffers, against the specification's rule for chain ends. Its ``scan_out`` is known after reset.
* The setup margin at ss is +0.051 ns, on a product lane's multiply.
* ``make bench-random-assert`` keeps the RTL's assertions in the random-start runs and fails on two of
  three seeds, because ``irc_history_bank`` checks its write enables at the first clock edge, before
  reset has cleared them (record *Reset tests*).

Not run in R14: ``make ci`` (it ran on a clean clone of commit ``530211b``, which differs from the release in documents and generated tables only, and passed in about 12 minutes), the random-start
runs and the unit benches.

Views
=====

To rebuild the hand-off views of release 1.0, run ``make synth layout-final views`` from a checkout.
They land in ``build/views``: GDS, LEF, Liberty at ss, tt and ff, the netlist, SPEF and the
constraints of both modes, each read back once. *Quanah-IRC integration notes*, section Views, says
what each view assumes.
