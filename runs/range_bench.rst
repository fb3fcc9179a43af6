==================================
Testbench over the NEIGHBORS range
==================================

The released design is built at ``NEIGHBORS`` 4, and the package accepts 2 to 6. ``make range-bench``
plays the twelve runs of the top-level testbench on a copy of the RTL at each value in
``RANGE_VALUES`` (2, 3, 5 and 6 unless you name others), with cases that the reference model
generates at that value. ``rtl/`` and ``tb/`` are not touched, and the target is not part of CI.

How it runs
===========

For each value ``N``, ``scripts/range_prepare.py`` writes three folders under ``build/range/nN``
and stops that value at the first step that fails.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl``
     - a copy of ``rtl/`` with the package's ``NEIGHBORS`` set to ``N``. The value must be found
       in the copy afterwards, or the value fails.
   * - ``tb``
     - a copy of ``tb/`` with every ``tests/range/testbench-*.patch`` applied without fuzz. A patch
       that does not apply fails the value. The patched testbench includes its reset runs through
       the include path, so the copy's own file is compiled.
   * - ``cases``
     - the cases of ``model/gen_cases.py`` and, in ``cases/resets``, those of
       ``model/gen_reset_cases.py``, both at ``N``. A generator that exits non-zero fails the value.

The simulator then plays every run on the copy with ``+case_dir`` and ``+reset_case_dir`` set to
these cases, under ``SIM_TIMEOUT``, and each log is judged as ``make bench-4s`` judges it. The
commands live in ``tools/range.mk``. ``scripts/range_report.py`` prints each run's verdict with its
first error line and judges the workload figures against their targets. A missing figure, a missing
verdict or an unprepared value counts as a failure. Every value runs even when an earlier one fails,
and the summary table comes last. The target exits non-zero if anything failed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - What it runs
   * - ``make range-bench``
     - ``NEIGHBORS`` 2, 3, 5 and 6
   * - ``make range-bench RANGE_VALUES=4``
     - the control at the released value, through the same copies and patch
   * - ``make range-bench RANGE_VALUES=2 RANGE_CASES_NEIGHBORS=4 RANGE_DIR=build/range/bad``
     - the bad-input check, with cases at 4 played on the RTL at 2

The figure targets are those of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Target
     - Unit
   * - ``stream_samples_per_cycle``
     - at least 1.0
     - samples per core cycle
   * - ``lag_cycles``
     - at most 64
     - core cycles
   * - ``residue_db``
     - at most 3.0
     - dB over local clutter

What the lag measures
=====================

A cell ``r`` of centre ``n`` can leave once each of its ``LATER`` later neighbors has cell ``r`` or
has ended. The testbench therefore takes the lag from the ``rx_clk`` edge that completes sample
``r`` of sweep ``n + LATER`` at the pins to the core cycle in which cell ``r`` of centre ``n``
leaves. The patch reads ``LATER`` from ``irc_pkg``, which the copy compiles with its own value.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - ``NEIGHBORS``
     - ``LATER``
     - Lag reference
   * - 2, 3
     - 1
     - sample ``r`` of sweep ``n + 1``
   * - 4, 5, 6
     - 2
     - sample ``r`` of sweep ``n + 2``, as in the specification and the locked testbench

Measured as the specification states the target, from sample ``r`` of sweep ``n + 2``, the lag at
2 and 3 is below zero, since every cell has left before that sample enters, so the target holds
there with the figure from sweep ``n + 1`` as the tighter measure.

The locked testbench always takes sweep ``n + 2``. At 2 and 3 every cell leaves before that sample
arrives, so the unpatched measure gives no figure at all. The workload run then fails with
``workload: no cell qualifies for the lag figure``, the gaps run with ``gaps: no cell has a lag
reference``, and the resets run hangs until its watchdog, because it places its receive resets only
where the last word's lag is within 64 cycles.

Results
=======

``time make range-bench`` took 1 min 22 s (real) for the four values, one after another, with two
build threads per simulator run. About 10 s of each value go to the copies and cases. The control at
4 took 21 s.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 12 14 10 12 14

   * - ``NEIGHBORS``
     - ``LATER``
     - ``SLOTS``
     - Runs passed
     - Throughput
     - Lag
     - Residue (dB)
     - Recovery (cycles)
   * - 2
     - 1
     - 4
     - 12 of 12
     - 1.0000
     - 56
     - -7.54
     - 2366
   * - 3
     - 1
     - 5
     - 12 of 12
     - 1.0000
     - 56
     - -7.54
     - 2366
   * - 4 (control)
     - 2
     - 6
     - 12 of 12
     - 1.0000
     - 56
     - -7.54
     - 2366
   * - 5
     - 2
     - 7
     - 12 of 12
     - 1.0000
     - 56
     - -7.54
     - 2366
   * - 6
     - 2
     - 8
     - 12 of 12
     - 1.0000
     - 56
     - -7.54
     - 2366

The control gives the locked bench's figures, and each of its twelve logs is line for line the log
of ``make bench-4s`` once the kit's warning lines are left out, so the patch changes nothing at
``LATER`` 2. At 5 and 6 the logs equal those of the unpatched copies too, except the phase180 run,
whose thresholds case is longer there (see below). The residue is the same at every value because
the worst pulse (output word 6700, 11 cells) is replaced from the pair at distance 1 at every value,
and the model gives -7.54 dB for it at each.

