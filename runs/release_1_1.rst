===========
Release 1.1
===========

Release 1.1 is commit ``928f3f1`` on main. Its run, R16, started from a fresh clone of that commit with
an empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 (synthesis,
the layout flow to GDS with the post-route ECO) and signed it off, then built release 1.1 (the patched
copy, its synthesis, the ECO on release 1.0's final database, fill and GDS) and signed it off, with the
own checks on both layouts, release 1.1's own tests and its views. It took 3,876 s (64.6 minutes) on
this machine. Both layouts are bit for bit those of the working build (the same ``6_final.def``):
release 1.0 is the layout base of R13 and R14, release 1.1 the layout of R15.

What changed
============

Release 1.1 is a functional ECO on release 1.0's routed database, made the way a signed-off block is
changed. Release 1.0's RTL, testbench, constraints and layout scripts stay as they are, and ``make
layout-final`` still rebuilds release 1.0 bit for bit. Each RTL or test change is a patch in ``eco/``,
which make applies to a copy under ``build/eco1/src``, and ``flow/eco1.tcl`` makes the netlist change
on release 1.0's final database (``make eco1-final``). It fixes four defects that release 1.0's
records listed:

* The core's staging register reset ``COH_THR`` and ``RES_THR`` to 24 and 16, where the register
  map gives 8 and 8. Three registers are swapped to the other reset type, under their own names.
* Scan chain 3 ended on ``u_stream.out_valid``, which also drives the ``out_valid`` port. The chain
  now ends on ``u_stream.spare_full``, which drives no port.
* The history bank's assertion fired before the core reset had acted in random-start runs, and so
  did the datapath's input checks. They are masked until the reset acts, and 70 of 70 random starts
  pass with assertions on.
* ``STATUS`` bit 1 after an APB reset alone was unspecified. It reads 1 up to ``apb_clk`` edge 7
  after the release and 0 from edge 8, and the testbench checks exactly that.

The ECO changed the master of 3 cells, moved 1, added and removed none, and routed 19 nets again
(23 counting the neighbours that the router moved). Sign-off run R15 of
``signoff/quanah_irc_eco1.toml`` printed SIGNOFF PASS, with the frozen check keeping ports, pins,
outline, clock tree and placement of release 1.0 but for the named cells, and equivalence of the
ECO's netlist with the patched RTL's synthesis. Every slack at every mode and corner equals release
1.0's (record *Release 1.1: functional ECO*). ``make eco1-views`` writes the views of release 1.1
under ``build/eco1/views``, and at the block's boundary only the views changed.

Verdicts
========

Release 1.0, ``signoff/quanah_irc.toml`` with ``--release``::

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        48 of 48 items passed, 458 s
   PASS  lvs          10 of 10 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS quanah_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1, ``signoff/quanah_irc_eco1.toml`` with ``--release``::

   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        48 of 48 items passed, 308 s
   PASS  frozen       10 of 10 items passed, 364 s
   PASS  lvs          10 of 10 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1650 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS quanah_irc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The own checks, tests and views::

   own-checks: 6 passed, 0 failed                    (release 1.0)
   own-checks: 6 passed, 0 failed                    (release 1.1)
   70 passed, 0 failed                               (random starts with assertions)
   eco1 tests: 2 passed, 0 failed
   quanah_irc_func.sdc read on quanah_irc.v, 3 clocks, worst setup 0.031 ns, worst hold 0.482 ns
   views read-back: every view read without a warning
   signoff: PASS, release 1.0 and release 1.1

The route checks of both layouts list the 8 tracks of global-route overflow of release 1.0 as open
(``signoff/pending``). The figures of both sign-offs lie within 2% of those that R13 and R15 recorded.
The commits after ``928f3f1`` change run records and documents only.
