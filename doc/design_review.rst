========================
Quanah-IRC design review
========================

The plan was checked against the requirements by working concrete cases through it
step by step: sweeps at their limits, resets and stalls at awkward moments, the area
and pin counts against the floorplan, and the timing budgets across clocks and corners.
Each row below was shown with a failing case. Rows 1 to 12 came from the first pass,
and rows 13 to 16 were found later by reading the plan again. Rows 17 to 28 were found
while the design was built and run (synthesis, testbench bring-up and the first
sign-off run), and each names the run that showed it. Rows 32 to 35 were found after
release 2.0 and are mended in releases 1.2 and 2.1, except row 35, which stands as a listed
miss. The fix stated is the one that
*Quanah-IRC specification* now describes.

The last column names what shows the fix. Bench runs are named by the plusarg that
selects them (``+test=NAME``) and compare every output word and counter with the
reference model unless the row says otherwise. Unit testbenches are named by module,
and sign-off figures by run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each centre took ``R + 16`` cycles, a 16-cycle tail at every sweep boundary. A
       backlog then drained at ``R / (R + 16)`` samples per cycle (0.985 at 1,024,
       0.80 at 64), so back-to-back sweeps of 64 had no margin and 50 ppm of clock
       offset lost sweeps within about 10 ms. The first cells of a sweep saw a lag of
       about 51 cycles instead of 39.
     - high
     - The window loops run on across the boundary, with a partial sum per lane for
       the new centre's first 16 cells and a centre tag through the pipeline. A centre
       takes exactly its length in cycles.
     - workload run (``stream_samples_per_cycle`` 1.0000 over a window that holds a
       sweep boundary), fast64 run with ``+rx_ppm=1000`` (``RANGE_CELLS`` 64,
       ``rx_clk`` 0.1% fast, 2,000 sweeps, no overflow), ``stream_tb``
   * - 2
     - A 260 um band had to hold about 0.95 mm2 of datapath in 0.77 mm2 (123%, 135%
       with scan), because 58% was averaged over gaps, strips and channels that cannot
       hold it.
     - high
     - Each region is sized from the logic placed in it, utilization is taken over the
       placeable area, and cells are kept to 15 um strips at the macro pins. The band
       is 504 um and the core 2.91 by 1.93 mm.
     - R5: 57.8% over the placeable area (band 59.4%) in the floorplan check, which CI
       runs. R5: global route overflow of 2,751 tracks, then no router violation
       (43,692 tracks without the strips in R4).
   * - 3
     - With ``NEIGHBORS`` = 6 split evenly, cell ``q`` of centre ``n`` waited for
       sweep ``n + 3``, a lag of 118 to 1,318 cycles against 64. The sizing rule would
       pick 6 whenever 4 came out small.
     - high
     - At most two neighbors are later than the centre. Further ones come from the
       past (``n - 3``, ``n - 4``).
     - elaboration check in ``irc_history`` (``NEIGHBORS`` 2 to 6, ``LATER`` 1 to 2),
       workload run (``lag_cycles`` 56 at ``NEIGHBORS`` 4), elaboration of the RTL at
       ``NEIGHBORS`` 1 to 7 (``make elab-neighbors``: 2 to 6 elaborate, 1 and 7 are
       refused)
   * - 4
     - During an ``out_ready`` stall the macro still saw ``clk1`` edges. It latched the
       next address and drove ``dout1`` unknown, so cell ``q`` was lost and ``q + 1``
       read twice.
     - high
     - Each macro's ``clk1`` runs through a clock gate with its read enable, placed
       beside the macro. ``clk0`` stays free running.
     - stalls run (stalls of 1 to 3 cycles at 1 to 4 cycles apart in mid-sweep, and
       of 1, 2, 3 and 40 cycles before each sweep boundary, with the macro model),
       ``history_tb`` (stalls before a centre's last cell, in the flush and after
       cell 0), R6: functional setup and hold met at ss, tt and ff (worst +0.646 ns
       and +0.097 ns), and all twelve bench runs pass on the synthesized and routed
       netlists
   * - 5
     - A receive reset alone dropped the Gray write pointer from 13 (01011) to 0 with
       three bits falling at once. The core could decode 15 or 2, read stale or
       unwritten words, and then see the FIFO full for good.
     - high
     - Each side of the FIFO is reset only by the reset of its domain and cleared
       synchronously on the other domain's reset indicator, with the pointers two
       stages behind it (row 15). The read side reads empty meanwhile and the sweep in
       flight is cut.
     - resets run (40 receive resets in mid-sweep at 20 phases of ``core_clk``, at
       200 ns and one ``rx_clk`` cycle longer, counters checked, the cut sweeps
       checked by structure rather than word by word), phase180 run (rx_resets case,
       word for word: resets in the dropped tail of a sweep, one followed by a marker
       3.25 cycles after the release, and resets 3 samples after a marker, which lose
       that sweep), ``fifo_tb`` (each reset just after a pointer increment of the other
       side, pointers checked as each side leaves its clear), ``rx_tb``
   * - 6
     - The receive unit counted ``RANGE_CELLS`` on ``rx_clk`` with no crossing, so
       0x200 to 0x400 could read as 0x600 or 0. A change from 256 to 1,024 at one
       sweep start made earlier centres read 768 stale cells per sweep as clean.
     - high
     - The receive unit forwards all samples. The core's write side latches the length
       at each marker and keeps it with the slot. Each centre is processed at its
       length, and neighbor cells beyond their sweep's length are absent.
     - lengths run (256, 1,024, 64 and 1,024, changed inside a long sweep and in the
       tail, 17 sweeps each at its latched length), R6 crossing check (no crossing
       outside the listed ones, and the configuration crosses only into ``core_clk``)
   * - 7
     - The core copied the live APB registers at the next sweep start, up to 1,280
       cycles after the request, so a later write could be copied half done (mask
       radius 8 to 1 read as 9). A core or APB reset alone left the handshakes out of
       step, and the core ran on defaults after an even number of writes. A counter
       read during a core reset returned a stale snapshot.
     - medium
     - The core captures the registers into a staging register on the synchronized
       request and acknowledges, ``apb_pready`` stays low until then, and the staging
       register applies at the next sweep start. Each side clears its handshake state
       on the other's reset indicator, a full copy follows a core reset, and counter
       reads wait while the core is in reset.
     - apb run (every register with clamping, lengths and enable checked by behaviour,
       a counter read and a write inside a core reset), handshake run (odd and even
       numbers of commits, writes at each core cycle around a sweep start, resets in
       each cycle of a write and of a counter snapshot), phase180 run (thresholds
       case, each threshold bit set alone), ``regs_tb`` (the APB sources change only
       where a request rises or in an APB reset, checked in the unit bench rather than
       by an assertion in the RTL)
   * - 8
     - The window tests alone missed a one-cell pulse near clutter level. At 4.8 dB in
       opposite phase the window energy ratio moved by 0.04 in log2, nothing was
       flagged, and the residue was 4.8 dB against 3.
     - high
     - The decision also flags a cell whose residual against the phase-aligned estimate
       exceeds ``RES_THR / 16`` times the reference lane's mean cell energy.
     - pulses run (1- and 2-cell pulses at 3, 4.8, 6 and 10 dB, each at 8 phases
       against clutter, and pulses of 1 to 20 cells up to 40 dB, worst residue
       -5.55 dB), workload run (-7.54 dB)
   * - 9
     - ``rx_clk`` through a port buffer, a plain clock mux and a two-level tree for
       about 550 sinks arrived at 1.51 ns rising and 1.71 ns falling at ss (1.8 ns with
       derate) against 1.5 ns, and the falling-edge capture flops lagged the rising
       ones by 0.21 ns.
     - high
     - An inverting clock mux with a ``clkinv`` root, the 30 capture flops on a separate
       one-level branch, the FIFO write side on another.
     - receive lane report on R5 (insertion at ss 0.73 to 0.75 ns rising and 1.05 to
       1.06 ns falling, skew 0.014 ns, every lane within 0.6 ns of its clock at ss and
       ff). R6 then failed the receive clock against its mean arrival (row 24).
   * - 10
     - ``lag_cycles`` taken over the whole workload included the recovery after its
       long stall (about 1,330 cycles) and the cells after a cut sweep, so it could
       never read 64 or less.
     - medium
     - ``lag_cycles`` is taken over cells whose sweeps ``n`` to ``n + 2`` saw no stall
       and no cut. The specification bounds the recovery after a stall of ``S`` cycles
       by ``5S + 64`` cycles.
     - workload run (``lag_cycles`` 56 over 2,560 stall-free cells, lag back within 64
       cycles 3,966 cycles after its 1,000-cycle stall, bound 5,064), recovery run
       (stalls of 64, 200 and 600 cycles, back after 222, 764 and 2,366 cycles against
       384, 1,064 and 3,064)
   * - 11
     - In shift mode the APB and receive trees are 2 ns or more shallower than the core
       tree, so chains that began or ended there put the ``scan_in`` and ``scan_out``
       registers outside the port skew window (2% of 50 ns).
     - medium
     - Every chain begins and ends on a core-tree register, with a lockup latch where a
       chain enters or leaves another tree.
     - floorplan check on R5 (all eight chains begin and end on ``core_clk``
       registers, a lockup latch at every change of tree), R6: scan port skew in shift
       mode 1.17 ns at ss against 1.5, scan flush through every chain of the routed
       netlist (``make scan-flush``, R14). Shift-mode hold failed in R6 (row 23). R13
       passes the scan port skew at ss (1.287 ns, none of 195 port registers over) with
       ``scan_clk`` entering beside ``core_clk`` in layout base, where R12 had failed it
       on layout c16 (1.836 ns, 81 of 196 over).
   * - 12
     - After enable or a core reset, centre 0 has no earlier neighbors. Read as zeros
       they put log2 at its floor and flagged the whole sweep, and left out they made
       "both sides" impossible and let a 40 dB pulse through. The same happened beside
       a cut sweep.
     - medium
     - Present (written since enable and within the sweep's length) is kept apart from
       clean. The tests use the nearest present neighbor on each side, one side alone
       where the other has none. The phasors start at (512, 0).
     - pulses run (first_sweeps case, pulses in sweeps 0 and 1 after enable and beside
       a sweep cut at 100 cells, worst residue -11.44 dB), resets run (first_sweeps
       played after a core reset and after all three resets), model tests (first_sweeps
       and pulses at ``NEIGHBORS`` 2 meet the residue limit, -11.44 and -5.55 dB),
       the range bench (``make range-bench``, record *Testbench over the NEIGHBORS range*),
       all twelve runs on copies of the RTL at ``NEIGHBORS`` 2, 3, 5 and 6 with cases that
       the model generates at each value (the pulses run, which plays first_sweeps and
       holds each pulse's residue to 3 dB, passes at each)
   * - 13
     - With ``RANGE_CELLS`` 1,000 and a marker every 1,100 samples, the last 16 cells
       of centre ``n`` waited for cells 0 to 15 of sweep ``n + 3``. Cell 999 left 116
       samples (145 cycles plus the pipeline) after cell 999 of ``n + 2``, and with a
       listening gap the tail waited for the whole gap.
     - high
     - When a centre's last cell has been read and the next centre is not ready, the
       sequencer issues up to ``D`` = 35 bubble steps (the datapath's 32 steps and the
       three registers in front of it), so the tail and its write-back leave at once when no
       stall meets the flush (*Quanah-IRC interface*, Throughput and lag).
     - gaps run (``RANGE_CELLS`` 1,000, a marker every 1,100 samples, lag at most 64
       on each of the 4,000 cells), lengths run (unequal lengths), ``history_tb``
   * - 14
     - The residual test used a phasor that only unflagged cells updated. Clutter with
       a steady 180 degree phase between sweeps gave a residual of 4 times clutter at
       cell 0 with the starting phasor, the cell was flagged, the phasor never moved,
       and the whole clean sweep was replaced by its negative (6 dB error). The
       estimate of each cell also needed the previous cell's flag in one cycle.
     - high
     - The phasor is updated by the window coherence test alone, used by both the
       residual test and the replacement, and carried from one centre to the next. It
       restarts at (512, 0) only after enable or a core reset, and its loop is one
       register and a multiplexer.
     - phase180 run (steady 180 degree clutter over 8 sweeps, no cell flagged, the
       phasors carried between centres as in the model), ``datapath_tb`` against the
       model's vectors
   * - 15
     - A receive reset falling just before a ``core_clk`` edge cleared core-side
       pointer and synchronizer flops asynchronously, so the empty flag changed inside
       the setup window of running core registers. The cell counter could advance
       without a write, and a false event pulse could corrupt a counter that must
       survive. Zero-delay reset tests do not show this.
     - high
     - A flop is reset asynchronously only by the reset of its domain. Another domain
       sees the reset through a two-stage indicator, used only as a synchronous clear
       and output mask, and pointers and event counts pass four stages, two behind
       it.
     - resets run (a core reset alone with a counter read waiting, 40 receive resets,
       an APB reset alone, all three together at their minimum lengths, counters
       checked after each), ``fifo_tb``, ``regs_tb`` and ``rx_tb`` (each crossing bit
       delayed at random within its bound, resets at random times), four-state reset
       check on the RTL, R6 crossing check (reset crossings), four-state reset check
       on the routed netlist (``make reset-x-netlist``, R14)
   * - 16
     - After an APB reset alone the core kept running with ``RANGE_CELLS`` 768 while the
       registers read 1,024, and a later core reset changed its behaviour without a
       write. An APB reset during a copy could stage a mixture (256 or 0 instead of
       768), which the core applied at the next sweep start.
     - medium
     - A full copy also follows the end of an APB reset, so the core takes the reset
       values (and stops at the next marker). The core commits a captured copy only if
       its APB reset indicator stayed low from the capture to the commit, and discards
       it otherwise.
     - handshake run (an APB reset alone, after which a probe sweep shows the core
       disabled, and an APB reset in each core cycle of a configuration write, the
       next sweep taking the old length, the new one or none, never a mixture), resets
       run (an APB reset alone in mid-traffic, counters unchanged), ``regs_tb`` (every
       staged value is a set that the APB registers held or the reset set, and torn
       captures are counted as discarded)
   * - 17
     - With ``scan_mode`` ORed into the reset synchronizer outputs, every asynchronous
       reset came through logic. Synthesis kept the enable multiplexer on 17,570
       register bits, inferred no clock gate and gave 0.857 mm2 of cells (R1).
     - medium
     - The synchronizers have no scan bypass. In shift mode the reset pins are held
       high, by case analysis in the shift constraints and by the tester, and the
       synchronizers stay off the chains.
     - R2 (1,114 clock gates over 17,570 bits, 0.704 mm2), floorplan check on layout
       base (no synchronizer flop on a chain), scan flush on layout base with the reset
       pins held high
   * - 18
     - The sequencer flushed 16 bubble steps after a centre's last cell, which cleared
       the window and mask lookahead but not the datapath's 32 stages. Every bench run
       lost the last 16 cells of each sweep at bring-up.
     - high
     - The flush covers ``DATAPATH_STEPS`` (32) and the three registers between the
       sequencer and the datapath.
     - all twelve bench runs, gaps run (row 13)
   * - 19
     - The lengths case stepped ``RANGE_CELLS`` from 1,024 to 64 with markers 64
       samples apart and overflowed the history (``OVERFLOW_SWEEPS`` 4), because the
       two 1,024-cell centres before the step wait at once while the new sweeps need
       their slots. The step-down bound in the specification had not been checked by
       any run.
     - medium
     - The specification gives the rule that was run: after a step down from ``L1``,
       three sweeps of at least ``0.6 L1`` samples between markers. No tighter rule is
       derived.
     - lengths run (three sweeps of 600 samples after a step from 1,024, no overflow;
       steps case, steps from 1,024 to 256, 512 to 128, 768 to 64 and 1,024 to 512,
       each followed by three sweeps of ``0.6 L1`` samples, no overflow)
   * - 20
     - A marker 4.56 ``rx_clk`` cycles after ``rx_rst_n`` rose was refused in the
       resets run at bring-up, where the interface promised 4. The core's write side
       stays cleared for the synchronizer's two edges, the indicator's two stages and
       three settle cycles.
     - low
     - A marker is accepted from 8 ``rx_clk`` cycles after the pin rises. In trials of
       the resets run with the marker moved earlier, 4 cycles or more was accepted at
       one phase of the clocks and 2 to 3 refused.
     - resets run (a marker exactly 8 cycles after release in 20 of its 40 receive
       resets, at 10 phases of ``core_clk`` and both reset lengths)
   * - 21
     - With ``COH_THR`` 24 and ``RES_THR`` 16 at reset, the fast64 case left a residue
       of 8.4 dB against 3 in the reference model.
     - high
     - Both thresholds reset to 8.
     - case generator (stops on a residue above 3 dB in any case), pulses run,
       workload run (-7.54 dB), fast64 run, ``core_regs_reset_tb`` (the staging
       register, which kept 24 and 16 until release 1.1)
   * - 22
     - No case set a coherence threshold of 64 or more, so ``COH_THR`` bit 6 stuck at
       0 in the history's per-sweep latch survived every run. The mutant run of R6
       caught 25 of 30 (83.3% against 85%).
     - medium
     - The thresholds case sets each threshold bit alone, and its generator proves
       that clearing any of them changes the expected words.
     - phase180 run (thresholds case, 35,840 words), the mutant run of R13 (30 of 30).
       The further survivors and the tests that answer them are listed in the record
       *Testbench bring-up and mutants*.
   * - 23
     - In shift mode all three trees carry ``scan_clk``, and the scan flop's hold check
       does not depend on its scan enable, so functional paths from the shallow APB
       tree into the deep core tree missed hold by up to 0.906 ns at ss, 45 endpoints
       (R6). The flow had repaired hold in functional mode only.
     - high
     - The flow repairs hold with constraints that leave ``scan_mode`` and ``scan_en``
       free, so both modes are repaired together.
     - R13 (worst hold +0.087 ns over every corner and mode, +0.070 ns in R9)
   * - 24
     - The 30 capture flops hung on the receive root inverter with no buffer, 1.63 ns
       ahead of the mean arrival of ``rx_clk`` at ss against 0.5 allowed, and 495
       clock pins saw 245 ps of slew at tt against 150 (R6). The receive lane report
       passed, because it measures each lane against its own clock.
     - high
     - Both branches of the receive tree get a buffer level and land together.
     - receive lane report on layout base (*Quanah-IRC receive lanes, layout base at
       commit 47277d5, sign-off run R13*), R13 clocks check (capture flops within
       0.17 ns of the mean at ss, 119 ps of slew at tt)
   * - 25
     - ``scan_mode`` drives the ``csb1`` pin of every macro and is under case analysis,
       which the flow's port buffering skips. Seven ``csb1`` pins saw up to 0.888 ns of
       slew at ss against 0.75 (R6).
     - medium
     - The flow buffers the ``scan_mode`` net.
     - R13 (electrical check passed)
   * - 26
     - R5 stitched the six reset synchronizer flops into the chains, where shifted data
       would reach the domain resets, and R6 found a chain running from a
       synchronizer's first stage (``u_regs.u_sync_cfg_need.stage[0]``) into a lockup
       latch.
     - high
     - The reset synchronizers stay plain flops off the chains, and the stitch keeps
       the stages of every other synchronizer consecutive.
     - floorplan check on layout base, R13 crossing check, scan flush on layout
       base through all eight chains
   * - 27
     - The flow's layer map streamed met2 to met5 fill to the wrong GDS layers, so the
       DRC and LVS decks found four kinds of shape missing from the GDS (R6).
     - medium
     - The flow uses a corrected copy of the layer map at run time.
     - R13 (0 DRC markers, LVS clean)
   * - 28
     - The reference model drops the centre whose later neighbor was cut by a disabling
       marker, and the RTL outputs it in full. A disable and an enable within one
       datapath depth need the guard on flag write-backs, which no case reaches (a
       surviving mutant).
     - low
     - The specification states the RTL's rule, and the model follows it.
     - phase180 run (disable case; disable_cut case, a disabling marker that cuts the
       last sweep at 64 cells and sweeps cut at 6 cells on either side of centres;
       restart case, an enabling marker that waits 9 cycles for the drop and a sweep
       that starts in the slot of the last centre output in the cycle of one of its
       flag write-backs)

Derivative for a narrow slot
============================

The plan's section on the narrow derivative was checked in the same way, by working its
budgets through against release 1.0's figures. Rows 29 to 31 came from that check, where
they are findings 13 to 15.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The plan had the floorplan script rewritten to derive the new arrangement while still
       giving release 1.0's. Release 1.1 is an ECO on release 1.0's rebuilt database, so one
       database unit of difference in a region height, or another creation order of macros
       and blockages, changes global placement and everything after it in both releases.
       Sharing the flow variant would also write the derivative into release 1.0's result
       folders.
     - high
     - Every script, setting and input of releases 1.0 and 1.1 stays as it is. The
       derivative has its own floorplan, pin, region, power-grid, scan, clock and ECO
       settings in ``flow/narrow``, its own flow variant and result folders, and reads release
       1.1's patched copy and netlist unchanged.
     - ``make release-checksums`` (DEF and GDS of the rebuilt releases against
       ``runs/release_checksums.txt``, run by ``make signoff``; seen to fail on a rebuild with
       one changed placement setting); ``git diff 928f3f1`` of the releases' inputs is empty
       (*Release 2.0*)
   * - 30
     - With 60 um gaps the two gaps of a row carry about 260 crossing wires on about 390
       tracks of met2 and met4, the only layers that cross a macro row. The plan counted met3,
       which runs east to west, missed the APB wires, and had the read bits of rows 1 and 4
       cross one macro row instead of two.
     - medium
     - The gaps are sized from a count of crossing nets in the netlist against met2 and met4
       less pin access and straps, and checked on the routed layout.
     - the count and the routed crossings per gap in *Floorplan of the narrow derivative*;
       global routing with no overflow, held by ``make narrow-route-check`` in CI
   * - 31
     - The plan's band of 680 to 720 um gave about 54 to 56% over the placeable area, because
       the four narrow regions fill less than their share.
     - medium
     - The gaps and narrow regions are set first, the south region is kept to 30 to 40 um, and
       the band is derived last for 58% overall.
     - utilization per region after the first placement in *Floorplan of the narrow
       derivative*; ``make narrow-floorplan-check`` in CI (58% within 2 points)
   * - 32
     - A marker that met the release of a receive reset counted a framing error. The
       reset releases just after a rising edge, so the falling-edge lanes captured live data
       half a cycle before the rising-edge lanes, and the first assembly paired a reset
       ``rise_sweep`` with a live ``fall_sweep``. With 48 releases at eight phases, 8 counted.
     - medium
     - ``irc_rx`` keeps a flag that the rising-edge lanes set at their first capture after
       the release, and the first assembly is neither a marker nor a framing error.
     - resets run, its last part (48 receive resets at eight phases, a marker on each of
       the six rising edges after the release, ``FRAMING_ERRORS`` unchanged; fails on release
       1.1's RTL)
   * - 33
     - The APB port completed register reads, read-only writes and accesses outside the map
       while the APB domain was in reset and at the first two ``apb_clk`` edges after
       ``apb_rst_n`` rose, against the rule that no port accepts a transfer while the logic
       behind it is in reset.
     - medium
     - ``apb_pready`` and ``apb_pslverr`` stay low while the APB domain is in reset, and the
       access then completes as usual (*Quanah-IRC interface*, Resets at the ports).
     - apb run, its last part (138 transfers held across APB resets at four setup edges and
       three release phases, none completing in the reset, every result checked, the waiting
       ones within 40 cycles; fails on release 1.1's RTL)
   * - 34
     - The project's route check took a router log line as a failure only if it held
       "unrouted" and not "0 unrouted", so a log that reported 10, 20 or 120 unrouted nets
       passed.
     - medium
     - The check reads each count as a number, and a line that names unrouted nets without
       a count fails too.
     - ``make script-test`` (logs with 0, 3, 10, 20, 120 and 1,024 unrouted nets; the counts
       ending in 0 pass the old check), run in CI
   * - 35
     - Two pulses at nearby cells of neighboring sweeps spoil each other's replacement: a
       40 dB pulse with another 40 dB pulse at the same cells of the next sweep left 16.5 dB,
       and the worst of 244,108 such pulses 19.5 dB at ``NEIGHBORS`` 4. An isolated pulse in
       the first 8 cells of a sweep left up to 7.3 dB.
     - high
     - None in the design. The specification states the scene in which the residue stays
       within 3 dB and gives no bound outside it, where the run's figures are only the worst
       of its samples. The README lists the target as missed outside that scene.
     - residue scenes run (record *Pulse residue with nearby pulses*); one nearby case played
       through the RTL in the four-state simulator matched the model word for word