Failures and their causes
=========================

The first pass ran the locked testbench's copy and the unchanged generators. Every failure was at
``NEIGHBORS`` 2 and 3, and none was the design's. The RTL follows the specification and the model
at every value, so no RTL change is proposed.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Run at 2 and 3
     - First error, before
     - Cause
     - Fix
   * - workload, gaps
     - ``no cell qualifies for the lag figure``, ``no cell has a lag reference``
     - testbench
     - lag taken from sweep ``n + LATER`` (patch)
   * - resets
     - ``watchdog: no finish by 2027911 ns``
     - testbench
     - the same change, since the receive resets wait for a measured lag
   * - apb
     - ``RANGE_CELLS 120 enabled again: the probe sweep dropped 0 samples, expected 8``
     - testbench
     - at ``LATER`` 1, wait for 400 quiet output cycles before enabling again (patch)
   * - phase180
     - ``word 2065 (sweep 8 cell 17): expected 3d9481c8, got 40000000`` in the restart case, with
       ``overflow 2``
     - model case
     - at most ``LATER + 1`` one-sample sweeps in the restart case
   * - resets (after the patch)
     - ``word 528 (sweep 4 cell 0): expected 801580b9, got 802a809d`` in core_alone, 256 words extra
     - model case
     - restart at the marker after sweep ``2 + LATER``

The apb run disables the core right after two probe sweeps of 1024 cells, both cut short. At
``LATER`` 2 the disable drops both, but at ``LATER`` 1 it drops only the last, and the centre before
it is still output, which takes 1024 core cycles. The enabling probe marker came before that centre
had left, waited for the slots as the specification says, and the FIFO overflowed meanwhile, so the
probe sweep was lost. The patch waits for the output to go quiet first, at ``LATER`` 1 only.

In the restart case, the enabling marker starts three one-sample sweeps of length 256 in a row.
Sweep ``m`` can start only when the read stage has passed centre ``m - LATER - 2``, so at ``LATER``
1 the marker of the first full sweep waited for the 256 cycles of the first new centre and the FIFO
overflowed. The model has no overflow, so its words were wrong from there. The case now has ``LATER
+ 1`` one-sample sweeps, at most three, which leaves it unchanged from 4 up.

The core_alone reset case restarted the model at marker 5, the marker after sweep 4, which is
arriving while centre 2 leaves at ``LATER`` 2. At ``LATER`` 1 centre 2 leaves while sweep 3 arrives,
and the design restarts at marker 4, the first marker after its copy. The generator now takes marker
``3 + LATER``.

The generators themselves had three assumptions of 4, fixed in ``model/``.

* ``gen_reset_cases.py`` had no ``--neighbors`` and wrote the expected output at 4 for every value.
* The energy case's fault check ran the faulty model at 4 against the output at ``N``. At 2 it
  crashed on the different output length. Each fault now goes to the lane with the same sweep
  offset at ``N``. A fault is reported as not checked where ``N`` has no such lane (offsets -2 and
  +2 at 2, +2 at 3), or where the probed cell takes its reference from another lane (the -2 probes
  at 3, where the single +1 comes before the pair at distance 2).
* The thresholds case holds each setting for six sweeps, one per slot at 4. It now holds it for
  ``max(6, SLOTS)`` sweeps, so that every slot latches each setting at 5 and 6 as well.

``make cases`` at 4 writes exactly the committed ``tests/cases`` after these changes (checked into a
scratch folder with ``diff -r``), and ``make model-test`` passes (14 tests).

Bad-input check
===============

With cases generated at 4 and played on the RTL at 2, every run failed and the target exited 2.

.. code-block:: text

   workload   FAIL, ERROR   126991.3 ns: extra output word 8192 (sweep 8 cell 0): bcd1054f
   pulses     FAIL, ERROR   26761.3 ns: word 942 (sweep 3 cell 174): expected 4022fb2e, got 4013fad9
   ...
   range: 3 passed, 12 failed

The three figures still passed there, because the workload run prints them whatever its words. The
figure checks were seen to fail on their own by editing a copy of the control's workload verdict
(lag 70, throughput line removed), which gave ``lag_cycles 70 ... FAIL`` and
``stream_samples_per_cycle missing ... FAIL``. A patch with one changed context line stopped the
value with ``does not apply to the copy of tb/``, and every run and figure of that value was
reported as failed.

Coverage left at other values
=============================

These runs pass at every value but exercise less than at 4.

* The restart case's write-back guard (a new sweep taking the slot of the last centre output while
  its flags are still in the datapath) is reached at 2 and 4 only. At 3, 5 and 6 the sweep that
  takes that slot comes one sweep period later, and more one-sample sweeps would overflow the FIFO.
* ``EARLIER`` is 1 at ``NEIGHBORS`` 2, so no centre of the first_sweeps case has some but not all
  of its earlier neighbors there (at 4, sweep 1 has one of two).

What was not run
================

* The two-state runs of the copies, which the sign-off bench check uses at 4. Only the four-state
  simulator ran here.
* The random-start, reset X, scan and unit testbenches at other values.
* Synthesis, layout and equivalence at other values.
* ``NEIGHBORS`` 1 and 7, which elaboration refuses (``make elab-neighbors``).
