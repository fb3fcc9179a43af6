==================================
Closure of the narrow derivative
==================================

Runs N1 to N36 took the narrow derivative from its first floorplan to the layout that
sign-off judges, run N33. Each run is a complete layout from the netlist of release 1.1, on four
threads, unless the table says that it restarted from a later stage. Overflow is the global
router's count of tracks over the adjusted capacity after the last global route, and setup is
the flow's worst slack at ss. The runs of this record were made in the working tree, the
variants N5 to N14, N17 to N19, N22, N23 and N25 to N29, N34 to N36 under folders of their
own, and only run N33's results are kept. The figures come from each run's logs.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - Run
     - Change
     - Overflow
     - Other findings
   * - N1
     - first floorplan: write channels 60 um, side margins 30 um, gaps 137.54 um
     - 109, then 42
     - write channels at the gap mouths, west margin beside row 2
   * - N2
     - write channels 70 um, side margins 40 um, gaps 127.42 um
     - 4
     - band middle and channel 2
   * - N3
     - N2, placement aiming at 0.9 of the routing capacity
     - 86
     - channel 1 and the west margin
   * - N4
     - N2, 100 rounds of rip-up and reroute in place of 30
     - 4
     - see below
   * - N5
     - N4, placement density 0.62
     - 4
     - band middle
   * - N6
     - N4, placement aiming at 0.95 of the routing capacity
     - 19
     - channels and band middle
   * - N7
     - N4, met4 straps at twice the pitch
     - 31
     - channel 2 beside the west gap
   * - N8
     - N4, a router option that the router reports to have no effect
     - 4
     - as N4
   * - N9
     - N4, global routing without timing weights
     - 5
     - band
   * - N10
     - N4, gap mouths reaching 150 um along the channels
     - 15
     - band
   * - N11
     - N4, write channels 85 um
     - 6
     - the band's mouth of the west gap of row 2
   * - N12
     - N4, a site of padding beside the small many-input cells (crossbar muxes)
     - 0
     - 2 after the first route, 0 after repair's incremental route
   * - N13
     - N12, write channels 85 um, band mouths reaching 90 um
     - 9
     - west margin beside row 2
   * - N14
     - N13, side margins 50 um west and 30 um east
     - 11
     - band middle
   * - N15
     - N12, core clock root at the band's middle, scan_clk delays, port buffers
     - 3
     - core insertion 4.003 ns at ss, beside the root
   * - N16
     - N15, placement density 0.60
     - 50
     - channel 1 beside the east gap
   * - N17
     - N15, placement density 0.62
     - 68
     - channel 1 beside the west gap
   * - N18
     - N14 with the clock changes of N15
     - 14
     - band middle
   * - N19
     - N18, cells cleared around the overflowing edges in three rounds
     - 13
     - 14, 9, 8, 13 by round
   * - N20
     - N15, the same clearing in three rounds
     - 1
     - 3, 2, 1, 1 by round
   * - N21
     - N20 from the clock tree, eight rounds with a wider clearing each
     - 94
     - the clearing pushed cells into the neighbours
   * - N22
     - N18, placement looks at routing from an overflow of 0.3
     - 7
     - band
   * - N23
     - N22, placement aiming at 0.95 of the routing capacity
     - 0
     - setup +0.059 ns after the ECO, -0.095 ns after fill
   * - N24
     - N23 from the post-route ECO, setup margin 0.25 ns in the ECO
     - 0
     - core insertion 5.287 ns, receive 1.511 ns at ss
   * - N25
     - N15, an 80 um square kept free for the core clock root
     - 4
     - core tree 3.82 to 4.04 ns at the tree step
   * - N26
     - N25 without the square, placement looks at routing from 0.3
     - 56
     - band and channels
   * - N27
     - N25 with the floorplan of N14
     - 1
     - core 4.409 ns, receive 1.548 ns at ss
   * - N28
     - N27, met4 straps at twice the pitch (108.56 um)
     - 2
     - two vertical edges, one at a strap
   * - N29
     - N25, met4 straps at 108.56 um
     - 8
     - at the strap columns
   * - N30
     - N28, gaps sized with the new strap pitch (123.28 um), FIFO word boxes 100 x 115 um
     - 0
     - core 4.302 ns, receive 1.520 ns at ss
   * - N31
     - N30, each receive root inverter's FIFO gates split onto a second copy
     - 0
     - receive 1.584 ns, dropped
   * - N32
     - N30, the receive root inverter moved to the centre of its gates
     - 2
     - receive no better at the tree step, dropped
   * - N33
     - N30, the receive mux and root inverter at the core edge at the ``rx_clk`` pin
     - 0
     - core 4.311 ns, receive 1.460 ns at ss, setup +0.286 ns
   * - N34
     - N30, met4 straps at 217.12 um (beside N30)
     - 0
     - core tree 4.37 to 4.63 ns at the tree step
   * - N35
     - N30, side margins 40 um (beside N32)
     - 12
     - west margin beside row 2, receive 1.491 ns
   * - N36
     - N30, FIFO word boxes 120 x 95 um (beside N32)
     - 1
     - core tree 4.35 to 4.63 ns at the tree step

Clocks and ports (N4)
=====================

