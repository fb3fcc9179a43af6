=============================
Quanah-IRC integration notes
=============================

Quanah-IRC is delivered as a hard block, ``quanah_irc``, of 2973.90 um by 1950.24 um
(5.80 mm2) on sky130hd. It holds twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
and 81,378 placed standard cells. Its signals use met1 to met4 and its power grid met4
and met5, and the abstract obstructs every layer over the whole outline, so no chip
wiring may cross it. It has three functional clocks, a scan clock and three reset
pins. The behaviour at the ports is given in *Quanah-IRC interface*, and the design
itself in *Quanah-IRC specification*.

The figures in these notes come from layout base at commit 47277d5, the layout that
the committed flow builds, and from sign-off run R13 on it. The block passes sign-off
in run R13, and no check was left unrun. R13 recorded its figures as the reference for
later runs, so it made no comparison with the figures of an earlier run, the check
that R12 had failed on wire length and excepted endpoints. The state of each target is
listed in the project README, section Targets and results.


Release 1.1
===========

Release 1.1 is an ECO on release 1.0's final layout, made by ``make eco1-final`` from
the patches in ``eco/``. It changes the reset type of three registers of the core's
staging register (``u_core_regs.cfg_coh_thr[4]``, ``cfg_res_thr[3]`` and
``cfg_res_thr[4]``), so that the staged ``COH_THR`` and ``RES_THR`` reset to 8 as the
register map gives, and it moves ``u_stream.spare_full`` to the end of scan chain 3.
Neither is seen at the functional ports. The ``STATUS`` rule after an APB reset is now
specified (*Quanah-IRC interface*, section Resets at the ports), with no change to the
hardware.

Nothing changed at the block's boundary but the views. The sign-off command's frozen
check on release 1.1 finds the ports, pin shapes, pin order, outline and clock tree of
release 1.0 unchanged, and every other cell in its place. Setup and hold slack at every
mode and corner equal release 1.0's to the picosecond in sign-off run R15. Build the
views of release 1.1 (``make eco1-views``, under ``build/eco1/views``) and take the
chain order for test patterns from its netlist, since chain 3 ends on another register.



Release 2.0: the narrow derivative
==================================

Release 2.0 adds a second hard block of the same design for slots at most 2,400 um wide:
``quanah_irc_narrow``, 2376.36 um by 2611.20 um (6.205 mm2), built by ``make narrow-final``.
It is release 1.1's design laid out anew, with the same ports, behaviour, clocks, modes and
port budgets, so the rest of these notes applies to it except where this section says
otherwise. Its twelve macros stand in four rows of three, and its views (``make
narrow-views``, under ``build/narrow/views``) are named after the level, while the macro and
the module inside them keep the name ``quanah_irc``. The figures here are from layout run N33
and sign-off run S4 on it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - At the boundary
     - Release 1.1
     - Release 2.0
   * - outline
     - 2973.90 x 1950.24 um
     - 2376.36 x 2611.20 um
   * - ``core_clk`` and ``core_rst_n``
     - north edge, at 1457.05 and 1457.97 um
     - east edge, at 1209.38 and 1208.02 um
   * - ``scan_clk``
     - north edge beside ``core_clk``, at 1458.89 um
     - north edge with the other scan pins, at 1576.65 um
   * - receive pins
     - west edge, 684.25 to 802.93 um
     - west edge around the band's middle, ``rx_clk`` at 1293.02 um
   * - stream pins
     - east edge
     - east edge, 1360.34 to 1405.22 um
   * - APB and scan pins
     - north edge
     - north edge, APB from 735.77 um, scan from 1576.65 to 1641.05 um
   * - views
     - ``quanah_irc.*``
     - ``quanah_irc_narrow.*``

