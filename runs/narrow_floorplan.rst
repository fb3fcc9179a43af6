===================================
Floorplan of the narrow derivative
===================================

The narrow derivative (level ``quanah_irc_narrow``, layout ``narrow``) places release 1.1's
synthesized netlist in four rows of three macros, mirrored about the central band, so that
the die is at most 2,400 um wide. ``flow/narrow/floorplan.py`` finds the macros by their LEF
class, checks their count against ``NEIGHBORS``, counts the nets that cross each macro row,
sizes the gaps from that count, sets the narrow regions and derives the band last for 58%
utilization over the placeable area. The figures below are from run N33, the layout that
sign-off judges, and its plan log (``2_0_plan.log``).

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - From the north edge
     - y (um)
     - Contents
   * - north region
     - 2542.00 to 2600.32
     - 15 um cell strip at the row 1 read pins, APB and scan pins above
   * - row 1, R0
     - 2123.46 to 2540.00
     - reads face north, writes face south
   * - channel 1
     - 2038.30 to 2121.46
     - write ports of rows 1 and 2, a 15 um cell strip along each
   * - row 2, MX
     - 1619.76 to 2036.30
     - writes face north, reads face south into the band
   * - band
     - 968.80 to 1617.76
     - receive unit at the west edge, FIFO, crossbar, datapath, stream at the east edge
   * - row 3, R0
     - 550.26 to 966.80
     - reads face north into the band, writes face south
   * - channel 2
     - 465.10 to 548.26
     - write ports of rows 3 and 4
   * - row 4, MX
     - 46.56 to 463.10
     - writes face north, reads face south
   * - south region
     - 10.88 to 44.56
     - 15 um cell strip at the row 4 read pins

The region figures include the 2 um halo on the macro side. The die is 2376.36 x 2611.20 um
(6.205 mm2, 1.10:1) and the core 2295.86 x 2589.44 um. A row is three macros (3 x 683.1 um)
and two gaps of 123.28 um. The side margins are 50.14 um on the west and 30.36 um on the east,
because a west macro has ten side pins (``addr0``, ``csb0``, ``web0``, ``clk0``) and an east
macro six (``addr1``, ``csb1``).

Crossing nets and gap width
===========================

Only met2 and met4 cross a macro row. The script counts, in the synthesized netlist, the nets
that run from one side of each row to the other. Macro pins sit in the zone that their edge
faces, the registers and clock gates on the outer rows' read pins in the outer regions, the APB
registers in the north region and every other named register in the band. Synthesis names its
gates by number only, so each gate takes the mean position of the pins that it shares a net
with until the positions settle, and then goes to the band unless it settled in an outer
region. The scan ports (eight ``scan_in`` and eight ``scan_out``) and one pass of each of the
eight chains through every row are added, since the chains are stitched after placement.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Nets crossing
     - row 1
     - row 2
     - row 3
     - row 4
   * - APB registers and core
     - 112
     - 112
     - 0
     - 0
   * - clock and clock gate enables
     - 10
     - 10
     - 9
     - 9
   * - ports on the north edge
     - 9
     - 9
     - 1
     - 1
   * - read address and select
     - 7
     - 9
     - 9
     - 7
   * - read bits of the outer rows
     - 90
     - 90
     - 88
     - 88
   * - write ports
     - 25
     - 122
     - 122
     - 25
   * - scan chains
     - 24
     - 24
     - 8
     - 8
   * - other
     - 57
     - 57
     - 0
     - 0
   * - total
     - 334
     - 433
     - 237
     - 138

Each micron of a gap offers 1 / 0.46 met2 and 1 / 0.92 met4 tracks. Global routing keeps 0.2
of met2 and 0.1 of met4 for pin access, and each met4 strap (pitch 108.56 um) takes about three
met4 tracks and, with its via stack, four met2 tracks. That leaves 2.653 usable tracks per
micron. The crossing wires may take half of them, because the gaps also carry the clock
branches and the detours round the macro pins. Row 2's 433 wires therefore need 326.4 um of
channel, which the two side margins (80 um) and two gaps share:

.. math::

   g = \frac{433 / (0.5 \times 2.653) - 80}{2} = 123.2\ \mu\mathrm{m} \rightarrow 123.28\ \mu\mathrm{m}

on the 0.46 um site grid. The core is then 3 x 683.1 + 2 x 123.28 = 2295.86 um wide.

The global and detailed routes of run N33 confirm the gaps. The table counts the routed nets
that cross the middle of each row on met2 or met4 (``scripts/gap_crossings.py`` on
``6_final.def``) against the met2 and met4 tracks of each channel.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row
     - west margin
     - gap 1
     - gap 2
     - east margin
   * - 1
     - 1 (1%)
     - 116 (29%)
     - 53 (13%)
     - 1 (1%)
   * - 2
     - 102 (62%)
     - 197 (49%)
     - 84 (21%)
     - 3 (3%)
   * - 3
     - 74 (45%)
     - 139 (35%)
     - 99 (25%)
     - 40 (40%)
   * - 4
     - 0 (0%)
     - 66 (16%)
     - 41 (10%)
     - 4 (4%)

The routed layout crosses row 2 with 386 nets, against the count's 433, and row 3 with 352,
against 237. The count puts the APB traffic through rows 1 and 2 and leaves the datapath in
the band, while the placer puts part of the datapath beside channel 2 and keeps the APB
registers near the band. The west gap of each row carries about twice the traffic of the east
gap, because the crossbar and the FIFO sit in the band's west half. No channel is over 62% of
its tracks (the west margin of row 2), and global routing ends with no overflow (run N33).

Narrow regions and band
=======================

The north region is about 60 um, the write channels 85 um (60 um and 70 um overflowed where
the write nets leave the gap mouths, runs N1 to N17) and the south region 33.68 um (35 um
asked, on the 6.9 um macro grid). Each gap mouth keeps 15 um of its end free of cells and
reaches 90 um along the channel or band on either side. An 80 um square at the band's middle
is kept free for the core clock's root. The band is derived last: at 648.96 um the expected
utilization over the placeable area is 58.0%.

Utilization after the first placement of run N33, from ``scripts/utilization.py`` on
``3_place.def``:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Region
     - Height (um)
     - Cells (um2)
     - Placeable (um2)
     - Utilization
   * - north
     - 60.32
     - 6,255
     - 28,280
     - 22.1%
   * - channel 1
     - 87.16
     - 18,390
     - 43,449
     - 42.3%
   * - band
     - 652.96
     - 863,815
     - 1,458,027
     - 59.2%
   * - channel 2
     - 87.16
     - 25,977
     - 48,044
     - 54.1%
   * - south
     - 35.68
     - 4,503
     - 28,608
     - 15.7%
   * - overall
     -
     - 929,071
     - 1,606,408
     - 57.8%

The heights here include both halos. The narrow regions hold little, so the band carries
59.2%. The CI floorplan check holds the placed utilization to 58% within 2 points. The final
layout, with the clock trees and repair, is at 61.4%.

Congestion
==========

Global routing of run N33 ends with no overflow, so the router writes no congestion map: its
last full route reads 0 / 0 / 0 on every layer, and no later incremental route reports an
edge over capacity (``scripts/grt_final.py``). The first layout (run N1, write channels of
60 um and side margins of 30 um) overflowed by 109 tracks at the first global route, in the
write channels beside the gap mouths and in the west margin beside row 2. The record *Closure
of the narrow derivative* follows the overflow from there to zero.
