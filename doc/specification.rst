========================
Quanah-IRC specification
========================

Quanah-IRC removes asynchronous interference, the pulses of other radars, from the
sweeps of a navigation radar before pulse compression. Samples arrive from the
digitizer on a source-synchronous DDR port and are written into a history of recent
sweeps. Each sweep (the centre) is compared cell by cell with the sweeps on either
side of it. A cell that is strong and uncorrelated with its neighbors is flagged, the
flag is widened across range, and the flagged cells are replaced by a phase-aligned
interpolation of the nearest clean neighbor sweeps. The result leaves on a 32-bit
valid/ready stream to the pulse compressor.

The block is one flat level, ``quanah_irc``, in sky130hd with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core runs at 100 MHz and accepts one
sample per core cycle. Ports, registers and what you see at them are given in
*Quanah-IRC interface*.


Parameters
==========

The parameters are held in the package ``irc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Name
     - Value
     - Meaning
   * - ``NEIGHBORS``
     - 4 (range 2 to 6)
     - sweeps compared with the centre
   * - ``LATER``
     - min(2, ``NEIGHBORS`` / 2)
     - neighbors later than the centre (1 at 2 and 3, 2 from 4 on)
   * - ``EARLIER``
     - ``NEIGHBORS - LATER``
     - neighbors earlier than the centre
   * - ``SLOTS``
     - ``NEIGHBORS + 2``
     - sweeps held in the history
   * - ``MACROS``
     - ``2 * SLOTS``
     - history macros, 12 at ``NEIGHBORS = 4``
   * - ``CELL_BITS``
     - 10
     - cell index 0 to 1023
   * - ``SAMPLE_BITS``
     - 14
     - width of I and of Q
   * - ``WINDOW``
     - 16
     - cells in each window sum
   * - ``MASK_RADIUS_MAX``
     - 8
     - widest mask, cells on each side

``NEIGHBORS`` is the sizing parameter. It is chosen after the first synthesis to bring
the placed cell count nearest 90,000, and the macros follow it. At 4 the placed design
holds 88,099 cells (run R6). At 5 it would hold about 105,000 cells and need 14 macros,
which do not fit within 7 mm2 at an aspect ratio of 2:1 or less (run R3), so
``NEIGHBORS`` is 4. Neighbor lane ``i``
(0 to ``NEIGHBORS - 1``) has the sweep offset

.. code-block:: text

   o(i) = i - EARLIER        for i <  EARLIER   (offsets -EARLIER .. -1)
   o(i) = i - EARLIER + 1    for i >= EARLIER   (offsets +1 .. +LATER)

At 4 the lanes 0 to 3 hold the sweeps at offsets -2, -1, +1 and +2. A neighbor beyond
the second later sweep would hold all output back by a whole sweep, so further
neighbors always come from the past. The offsets come from ``lane_offset`` in
``irc_pkg``, which never returns 0, and elaboration of ``irc_history`` stops with an
error when ``NEIGHBORS`` is outside 2 to 6 or ``LATER`` outside 1 to 2, so no offset
exceeds +2.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Unit
     - Clock
     - Work
   * - receive
     - ``rx_clk``
     - captures the 15 lanes on both edges, assembles samples, checks framing, writes
       the FIFO and drops the rest of a sweep when the FIFO is full
   * - FIFO
     - both
     - 16 words of 29 bits, Gray pointers
   * - history
     - ``core_clk``
     - the core's write side (sweep start, length, cut), slot rotation, sample writes,
       flag write-back, reads and the slot-to-lane crossbar
   * - sequencer
     - ``core_clk``
     - decides in each cycle whether the processing stream takes a step and which
       cell it reads, including the flush at the end of a centre
   * - correlator
     - ``core_clk``
     - ``NEIGHBORS`` complex-product lanes and ``NEIGHBORS + 1`` energy lanes, each
       with a 16-cell window sum, and the log2 of each window
   * - decision
     - ``core_clk``
     - window tests, held phasors, estimate and residual test, present and clean
       state of each lane
   * - mask
     - ``core_clk``
     - widens each flag by ``MASK_RADIUS`` cells on each side within the centre
   * - replacement
     - ``core_clk``
     - selects the estimate or the centre sample and forms the output word
   * - stream
     - ``core_clk``
     - two-entry skid buffer on the output and the pipeline enable ``adv``
   * - registers
     - ``apb_clk``
     - APB registers, configuration transfer to the core, counter snapshots

The receive unit holds no configuration. It forwards all samples with their markers, and
the core's write side decides which samples are kept. Samples are written into the
history as they leave the FIFO, at up to one per core cycle. Processing is a second
stream, at most one step per core cycle, that reads cell ``q`` of the centre and of all its
neighbors once cell ``q`` of each later neighbor has been written (or that sweep has
ended). The window sums, the tests, the mask and the replacement then follow in a fixed
pipeline, and the word of each cell leaves on the stream with its flag written back
into the centre's slot, where later centres read it as the flag of an earlier
neighbor.


Sweeps
======

Markers and framing
-------------------

``rx_data`` carries I on the rising edge of ``rx_clk`` and Q of the same sample on the
following falling edge, so each ``rx_clk`` cycle carries one sample (80 MS/s). A sweep
starts with a marker, which is ``rx_sweep`` high on both edges of its first sample.
When ``rx_sweep`` is high on one edge of a sample only, the receive unit counts a
framing error and treats the sample as an ordinary one.

The write side
--------------

The core's write side takes words from the FIFO. At a marker it acts on the staged
configuration (see `Configuration transfer`_):

* With ``ENABLE`` = 1 it ends the sweep in flight, starts a new sweep in the next slot
  and latches ``RANGE_CELLS``, ``COH_THR``, ``POW_THR``, ``RES_THR`` and
  ``MASK_RADIUS`` with that slot. The latched ``RANGE_CELLS`` is the sweep's length.
  Cells 0 to length - 1 are written as samples arrive.
* With ``ENABLE`` = 0 it ends the sweep in flight and starts no sweep. The centres
  still waiting are output or dropped as described in `Enable and disable`_.

A sweep is complete when its length in cells has been written. Later samples up to the
next marker are dropped and counted in ``DROPPED_SAMPLES``. Samples that belong to no
sweep (before the first marker after enable, after a disabling marker, or after a
FIFO clear) are dropped without a count. Processing of a centre uses the values latched
at that centre's marker.

Kinds of sweep
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Kind
     - Cause
     - What the history holds
   * - complete
     - length cells written
     - all cells present
   * - long
     - more samples than the length before the next marker
     - complete, the excess dropped and counted in ``DROPPED_SAMPLES``
   * - cut
     - a marker (enabling or not) before the length is reached, or a FIFO clear by a
       receive or core reset
     - the cells written so far, the rest absent, counted in ``CUT_SWEEPS``
   * - missing
     - a marker lost to a framing error, to a full FIFO, or sent while disabled
     - nothing. The next sweep that arrives takes its place as a neighbor.

A sweep cut by an overflow of the FIFO reaches the core as a cut sweep at the next
marker that the receive unit passes on. A centre of any kind is output
with the length latched at its marker.

Present and clean
-----------------

A cell of a slot is present when the slot holds a sweep written since the last enable
and the cell index is below the number of cells written into it, which is at most
the sweep's length. An absent cell reads as zero samples and takes no part in the
tests. Whether a present neighbor cell is clean is decided per cell (see `Window
tests`_). Earlier neighbors carry the final flag that their processing as a centre wrote
back, and later neighbors are judged by the tests read from their side.

Enable and disable
------------------

The first marker seen with staged ``ENABLE`` = 1 starts sweep 0 of a new run, and the
phasors restart with it. Sweep 0 has no earlier neighbors and sweep 1 has one, so their
tests use the neighbors that are present (see `Window tests`_).