Every pin position is listed in *Quanah-IRC pins, layout narrow of release 2.0, run N33*, and
the receive lanes in *Quanah-IRC receive lanes, layout narrow of release 2.0, run N33*. As in
release 1.0 the block's supply pins are its met5 straps, 1.6 um wide at a pitch of 27.2 um,
running from the west to the east edge, and the abstract obstructs every layer over the whole
outline. Its own met4 straps stand at twice release 1.0's pitch, which the chip does not see.

The scan chains follow release 1.1's rules: eight chains from ``scan_in[i]`` to
``scan_out[i]``, 2,213 to 2,282 registers each and four lockup latches, every chain ending on a
core control register with a live reset. The order of the registers differs from release
1.1's, so take it from the derivative's netlist.

The clock latencies differ too, and with them the edges that the port budgets count from. The
mean arrival of ``core_clk`` at the registers, from which sign-off run S4 measures the port skew,
is 4.056 ns after the edge at the pin at ss (1.526 ns at ff), against release 1.0's 3.401 ns. For
``apb_clk`` it is 1.785 ns, and for ``scan_clk`` in shift mode 4.828 ns. Clock the chip's registers
on the stream and the APB port with the derivative's latency, or take the difference from the
budget. Power on the workload run is 266.9 mW at tt, of which the macros are 146.4 mW (the macro
Liberty's 50.4 mW and the 96 mW assumed, as for release 1.0), and the static IR drop is 0.105%
(1.89 mV on ``VDD``).

The derivative's routed netlist is proved equal to release 1.1's patched RTL by the project's
equivalence check. Sign-off's own comparison with the RTL proves every output, clock and reset,
and leaves 1,044 of its 54,706 compare points, the energy lanes' squares, to 20,000 random cycles
without a difference, as it does for releases 1.0 (1,043) and 1.1 (1,044).

Releases 1.2 and 2.1
====================

Releases 1.2 and 2.1 mend two defects at the ports, in both layouts. Release 1.2 is an ECO on
release 1.1's final layout (level ``quanah_irc_eco2``, ``make eco2-final``), and release 2.1 the
same ECO on release 2.0's (level ``quanah_irc_narrow``, ``make narrow-eco2-final``). Each adds six
cells and routes 13 nets again, and keeps the outline, pins, pin order, clock trees and every other
cell in its place, so everything else in these notes holds for them as for releases 1.1 and 2.0.
Take the views of the new releases (``make eco2-views`` and ``make narrow-eco2-views``, under
``build/eco2/views`` and ``build/narrow_eco2/views``). The scan chains are unchanged, and the new
receive register is not on a chain. The pins are those of releases 1.1 and 2.0, and the receive
lanes are listed in *Quanah-IRC receive lanes, layout base of release 1.2, run R19* and
*Quanah-IRC receive lanes, layout narrow of release 2.1, run N38*.

What you see at the ports:

* ``apb_pready`` and ``apb_pslverr`` stay low while the APB domain is in reset, that is while
  ``apb_rst_n`` is low and until two ``apb_clk`` edges after it rises. An access that starts or
  waits in that time completes once the domain is out of reset. Releases 1.0 to 2.0 completed
  register reads, read-only writes and accesses outside the map at once, even in the reset.
* A marker that meets the release of a receive reset is dropped without counting a framing
  error. Releases 1.0 to 2.0 counted one in about a sixth of such releases.


Clocks
======

The four clocks are independent of each other. The block's constraints treat every
path between functional clocks as asynchronous and bound it inside the block, so you
only need to declare the clocks asynchronous at chip level.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Clock
     - Period
     - Source
     - Notes
   * - ``core_clk``
     - 10 ns
     - chip PLL
     - Enters at the north edge and reaches about 17,300 registers and the 24 macro
       clock pins.
   * - ``rx_clk``
     - 12.5 ns or longer
     - the digitizer, forwarded with the data
     - Enters at the west edge among the lanes. Both edges capture data. It must run
       continuously while the radar operates.
   * - ``apb_clk``
     - 40 ns
     - the APB bus clock
     - Enters at the north edge with the APB pins.
   * - ``scan_clk``
     - 50 ns
     - the tester
     - Used in shift mode only, where it clocks every register.

Each functional clock passes a clock mux that selects ``scan_clk`` when ``scan_mode``
is 1. The insertion delays inside the block in layout base are listed below, as
measured by the project's clock report with the sign-off timer and the extracted
parasitics. The mean arrival over the registers comes from sign-off run R13 and is the
figure against which the stream and APB budgets count (see `Port timing`_).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Clock
     - Corner
     - Insertion, earliest to latest (ns)
     - Skew (ns)
     - Mean arrival at the registers (ns)
   * - ``core_clk``
     - ss_100C_1v60
     - 3.027 to 3.563
     - 0.385 among registers
     - 3.401
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.206 to 1.430
     - 0.169 among registers
     - 1.287
   * - ``rx_clk``
     - ss_100C_1v60
     - 0.865 to 1.426
     - 0.009 across the 30 capture flops
     - 1.261
   * - ``rx_clk``
     - ff_n40C_1v95
     - 0.336 to 0.543
     - 0.006 across the 30 capture flops
     - 0.459
   * - ``apb_clk``
     - ss_100C_1v60
     - 1.935 to 1.988
     - 0.053 among registers
     - 1.976
   * - ``apb_clk``
     - ff_n40C_1v95
     - 0.774 to 0.796
     - 0.022 among registers
     - 0.749
   * - ``scan_clk``
     - ss_100C_1v60
     - 2.577 to 4.051
     - 1.475 among registers
     - 3.834

The ``core_clk`` figures include the macro clock pins. The SRAM has a typical-corner
Liberty only, so its clock pins are timed at ss and ff with the typical model and a
10% derate, and the ``core_clk`` figures that include them are estimates. At ss the
latest ``core_clk`` registers of layout base see 3.563 ns, within the 4.5 ns limit of
*Quanah-IRC specification*, section Clock trees, and the clock report passes at every
corner.


Resets
======

Each of the three domains has an active-low reset pin. A reset may be asserted at any
time and in any order with the others, without relation to any clock, and is released
inside the block through a two-flop synchronizer. Hold each reset for at least its
minimum length, with the clocks it reaches running:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum length
     - Clocks that must run
   * - ``rx_rst_n``
     - 200 ns
     - ``rx_clk``, ``core_clk``
   * - ``core_rst_n``
     - 640 ns
     - ``core_clk``, ``rx_clk``, ``apb_clk``
   * - ``apb_rst_n``
     - 640 ns
     - ``apb_clk``, ``core_clk``

If ``rx_clk`` is stopped during a core reset, you must also assert ``rx_rst_n``
before traffic resumes. The lengths are derived in *Quanah-IRC specification*,
section Minimum lengths.

In shift mode all three reset pins must be held high. The reset synchronizers have no
scan bypass and are not on the chains, so a reset pin that falls while the chains
shift clears the registers of its domain. After scan testing, reset all three domains
before functional use.


Port timing
===========

The budgets below are those of the block's constraints. Sign-off run R13 times every
one of them with positive slack at every corner, and the port skew of every clock,
``scan_clk`` included, stays within its limit. A budget is the time that the chip
outside the block may take, as an input or output delay at the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Ports
     - Reference
     - Budget
   * - ``rx_data``, ``rx_sweep``
     - ``rx_clk`` at the block's pin, both edges
     - data valid from 2.2 ns before to 2.2 ns after each edge (input delay 4.05 ns
       maximum, 2.2 ns minimum)
   * - ``out_data``, ``out_valid``, ``out_ready``
     - mean arrival of ``core_clk`` at the registers
     - 4.5 ns input and output delay
   * - ``apb_*``
     - mean arrival of ``apb_clk`` at the registers
     - 16 ns input and output delay
   * - ``scan_in``, ``scan_out``
     - mean arrival of ``scan_clk`` at the registers, shift mode
     - 20 ns input and output delay

The receive lanes are timed against the ``rx_clk`` pin itself. Whatever skew the chip
adds between ``rx_clk`` and the lanes, from the pads to the block, comes out of the
2.2 ns either side of the edge, so route the 15 lanes and the clock as a matched group.
Inside the block each lane reaches its two capture flops through an input buffer and
delay cells matched to the clock insertion. In layout base every lane's pin-to-flop
delay is within 0.108 ns of its clock at ss and within 0.039 ns at ff, against a limit
of 0.6 ns, which leaves at least 0.950 ns of setup slack and 2.089 ns of hold slack at
the capture flops. The figures of every lane and edge are listed in *Quanah-IRC receive
lanes, layout base at commit 47277d5, sign-off run R13*. That table is timed with the
router's timer, which gives the rising-edge capture flops about 0.012 ns less
insertion at ss than the clock report above. Both stay far inside the limits.

The stream, APB and scan budgets count from the mean arrival of the clock at the
block's registers, not from the clock pin. For the stream that edge comes 3.401 ns
after the edge at the ``core_clk`` pin at ss (1.287 ns at ff), an estimate that
includes the macro clock pins. Clock the chip's registers on the stream with the same
latency, or take the difference from the budget. The APB port behaves alike, with
1.976 ns at ss. The block's constraints
express this with a reference pin on one register near the mean, so that no number in
them depends on the corner. ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` follow ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and
``apb_paddr`` through logic within the same cycle, as the Liberty models show.
Note that ``apb_paddr[1:0]`` are not decoded and ``scan_mode`` is held at 0 in
functional mode, so neither has a timing arc in the models.


Pins
====

Signal pins are placed on the west, north and east edges, and the south edge has none.
Every position of layout base is listed in *Quanah-IRC pins, layout base at commit
47277d5, sign-off run R13*, and the LEF of the build you integrate is the reference.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Pins
     - Layer
     - Placement (along the edge from the south-west corner)
   * - west
     - 17
     - met3
     - from south to north ``rx_rst_n`` at y = 677.62 um, ``rx_data[0]`` to
       ``rx_data[6]``, ``rx_clk`` at 723.86 um, ``rx_data[7]`` to ``rx_data[13]``
       and ``rx_sweep`` at 770.10 um, 5.44 um or 6.12 um apart
   * - east
     - 34
     - met3
     - ``out_data[0]`` to ``out_data[31]``, ``out_valid`` and ``out_ready`` in that
       order from y = 631.38 um to 676.26 um
   * - north
     - 100
     - met2
     - Three groups, each over a gap between the macros of the top row. The 79 APB
       pins lie between x = 684.25 um and 802.93 um in the order that pin placement
       chose beside their registers, with ``apb_paddr[1:0]`` at 698.05 um and
       698.97 um and ``apb_clk`` at 797.41 um. ``core_clk``, ``core_rst_n`` and
       ``scan_clk`` are at 1457.05 um, 1457.97 um and 1458.89 um. The other 18 scan
       pins run from 2200.41 um to 2260.21 um in the order ``scan_mode``,
       ``scan_en``, ``scan_in[5]`` down to ``scan_in[0]``, ``scan_in[7]``,
       ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[3]``, ``scan_out[7]`` and
       ``scan_out[4]`` to ``scan_out[6]``

Place the block so that the receive pins face the digitizer's pads and the stream
pins face the pulse compressor. The 30 receive capture flops sit within about 100 um
of the west pins, so the lanes should enter the block directly.


Power
=====

The block's supply pins are ``VDD`` and ``VSS``, horizontal met5 straps 1.6 um wide
that run across the whole die from its west edge to its east edge (x = 0 to
2973.90 um), 70 for ``VDD`` and 71 for ``VSS``. Each net repeats at a pitch of 27.2 um,
and ``VSS`` lies 13.6 um above each ``VDD`` strap. Inside, the grid has met1 rails on
the cell rows, met4 straps at a pitch of 54.28 um over the standard-cell regions, and
the met5 straps, which also cross each macro and join its ``vccd1`` and ``vssd1`` pins
on met4. Connect the chip grid to the met5 straps. Since layout c16 they reach the die
edge, so chip straps on met5 can abut them at the west and east edges of the block.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off run R13)
     - Value
   * - power at ``tt_025C_1v80`` on the workload run, estimate
     - 264.2 mW, of which macros 146.4 mW and clock 36.2 mW
   * - power assumed per macro for the IR drop
     - 8 mW (4.4 mA)
   * - static IR drop, estimate
     - 0.061% (1.09 mV on ``VSS``), against 3% per rail

Both figures are estimates, because the SRAM's power comes only from its typical
Liberty and from the 8 mW assumed for each macro. The macro power of 146.4 mW in
sign-off runs R13 (layout base) and R15 (release 1.1) is the sum of two parts: the
macro Liberty's 50.4 mW on the workload run, about 4.2 mW per macro, and the 96 mW
that the IR-drop assumption adds (8 mW for each of the twelve macros). The workload
therefore draws about half of the power assumed per macro. The IR drop is computed with
each strap held at the supply over its whole length, so the drop of the chip grid up
to the straps adds to it. met5 is the top routing layer and the abstract obstructs it
over the whole outline apart from the straps, so the chip grid cannot pass over the
block. Line the chip's met5 straps up with the block's ends before you place it.


Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In layout base
they hold 17,995 scan registers, 2,213 to 2,278 per chain, and four lockup latches
sit where a chain passes from one clock tree to another. Every chain begins and ends
on a register of the ``core_clk`` tree. The last register of each chain is a control
register with an asynchronous reset, which ``scan_out`` follows through a buffer. The
six flops of the reset synchronizers are not on the chains. In release 1.0 the last
register of chain 3 also drives the ``out_valid`` port, and release 1.1 ends that chain
on a register that drives no port.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Chain
     - Registers
     - Last register (layout base, release 1.0)
   * - 0
     - 2,278
     - ``u_fifo.rd_bin[2]``
   * - 1
     - 2,254
     - ``u_history.u_write.slot_length[39]``
   * - 2
     - 2,249
     - ``u_history.u_sequencer.range_cell[7]``
   * - 3
     - 2,253
     - ``u_stream.out_valid`` (``u_stream.spare_full`` in release 1.1)
   * - 4
     - 2,249
     - ``u_datapath.valid_pipe[1]``
   * - 5
     - 2,249
     - ``u_history.u_sequencer.step_centre_macro[0]``
   * - 6
     - 2,250
     - ``u_history.u_sequencer.step_nb_macro[9]``
   * - 7
     - 2,213
     - ``u_history.u_sequencer.step_nb_macro[13]``

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Reset pins
   * - functional
     - 0
     - 0
     - driven by the system
   * - shift
     - 1
     - 1
     - held high

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and the three reset pins high, and
clock ``scan_clk`` at 20 MHz or slower. A bit presented at ``scan_in[i]`` appears at
``scan_out[i]`` after as many ``scan_clk`` cycles as the chain holds registers. A full
load takes 2,278 cycles, about 114 us at 20 MHz. ``scan_mode`` selects ``scan_clk`` at
the root muxes of all three functional clocks and deselects the macros, which scan
does not test. ``scan_en`` selects the scan input of every scan flop and opens every
clock gate. Both are static and must be 0 in functional operation. The chain order of
the build you integrate is that of its netlist.

The scan budgets count from the mean arrival of ``scan_clk`` at the registers, 3.834 ns
at ss in sign-off run R13. Sign-off allows each register at a port 1.5 ns from that
mean. In run R13 the earliest of the 195 port registers, an APB register
(``u_regs.src_coh_thr[2]``) at 2.547 ns, lies 1.287 ns ahead, and at tt and ff the port
skew is 0.716 ns and 0.467 ns. Run R12, on layout c16 with ``scan_clk`` entering over
the east gap and a deeper core tree, had found 81 of 196 port registers more than
1.5 ns ahead (1.836 ns at worst).

In functional mode the scan ports are bounded as asynchronous paths. ``scan_out``
follows the last register of each chain, so it takes that register's reset value
during a core reset and is known afterwards. The four-state reset check of the routed
netlist of layout base sees every ``scan_out`` known after reset. It still follows
functional state, so ignore it in functional mode. Capture-mode constraints are not
part of the hand-off.


Views
=====

``make views`` builds the views from the checked-out sources and the layout of the
chosen run (``LAYOUT_VARIANT=base``, the default, for layout base, release 1.0) and
writes them under ``build/views``. ``make eco1-views`` does the same for the release 1.1
layout and writes them under ``build/eco1/views``. It then reads every view back once with an open tool and fails on
any mismatch. The views are build products and are not committed, so build them from
the commit you integrate.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Contents and how it is made
     - What it assumes
   * - GDS
     - The final layout with the SRAM and standard-cell layouts merged in and fill
       included. The pin shapes of the top cell are also copied to the drawing
       purpose of their metal, so that chip wires reaching them connect.
     - sky130A layer numbers. The read-back checks the top cell, its size, that no
       cell is empty, and that every pin label and pin shape stands on its pin in the
       DEF.
   * - LEF
     - The abstract written from the final database: outline, signal pins on met2 and
       met3, ``VDD`` and ``VSS`` on met5, and obstructions on every layer from the
       wells to met5 over the whole outline.
     - The read-back checks the macro name, size, pin names and every pin shape
       against the DEF.
   * - Liberty
     - A timing model of the block in functional mode at each sign-off corner
       (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``), each written in a
       session of its own corner from the final database and its SPEF.
     - The functional constraints without the driving cells, propagated clocks and
       their 5% derates. ``scan_clk`` has no arcs. Path exceptions with ``-through``
       or ``-to`` are left out, so the model can be tighter than the block. Arcs
       that pass the SRAM rest on its typical model and are estimates. The read-back
       links each model into a wrapper with the netlist's ports and checks that pins
       and directions match and that every pin is in an arc, except the four named
       above.
   * - netlist
     - The final gate netlist with the scan chains stitched and the antenna diodes,
       without fill, decap and tap cells and without supply pins.
     - The read-back reads it with the sky130hd and SRAM Liberty files.
   * - SPEF
     - The parasitics that the layout flow extracted from the routed block.
     - One extraction with the flow's rules, not the sign-off's maximum and minimum
       RC. The read-back reads it on the netlist.
   * - SDC
     - The block's constraints for functional mode and for shift mode, written after
       they were read on the final layout, so that every port budget is resolved to a
       number and a reference pin.
     - They need no project file, variable or environment, but the SRAM's 10%
       derates name its typical library, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``,
       which you must read. The project's comments on each exception are not carried
       over. The read-back reads each on the
       netlist and fails on any object that does not match.

The read-back timing of the views is not a sign-off figure. It times functional mode
at ss with the flow's SPEF. In release run R14 the read-back of layout base (release
1.0) reports a worst setup slack of 0.031 ns and a worst hold slack of 0.482 ns, and in
run R15 the read-back of the release 1.1 layout reports the same two figures. Sign-off,
with its own extraction at each corner, gives +0.051 ns at ss and +0.087 ns at ff in
run R13 on layout base and in run R15 on release 1.1. On layout run R9 the read-back
gave 0.397 ns and 0.467 ns. Paths that start or end at an SRAM pin are timed at ss and ff
with the macro's typical model, so their slacks are estimates.
