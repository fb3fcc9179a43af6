====================
Quanah-IRC interface
====================

Quanah-IRC has four interfaces. The receive port takes samples from the digitizer on a
forwarded DDR clock, the stream port sends the processed samples to the pulse
compressor, the APB port sets the configuration and reads event counters, and the scan
port serves manufacturing test. Each runs on a separate clock, and the core runs on
``core_clk``. The processing itself is described in *Quanah-IRC specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rx_clk``
     - in
     - 1
     -
     - forwarded receive clock, up to 80 MHz, both edges used
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - receive reset, active low
   * - ``rx_data``
     - in
     - 14
     - ``rx_clk``, both edges
     - I on the rising edge, Q of the same sample on the following falling edge,
       two's complement
   * - ``rx_sweep``
     - in
     - 1
     - ``rx_clk``, both edges
     - high on both edges of the first sample of a sweep
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - output word (see `Output word`_)
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - the compressor takes the word
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 25 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 8
     - ``apb_clk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready`` in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - the transfer completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - the transfer failed (address outside the map)
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 20 MHz, shift mode only
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable, opens the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for all registers and deselects the macros
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, tied to 0 in the RTL and driven by the chains in the layout

In functional operation you must hold ``scan_mode`` and ``scan_en`` at 0.
``scan_en`` at 1 opens the read clock gates of the macros, and a stall would then lose
reads.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Ports
     - Reference
     - Budget
   * - ``rx_data``, ``rx_sweep``
     - ``rx_clk`` pin, both edges
     - data valid from 2.2 ns before to 2.2 ns after each edge (input delay 4.05 ns
       maximum, 2.2 ns minimum)
   * - ``out_data``, ``out_valid``, ``out_ready``
     - mean arrival of ``core_clk`` at the registers
     - 4.5 ns input and output delay
   * - ``apb_*``
     - mean arrival of ``apb_clk`` at the registers
     - 16 ns input and output delay
   * - ``scan_in``, ``scan_out``
     - mean arrival of ``scan_clk`` at the registers
     - 20 ns input and output delay, shift mode

``rx_rst_n``, ``core_rst_n`` and ``apb_rst_n`` are asynchronous inputs. ``scan_en``
and ``scan_mode`` are static. What the mean arrival means for the chip is described in
*Quanah-IRC integration notes*, section Port timing.


Receive port
============

Each ``rx_clk`` cycle carries one sample, with I on the rising edge and Q on the
following falling edge. ``rx_clk`` must run continuously while the radar operates. A
marker (``rx_sweep`` high on both edges of one sample) starts a sweep, and that sample
is cell 0. ``rx_sweep`` high on one edge only is a framing error. It is counted in
``FRAMING_ERRORS``, and the sample is taken as an ordinary sample. This holds also
while samples are dropped after a reset, but an event within 8 ``rx_clk`` cycles after
``rx_rst_n`` rises, or within 8 ``core_clk`` cycles after ``core_rst_n`` rises, may go
uncounted.

While ``CTRL.ENABLE`` is staged as 1, each marker starts a sweep with the
``RANGE_CELLS`` then staged. The sweep keeps that many samples from its marker on and
drops the rest up to the next marker (counted in ``DROPPED_SAMPLES``). A marker before
``RANGE_CELLS`` samples ends the previous sweep early (counted in ``CUT_SWEEPS``), and
its missing cells are output as absent cells. Samples before the first marker after
enable are dropped without a count.


Stream port
===========

A word is transferred at a rising edge of ``core_clk`` at which ``out_valid`` and
``out_ready`` are both 1. Once ``out_valid`` is 1 it stays 1, and ``out_data`` stays
unchanged, until the word is transferred. The one exception is a core reset, which
drops ``out_valid`` at once. ``out_ready`` may be low for any number of cycles and
reaches only a two-entry skid buffer, so ``out_valid`` and ``out_data`` come from
registers. ``out_data`` has no meaning while ``out_valid`` is 0.

Sweeps leave in the order of their markers, each with exactly the length latched at
its marker, cell 0 first. A sweep is output once its later neighbor sweeps (two at
``NEIGHBORS`` = 4, one at 2 or 3) have been written far enough. The last of them
before the input stops, or before a disable, are therefore not output.

