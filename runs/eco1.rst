=====================================
Release 1.1: functional ECO (R15)
=====================================

Release 1.1 is a functional ECO on release 1.0's final database (layout base, commit ``bf10263``).
Release 1.0's RTL, testbench, constraints and layout scripts are unchanged, so ``make layout-final``
still builds release 1.0 bit for bit. The changes are patches in ``eco/`` that make applies to a copy
of ``rtl/`` and ``tb/`` under ``build/eco1/src``, and the layout change is the scripted stage
``flow/eco1.tcl`` (``make eco1-final``). Sign-off run R15 signed the result off with
``signoff/quanah_irc_eco1.toml``: SIGNOFF PASS, 30 checks, with the frozen table and the ECO's own
goals.

The patches
===========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Change
   * - ``01-staging-reset-values.patch``
     - ``irc_core_regs`` resets the staged ``COH_THR`` and ``RES_THR`` to 8 and 8, the reset values of
       the register map, in place of 24 and 16.
   * - ``02-history-assertion-after-reset.patch``
     - The check that a history bank never takes a sample write and a flag write-back in one cycle
       moves from ``irc_history_bank`` into ``irc_history`` and judges only after the core reset has
       acted. Simulation-only code.
   * - ``03-testbench-status-and-staging.patch``
     - The resets run checks ``STATUS`` bit 1 after an APB reset alone at the edges around the end of
       its window. A unit testbench, ``tb/core_regs_reset_tb.sv``, checks the six staged values in and
       after a core reset and after a copy. The reset runs are included by bare name, so that the
       copy's file is taken.
   * - ``04-datapath-assertions-after-reset.patch``
     - The datapath's input-contract assertions judge only after the core reset has acted.
       Simulation-only code.

