================================
Pulse residue with nearby pulses
================================

No injected interference pulse may leave a residue more than 3 dB above the local clutter before
compression. The residue of a pulse is the mean of ``|output - clean input|^2`` over its cells,
divided by the mean clean power of the 16 cells on each side of it in its sweep, as
``pulse_ratios`` in the reference model computes it. The generator's random cases keep pulses that
lie within 4 sweeps of each other at least 24 cells apart, so the workload figure of -7.54 dB says
nothing about pulses that come closer. The "residue scenes" run measures the residue of every pulse
in scenes with isolated and with nearby pulses, at ``NEIGHBORS`` 4 and 2, and finds the spacing from
which every pulse stays within 3 dB.

You start it with ``make residue-scenes``, which runs ``model/residue_scenes.py`` on four worker
processes and writes ``build/residue/residue_scenes.txt``. The script only measures. It exits
non-zero only when it cannot run, and its figures are the same from run to run. ``--model`` takes a
changed copy of the model, ``--out`` another folder and ``--groups`` a subset of the scenes.

Scenes
======

Every scene runs on the reference model alone. Apart from the one case in `Testbench run of one
nearby case`_, the RTL was not run on these scenes.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Scene
     - Stimulus
     - Seeds
   * - generated cases
     - the twelve cases of ``model/gen_cases.py`` that take the residue figure, as ``make cases``
       builds them (at ``NEIGHBORS`` 2 the cases that depend on it are built at 2)
     - the generator's own
   * - workload, fast64
     - the generator's workload and fast64 cases at other seeds
     - seed offsets 0 to 99 and 0 to 3
   * - nearby
     - 300 back-to-back sweeps of 256 cells, or 200 of 512, with two pulses in every sweep from the
       eighth on, one in each half
     - scene seeds 0 to 23 (256), 0 to 15 (512)
   * - spacing rules
     - 300 sweeps of 256 cells as in the nearby scenes. A pulse is moved to another random cell (up
       to 20 times, then left out) while another pulse within ``S`` sweeps lies closer than ``G`` cells,
       for ``S`` 0 to 4 and ``G`` 0 to 24 in steps of 4. The rule of 4 sweeps and 24 cells is the
       generator's, reported as "isolated, 256 cells".
     - 100 to 111 for each rule
   * - isolated, first 8 cells
     - 1,000 sweeps of 256 cells with one pulse in every fifth sweep, beginning at cell 0 to 7
     - 200 to 231

The nearby, spacing and first-cell scenes share one recipe. The clutter is Rayleigh at 58 to 62 dB
over one LSB squared, varying slowly along the range, with noise 40 dB below it. Each scene has its
own pulse-to-pulse phase step, drawn from 0.02 to 0.5 cycles per sweep. Pulses are 1 to 12 cells
long, at 4.8, 6, 10, 20 or 40 dB over the local clutter as the residue measures it, and each cell
takes a random phase. ``RANGE_CELLS`` is 256 or 512 and the thresholds keep their reset values
(``COH_THR`` 8, ``POW_THR`` 16, ``RES_THR`` 8, ``MASK_RADIUS`` 2). The seed of each scene is
combined with the base seed 4100.

Results
=======

``time make residue-scenes`` took 2 min 5 s (real) and 8 min 14 s of processor time on four
workers. "Near" counts the pulses that have another within 4 sweeps and 24 cells. "Untouched"
counts the pulses of which no cell was replaced.

.. list-table::
   :header-rows: 1
   :widths: 24 5 8 8 9 9 9 9 9 10

   * - Scene
     - N
     - Pulses
     - Near
     - Within 3 dB
     - Median (dB)
     - 99th pct. (dB)
     - Worst (dB)
     - Above 3 dB
     - Untouched
   * - generated cases
     - 4
     - 250
     - 10
     - 100.00%
     - -21.13
     - -5.42
     - 0.12
     - 0
     - 0
   * - generated cases
     - 2
     - 250
     - 10
     - 100.00%
     - -21.10
     - -5.42
     - 0.12
     - 0
     - 0
   * - workload, 100 seeds
     - 4, 2
     - 1,200
     - 0
     - 100.00%
     - -21.61, -21.57
     - -9.66
     - -0.15
     - 0
     - 0
   * - fast64, 4 seeds
     - 4, 2
     - 320
     - 0
     - 100.00%
     - -21.23
     - -9.29
     - -3.94
     - 0
     - 0
   * - isolated, 256 cells
     - 4
     - 4,517
     - 0
     - 100.00%
     - -24.75
     - -7.94
     - 1.74
     - 0
     - 0
   * - isolated, 256 cells
     - 2
     - 4,517
     - 0
     - 100.00%
     - -24.73
     - -7.95
     - 0.85
     - 0
     - 0
   * - isolated, first 8 cells
     - 4
     - 6,368
     - 0
     - 99.97%
     - -26.66
     - -8.08
     - 7.25
     - 2
     - 0
   * - isolated, first 8 cells
     - 2
     - 6,368
     - 0
     - 99.98%
     - -26.54
     - -7.57
     - 5.49
     - 1
     - 0
   * - nearby, 256 cells
     - 4
     - 13,968
     - 13,735
     - 97.99%
     - -24.09
     - 8.42
     - 16.54
     - 281
     - 12
   * - nearby, 256 cells
     - 2
     - 13,968
     - 13,735
     - 95.58%
     - -23.77
     - 10.00
     - 20.25
     - 617
     - 260
   * - nearby, 512 cells
     - 4
     - 6,112
     - 5,253
     - 99.02%
     - -23.94
     - 2.76
     - 15.54
     - 60
     - 1
   * - nearby, 512 cells
     - 2
     - 6,112
     - 5,253
     - 97.86%
     - -23.74
     - 6.00
     - 18.99
     - 131
     - 55