Output word
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 14:0
     - I, 15-bit two's complement
   * - 29:15
     - Q, 15-bit two's complement
   * - 30
     - 1 when the cell was replaced (flagged, widened by the mask, or absent)
   * - 31
     - 1 on cell 0 of a sweep

A clean cell passes unchanged, sign-extended to 15 bits. A replaced cell carries the
estimate from the neighbor sweeps, clamped to -16384 to 16383, or zero when no neighbor
is clean. The fifteenth bit carries the growth of a rotated estimate.

Throughput and lag
------------------

With ``out_ready`` high the block takes at most 64 ``core_clk`` cycles from the
``rx_clk`` edge that completes sample ``r`` of sweep ``n + 2`` at the pins to the
transfer of cell ``r`` of sweep ``n``. This holds for every cell whose sweeps ``n`` to
``n + 2`` saw no stall and no cut, at all sweep lengths and with gaps between sweeps.
At an ``rx_clk`` period T above 12.5 ns the lag limit is 64 x T / 12.5 ns core cycles,
and the other figures in core cycles are given at 80 MHz.

A stall of ``out_ready`` of up to one sweep period (1.25 core cycles per sample of
marker spacing, 1,280 cycles for back-to-back sweeps of 1,024) loses no sample, and
after a stall of ``S`` cycles the lag is back within 64 cycles no later than
``5S + 64`` cycles after ``out_ready`` returns. When a backlog has formed, one word
leaves per core cycle, with two exceptions. A stall that begins while the pipeline
flushes the end of a centre holds up to 35 bubbles, which leave after that centre's
last word when ``out_ready`` returns. The last 35 words of a centre leave at the pace
at which the next centre's cells can be read. The recovery bound includes both.
Between the last word of one run and the first word of the next the gap is free.

*Quanah-IRC specification*, section Latency, derives these figures, gives the measured
ones and the bounds after a cut sweep and a length decrease.


APB port
========

The APB port follows the APB protocol with ``apb_pready`` and ``apb_pslverr``. A
transfer has a setup phase (``apb_psel`` 1, ``apb_penable`` 0) and then an access phase
(``apb_penable`` 1) that lasts until ``apb_pready`` is 1. There is one transfer at a
time.

Register map
------------

Addresses are byte addresses. Unused bits read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 19 8 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x04
     - ``RANGE_CELLS``
     - RW
     - 1024
     - bits 10:0, cells kept per sweep, 64 to 1024
   * - 0x08
     - ``COH_THR``
     - RW
     - 8
     - bits 7:0, coherence threshold in 1/16 log2 units
   * - 0x0C
     - ``POW_THR``
     - RW
     - 16
     - bits 7:0, power threshold in 1/16 log2 units
   * - 0x10
     - ``RES_THR``
     - RW
     - 8
     - bits 7:0, residual threshold with 4 fraction bits (16 is 1.0)
   * - 0x14
     - ``MASK_RADIUS``
     - RW
     - 2
     - bits 3:0, cells widened on each side, 0 to 8
   * - 0x18
     - ``STATUS``
     - RO
     -
     - bit 0 configuration transfer busy, bit 1 core in reset as seen from APB (also for a
       few cycles after an APB reset, see `Resets at the ports`_). Bit 0 reads 1 from
       the start of a configuration transfer or automatic copy until its handshake is
       idle again, within 20 ``apb_clk`` cycles after a write completes and within 60
       after a reset ends.
   * - 0x1C
     - (unused)
     - RO
     - 0
     - reads 0
   * - 0x20
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - samples with a marker on one edge only
   * - 0x24
     - ``OVERFLOW_SWEEPS``
     - RO
     - 0
     - sweeps that lost samples because the FIFO was full
   * - 0x28
     - ``CUT_SWEEPS``
     - RO
     - 0
     - sweeps that ended early (marker before ``RANGE_CELLS``, or a FIFO clear)
   * - 0x2C
     - ``SWEEPS_OUT``
     - RO
     - 0
     - sweeps whose first word (bit 31 set) has been transferred, so a sweep counts
       while it is still being output
   * - 0x30
     - ``FLAGGED_CELLS``
     - RO
     - 0
     - transferred words with bit 30 set
   * - 0x34
     - ``DROPPED_SAMPLES``
     - RO
     - 0
     - samples beyond ``RANGE_CELLS`` dropped by the core's write side