At a marker with staged ``ENABLE`` = 0 the sweep in flight ends (cut if it is short)
and no sweep starts. Every centre whose later neighbors have all started is still output
in full, because all sweeps in the history have now ended and its remaining cells can
be read at once. This includes the centre whose later neighbor is the sweep that the
marker cut. The last ``LATER`` sweeps before the marker do not get all their later
neighbors and are dropped. When the read stage reaches the first of them, no later
sweep can start any more, and every slot is invalidated at once
(``invalidate`` in ``irc_sequencer``). No sweep of the next run therefore sees a sweep
of the previous run as a neighbor. Flag write-backs of the last output centre that are
still in the datapath at that moment are written only into slots that have not taken a
new sweep since. While the staged ``ENABLE`` stays 0, markers start nothing.

A marker with staged ``ENABLE`` = 1 that arrives before the slots have been invalidated
waits in the write side until they have, like a marker that finds no free slot (see
`Slots`_). Its samples queue in the FIFO meanwhile.

The reference model follows the same rule. What the runs exercise (the phase180 run plays
each of these cases word for word):

* The disable case: a disable after a complete sweep, the first centres output in full and
  the last two dropped, markers while disabled, and an enable 548 samples after the
  disabling marker, when the drop is long done. The apb and handshake runs see the disable
  that follows an APB reset only through the samples that a probe sweep drops.
* The disable_cut case: a disabling marker that cuts the last sweep at 64 cells, so that the
  centre two back is output in full with that sweep absent beyond cell 63 as its +2
  neighbor. Sweeps cut at 6 cells by the next marker stand on either side of centres, so
  that each lane reads a neighbor with fewer than 8 cells.
* The restart case: a disabling marker that cuts the last sweep at 64 cells, so that the last
  centre output still has 192 cells to read, and an enabling marker about 150 samples later
  that waits for the drop. Three one-sample sweeps follow it, so the fourth sweep of the new
  run takes the slot of the last centre output while its last flag write-backs are still in
  the datapath. The write-back guard must keep them out of that slot.

In both cut cases the ``ENABLE`` writes land between two markers less than 256 samples
apart. Each is issued 8 samples after the first marker and completes within 12 ``apb_clk``
cycles (see *Quanah-IRC interface*, Access rules), well before the next marker 56 or more
samples later.


Processing stream
=================

Slots
-----

The history holds ``SLOTS`` sweeps. The sweep being written takes the slot after the
newest one. The slot that sweep ``m`` reuses last held sweep ``m - SLOTS``, which is
read by the centres up to ``m - SLOTS + EARLIER``. Sweep ``m`` can therefore start only
when the read stage has moved past centre ``m - LATER - 2`` (``m - 4`` at 4 neighbors).
In normal operation the spare slot takes the incoming sweep while the current centre
is processed, so no sample is written into a slot that the pipeline still
reads. When no slot is free at a marker, the write side stops taking words from the
FIFO until one is. If the FIFO fills meanwhile, the receive unit drops the rest of that
sweep and counts an overflow (see `Stalls and their recovery`_).

Reading a cell
--------------

The sequencer may read cell ``q`` of centre ``n`` when, for every later neighbor
``n + j`` (``j`` = 1 to ``LATER``), that sweep has started and either ``q`` is below
the number of cells written into it or it has ended (complete or cut). A cell counts as
written from the cycle after its write edge, so no macro address is read at the
edge that writes it. The centre itself has always ended by then, because a later sweep
has started. A centre whose later neighbors do not start stays in the history and is
not output.

Steps, bubbles and the flush
----------------------------

The pipeline moves on ``adv``, a registered enable common to all stages. Each step
carries either a real cell or a bubble. The cells of a centre enter on consecutive
steps in order, and bubbles appear only between the last cell of a centre and cell 0
of the next.

Let ``D`` be the number of steps from the step that reads a cell to the step at which
that cell's word enters the output register and its flag is written back. Three step
registers lie between the sequencer and the datapath (read issue, macro read and
crossbar), and the datapath itself takes ``DATAPATH_STEPS`` = 32 steps (``irc_pkg``),
which contain the lookahead of the window (7 cells) and of the mask (8 cells). ``D`` is
therefore 35. When the last cell of a centre has been read and cell 0 of the next
centre cannot be read yet, the sequencer issues bubble steps, at most ``D`` of them, so
that the last cell of the centre leaves and its flag is written back without waiting
for the next centre. It then stops (``adv`` stays low) until the next centre is ready.
As soon as cell 0 of the next centre can be read, it is read in place of a further
bubble. When the next centre is ready at once, no bubble is issued and the boundary
costs no cycle.

The flush must cover all of ``D``. A flush of 16 steps moves the last cells past the
lookahead but leaves them in the datapath's stage registers, where with a listening
gap between sweeps they wait for the next sweep. Every bench run lost the last 16
cells of each sweep this way until the flush was lengthened to ``DATAPATH_STEPS`` plus
the three registers.

Window sums
-----------

Each lane keeps a 16-deep delay line of its terms, a running sum ``S`` that adds the
newest term and subtracts the one that leaves, and a partial sum ``P`` of the terms of
the newest centre since its first cell. Bubbles carry zero terms. For the cell at the
window centre:

* If it belongs to the newest centre, the window is ``P`` while fewer than 16 steps
  have passed since that centre's first cell, and ``S`` afterwards.
* If it belongs to the previous centre, the window is ``S - P``.

A window can span at most two centres because a centre has at least 64 cells. A
centre tag travels with each cell through the delay lines and the mask, so no flag
spreads across a boundary.

Datapath step interface
-----------------------

``irc_datapath`` holds the correlator, decision, mask and replacement. Its registers
advance only when ``adv`` is 1, and its inputs are registered by the crossbar stage.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``in_valid``
     - in
     - 1 for a real cell, 0 for a bubble
   * - ``in_first``
     - in
     - cell 0 of a centre
   * - ``in_start``
     - in
     - first step after enable or a core reset, comes with ``in_first``, restarts the
       phasors
   * - ``in_cell[9:0]``, ``in_slot[2:0]``, ``in_len[10:0]``
     - in
     - cell index, centre slot and centre length
   * - ``in_coh_thr[7:0]``, ``in_pow_thr[7:0]``, ``in_res_thr[7:0]``,
       ``in_mask_radius[3:0]``
     - in
     - the centre's latched thresholds and mask radius
   * - ``in_centre_present``, ``in_centre_i[13:0]``, ``in_centre_q[13:0]``
     - in
     - centre cell
   * - ``in_nb_present[NEIGHBORS]``, ``in_nb_i[NEIGHBORS][13:0]``,
       ``in_nb_q[NEIGHBORS][13:0]``, ``in_nb_flag[NEIGHBORS]``
     - in
     - neighbor cells by lane, with the stored flag (0 for later lanes)
   * - ``out_valid``, ``out_word[31:0]``
     - out
     - output register, taken by the stream unit at each edge with ``adv`` = 1
   * - ``wb_valid``, ``wb_slot[2:0]``, ``wb_cell[9:0]``, ``wb_flag``,
       ``wb_q_high[3:0]``
     - out
     - flag write-back, held in a register and written at edges with ``adv`` = 1

Flag write-back
---------------

For every present centre cell the flag bit of slot ``n``, cell ``c`` becomes
``final(c)``. The write-back of a cell reaches the macro ``D`` steps after the cell was
read. The next centre reads the same cell (as its neighbor -1) at least 64 steps
later, so ``D`` must stay below 64 and earlier neighbors are always read with their final
flags.


Arithmetic
==========

The reference model and the RTL compute exactly the same integers. In the blocks below
``>>>`` is an arithmetic shift of a signed value (rounding towards minus infinity),
``>>`` a shift of an unsigned value, ``&`` a bitwise and, and ``|x|`` the absolute
value. Intermediates are wide enough that nothing overflows. The widths given hold
all values that can occur, and a wider register gives the same result.

Inputs of a step
----------------

For centre ``n`` and cell ``c`` (``0 <= c < len_n``):