Sign-off run S1 on layout N4 passed 27 checks and failed two besides the record, which had no
row for the level yet:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[2]
    fail port_skew/shift/ss_100C_1v60/scan_clk: 2.2471 ns (at most 1.5),
         u_rx.fall_data[6]$_DFF_NN0_/CLK_N at 2.147, mean 4.394; 111 of 195 port registers over

The clock report of N4 gave a ``core_clk`` insertion of 4.738 ns at ss against the limit of
4.5. Placement had put the core clock's mux and root inverter at the band's north edge between
the ``core_clk`` pin on the east edge and the ``scan_clk`` pin on the north edge, about 1.5 mm
from the die's south-west corner. The derivative's clock step now moves them to the middle of
the band before the tree is built, and the tree reached 4.003 ns at ss in N15.

In shift mode the receive and APB trees are 2 to 3 ns shallower than the core tree, and the
port registers sat up to 2.25 ns ahead of the mean arrival of ``scan_clk``. The clock step now
puts buffers ahead of the ``scan_clk`` input of the receive and APB root muxes until the
earliest register of each tree is within 1.2 ns of the mean, as the tree step estimates it.
In N33 that took six buffers for the receive mux (its earliest register from 2.791 to 3.805 ns
against a mean of 4.995 ns) and nine for the APB mux (to 3.822 ns). The shift budgets count
from the mean, so the later receive capture flops keep their hold.

``apb_pwdata[2]`` drove a repair inverter and a ``nor3`` directly. The port-buffer step took a
port with any buffer or inverter among its loads as buffered. It now buffers a port unless its
one load is a buffer or inverter.

Overflow
========

The overflow of N2 to N14 was one or two tracks on a few gcell edges. Its place moved with
every change of placement: the write channels beside the gap mouths, the west margin beside
the corner of row 2, the band's mouth of the west gap and the middle of the band. In the band
the crowded edges carry long buffered wires, read data from the east column's macros towards
the crossbar and the datapath's horizontal traffic between the receive pins in the west and
the stream pins in the east, next to the crossbar's many-input cells. Lower densities (N16 and
N17) spread cells into the write channels, which then overflowed, and clearing the cells
around the overflowing edges after routing (N19 to N21) only moved the crowding.

Four changes stay. The write channels are 85 um and the west margin 50 um, each after the
place had overflowed more than once. The small many-input cells of the crossbar get a site of
padding on each side (N12). The met4 straps stand at 108.56 um in place of 54.28 um: each
strap's via stack to the rails cuts the met2 and met3 capacity of the gcell edges at its
column, and in N15, N20 and N29 most of the last overflowing edges lay on a strap column. With
the gaps sized for the new pitch, N30 and N33 end global routing with no overflow.

N23 reached no overflow another way, by letting placement swell cells until its routing
estimate was 0.95 of the capacity. That placement added 11% of cell area, spread the registers
(the core tree's wire grew from 390 mm to 475 mm), and the core tree came to 5.287 ns at ss in
N24, far over 4.5 ns. The setting was dropped.

Receive tree
============

The receive tree's latest sinks are FIFO words behind their clock gates. With the west margin
at 50 um the words reached 1.548 ns at ss in N27 and 1.520 ns in N30, against 1.5. In N30 the
receive mux stood at the top of the capture fence, 45 um above the ``rx_clk`` pin, and the
path to the latest word was 0.091 ns of pin wire, 0.181 ns of mux, 0.379 ns of front buffer,
0.237 ns of root inverter with 32 gates and 0.472 ns of gate, as early delays. A second root
copy for half of each root's gates (N31) loaded the front buffer and came to 1.584 ns. N33
moves the receive mux and root inverter to the core edge at the pin's height before the tree
is built, and the words come to 1.460 ns at ss.

Setup
=====

After N23's post-route ECO the worst setup slack at ss was +0.059 ns, and -0.095 ns after metal
fill (TNS -0.316 ns, five endpoints), on the phasor lanes' unit vector registers
(``u_datapath.g_phasor[2].u_phasor.unit_real``). These paths run from ``recip`` through about
30 cells and buffered wires across the band, and fill adds coupling to those wires. The
derivative's ECO stage runs release 1.0's ECO with a setup margin of 0.25 ns in place of none
(N24), which gave +0.247 ns after the ECO and +0.122 ns after fill. Sign-off run S3 on N24
still found the path short:

::

    fail setup/func/ss_100C_1v60: -0.12547 ns (at least 0),
         u_datapath.g_phasor[2].u_phasor.recip[1]$_DFFE_PP_/Q to
         u_datapath.g_phasor[2].u_phasor.unit_real[10]$_DFFE_PP_/D; 4 of 56997 endpoints miss

The swollen placement of N23 had stretched those paths. Without it (N25 onwards) the flow's
worst slack at ss before the ECO was +0.29 to +0.94 ns, and N33 ends at +0.286 ns after fill.

Unchecked
=========

The runs were judged at global route and by the flow's own reports, and the clock report ran
on N4, N15, N24, N27, N30, N31 and N33. Sign-off ran on N4 (S1), on N24 (S3, 28 checks passed and
slack failed) and on the final layout N33 (S4). S2 was started on N23 and stopped
when the layout changed. The crossing-net count of the floorplan was compared with the routed
layout of N33 alone (record *Floorplan of the narrow derivative*).