``RANGE_CELLS`` and ``MASK_RADIUS`` clamp the whole 32-bit written value, taken as
unsigned. A write below 64 gives 64 and a write above 1024 gives 1024, and a write
above 8 to ``MASK_RADIUS`` gives 8. A read returns the clamped value.

The six counters are 32 bits wide, saturate at 0xFFFFFFFF and are cleared only by the
core reset. They survive receive and APB resets.

Access rules
------------

An access completes as follows while the APB domain is out of reset. For an access
during an APB reset, see `Resets at the ports`_.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Result
   * - read of 0x00 to 0x1C
     - completes in the first access cycle
   * - write to 0x00 to 0x14
     - writes the register and starts a configuration transfer. ``apb_pready`` stays
       low until the core has captured all six registers and acknowledged.
   * - read of 0x20 to 0x34
     - requests a snapshot of all six counters. ``apb_pready`` stays low until the core
       has taken it, and the read returns the addressed counter from that snapshot.
   * - write to 0x18 to 0x34
     - completes in the first access cycle and is ignored
   * - any access at 0x38 or above
     - completes in the first access cycle with ``apb_pslverr`` 1, a read returns 0,
       a write is ignored

The wait states of a configuration write or a counter read depend on the phase of the
clocks, so a testbench must accept any count up to these limits:

* At most 12 ``apb_clk`` cycles in the access phase when the handshake is idle.
* At most 32 when the handshake is still busy with the previous transfer or with an
  automatic copy, because the transfer first waits for it to finish and return to
  idle.
* While the core is in reset the transfer waits, and it completes within 40 cycles
  after ``core_rst_n`` rises.
* A transfer that waits across an APB reset completes within 40 cycles after
  ``apb_rst_n`` rises.

Configuration values take effect at the core's next sweep start. A write applies to
every sweep whose marker the core's write side takes after the core committed the copy,
and in particular to any marker that arrives at the pins after the write has completed.
Each sweep keeps the values latched at its marker, so a change does not affect a
sweep already started.


Where requests meet
===================

This section gives, for every place where two requests can meet on one register, memory
or port, which one wins or that their order is free.

Registers and configuration
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - APB write to a configuration register while the core captures the registers
     - Does not happen. The APB side writes a register only when it starts a transfer,
       and only while no transfer is pending and no acknowledge is seen. The core
       captures all six registers once it sees the request, and they stay unchanged
       until the acknowledge returns, so the core never captures a register while it
       changes.
   * - APB write while a configuration transfer is in progress (the automatic copy
       after a reset)
     - The write waits with ``apb_pready`` low, and the register keeps its old value
       until the write's own transfer starts. That transfer carries all six registers.
   * - APB write while the core is in reset
     - The register is written when the transfer starts after the reset, and the
       transfer completes when the core has acknowledged the copy, which carries the
       new value. A transfer that the core reset interrupts is taken up again in the
       same way.
   * - Register read (0x00 to 0x1C) while a copy is in progress
     - Completes at once with the APB register values. ``STATUS`` bit 0 reads 1.
   * - Configuration copy against a marker
     - The core commits all six values in one cycle, six core cycles after it
       captured them. A marker that the write side takes in the cycle of the commit,
       or earlier, uses the old values, and every later marker uses the new ones. A
       marker that waits for a free slot uses the values in force when it is taken,
       not those of its arrival.
   * - Counter read while a configuration transfer is in progress
     - The two handshakes are independent, and their order is free.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Counter read against an event in the cycle of the snapshot
     - The snapshot takes the counts from before that cycle's increment. The event is
       counted and shows in the next read. No event is lost or counted twice.
   * - Snapshot against counting
     - All six counters are copied in the same core cycle, so one snapshot is
       consistent. Every counter read takes a new snapshot, so six reads in a row
       return six different instants. An event reaches its counter one core cycle
       after it happens at the stream or the write side, and about six core cycles
       after it happens at the receive side, so a read shortly after an event may
       not show it yet.
   * - Two events of different counters in one cycle
     - Both are counted. Each counter has its own increment, and framing and
       overflow events cross from the receive side as separate Gray counts.
   * - Event at a saturated counter
     - The counter stays at 0xFFFFFFFF.
   * - Counter read during a core reset
     - The read waits until the core is out of reset and has answered, and returns
       the counts since that reset. A read whose snapshot the core took just before
       the reset returns that snapshot instead.