.. code-block:: text

   centre     (In, Qn)    14-bit signed, (0, 0) when absent      pres_n
   lane o     (Io, Qo)    14-bit signed, (0, 0) when absent      pres_o
              f_o         stored flag for o < 0, always 0 for o > 0

Products, energies and windows
------------------------------

.. code-block:: text

   Pr_o = In*Io + Qn*Qo                                   29-bit signed
   Pi_o = Qn*Io - In*Qo                                   29-bit signed
   e_x  = Ix*Ix + Qx*Qx       for x = n and each o        28-bit unsigned

   cells(c) = { j : c-8 <= j <= c+7  and  0 <= j < len_n }

   Wr_o = sum of Pr_o(j),  Wi_o = sum of Pi_o(j)   over cells(c)    33-bit signed
   E_n  = sum of e_n(j),   E_o  = sum of e_o(j)    over cells(c)    32-bit unsigned

Absent cells add zero because their samples are zero. Cells of a neighbor beyond the
centre's length do not enter a window.

Magnitude and log2
------------------

.. code-block:: text

   a = |Wr_o|,  b = |Wi_o|,  hi = max(a, b),  lo = min(a, b)
   M_o = hi + (lo >> 2) + (lo >> 3)                                   32-bit unsigned

   L(0) = 0
   L(x) = 16*(k + 1) + (((x << 4) >> k) & 15),   k = floor(log2 x),  x > 0
                                                                      10-bit unsigned

``L`` is log2 in units of 1/16 with an offset of 16, which cancels in the tests.

Window tests
------------

All test values are signed, in 1/16 log2 units.

.. code-block:: text

   coh_o      = 2*L(M_o) - L(E_n) - L(E_o)                            12-bit signed
   pw_o       = L(E_n) - L(E_o)                                       11-bit signed

   coherent_o = pres_o and M_o > 0 and coh_o >= -COH_THR
   hot_o      = pres_o and coh_o < -COH_THR and  pw_o > POW_THR      centre hot against o
   cold_o     = pres_o and coh_o < -COH_THR and -pw_o > POW_THR      o hot against the centre

   b = the present lane with a negative offset nearest the centre (-1 first)
   a = the present lane with a positive offset nearest the centre (+1 first)

   wflag   = (a or b exists) and (b missing or hot_b) and (a missing or hot_a)
   clean_o = pres_o and (not f_o        if o < 0
                         not cold_o     if o > 0)

A centre cell with present neighbors on one side only is judged on that side alone.

Held phasor
-----------

Each lane holds a phasor ``p_o = (pr, pi)``. It is updated by the coherence test alone,
so it does not depend on a flag of the same or an earlier cell, and its loop is one
register and a multiplexer. The value used for cell ``c`` is

.. code-block:: text

   p_o(c) = unit(Wr_o, Wi_o, M_o)    if coherent_o(c)
   p_o(c) = p_o of the previous cell  otherwise

The previous cell is the previous real step, which may be the last cell of the
previous centre, so the phasors carry from one centre to the next. Bubbles neither use
nor change them. They restart at (512, 0) with ``in_start``, that is after enable and
after a core reset.

.. code-block:: text

   unit(Wr, Wi, M), M > 0:
     k  = floor(log2 M),  sh = k - 9
     sh >= 0:   mr = M >> sh     ar = Wr >>> sh     ai = Wi >>> sh
     sh <  0:   mr = M << -sh    ar = Wr << -sh     ai = Wi << -sh
     idx = (mr >> 3) & 63                                 (mr is 512 .. 1023)
     pr  = (ar * RECIP[idx]) >>> 10                       12-bit signed
     pi  = (ai * RECIP[idx]) >>> 10                       12-bit signed

   RECIP[i] = floor(2^19 / (516 + 8*i) + 1/2),   i = 0 .. 63   11-bit unsigned

No entry of ``RECIP`` falls on a half, so rounding half up is plain rounding. The table
runs from ``RECIP[0]`` = 1016 to ``RECIP[63]`` = 514. The model and the RTL both take
it from generated constants whose file names the generating script. A unit phasor has
a magnitude of about 512.

Estimate and residual test
--------------------------

.. code-block:: text

   rr_o = (Io*pr - Qo*pi) >>> 9                                       16-bit signed
   ri_o = (Io*pi + Qo*pr) >>> 9                                       16-bit signed

   estimate, first rule that applies:
     pair, d = 1 .. LATER:  clean_-d and clean_+d
         s_hat = ((rr_-d + rr_+d) >>> 1, (ri_-d + ri_+d) >>> 1),  E_ref = E_-d
     single, o = -1, +1, -2, +2, -3, -4 (the offsets that exist):  clean_o
         s_hat = (rr_o, ri_o),  E_ref = E_o
     none:
         s_hat = (0, 0),  est_valid = 0
   est_valid = 1 for a pair or a single

   dr = In - s_hat_r,  di = Qn - s_hat_i                              17-bit signed
   res = dr*dr + di*di                                                34-bit unsigned
   rflag = pres_n and est_valid and (res * 256 > RES_THR * E_ref)

``RES_THR`` has 4 fraction bits, so the test compares the residual with ``RES_THR / 16``
times the mean cell energy ``E_ref / 16`` of the reference lane.

The residue of a pulse is the ratio, in dB, of the mean power of the output minus the
clean input over the pulse's cells to the mean clean power of the 16 cells on each side
of it in its sweep. The generated cases use Rayleigh clutter with noise 25 dB below it, a
clutter phase step per sweep of -60 to 60 degrees with a slow swing of up to 20 degrees
across range, and random pulses of 1 to 20 cells at 0 to 40 dB, no two within four sweeps
and 24 cells (a few hand-placed pulses of the first_sweeps, lengths and disable_cut cases
lie closer).

The residue stays within 3 dB for a pulse that begins at cell 8 or later and has no other
pulse closer than 8 cells within two sweeps of it (within one sweep at ``NEIGHBORS`` 2).
Outside that scene the limit is missed and no bound is given. A pulse at the same cells of a
neighbor makes that lane look clean, so the estimate carries part of it, and nothing in the
design limits how much. At ``NEIGHBORS`` 2 a weak pulse between a flagged and a cold lane has
no estimate and passes. Run residue scenes saw up to 19.5 dB at ``NEIGHBORS`` 4 and 23.5 dB at
``NEIGHBORS`` 2 for pulses close to each other in neighboring sweeps, and up to 7.3 dB for an
isolated pulse that begins in the first 8 cells, where the window is short (record *Pulse
residue with nearby pulses*). These are the worst of its samples, not limits of the design.

``COH_THR`` and ``RES_THR`` reset to 8 each. With these values the reference model
meets the residue limit on every generated case, and the workload run gives
-7.54 dB. The earlier values, 24 and 16, left 8.4 dB on the fast64 case in the
reference model. In release 1.0 the core's staging register still reset to 24 and 16.
No port showed this, because the staged ``ENABLE`` is 0 until the full copy that
follows every core reset replaces all six values. Release 1.1 resets the staging
register to 8 and 8 as well.

Flag, mask and output
---------------------

.. code-block:: text

   raw(c)   = pres_n(c) and (wflag(c) or rflag(c))
   final(c) = (not pres_n(c))  or  raw(j) for any j with
              max(0, c-R) <= j <= min(len_n - 1, c+R),   R = MASK_RADIUS

   final(c) = 1:  I = clamp(s_hat_r), Q = clamp(s_hat_i), bit 30 = 1
   final(c) = 0:  I = In, Q = Qn sign-extended to 15 bits, bit 30 = 0
   bit 31 = 1 when c = 0
   clamp(x) = min(max(x, -16384), 16383)

An absent centre cell is therefore always replaced, by the estimate or by zero when no
lane is clean.


Latency
=======

Budget
------