The worst pulse of each nearby scene, as the table file gives it::

   nearby, 256 cells, NEIGHBORS 4: seed 22, step 0.370 cycles, sweep 173 cells 83-87 at 40 dB,
     near it sweep +1 cells 78-87 at 40 dB, sweep -2 cell 108 at 4.8 dB, ...
   nearby, 256 cells, NEIGHBORS 2: seed 14, step 0.468 cycles, sweep 153 cells 35-37 at 20 dB,
     near it sweep -1 cells 30-37 at 10 dB, sweep +1 cells 35-38 at 40 dB, ...
   nearby, 512 cells, NEIGHBORS 4: seed 15, step 0.204 cycles, sweep 136 cell 334 at 20 dB,
     near it sweep +1 cell 334 at 40 dB

Where the limit holds
=====================

The spacing rules are judged in two ways. By scene, a rule holds when no pulse of its 12 seeds
exceeds 3 dB. By pulse, the 244,108 pulses of the nearby and spacing scenes that begin at cell 8 or
later are sorted by their own surroundings, that is by the nearest other pulse at each sweep
distance. The table gives the worst residue and the count above 3 dB for some of these
surroundings.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - No other pulse within
     - ``NEIGHBORS`` 4
     - ``NEIGHBORS`` 2
   * - (any surroundings)
     - 19.52 dB, 1,335
     - 23.49 dB, 3,080
   * - 1 sweep, closer than 4 cells
     - 13.49 dB, 24
     - 20.00 dB, 227
   * - 1 sweep, closer than 8 cells
     - 12.87 dB, 5
     - 1.84 dB, 0
   * - 2 sweeps, closer than 4 cells
     - 6.00 dB, 1
     - 20.00 dB, 192
   * - 2 sweeps, closer than 8 cells
     - 2.56 dB, 0
     - 1.84 dB, 0
   * - 4 sweeps, closer than 24 cells (the generator's rule)
     - 1.74 dB, 0
     - 0.85 dB, 0

At ``NEIGHBORS`` 4 every pulse stayed within 3 dB when no other pulse lay within 2 sweeps of it
closer than 8 cells, and it began at cell 8 or later. At ``NEIGHBORS`` 2 one sweep was enough, with
the same 8 cells. The rules by scene agree. At 4 no pulse exceeded 3 dB from 2 sweeps and 4 cells
on, and at 2 none from 1 sweep and 8 cells on. Looser rules were not monotonic (at 4, 1 sweep and 8
cells gave 0.98 dB but 1 sweep and 12 cells gave 12.87 dB), which shows how much rests on the pulses
that happen to come close.

The worst residue seen outside these spacings was 19.52 dB at ``NEIGHBORS`` 4 (seed 111, sweep 221,
cells 208 to 219 at 40 dB, with 40 dB pulses at cells 215 to 225 of the next sweep and 216 to 226 of
the sweep two back, among others) and 23.49 dB at ``NEIGHBORS`` 2 (seed 107, sweep 223, cell 234 at
40 dB, with 40 dB pulses at cells 225 to 231 of the next sweep and 229 to 233 of the sweep two back,
among others).

Causes
======

The model's per-cell detail, traced for the worst pulses, shows three ways in which a nearby pulse
spoils the replacement.

* A pulse in the later neighbor at the same cells. The 16-cell window of that lane carries the
  pulse, so the lane is not cold against the centre and counts as clean. The centre is flagged, but
  the pair at distance 1 brings half of the neighbor's pulse into the estimate. This gave the
  16.54 dB of the nearby scene at 256 cells.
* A pulse two sweeps later, at ``NEIGHBORS`` 4. A weak pulse in the centre reaches the residual test
  of the centre before it through that centre's lane +1, which flags and replaces the same cells
  there. The flag is written back, so the centre's lane -1 is not clean and the estimate falls to
  the pair at distance 2, which holds the other pulse. A 4.8 dB pulse with a 40 dB pulse at the same
  cells two sweeps later left 12.87 dB this way.
* No clean lane at ``NEIGHBORS`` 2. With the earlier lane flagged and the later lane cold from its
  own pulse, no estimate is valid and the residual test cannot flag. A pulse of a few cells at 10 dB
  or less does not raise the window energy by the 3 dB that ``POW_THR`` 16 asks, so it passes
  untouched. In the nearby scene at 256 cells, 260 pulses were left untouched at 2 against 12 at 4.

The isolated pulses that begin in the first 8 cells of a sweep miss the limit without any neighbor.
The window of cell 0 holds only cells 0 to 7, so a strong pulse there can dominate it and still pass
the coherence test. A pulse of the spacing scene with 3 sweeps and 0 cells (seed 103, sweep 199, cells
3 to 11 at 40 dB, nothing within 2 sweeps) left 6.74 dB this way. At cell 0, ``coh`` was -7 for all
four lanes against a threshold of -8. The phasor taken there was held across the pulse and rotated
the replacement off the clutter. Clipped at the 14-bit input, that pulse's cells fell mostly on one
corner, which made it coherent enough. In the scene of isolated pulses in the first 8 cells, two of
6,368 pulses missed the limit at ``NEIGHBORS`` 4 (worst 7.25 dB) and one at 2 (5.49 dB). No isolated
pulse that began at cell 8 or later exceeded 3 dB. The generated cases have two 20 dB pulses there
(cells 5 and 6 of the disable case and 3 and 4 of disable_cut), and the first is their worst pulse
at 0.12 dB.

Bad-input check
===============

A copy of the model with the replacement disabled (``output_words`` passes the centre sample
whatever the flag) was run through the script with ``--model``. The run completed with exit status
0, and every scene showed residues far above 3 dB.

.. code-block:: text

   scene                           N pulses   near   <=3 dB  median     p99   worst  >3 dB untouched
   generated cases                 4    250     10    7.60%   10.00   19.94   21.56    231         0
   workload, 100 seeds             4   1200      0    0.00%   16.57   20.89   21.87   1200         0
   nearby, 256 cells               4  13968  13735    0.00%   10.00   23.22   26.41  13968        12
   isolated, first 8 cells         4   6368      0    0.00%   10.00   23.28   25.21   6368         0
   isolated, 256 cells             4   4517      0    0.00%   10.00   23.68   25.58   4517         0

The 19 pulses of the generated cases still within 3 dB were all injected at 0 or 3 dB.

Testbench run of one nearby case
================================

The nearby scene of seed 22 at 256 cells (77,312 samples, 582 pulses, ``NEIGHBORS`` 4) was written
in the format of the generated cases to a scratch folder, outside ``tests/cases``, and played through
the pulses run of the top-level testbench in the four-state simulator on ``rtl/``::

   make bench-4s-pulses SIM_DIR=<scratch>/sim SIM_TIMEOUT=1500 \
     BENCH_EXTRA="+cases=nearby +case_dir=<scratch>/cases"

.. code-block:: text

   case nearby: 76288 words compared, 0 mismatches, 0 extra, 0 missing
   case nearby: worst pulse residue 16.54 dB (pulse 332 at output word 44371, 5 cells)
   ERROR   991701.3 ns: case nearby: residue 16.54 dB is above 3.0 dB

The RTL matched the model word for word and gave the same residue. The run fails on the residue
limit, as it must for this scene. With one expected word changed in a copy of the case, the same
run failed at that word (``word 44371 (sweep 173 cell 83): expected 4b187f67, got 4b187f66``).

What the figures do not show
============================

* A pulse set at 40 dB over clutter of about 60 dB exceeds the 14-bit input, so it is clipped. With
  the replacement disabled, no pulse measured more than 26.4 dB, so the 40 dB pulses lie about 20 to
  26 dB over the clutter at the input, and their cells are pushed toward the four corners. The
  generated cases clip theirs in the same way.
* Each pulse cell has a random phase. Pulses of one phase or a phase ramp, as the generator injects,
  were not run in the nearby scenes.
* Every sweep is complete and back to back, with one phase step per scene. Gaps, cut sweeps, stalls,
  resets and a drifting phase step were not run with nearby pulses.
* The spacing rules were run at 256 cells only, and each from 12 seeds. The spacings found hold for
  these samples. A rarer arrangement within them may still miss the limit, as the first-cell case
  shows for isolated pulses.
* ``NEIGHBORS`` 3, 5 and 6 were not run. The RTL ran one case at 4, and none at 2.
* Not every generated case keeps the 4-sweep, 24-cell spacing. Ten hand-placed pulses of the
  first_sweeps, lengths and disable_cut cases lie closer (in first_sweeps, two pulses two sweeps apart
  overlap in range), and all stay within 3 dB.
