=================================
Assertions before the first reset
=================================

The RTL holds a few simulation-only assertions in ``irc_datapath``, ``irc_history`` and
``irc_stream``. The random-start runs of the top-level testbench (``make eco1-bench-random``) start the
design from random register values in two states, apply the three resets at their minimum lengths in
seven orders, and keep these assertions. An assertion that samples registers before any reset has
acted therefore judges random values. Release 1.1 masks those of ``irc_history`` and ``irc_datapath``
until the core reset has acted (patches 02 and 04), because they fired in the random starts on seeds 1
to 10. Every assertion in ``rtl/`` was then reviewed for the same fault, and the random starts ran
on the patched copy with seeds 1 to 200. The register unit testbench, which expected release 1.0's
staging values, now runs on both RTL trees.

Release 1.1's sources stay as they are. Every fault found here is an open item for a later release.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - What it runs
   * - ``make unit-regs``
     - ``tests/unit/regs_tb.sv`` on the patched copy (``build/eco1/src/rtl``), in Verilator and in
       four states
   * - ``make unit-regs-release``
     - the same testbench on release 1.0's ``rtl/``, a listed miss
   * - ``make eco1-bench-random ECO_RANDOM_SEEDS="$(seq -s ' ' 1 40)"
       ECO_SIM_DIR=build/assert_review/sim``
     - random starts 1 to 40, seven reset orders each, the RTL's assertions on
   * - ``make eco1-bench-random ECO_RANDOM_SEEDS="$(seq -s ' ' 41 200)"
       ECO_SIM_DIR=build/assert_review/sim``
     - random starts 41 to 200, the same way

The two unit targets are in ``tools/regs_unit.mk``, which the Makefile reads. The random starts ran one at a time, each
seed taking under a second per order, and all 1,400 took 8.6 minutes.

Register unit testbench
=======================

``regs_tb`` drives the APB registers and the core's staging register through their crossings with
random delays, resets each domain in many phases and checks the staged copy, the counters and the
handshakes. As found, it did not build, because ``irc_reset_sync`` no longer has the ``scan_mode``
port that the testbench connected (the synchronizers have no scan bypass). It also expected 24 and
16 for ``COH_THR`` and ``RES_THR`` in the APB registers as well as in the staging register, although
the APB registers have reset to 8 since commit ``cb425b3``, so it would have failed on both trees.

The testbench now expects the register map's reset values (``ENABLE`` 0, ``RANGE_CELLS`` 1024,
``COH_THR`` 8, ``POW_THR`` 16, ``RES_THR`` 8, ``MASK_RADIUS`` 2). With that change alone it passed on
release 1.0 too, because the full copy after every core reset replaces the staged reset values
before any of its checks looks at them. A check was therefore added that compares each staged value
with the reset value at the first ``core_clk`` edge in every core reset and at the first edge after
it, before a copy can commit. The testbench makes 256 such checks in its 128 core resets. It ends
with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - RTL
     - Simulator
     - Groups
     - Error lines
   * - patched copy (release 1.1)
     - Verilator
     - 21 passed, 0 failed
     - 0
   * - patched copy (release 1.1)
     - four states
     - 21 passed, 0 failed
     - 0
   * - ``rtl/`` (release 1.0)
     - Verilator
     - 11 passed, 10 failed
     - 512
   * - ``rtl/`` (release 1.0)
     - four states
     - 11 passed, 10 failed
     - 512

On release 1.0 all 512 error lines are the two staged thresholds, once in and once after each of the
128 core resets. The first lines of ``make unit-regs-release``::

   register bench on rtl: Verilator
     11 passed, 10 failed
     FAIL, ERROR 5.1 ns: in a core reset: COH_THR staged 24, expected 8 in 6 s (build/unit_regs/release/verilator.log)
     512 error lines, the first:
       ERROR 5.1 ns: in a core reset: COH_THR staged 24, expected 8
       ERROR 5.1 ns: in a core reset: RES_THR staged 16, expected 8
       ERROR 135.1 ns: after a core reset: COH_THR staged 24, expected 8
       ERROR 135.1 ns: after a core reset: RES_THR staged 16, expected 8

The four-state run gives the same lines at slightly different times, because its random crossing
delays differ from Verilator's. ``make unit-regs-release`` is a listed miss of release 1.0 and stays
failing.

The assertions
==============