In steady state the input delivers a cell every 1.25 core cycles, and the read stage
takes a step only when the next cell is ready. Each step of the pipeline therefore
costs 1.25 cycles on average, and this applies to the stage registers as much as to the
lookahead.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Step
     - Steps
     - Core cycles at 80 MS/s
   * - FIFO read and history write
     -
     - 2
   * - read issue, macro read, crossbar
     - 3
     - 3.75
   * - datapath (``DATAPATH_STEPS``), including the window and mask lookahead
     - 32
     - 40
   * - total from core entry
     - ``D`` = 35
     - 45.75
   * - capture, assembly, FIFO write, 4-stage pointer synchronizer
     -
     - about 6
   * - total from the pins
     -
     - about 52

The lag rule of the requirements is met with ``D`` up to 44, because
6 + 2 + 1.25 * 44 = 63.

Lag
---

The lag of cell ``r`` of centre ``n`` is the time from the ``rx_clk`` edge that
completes sample ``r`` of sweep ``n + 2`` at the pins to the core cycle in which cell
``r`` of centre ``n`` leaves with ``out_ready`` high. It must not exceed 64 core cycles
for every cell whose sweeps ``n`` to ``n + 2`` saw no stall and no cut, at every sweep
length, with and without gaps between sweeps. The workload run measures 56 cycles
over its stall-free cells, against about 52 in the budget. When no stall meets it, the
flush lets the last cells of a centre leave as fast as the others, and because a
boundary costs no cycle the first cells see the same lag as the rest.

At ``NEIGHBORS`` 2 and 3 (``LATER`` 1) a cell leaves once sweep ``n + 1`` has it, before
sample ``r`` of sweep ``n + 2`` enters, so the limit holds with room. Measured from
sample ``r`` of sweep ``n + 1`` the lag is 56 cycles there too (record *Testbench over
the NEIGHBORS range*).

Throughput
----------

Cells that can be read but have not been read yet form a backlog. With ``out_ready``
high the read stage takes one of them per core cycle whenever there is one, at every
sweep length, since a boundary costs no cycle. A centre of ``R`` cells takes ``R``
cycles against ``1.25 R`` for its input, so a backlog drains at 1.25 cells per input
cell. The testbench figure ``stream_samples_per_cycle`` is taken over a window that
spans a sweep boundary while a backlog drains, and the workload run gives 1.0.

Processing keeps up in the long run only while a centre's length does not exceed 1.25
times the marker spacing of the sweeps that follow it. You can set ``RANGE_CELLS`` a
little above the marker spacing (each sweep is then cut), but no more than 25%
above.

Stalls and their recovery
-------------------------

``out_ready`` reaches only the skid buffer. The pipeline moves on a registered enable
(through clock gates by stage group), so no path runs from ``out_ready`` to the pipeline
in one cycle.

Longest stall
   The history runs one sweep ahead of processing. Take the worst case, a stall that
   begins just before the read stage finishes a centre ``n`` with no backlog. Sweep
   ``n + 3`` is written into the free slot during the stall, and sweep ``n + 4`` needs
   the slot that centre ``n`` still holds. A stall of up to one sweep period,
   ``1.25 P`` core cycles for markers ``P`` samples apart (1,280 cycles for
   back-to-back sweeps of 1,024), loses no sample. The FIFO's 16 words add 20 cycles,
   which you must not rely on. A longer stall cuts or loses sweeps as overflows.

Recovery
   During a stall of ``S`` cycles the input keeps arriving at 0.8 cells per cycle, so
   the backlog grows to ``0.8 S`` cells. Afterwards the read stage takes one cell per
   cycle against 0.8 arriving, and the backlog drains at 0.2 cells per cycle:

   .. math::

      t_\mathrm{drain} = \frac{0.8\,S}{1 - 0.8} = 4S

   A cell entering ``t`` cycles after ``out_ready`` returns waits an extra
   ``0.8 S - 0.2 t`` cycles, which is zero from ``t = 4S`` on. The rule, with
   ``S + 64`` cycles in hand for the skid buffer, the enable register and the
   pipeline, is this: after a stall of ``S`` cycles, every cell that leaves later than
   ``5S + 64`` cycles after ``out_ready`` returns has a lag of 64 cycles or less.

Cut sweep
   When sweep ``n + 2`` is cut after ``k`` of ``len_n`` cells, the rest of centre
   ``n`` is read at once at one cell per cycle while sweep ``n + 3`` starts to arrive.
   This is the same backlog as a stall of ``S = len_n - k``, and the same bound holds,
   counted from the marker that cut the sweep.