Receive unit and FIFO
---------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - FIFO write and read of the same entry
     - Does not happen. The core reads an entry only after the write pointer that
       covers it has passed the four-stage synchronizer, at least four core cycles
       after the write. The receive unit writes an entry only after the read pointer
       that freed it has passed its own four stages.
   * - FIFO full
     - Full is seen late by the receive side, because the read pointer arrives
       through four ``rx_clk`` stages, so the FIFO can report full with an entry
       already read. The sample that finds it full is dropped, and so is the rest of
       its sweep up to the next marker that finds room. The sweep is counted once in
       ``OVERFLOW_SWEEPS``, and once more in ``CUT_SWEEPS`` if it reaches the core
       short of its length.
   * - FIFO empty
     - The core's write side takes no word and waits. Nothing is counted.
   * - Marker arriving while the FIFO is full
     - The marker is dropped too, and that whole sweep is lost and counted once in
       ``OVERFLOW_SWEEPS``. The receive unit passes samples again from the first marker
       that finds room.
   * - Framing error at a marker
     - The marker is not taken, and the sample counts as an ordinary sample of the
       sweep in flight. Its samples fill that sweep up to its length, the rest are
       dropped and counted, and the sweep that the marker should have started is
       missing. The next good marker starts a sweep as usual.

History and sweeps
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Flag write-back and incoming sample write in one core cycle
     - They go to different slots and so to different macros, and both are written in
       that cycle. A write-back for a slot that has taken a new sweep since (after a
       disable) is dropped.
   * - Read of a history cell in the cycle of its write
     - Does not happen. A cell is read at the earliest two cycles after its write, and
       a flag is written back before the next sweep reads that cell.
   * - Length change at a marker
     - The new ``RANGE_CELLS`` applies to the sweep that the marker starts. Earlier
       sweeps keep their lengths, and neighbor cells beyond a neighbor's length are
       absent. After a step down, the next three sweeps must each span at least 0.6
       times the old length from marker to marker, or the sweeps just after the change
       can be cut or lost (see *Quanah-IRC specification*, section Stalls and their
       recovery).
   * - ``ENABLE`` staged 0 at a marker (disable)
     - The sweep in flight ends there (cut if short), and no sweep starts. Every sweep
       whose later neighbors have all started is still output in full, including the
       one before a sweep that the marker cut. The last two sweeps (at ``NEIGHBORS`` =
       4) are not output, and the history is cleared once the output has reached them.
       No sweep after the next enable uses a sweep from before the disable as a
       neighbor.
   * - ``ENABLE`` staged 1 at a marker after a disable
     - That marker starts sweep 0 of a new run. It is output once its later
       neighbors have arrived, and its tests use only those neighbors. If the history
       has not been cleared after the disable yet, the marker waits for it and its
       samples queue in the 16-word FIFO. With ``out_ready`` high, an enabling marker
       that comes at least ``RANGE_CELLS`` samples of the ending run after the disabling
       marker loses nothing.
   * - Marker while all history slots are still in use (after a long stall)
     - The core's write side waits and the samples queue in the 16-word FIFO. If the
       FIFO fills, the sweep is cut as an overflow.

Stream
------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``out_ready`` low while a word is offered
     - ``out_valid`` and ``out_data`` hold, and the pipeline stops one cycle later.
       The second entry of the skid buffer takes the word already on its way, so no
       word is lost or repeated.
   * - ``out_ready`` rising and a new word in the same cycle
     - The offered word is transferred at that edge and the next one is offered in
       the following cycle. ``out_valid`` and ``out_data`` come from registers, so
       ``out_ready`` reaches no output within the cycle.
   * - Transfer of cell 0 or of a replaced cell
     - ``SWEEPS_OUT`` or ``FLAGGED_CELLS`` counts it one core cycle after the
       transfer.