Line numbers are those of ``rtl/`` (release 1.0), with the patched copy's line where it differs. An
assertion has the fault when it can fire before the reset has acted, because it samples registers
that hold their start values until the first edge in reset while its own guard is already open.

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 30 12

   * - Assertion
     - Checks
     - Release 1.1
     - Before the first reset
     - Random starts 1 to 200
   * - ``irc_datapath.sv:61`` (1.1: 73)
     - a first cell is cell 0
     - masked by patch 04
     - fault before patch 04, which fired on seed 9 at 11.3 ns with patch 02 alone (*Release 1.1:
       functional ECO*). Masked now, because ``reset_done`` stands in the antecedent.
     - did not fire
   * - ``irc_datapath.sv:62`` (1.1: 75)
     - a sweep start is a first cell
     - masked by patch 04
     - fault before patch 04 (same inputs as line 61), masked now
     - did not fire
   * - ``irc_datapath.sv:63`` (1.1: 77)
     - length at least 64 and the cell below it
     - masked by patch 04
     - fault before patch 04 (same inputs), masked now
     - did not fire
   * - ``irc_datapath.sv:67`` (1.1: 81)
     - an absent centre cell reads zero
     - masked by patch 04
     - fault before patch 04 (same inputs), masked now
     - did not fire
   * - ``irc_datapath.sv:71`` (1.1: 85), ``g_absent``, four lanes
     - an absent neighbor cell reads zero
     - masked by patch 04
     - fault before patch 04 (same inputs), masked now
     - did not fire
   * - ``irc_history_bank.sv:61``, twelve banks
     - no sample write and flag write-back to one bank in one cycle
     - moved by patch 02 to ``irc_history.sv:218`` (``g_port0_check``) and masked
     - fault in release 1.0, where ``make bench-random-assert`` fails on seeds 1 and 2. Masked now by
       ``reset_done``.
     - did not fire
   * - ``irc_history.sv:69`` (``g_size_check``)
     - ``NEIGHBORS`` 2 to 6, ``LATER`` 1 to 2, ``EARLIER`` at least ``LATER``
     - unchanged
     - no fault. It is an elaboration check of the package parameters and reads no state.
     - cannot fire at run time
   * - ``irc_stream.sv:85``
     - no push into the skid buffer while both entries are full and none leaves
     - not masked
     - fault. It samples ``adv``, ``dp_valid``, ``out_valid`` and ``spare_full``, which hold their
       start values until the core reset acts, and its only guard is the synchronized reset level,
       which is high before the first reset whenever the pin is high or the synchronizer starts at 1.
     - fired on 5 seeds, 33 runs

The datapath and history masks were checked for the same opening. Each flag is declared with its
start value, so a random start cannot set it, and it is set at the first edge with the reset low.
An assertion sampled at that edge still sees the flag at 0.

Random starts
=============

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - Seeds
     - Runs
     - Passed
     - Failed
     - Time
   * - 1 to 40
     - 280
     - 280
     - 0
     - 102 s
   * - 41 to 200
     - 1,120
     - 1,087
     - 33
     - 412 s

Every failure is the report of the assertion at ``irc_stream.sv:85`` (``irc_stream: push into a full
buffer``, from its ``$error`` on line 86), before any reset has acted. Each of the 33 runs otherwise passed the testbench (2,560 words compared, 0
mismatches, ``BENCH PASS``), so the output after the resets is not affected.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Seed
     - Orders
     - Time
     - Start state of the stream
   * - 82, 125, 145
     - all seven
     - 1.3 ns
     - ``adv``, ``dp_valid``, ``out_valid`` and ``spare_full`` all 1, and the core reset
       synchronizer's output 1, at the first ``core_clk`` edge
   * - 56
     - the six ordered starts
     - 91.3 ns
     - ``spare_full`` 1 with ``out_valid`` 0
   * - 173
     - the six ordered starts
     - 21.3 ns
     - ``spare_full`` 1 with ``out_valid`` 0

The seven orders of one seed share their start state up to the first reset, so 200 seeds give 200
different starts, not 1,400. The start states were read with a probe module bound into
``irc_stream`` in a one-off run of seeds 1 to 40 and of the failing seeds (``build/assert_review/probe``),
which is not part of any make target. Seed 9 reached the full state with ``adv`` high at 11.3 ns but
with ``dp_valid`` at 0, so it did not fire.

Cause and fix
-------------

The assertion fires in two ways. At the first ``core_clk`` edge it judges the random start state
whenever the core reset synchronizer starts at 1, in every order. In the ordered starts the pins are
high and the core runs from its start state for at least 2 us before its own reset. A start with
``spare_full`` 1 and ``out_valid`` 0, a state that the buffer never reaches from reset, counts as room
for the stream, so ``adv`` stays high. A push then fills the head, and the next push meets two full
entries. In the order ``together`` the core reset acts at the first edge and clears such a state
before it can fill, so seeds 56 and 173 pass there.

The fix for a later release is the one that patches 02 and 04 made. ``irc_stream`` should judge the
push only from the edge after the core reset has acted, with a flag declared with its start value
and set at the first edge with ``rst_n`` low. The default seeds of ``make eco1-bench-random`` are 1 to
10, which all passed here, so release 1.1's own tests do not show the fault.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - ``irc_stream.sv:85`` fires before the first reset
     - open for a later release. It fires on seeds 56, 82, 125, 145 and 173.
   * - ``make unit-regs-release``
     - fails on release 1.0 with the staged thresholds 24 and 16, a listed miss of release 1.0

Not checked
===========

- The random starts ran in two states only. A four-state start leaves ``rst_n`` unknown, which the
  guard of ``irc_stream`` does not pass, and was not run here.
- The random starts exercise the stream only with ``out_ready`` low before the resets, so a pop
  before the first reset was not tried.