Length decrease
   After a decrease from ``L1`` to ``L2`` at the marker of sweep ``m``, the centres
   ``m - 2`` and ``m - 1`` still take ``L1`` cycles each and can both be waiting at
   once, while the new sweeps arrive every ``1.25 P2`` cycles and need their slots.
   After a step down from ``L1``, each of the next three sweeps must span at least
   ``0.6 L1`` samples from its marker to the next, or the sweeps just after the change
   can be cut or lost as overflows. The lengths run steps from 1,024 to 64 with three
   sweeps of 600 samples after the step and loses nothing, while with markers 64
   samples apart it overflowed. The steps case, which the lengths run also plays, steps
   from 1,024 to 256, 512 to 128, 768 to 64 and 1,024 to 512 after back-to-back sweeps,
   each followed by three sweeps of exactly ``0.6 L1`` samples, and no marker waits for a
   slot. No tighter rule has been derived. For a large step down, keep the marker
   spacing long (the radar's pulse interval) and reduce only ``RANGE_CELLS``. The lag
   bound after a decrease is that of a cut sweep, with ``S = L1 - L2``, counted from
   the end of each later neighbor of length ``L2`` of a centre of length ``L1``. An
   increase loses no samples.


Memories
========

Macros and slots
----------------

Each slot uses two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, the first for cells 0
to 511 and the second for cells 512 to 1023. Cell bit 9 selects the macro and bits 8:0
are the address. Each macro sits behind the wrapper ``irc_sram``.

.. list-table:: Word formats
   :header-rows: 1
   :widths: 22 14 64

   * - Word
     - Bits
     - Layout
   * - FIFO word
     - 29
     - bit 28 marker, bits 27:14 Q, bits 13:0 I
   * - history word
     - 32
     - bits 13:0 I, bits 27:14 Q, bit 28 interference flag, bits 31:29 zero

Ports
-----

Port 0 (``clk0``, free running) only writes. In a cycle it can take the incoming sample
into the slot being written (all four bytes, flag 0) and the flag write-back into the
centre's slot. These are always different slots and so different macros. The
write-back writes byte lane 3 only (``wmask0`` = 4'b1000) with ``{3'b000, flag,
Q[13:10]}``, so I and the low bits of Q are untouched. A write happens at the rising
edge of a cycle with ``wr_en`` = 1, which samples address and data.

Port 1 only reads, the same address in all slots once per step. The macro latches
``addr1`` at a rising edge of ``clk1``, drives ``dout1`` after the following falling
edge, and makes ``dout1`` unknown shortly after its next rising edge. Each macro's
``clk1`` therefore runs through a clock gate (``irc_clock_gate``, enable
``rd_en``, test enable ``scan_en``) placed beside the macro. A read is issued by
holding ``rd_en`` high with ``rd_addr`` for one cycle. The gated ``clk1`` then rises at
the end of that cycle, ``dout1`` is valid after the next falling edge, and the
29-bit read register of that macro takes it at the following rising edge of ``clk``. While
``rd_en`` is low ``clk1`` gets no edge and ``dout1`` keeps the last word, so a stall
loses no read.

The read register sits at the ``dout1`` pins because the data leaves only half a cycle
to reach it and ``dout1`` drives at most 27.6 fF. With the register there, about 3.6 ns
of the 5 ns half cycle remain at ss. The kit supplies a typical-corner model of the
macro only, so that figure is an estimate. The crossbar follows a full cycle later.

In scan mode both chip selects are held inactive (``csb0`` and ``csb1`` follow
``scan_mode``).


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 10 ns
     - SoC PLL, north edge
     - history, sequencer, correlator to stream, counters
   * - ``rx_clk``
     - 12.5 ns, both edges
     - digitizer, west edge
     - capture, assembly, FIFO write side
   * - ``apb_clk``
     - 40 ns
     - north edge
     - APB registers
   * - ``scan_clk``
     - 50 ns
     - north edge
     - every register, shift mode only

The three functional clocks are asynchronous to each other. Each passes a clock mux
``irc_clock_mux`` (a ``mux2i`` followed by a ``clkinv``, which together keep the
polarity) that selects ``scan_clk`` when ``scan_mode`` is 1. The roots inside the top
are ``core_clk_root``, ``rx_clk_root`` and ``apb_clk_root``. The falling-edge capture
flops use the falling edge of ``rx_clk_root``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` is the only clock, the chains shift, the reset pins are held high,
       the macros are deselected and all clock gates are open

Setup and hold are signed off at ``ss_100C_1v60`` with maximum RC and at
``ff_n40C_1v95`` with minimum RC, with 5% OCV. Power uses ``tt_025C_1v80``.
Uncertainty is 0.3 ns for setup and 0.05 ns for hold on all clocks.


Resets
======

Rules
-----

Each domain has an active-low reset pin (``core_rst_n``, ``rx_rst_n``,
``apb_rst_n``). It is asserted asynchronously and released through ``irc_reset_sync``
(two flops) in that domain.

The reset synchronizers have no scan bypass. In shift mode you must hold the three
reset pins high (the shift constraints set them high by case analysis). The
synchronizers are kept off the scan chains, so every domain leaves reset two
``scan_clk`` edges after its pin rises and stays out of reset while the chains shift.
With ``scan_mode`` ORed into the synchronizer outputs, every asynchronous reset came
through logic, and synthesis could gate no register clock (runs R1 and R2).

A flop is reset asynchronously only by the reset of the domain it belongs to. Another
domain that must react to a reset sees it through a two-stage synchronizer, the reset indicator,
and uses it only as a synchronous clear and as a mask on the outputs of its crossing
logic. The indicator asserts two stages after the reset pin, and is released two
stages plus three cycles after the pin rises. Pointers, event counts and handshake
signals that cross between domains pass four-stage synchronizers, two stages more than
the indicator. The jump of a pointer or a count when its domain is reset thus
reaches the other side only while the indicator already masks it, and has passed
before the mask is lifted. While the indicator is set, the running side also clears
its half of each crossing, so that both halves restart in step.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Clears
     - Survives
     - Seen by the other domains
   * - ``rx_rst_n``
     - capture and assembly registers, FIFO write pointer, receive event counts. The
       receive unit then drops samples up to the next marker.
     - everything in the core and APB domains, including the configuration, the
       counters and the sweeps already written
     - The core clears the FIFO read side, reads the FIFO as empty and ends the sweep
       in flight as cut (counted in ``CUT_SWEEPS`` if short). Processing goes on with
       the sweeps it holds. An overflow or framing event less than 6 core cycles
       before the reset may go uncounted. APB sees nothing.
   * - ``core_rst_n``
     - FIFO read pointer, history state (all slots released), sequencer, pipeline,
       phasors (restart at (512, 0)), skid buffer, staging register (the reset values
       of the register map, ``ENABLE`` 0), all six counters, core side of each handshake
     - APB registers, and the receive domain except the FIFO write side
     - The receive side clears the FIFO write side and drops samples until the next
       marker. The APB side shows the core in reset (``STATUS`` bit 1), holds counter
       reads and configuration writes, and sends a full copy of the configuration once
       the core is out of reset.
   * - ``apb_rst_n``
     - APB registers (reset values), APB side of each handshake, counter read
       register, and the APB side's view of the core, which returns after the two
       edges of the reset synchronizer, the two stages of the indicator and its three
       settle cycles (``STATUS`` bit 1)
     - the counters, the core's staging register and the values latched with each
       sweep, the receive unit
     - The core clears its side of the handshakes and discards a copy that the reset
       may have torn. A full copy of the reset values follows the release, so the
       next marker after it sees ``ENABLE`` 0 and processing stops as at a disable.

A receive reset loses the samples still in the capture registers and in the FIFO. A
sample whose falling edge at the pins comes less than 28.75 ns (2.3 ``rx_clk`` cycles)
before the reset asserts never reaches the core, because the read side is cleared two
``core_clk`` edges after the reset, before the write pointer that covers the sample has
passed its four stages. A sample more than 58.75 ns (4.7 cycles) before it always reaches
the core, and one in between does or not depending on the phase of ``core_clk``. A marker
among the lost samples is lost with its sweep, which is then missing.

After the release the FIFO's write side stays cleared for the two edges of the reset
synchronizer, the two stages of its view of the core reset and three settle cycles, and
writes from the eighth rising edge after the pin rises. A marker is written two edges
after its own rising edge at the pins. A marker whose rising edge comes within 4 cycles
after the pin rises is therefore always dropped, one from 8 cycles on is always taken,
and one in between depends on the phase of the release against ``rx_clk``. The whole
chain runs on ``rx_clk``, so the phase of ``core_clk`` does not enter.

The rx_resets case, played word for word by the phase180 run, applies receive resets of
the minimum length in the dropped tail of a complete sweep, with a marker 19 samples
after the reset starts (3.25 cycles after the release), and 3 samples after a marker,
which loses that sweep. The 40 receive resets of the resets run check the sweeps that
they cut by structure, because the number of cells written before such a cut depends on
the phase of ``core_clk``.

What you see at the ports during and after each reset is listed in *Quanah-IRC
interface*, section Resets at the ports.

Minimum lengths
---------------

A reset must be held for at least 16 cycles of the slowest clock that it must reach,
and the clocks that it reaches must run meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 18 32 22 28

   * - Reset
     - Domains reached
     - Slowest clock
     - Minimum length
   * - ``rx_rst_n``
     - receive, core
     - ``rx_clk``
     - 16 x 12.5 ns = 200 ns
   * - ``core_rst_n``
     - core, receive, APB
     - ``apb_clk``
     - 16 x 40 ns = 640 ns
   * - ``apb_rst_n``
     - APB, core
     - ``apb_clk``
     - 16 x 40 ns = 640 ns

The length covers the stages that the reset must clear before its domain runs again.
In each domain reached, the indicator takes its two stages plus up to one cycle of
phase. That domain then clears its half of each crossing, and the cleared values must
pass the four-stage synchronizers back into the domain being reset before it leaves
reset, so that a handshake in flight ends in step on both sides. This chain is about 8
cycles of the slowest clock reached (3 + 4 + 1 for the edge detector behind the
synchronizer), and the rule keeps a factor of two on it. The reset synchronizer of the
domain itself (two stages) is far shorter. If ``rx_clk`` is stopped during a core
reset, the receive side cannot clear its half of the FIFO, and you must then also
assert ``rx_rst_n`` before traffic resumes.

Configuration transfer
----------------------

The APB registers ``CTRL`` to ``MASK_RADIUS`` (40 bits) are copied into the core's
staging register by a request and acknowledge handshake. The APB side holds the source
registers steady from request to acknowledge, because it holds ``apb_pready`` low on a
configuration write until the acknowledge returns and there is only one transfer at a
time. The write side applies the staging register at each marker it takes.

A full copy of all six registers is sent when the core leaves reset and when the APB
side leaves reset. An APB reset is the one event that can change the source registers
during a capture, and its indicator in the core is two stages behind. The core
therefore commits a captured copy into the staging register only a few cycles later,
and only if its APB reset indicator stayed low from the capture to the commit. A copy
that fails this check is discarded, and the full copy after the APB reset replaces it.
The staging register thus holds either the values before the reset or the reset values,
and not a mixture.


Clock domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - From
     - To
     - Signal
     - Scheme
   * - ``rx_clk``
     - ``core_clk``
     - FIFO write pointer
     - 5-bit Gray, four-stage synchronizer
   * - ``rx_clk``
     - ``core_clk``
     - FIFO words
     - read from the storage by the core, qualified by the synchronized write pointer
   * - ``core_clk``
     - ``rx_clk``
     - FIFO read pointer
     - 5-bit Gray, four-stage synchronizer
   * - ``rx_clk``
     - ``core_clk``
     - framing and overflow events
     - a 2-bit Gray count per event type, four stages, differences added in the core
   * - ``apb_clk``
     - ``core_clk``
     - configuration request and the 40 source bits
     - request through four stages, source bits held until acknowledged
   * - ``core_clk``
     - ``apb_clk``
     - configuration acknowledge, full copy wanted after a core reset
     - four stages
   * - ``apb_clk``
     - ``core_clk``
     - counter snapshot request
     - four stages
   * - ``core_clk``
     - ``apb_clk``
     - snapshot acknowledge and the six 32-bit snapshot values
     - acknowledge through four stages, snapshot held until the next request
   * - any
     - any other
     - reset indicators (receive to core, core to receive and APB, APB to core)
     - two stages, synchronous clear and mask

The receive events change at most once per ``rx_clk`` cycle and ``core_clk`` is faster,
so no event is lost. Each crossing path is bounded with
``set_max_delay -ignore_clock_latency`` of at most 10 ns and ``set_false_path -hold``.
Synchronizers, clock gates (``sky130_fd_sc_hd__sdlclkp``), clock muxes and the macros
stand behind wrapper modules.


Floorplan
=========

Rows and regions
----------------

The macros are not rotated, because their pins lie on met3 and met4 at the top and
bottom edges. Port 0 pins are on the bottom and left edges and port 1 pins on the top
and right edges (``addr1[8:7]`` at the bottom right). The macros block met1 to met4
almost completely, so all signals pass between them. At ``NEIGHBORS`` = 4 the
twelve macros stand in three rows of four.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - From the north edge
     - Height
     - Contents
   * - north region
     - 59.76 um
     - a 15 um cell strip at the row 1 read pins, the rest left to routing, the north
       pins on the edge above the gaps of row 1
   * - row 1, R0
     - 416.54 um
     - reads face north, writes face south
   * - write channel
     - 62.46 um
     - a 15 um cell strip along the write pins of each of rows 1 and 2, the middle left
       to routing
   * - row 2, MX
     - 416.54 um
     - writes face north, reads face south
   * - central band
     - 504.06 um
     - receive unit at the west edge, FIFO, crossbar, correlator, decision, mask,
       replacement, stream at the east edge
   * - row 3, R0
     - 416.54 um
     - reads face north, writes face south
   * - south strip
     - 40.58 um
     - a 15 um cell strip at the row 3 write pins, the rest left to routing

Each macro row also has a 2 um halo above and below. Macros in a row stand 60.26 um
apart (60 um on the 0.46 um site grid) for their side pins, with soft blockages over the
gaps and the channel mouths so that the placer leaves them to routing. A mouth that
opens into the write channel reaches 90 um along the channel on each side of its gap,
because the write-port nets of rows 1 and 2 turn there. Outside the 15 um strips the
narrow regions are covered by soft blockages as well. When the placer
was free to fill those regions with datapath logic, global routing overflowed by
43,692 tracks at the gap mouths (run R4). With the strips it overflows by 2,751 tracks,
which detailed routing clears to no violation (run R5). The floorplan script derives
rows, gaps, band and die from the synthesized cell area and ``NEIGHBORS`` and finds
the macros by query.

Global routing holds back 0.3 of the met1 and 0.2 of the met2 capacity for pin
access, placement runs at a density of 0.64, and timing is not repaired on the
global-route estimates but after the clock tree and by the post-route ECO on the
extracted layout. Layout base ends global routing 8 tracks over the adjusted
capacity, one track on each of eight gcell edges, most of them in the central band. Run R9, with
0.45 and 0.35 held back, the north pins around one gap and the shorter mouths, ended
at 3,943 tracks. On layout base detailed routing then finishes with no violation. The
remaining overflow is an open item of the project's routing check, and its causes are
traced in the record *Global-route overflow after R9*. Sign-off run R13 finds no
routing rule violation, open or short on layout base, 4.15 m of signal wire with
694,345 vias, and no DRC marker.

Sizes
-----

A macro is 683.1 um by 416.54 um (0.2845 mm2, 3.414 mm2 for twelve). A row holds
``ceil(MACROS / 3)`` macros, four at ``NEIGHBORS`` = 4. The core is as wide as the
widest row with its gaps, and the outer macros stand flush with the core edges:

.. math::

   W = 4 \times 683.1 + 3 \times 60.26 = 2913.18\ \mu\mathrm{m}

The outer macros' side pins are reached through a 30.36 um margin (30 um on the site
grid) between the core and the die edge on the east and west. Above and below the
core the margin is 10.88 um, four cell rows, which holds the north pins. The top edge
of every macro sits 0.8 um above a multiple of 6.9 um in die coordinates, the position
at which stacked macros of this kit have routed, so the regions between the rows
change in steps of 6.9 um.

Nearly all of the datapath sits in the central band. The band height follows from the
cell area at 58% utilization (see `Utilization`_) and comes to 504.06 um. The core
height is then

.. math::

   H = 40.58 + 3 \times 416.54 + 504.06 + 62.46 + 59.76 + 6 \times 2 = 1928.48\ \mu\mathrm{m}

so the core is 2913.18 um by 1928.48 um (5.618 mm2), and the die is 2973.90 um by
1950.24 um (5.80 mm2, aspect ratio 1.52), within the specification's 7 mm2. The
outline has been fixed since RTL freeze, and the floorplan script takes its 5.80 mm2 as
a ceiling, so no band height that would enlarge the die is considered.

Utilization
-----------

Utilization is the standard-cell area (taps included, fill and decap not) over the
placeable area. The placeable area is the area of the rows that remain beside the
macros and halos, less the soft blockages kept for routing (gaps, channel mouths and
the narrow regions outside their strips). The target is 58% on the placed design
before the clock tree. The floorplan script sizes the band from the synthesized
netlist so that the overall figure is 58%:

.. math::

   h_\mathrm{band} = \frac{A_\mathrm{cells} / 0.58 - A_\mathrm{narrow}}{W}

``A_cells`` is the netlist's cell area grown by the scan flops, an allowance of 10%
for the buffers of placement and repair, and the taps. ``A_narrow`` is the placeable
area of the four 15 um strips. For the netlist of run R5:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Area (mm2)
   * - synthesized cells
     - 0.704
   * - scan flops in place of 18,001 plain flops
     - 0.113
   * - placement and repair allowance (10%)
     - 0.070
   * - taps
     - 0.037
   * - ``A_cells``
     - 0.924
   * - ``A_cells`` / 0.58
     - 1.593
   * - ``A_narrow``
     - 0.143

The band therefore needs rows of

.. math::

   h_\mathrm{band} = \frac{1.593 - 0.143}{2.913} = 0.498\ \mathrm{mm}

The script steps the band on the 6.9 um grid on which the macro top edges are placed,
and the nearest step gives a band of 504.06 um between the halos, whose rows hold
1.453 mm2 of placeable area. The script expects 57.9%, and the placed design
of run R5 has 57.8% (band 59.4%, north 45.3%, channel 43.7%, south 17.1%). The band is
lower than the 550 um of the first estimate, because the netlist came out at 0.704 mm2
of cells against the 0.95 mm2 assumed for the band before synthesis. The project's
utilization script and floorplan check report each region and the total.

The wider channel mouths take placeable area from the channel's strips, which leaves
1.581 mm2 in all. The next band step would be closer to 58% but would enlarge the die
beyond the outline, so the band stays at 504.06 um and the script expects 58.4%. The
placed design of layout base has 58.3% (band 59.8%, north 34.2%, channel 48.3%, south
17.0%) in the floorplan check. Its final layout, with the clock tree and the buffers of
repair and the post-route ECO, has 61.1%, and cells and macros take 78.0% of the
core.

Over the whole core, cells, taps and macros take (0.924 + 3.414) / 5.618 = 77.2%. The
requirements' estimates (1.0 mm2 of cells and 3 mm2 of macros at 58%) read as such a
whole-core figure, but the twelve kit macros take 3.41 mm2, and a whole-core 58% would
need (0.92 + 3.41) / 0.58 = 7.5 mm2 of core, more than the outline allows. A floorplan
at 58% over the whole core less the macros would also fail, because it counts the gaps
and channels, which cannot hold the datapath.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Pins
     - Placement
   * - west
     - 17
     - ``rx_data``, ``rx_sweep``, ``rx_rst_n`` and ``rx_clk`` at the west end of the
       band, with ``rx_clk`` in the middle of the lane pins. The 30 capture flops stand
       in a fence within about 100 um of the pins.
   * - east
     - 34
     - the stream (``out_data``, ``out_valid``, ``out_ready``) at the east end of the
       band
   * - north
     - 100
     - APB (79) in a 120 um window centred over the west gap of row 1, ``core_clk``,
       ``core_rst_n`` and ``scan_clk`` over the centre gap, where the core tree's trunk
       drops, and the other 18 scan pins in a 60 um window over the east gap

The north pins are spread over the three gaps of row 1 so that their nets share the
gaps. In run R9 the north pins stood around the centre gap, whose nets then entered the
block there together with the register and read-port nets, and global routing
overflowed most in that gap. In layout base the APB pins lie between x = 684.25 um and
802.93 um, ``core_clk``, ``core_rst_n`` and ``scan_clk`` at 1457.05 um to 1458.89 um,
and the other scan pins between 2200.41 um and 2260.21 um (*Quanah-IRC pins, layout
base at commit 47277d5, sign-off run R13*). ``scan_clk`` enters beside ``core_clk`` so
that the shift tree grows like the core tree.


Clock trees
===========

``core_clk`` enters at the north edge and drops on a trunk of about 1.23 mm through the
write channel and the gaps to the centre of the band. From there it fans out to about
18,000 registers and 24 macro clock pins (``clk0`` and the gated ``clk1`` of each
macro). Insertion delay stays under 4.5 ns and skew under 0.6 ns at every corner. The
macro clock pins are balanced with their read registers.

Layout base meets both limits at every corner. The project's clock report gives its
registers an insertion of 3.177 to 3.563 ns at ss, with a skew of 0.385 ns. At tt the
registers see 1.820 to 2.053 ns and at ff 1.261 to 1.430 ns. With the macro clock
pins, whose figures pass through the SRAM's typical-only model and are estimates, the
range at ss is 3.027 to 3.563 ns. In layout run R9 the latest register saw 3.998 ns at
ss. Layout c16, placed at a density of 0.60, had missed the limit with 4.726 ns,
because the core registers spread further. The tree is built with a skew bound of
0.5 ns.

``rx_clk`` passes a port buffer and the inverting clock mux, whose ``clkinv`` is the
root, into two branches. One branch drives the 30 capture flops on a single level, the
other the FIFO's write side (about 550 sinks in all). A plain mux and buffer would spend
0.9 ns of the 1.5 ns budget at ss. Insertion to the capture flops stays under 1.5 ns
and their skew under 0.25 ns, for rising and falling edges, at ss and at ff.

The two branches must also land together, because sign-off measures the capture flops
against the mean arrival of the whole receive clock and allows them 0.5 ns from it. In
run R6 the capture flops hung on the root inverter with no buffer level, 1.63 ns ahead
of the mean at ss, and their clock pins saw 245 ps of slew at tt against 150 ps. Since
layout run R9 both branches have a buffer level. On layout base sign-off run R13 finds
the capture flops 0.17 ns from the mean at ss and the worst clock-pin slew at tt
119 ps.

Each lane's data reaches its two capture flops through an input buffer and delay cells
of the same types as the clock tree. The pin-to-flop data delay of each lane stays within
0.6 ns of the clock insertion delay to that lane's flops, at ss and at ff alike. Data
is valid from 2.2 ns before to 2.2 ns after each edge at the pins, which gives input
delays of 6.25 - 2.2 = 4.05 ns (maximum) and 2.2 ns (minimum) against the pin on both
edges. With the 0.6 ns match this leaves about 1.0 ns of setup slack and 1.3 ns of hold
slack. The project's receive lane report lists setup and hold slack and the data-to-
clock difference of each lane at both corners. On layout base it gives at least
0.950 ns of setup slack and 2.089 ns of hold slack, and no lane differs from its clock
by more than 0.108 ns (*Quanah-IRC receive lanes, layout base at commit 47277d5,
sign-off run R13*).

``apb_clk`` has a small tree in the north region.


Power grid
==========

Signals route on met1 to met4 and power on met4 and met5. The grid has met1 rails along
the standard-cell rows, vertical met4 straps 1.6 um wide at a pitch of 54.28 um over the
standard-cell regions only, and horizontal met5 straps 1.6 um wide at a pitch of
27.2 um for each net, which run from the west to the east edge of the die. The met5
straps also cross each macro and join its met4 supply pins (``vccd1`` and ``vssd1``)
near both of its side edges. The block's own supply pins are its met5 straps, ``VDD``
and ``VSS``, so the chip's grid can meet them at the die edge.

The met4 pitch is twice the 27.14 um of run R9. Each met4 strap drops a via stack to
every rail it crosses, which blocks met2 and met3 tracks as well, and halving the
straps gave 6% more met2 and 9% more met3 routing capacity, while the static drop of
run R9 was 0.06% against 3%.

Static IR drop must stay within 3% per rail, 54 mV at 1.80 V, with 8 mW assumed per
macro (4.4 mA each, 53 mA for twelve). The block is one level, and the whole 3% is
measured from its supply pins. Sign-off run R13 finds 0.061% (1.09 mV) on ``VSS`` and
0.055% (0.98 mV) on ``VDD`` with the met4 straps at the wider pitch. These figures are
estimates, because the macro currents are assumed.


Test
====

Scan flops replace every register after the floorplan, except the six flops of the
three reset synchronizers and, in releases 1.2 and 2.1, the receive unit's first-capture
flag. They are stitched by location into eight chains of about
2,250 flops each, so one load takes about 114 us at 20 MHz. Every chain begins and
ends on a register of the core tree. In shift mode the receive and APB trees are 2 ns
or more shallower than the core tree, and a chain ending there would put its
``scan_in`` or ``scan_out`` register outside the port skew window around the mean
arrival of ``scan_clk`` (1.5 ns in the sign-off of run R6). A segment in another tree
is joined by a lockup latch at each crossing, and falling-edge flops come first within
their segment. A chain never ends on the first stage of a synchronizer, and the stages
of each synchronizer stay consecutive.

Each chain ends on a core register with a live asynchronous reset that holds control
state, not samples, words or window sums, so ``scan_out`` is known after a reset. The
register takes no crossing, drives no port and belongs to no synchronizer. The stitch
picks it from the chain's own column of core flops, and a column that holds none swaps
in the nearest one that no other chain has claimed. When the chains ended on datapath
registers, ``scan_out`` stayed unknown after reset and the four-state reset check of
the routed netlist failed.

In scan mode ``scan_mode`` selects ``scan_clk`` at the three root muxes and deselects
the macros, and ``scan_en`` opens the clock gates. The reset pins are held high (see
`Resets`_). ``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the
layout.

The layout of run R5 still stitched the reset synchronizer flops into the chains
(18,001 flops in all), and run R6 found a chain that ran from a synchronizer's first
stage into a lockup latch. Layout run R9 has neither fault, and neither has layout
base. The chains of layout base hold 17,995 registers, 2,213 to 2,278 each, with four
lockup latches, and the project's scan flush shifts a walking one and a random pattern
through every chain of the routed netlist without an error. The four-state reset check passes
on the same netlist, with ``scan_out`` known after reset.

Chain 3 of layout base (release 1.0) ends on ``u_stream.out_valid``, which also drives
the ``out_valid`` port through buffers, against the rule above. Timing-driven global
placement inserts those buffers before the stitch runs, and the stitch looks for a port
on the register's own output net only. The ECO of release 1.1 follows each chain's
output through buffers and inverters, and moves ``u_stream.spare_full``, a control
register of chain 3 with a live reset that reaches no port, behind ``u_stream.out_valid``
to the chain's end. The chain keeps its 2,253 registers, and the other seven ends already
met the rule. The scan flush and the four-state reset check pass on the release 1.1
netlist.

The port skew in shift mode passes in sign-off run R13 on layout base. R13 measures
the mean arrival of ``scan_clk`` at 3.834 ns at ss, and the earliest of the 195
registers at the block's ports, an APB register (``u_regs.src_coh_thr[2]``) at
2.547 ns, lies 1.287 ns ahead of it against the allowed 1.5 ns. At tt and ff the skew
is 0.716 ns and 0.467 ns. In run R12 on layout c16, with ``scan_clk`` over the east
gap and the deeper core tree, the mean was 5.104 ns and 81 of 196 port registers
lay more than 1.5 ns ahead, the earliest 1.836 ns. In run R9 the mean was 4.515 ns and
the worst register 1.177 ns ahead.


Derivative for a narrow slot
============================

The narrow derivative (level ``quanah_irc_narrow``, layout ``narrow``) is release 1.1's
design laid out anew for a slot at most 2,400 um wide. It takes release 1.1's patched RTL
and its synthesized netlist as they are, so its function, ports, clocks, modes, budgets and
bench figures are those of the sections above. Only the floorplan and the clock, scan and
routing steps differ, and the flow keeps them in ``flow/narrow``.

Rows and regions of the derivative
----------------------------------

The twelve macros stand in four rows of three, mirrored about the central band: rows 1 and
3 in R0, rows 2 and 4 in MX. Rows 2 and 3 read into the band, rows 1 and 4 into the north
and south regions, and each pair of rows shares a write channel.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - From the north edge
     - Height
     - Contents
   * - north region
     - 58.32 um
     - a 15 um cell strip at the row 1 read pins, APB and scan pins above
   * - row 1, R0
     - 416.54 um
     - reads face north, writes face south
   * - channel 1
     - 83.16 um
     - a 15 um cell strip along the write pins of each of rows 1 and 2
   * - row 2, MX
     - 416.54 um
     - writes face north, reads face south
   * - central band
     - 648.96 um
     - receive unit at the west edge, FIFO, crossbar, datapath, stream at the east edge
   * - row 3, R0
     - 416.54 um
     - reads face north, writes face south
   * - channel 2
     - 83.16 um
     - as channel 1, for rows 3 and 4
   * - row 4, MX
     - 416.54 um
     - writes face north, reads face south
   * - south region
     - 33.68 um
     - a 15 um cell strip at the row 4 read pins

The heights leave out each row's 2 um halo. Every macro's top edge sits 0.8 um above a
multiple of 6.9 um, as in layout base.

Sizes of the derivative
-----------------------

Only met2 and met4 cross a macro row, so the gaps are sized from the nets that cross the
busiest row, row 2. The floorplan script counts them in the netlist: 433 nets, of which 122
belong to the write ports of rows 1 and 2, 112 run between the APB registers and the core and
90 carry the read bits of row 1 (record *Floorplan of the narrow derivative*). After a
reserve of 0.2 of met2 and 0.1 of met4 for pin access and the tracks that the met4 straps
take, a micron of channel offers 2.653 tracks, and the crossing wires may take half of them.
The two gaps and the two side margins (50.14 um west and 30.36 um east) must then be 326.4 um
wide together:

.. math::

   g = \frac{433 / (0.5 \times 2.653) - 80}{2} = 123.2\ \mu\mathrm{m} \rightarrow 123.28\ \mu\mathrm{m}

.. math::

   W_{die} = 50.14 + 3 \times 683.1 + 2 \times 123.28 + 30.36 = 2376.36\ \mu\mathrm{m}

The west margin is wider because a west macro has ten side pins (``addr0``, ``csb0``,
``web0``, ``clk0``) and an east macro six (``addr1``, ``csb1``). The write channels are
85 um. Gaps, channels and regions are set first, and the band is derived last from the cell
area, with the same allowances for scan and repair as layout base, for 58% over the
placeable area: 648.96 um. The die is 2376.36 x 2611.20 um (6.205 mm2, 1.10:1) and the core
2295.86 x 2589.44 um.

Soft blockages keep cells out of the gaps, out of 15 um at each end of a gap and 90 um along
the channel or band on either side of it, out of the narrow regions beyond their strips, and
out of an 80 um square at the band's middle, where the core clock's root stands. A site of
padding is kept beside the crossbar's small many-input cells. The FIFO's write side is fenced
where release 1.0 placed it relative to the receive pins (words within 170 um above and below
the band's middle and 100 um of the core edge), because it sets the receive tree's insertion.
The capture fence is that of layout base.

Pins of the derivative
----------------------

Receive lanes and ``rx_clk`` are on the west edge at the band's middle, ``rx_clk`` among the
lanes. The stream pins are on the east edge at the band's middle, with ``core_clk`` and
``core_rst_n`` just south of them. APB pins are on the north edge over the west gap of row 1,
and the scan pins, ``scan_clk`` among them, over its east gap.

Clock trees of the derivative
-----------------------------

``core_clk`` enters on the east edge. The clock step moves the core clock's mux and root
inverter to the middle of the band before the tree is built, so that the tree reaches the
die's four corners, about 2.4 mm away, evenly. Left where placement put them, between the
``core_clk`` and ``scan_clk`` pins at the band's north edge, the tree was 4.74 ns deep at ss
(run N4). The receive clock's mux and root inverter stand at the core's west edge at the height
of the ``rx_clk`` pin. The other rules of the receive tree are those of layout base.

Layout narrow (run N33) meets every limit. The project's clock report gives the core registers
3.957 to 4.283 ns at ss (skew 0.326 ns), and 3.853 to 4.311 ns with the macro clock pins. The
receive tree's latest sink, a FIFO word, sees 1.460 ns at ss, and the 30 capture flops lie within
0.032 ns of each other at ss and 0.018 ns at ff. Every lane's data stays within 0.211 ns of its
clock at ss and 0.065 ns at ff (*Quanah-IRC receive lanes, layout narrow of release 2.0, run
N33*).

In shift mode ``scan_clk`` reaches the three root muxes from the north edge. The receive and
APB trees are 2 to 3 ns shallower than the core tree, so the clock step puts buffers ahead of
the ``scan_clk`` input of their root muxes until the earliest register of each is within
1.2 ns of the mean arrival, inside the port window of 1.5 ns. The shift budgets count from
that mean. Sign-off run S4 measures the mean at 4.828 ns at ss and the earliest port register
1.192 ns ahead of it.

Grid and routing of the derivative
----------------------------------

The grid is that of layout base except for the met4 pitch, which is 108.56 um. Each met4 strap
drops a via stack to every rail, which cuts the met2 and met3 capacity of the gcell edges at
the strap, and those edges held most of the last tracks of overflow in the band. Signals route
on met1 to met4. Global routing ends with no overflow, and sign-off run S4 finds a static drop
of 0.105% (1.89 mV on ``VDD``) against 3%.

The post-route ECO runs with a setup margin of 0.25 ns, because metal fill after it adds
coupling to the band's long datapath wires (0.15 ns on the phasor lanes' unit vector paths in
run N23). The flow's worst setup slack at ss after fill is +0.286 ns, and sign-off run S4 finds
+0.335 ns at ss and +0.101 ns of hold at ff.

Scan chains of the derivative
-----------------------------

The chains follow the rules of `Test`_. The derivative's stitch follows each candidate end
register's output through buffers and inverters to the ports, so every chain ends on a core
control register with a live reset that reaches no port, from the start.