Resets against transfers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Core reset against a stream transfer
     - ``out_valid`` falls as the reset pin falls, without waiting for a clock edge,
       so the word offered in that cycle is not transferred even with ``out_ready``
       high.
   * - Receive reset against words in the FIFO
     - The core sees the receive side in reset two core cycles later and clears its
       read side. Words that it has not read by then are lost, and the sweep in
       flight is cut.
   * - Core reset against a configuration write or a counter read
     - See `Registers and configuration`_ and `Counters`_. The APB transfer waits and
       completes after the core is out of reset.
   * - APB reset against an APB transfer or a configuration copy
     - See `Resets at the ports`_. A copy that the reset tears is discarded by the
       core.

Resets at the ports
===================

Each reset must be held for at least its minimum length, with the clocks it reaches
running: ``rx_rst_n`` 200 ns, ``core_rst_n`` 640 ns, ``apb_rst_n`` 640 ns. A domain
leaves reset two edges of its clock after its reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Receive port
     - Stream port
     - APB port
   * - ``rx_rst_n``
     - Samples are ignored during the reset. A marker within 4 ``rx_clk`` cycles
       after the pin rises is always dropped. One that arrives 8 or more cycles after
       it starts a sweep as usual, and one in between may be dropped, depending on the
       phase of the release against ``rx_clk``.
     - The sweep in flight is cut and output with its missing cells absent. A sweep
       whose marker completed at the pins less than 2.3 cycles before the reset is
       lost whole. Sweeps already held go on being output once sweeps arrive again.
     - No change. Configuration and counters survive. An event less than 6 core cycles
       before the reset may go uncounted.
   * - ``core_rst_n``
     - The FIFO is cleared, and samples are lost until the core is out of reset, the
       configuration copy has been staged and the next marker arrives.
     - ``out_valid`` falls at once, and words in flight are lost, even in the middle of
       a sweep. The next word transferred is cell 0 of the first sweep after the
       reset, with bit 31 set.
     - Count the first rising edge of ``apb_clk`` after the pin falls or rises as
       edge 1. A read of ``STATUS`` that completes at edge 4 or later after the fall,
       or at edges 1 to 5 after the rise, returns bit 1 as 1, and one that completes at
       edge 7 or later after the rise returns 0. Register reads complete as usual.
       Counter reads and configuration writes wait. After the reset the configuration
       is copied to the core without any access (``STATUS`` bit 0 reads 1 meanwhile),
       and the counters read 0 plus any events since.
   * - ``apb_rst_n``
     - No change until the next marker after the automatic copy. From that marker on
       sweeps are dropped, because ``ENABLE`` reads 0 again.
     - Output goes on until that marker, and then stops as at a disable.
     - ``apb_pready`` stays low for every access that starts or waits during the
       reset until the APB domain is out of reset, two ``apb_clk`` edges after
       ``apb_rst_n`` rises, and the access then completes as usual. For a
       configuration write or a counter read this means waiting until the APB side
       sees the core and the handshake idle again. The write is applied to the reset
       values of the registers, and its transfer carries them, and the read returns a
       new snapshot. The counters keep their counts, and a copy of the reset values
       goes to the core (``STATUS`` bit 0 reads 1 meanwhile).

       ``STATUS`` bit 1 reads 1 for a few cycles after the reset, even with the core
       out of reset, because the APB side's view of the core restarts with its own
       reset. Count the first rising edge of ``apb_clk`` after the pin rises as
       edge 1. A read that completes at edges 3 to 7 returns bit 1 as 1, and one that
       completes at edge 8 or later returns 0 while the core stays out of reset.

A copy that an APB reset interrupts does not reach the sweeps in a mixed state. The core
keeps either the values from before the reset or the reset values.


Scan port
=========

In shift mode ``scan_mode`` and ``scan_en`` are 1, ``scan_clk`` clocks all registers
through the clock mux of each domain, and the eight chains run from ``scan_in[i]`` to
``scan_out[i]``. The macros are deselected and all clock gates are open. You must hold
``core_rst_n``, ``rx_rst_n`` and ``apb_rst_n`` high while the chains shift, because
the reset synchronizers have no scan bypass and are not on the chains. Each domain
then leaves reset two ``scan_clk`` edges after its pin rises and stays out of reset.
The chain lengths and order come from the layout, which writes them out with the
netlist.