Patch 04 was not asked for at first. With patch 02 alone, ``make eco1-bench-random`` (seeds 1 to 10,
every reset order, the RTL's assertions on) gave 64 passes and 6 failures, all seed 9 in the ordered
starts, where the reset pins rise before the first clock edge and the core runs from its random state
until its own reset comes. ``irc_datapath.sv:61`` fired at 11.3 ns on random inputs. ``disable iff``
alone does not mask the edge at which the reset acts, so the flag stands in the antecedent. With patch
04 the same runs give 70 of 70.

The failing tests before and after
==================================

``make eco1-staging-release`` runs the staging testbench on release 1.0's ``rtl/``. It fails in
Verilator and in four states with the same lines::

   ERROR   46.0 ns: in the core reset: COH_THR staged 24, expected 8
   ERROR   46.0 ns: in the core reset: RES_THR staged 16, expected 8
   ERROR   166.0 ns: after the core reset: COH_THR staged 24, expected 8
   ERROR   166.0 ns: after the core reset: RES_THR staged 16, expected 8
   ERROR   566.0 ns: in the core reset: COH_THR staged 24, expected 8
   ...
   BENCH FAIL

``make eco1-staging`` passes on the patched copy in both simulators.

``make bench-random-assert`` on release 1.0 still fails on seeds 1 and 2
(``rtl/irc_history_bank.sv:62`` on ``g_bank[2]`` and ``g_bank[5]``), and stays a listed miss of release
1.0. With a plain variable in place of the declared flag of patch 02, seeds 1, 2 and 5 fail at 1.3 ns
as on release 1.0, because a random start sets such a variable at random too. A deliberate fault that
sends flag write-backs to the bank being written is caught on all 8 seeds tried.

The ``STATUS`` rule: after an APB reset alone bit 1 reads 1 in a read that completes at ``apb_clk``
edges 1 to 7 after the release, and 0 from edge 8 (two edges of the reset synchronizer, two stages of
the indicator, three settle cycles). With the bound moved to 6 the resets run fails with ``STATUS bit 1
reads 1 at apb_clk edge 7 after the release, expected 0``, and with 8 it fails with ``reads 0 at
apb_clk edge 8 after the release, expected 1``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run on the patched copy
     - Result
   * - ``make eco1-bench`` (Verilator)
     - 12 passed, residue -7.54 dB, lag 56 cycles
   * - the twelve runs in four states
     - 12 passed
   * - ``make eco1-bench-random``
     - 70 passed (seeds 1 to 10, 7 reset orders, assertions on)
   * - ``make eco1-staging``
     - passed in Verilator and in four states
   * - sign-off bench, gatesim, coverage, mutants (R15)
     - passed; coverage 99.45% of lines and 99.06% of branches, mutants 30 of 30 and 20 of 20

The ECO on the database
=======================

``flow/eco1.tcl`` reads release 1.0's ``6_final.odb`` and its SPEF and works in these steps:

1. Take the metal fill off, which the finishing stage puts back.
2. Read the reset type of every register of the patched copy's synthesis, and compare it with the
   database register by register (17,969 registers, names matched up to synthesis's type suffix).
   Three differ, and each is swapped to the other reset type under its own name, keeping its drive
   strength. The reset net moves from ``SET_B`` to ``RESET_B`` or back.
3. Trace every scan chain back from its ``scan_out`` through buffers, inverters and lockup latches,
   and check its last register against the chain-end rule, following the output through buffers and
   inverters to any port. Chain 3 fails it. Its replacement is chosen among chain 3's own core
   control registers with core neighbours, for the least added wire, and moved behind the old end.
   Three load pins change nets, and the check then runs again on all eight chains, which must hold
   the same registers as before.
4. Take the fill cells out, keep each swapped register in its old place where it fits, lock every
   other cell and legalize, then put the fill back by site.
5. Take up the wires of each net whose pins changed, route them globally and in detail, and check
   antennas, routing and router violations.
6. Extract, time both modes at both corners, and write ``5_5_eco1.odb``.

No synthesis of the whole design enters the layout. The patched copy's synthesis serves only to read
the reset types, and as the netlist that equivalence compares with. The stage is redone only when
the hash of its inputs changes, on the four threads that ``flow/config.mk`` pins. It took 34 s.

Cells and nets touched, from the ECO's log::

   eco1: u_core_regs.cfg_coh_thr\[4\]$_DFFE_PN1P_ from sky130_fd_sc_hd__sdfstp_2 to sky130_fd_sc_hd__sdfrtp_2
   eco1: u_core_regs.cfg_res_thr\[3\]$_DFFE_PN0P_ from sky130_fd_sc_hd__sdfrtp_1 to sky130_fd_sc_hd__sdfstp_1
   eco1: u_core_regs.cfg_res_thr\[4\]$_DFFE_PN1P_ from sky130_fd_sc_hd__sdfstp_2 to sky130_fd_sc_hd__sdfrtp_2
   eco1: chain 3 ends on u_stream.out_valid$_DFFE_PN0P_, which breaks the end rule (drives out_valid)
   eco1: chain 3 now ends on u_stream.spare_full$_DFFE_PN0P_, 13.8 um of added wire
   eco1: u_core_regs.cfg_res_thr\[3\]$_DFFE_PN0P_ overlaps rebuffer13622 in its old place
   eco1: u_core_regs.cfg_res_thr\[3\]$_DFFE_PN0P_ at (500.48, 946.56), moved 10.88 um
   eco1: logic cells 0 added, 0 removed, 3 changed master, 1 moved
   eco1: fill cells 9 added, 8 removed, 1 changed master, 0 moved
   eco1: 19 nets routed again

The registers keep the names that synthesis gave them, so two still carry the suffix ``PN1P`` of a
set register although they now reset. The wider set register overlapped its neighbour and moved four
rows up to the nearest free place. The fill of rows 322, 340, 341 and 344 was placed again.

The 19 nets are the clock, data, scan, enable, reset and output nets of the three registers (two
clock leaf nets among them), the output of ``u_datapath.u_centre_line.g_line.stage[12][3]`` (which
now feeds ``stage[11][3]``), ``u_stream.spare_full`` and the output of ``u_stream.out_valid``. Sign-off
counts 23 nets rerouted, because the detailed router also moved the wires of four neighbours.

Chain 3 now runs ``... stage[12][3] -> stage[11][3] -> ... -> u_stream.out_valid ->
u_stream.spare_full -> scan_out[3]``. ``u_stream.spare_full`` has a live reset and reaches no port. The
other seven chain ends already met the rule.

Sign-off
========

Run R15 ran ``signoff run signoff/quanah_irc_eco1.toml -j 8 --record`` on the sources of commit
``d16b1c8`` and took 1,620 s::

   PASS  bench        18 of 18 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  slack        48 of 48 items passed, 308 s
   PASS  frozen       10 of 10 items passed, 361 s
   PASS  lvs          10 of 10 items passed, 1036 s
   PASS  rtl          7 of 7 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1616 s
   PASS  gatesim      24 of 24 items passed, 1620 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quanah_irc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence proved the ECO's netlist equal to the patched copy's synthesis (18,013 registers' next
states, 18,001 resets and sets, 67 outputs, 708 macro inputs, with ``scan_en`` at 0). The project's
own equivalence target, ``make eco1-equiv``, which CI runs, proves the ECO's netlist equal to the
patched RTL in 14 s. Given release 1.0's final netlist in its place, the same target fails: the checker
found no relation between the registers within its budget and stopped with no answer (exit 2).

The frozen table keeps the ports, pin shapes, pin order, outline, clock tree, placement, base layers,
logic and netlist of release 1.0, except the named cells and nets. Each kept item passed with 0
changes outside the list. The list is the three registers, ``u_stream.spare_full``, its former
successor ``stage[11][3]``, the scan output's first inverter ``rebuffer19596``, ``scan_out[3]`` and
the fill of the four rows.

.. list-table::
   :header-rows: 1

   * - ECO goal
     - Bound
     - R15
   * - cells added
     - at most 0
     - 0
   * - cells removed
     - at most 0
     - 0
   * - cells resized (changed master)
     - at most 3
     - 3
   * - cells moved
     - at most 3
     - 1
   * - nets rerouted
     - at most 24 (19 with changed pins, and a few neighbours)
     - 23

Slack before and after
======================

Worst slack in ns from the sign-off command, release 1.0 in run R13 on layout base and release 1.1 in
run R15.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func ss_100C_1v60
     - +0.051
     - +0.051
     - +0.494
     - +0.494
   * - func tt_025C_1v80
     - +1.510
     - +1.510
     - +0.176
     - +0.176
   * - func ff_n40C_1v95
     - +1.679
     - +1.679
     - +0.087
     - +0.087
   * - shift ss_100C_1v60
     - +1.440
     - +1.440
     - +0.494
     - +0.494
   * - shift tt_025C_1v80
     - +3.023
     - +3.022
     - +0.176
     - +0.176
   * - shift ff_n40C_1v95
     - +3.636
     - +3.636
     - +0.087
     - +0.087

The worst paths are the same as release 1.0's, so the thin setup margin at ss (+0.051 ns, a product
lane's multiply) stays. Port skew in both modes (scan at ss 1.287 ns against 1.5), IR drop (0.061%)
and power (264.2 mW, an estimate) read as in release 1.0.

The own checks passed on the release 1.1 layout (``make eco1-own-checks``): the scan flush through
all eight chains, the four-state reset check of the routed netlist with every ``scan_out`` known, the
clock report, the receive lanes, utilization (61.1%) and the route check. The views were written and
read back (``make eco1-views``), and the read-back timing is that of release 1.0 (+0.031 ns setup and
+0.482 ns hold at ss with the flow's SPEF).

Not checked
===========

- The ECO's incremental global route writes no congestion report, so the route check of release 1.1
  reads release 1.0's last global route, which still ends 8 tracks over capacity (listed in
  ``signoff/pending``).
- ``tests/unit/regs_tb.sv``, a unit testbench outside ``tb/`` that no make target runs, still expects
  the staging values 24 and 16 of release 1.0. It was not run.
- The assertions of the other RTL modules were not reviewed for the same fault; only those that fired
  in the random-start runs were masked.
- ``flow/eco1.tcl`` repeats some steps of ``flow/eco.tcl``, which stays as release 1.0 has it.
