=======================
Floorplan and clocking
=======================

The four partitions stand in one row along the south edge of the die, in panel order from west
to east, and a hub band above them holds everything that the top does. Each panel's data then
runs straight down: from its pins on the north edge, through the band and its partition, to its
pins on the south edge. The reference SRAMs sit in the middle of the band, where the crossbar can
reach all four partitions in one register hop.

::

   north:   clk rst_n  pnl0            pnl1            pnl2            pnl3
   +-------------------------------------------------------------------------+ 287.0
   | AXI, regs,      | S0 | ch W | S1 | S2 | ch E | S3 |     tracker,        |
   | reset, west tap | MY |      | R0 | MY |      | R0 |     east tap        |
   |                 +-----------------------------------+                    |
   |        band stations, strip of 26 um beside the reference SRAMs        | 175.8
   +--+-----------+--+-----------+--+-----------+--+-----------+------------+
   |st| u_panel0  |st| u_panel1  |st| u_panel2  |st| u_panel3  |            |
   |  | 103 x 172 |  |           |  |           |  |           |            |
   +--+-----------+--+-----------+--+-----------+--+-----------+------------+ 4.05
   south:  bf0         bf1            bf2            bf3                      0
   west: AXI4-Lite, test                                        x: 0 .. 471.2

``st`` marks the egress station of the partition to its east. The drawing is not to scale.

All sizes below are first numbers, derived from the cell estimate before any synthesis. They will
be replaced from the first synthesis.

Partition area
==============

A partition holds about 3,300 um2 of standard cells after scan insertion and the clock tree
(25,000 cells at about 0.13 um2 each) and four 256x64 SRAMs of 16.72 x 42 um, 2,809 um2. At the
target utilization of 54% the core needs ``(3,300 + 2,809) / 0.54``, about 11,300 um2.

The height is fixed by the die (below), 140 um. A core of 11,300 um2 at that height is about
81 um wide, and a margin of about 3 um on each side for pin access and the SRAM halo makes the
partition about 87 x 140 um. The datapath runs from the ingress at the north edge to the egress
at the south edge. The four SRAMs form a 2 x 2 cluster on the east side with their pin edges
facing a shared channel, which leaves the west part of the partition to the datapath column.

Die
===

Release 1.2 made the partition shorter, 103.14 x 171.72 um, and the die 471.204 x 287.01 um
(Partition outline of release 1.2). The derivation below is that of the first outline.

The die follows from the partition outline (Partition outline below), 103.14 x 180.36 um. The
width is four partitions, three channels and two wider ends. Partition origins sit on a 0.432 um
grid, the least common multiple of the 0.054 um site and the 0.048 um M5 pitch, so that the
partition pins stay on the top's M5 tracks. The ends of 14 um and the partition pitch of
113.14 um are rounded up to that grid:
``2 * 14.256 + 3 * 113.184 + 103.14 = 471.204`` um, which leaves channels of 10.044 um. The
height is a south strip of 4.05 um (whole rows from the core edge), the partitions and the hub
band. The band is the 26 um strip and the 84 um reference SRAMs, rounded up to whole rows with the
1.08 um core margin: ``4.05 + 180.36 + 110.16 + 1.08 = 295.65`` um. That gives 471.2 x 295.7 um,
139,300 um2, and a ratio of 1.59 to 1, within the customer's outline of about 1.6 to 1.

The band is set by wires rather than cells. Its own cells (about 34,000, 7,200 um2 as placed) and
the five top SRAMs (11,240 um2) fill only about 36% of its 51,900 um2.

Hub band height
===============

The band height comes from the wires that run east and west past the reference SRAMs. We count
them at a north-south line through the middle of the SRAM block, where S1 and S2 stand back to
back at the centre of the die. Over the 84 um height of the SRAMs the macros block M1 to M4, so a
wire can cross there only on M6. In the strip beside the SRAMs it can use M2, M4 and M6. M8 carries
power, and M3, M5 and M7 run north and south.

Crossing demand
---------------

The crossbar select register of partitions 0 and 1 sits in the west pair channel and that of
partitions 2 and 3 in the east one, so each side needs the other pair's two read buses. The AXI
slave is at the west end and the tracker at the east end.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Group
     - Wires
   * - bank read data to the other pair's select registers, 4 x 256
     - 1,024
   * - bank response valid, hit and partition number, 4 x 4
     - 16
   * - fetch requests of two partitions to the far pair, each way, 4 x 22
     - 88
   * - reference beat stream, once each way, 2 x 66
     - 132
   * - accumulator ports of partitions 0 and 1 to the tracker, 2 x 77
     - 154
   * - accumulator window from the AXI slave to the tracker, request and response
     - 47
   * - coefficient buses, AXI requests east and tracker requests west, 2 x (44 + 33)
     - 154
   * - slot events of partitions 0 and 1, 2 x 19
     - 38
   * - register file to tracker and capture (gains, enable, selection, status, counts)
     - 50
   * - resets, scan chains and scan enable
     - 24
   * - **total**
     - **1,727**

Tracks
------

The pitches are those of the ASAP7 technology LEF and its track grid. M2 has 7 tracks in each
0.27 um cell row.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - Layer
     - Direction
     - Pitch (um)
     - Tracks per um
     - Use at the line
   * - M2
     - horizontal
     - 0.036
     - 25.9
     - strip only
   * - M4
     - horizontal
     - 0.048
     - 20.8
     - strip only
   * - M6
     - horizontal
     - 0.064
     - 15.6
     - over the SRAMs and the strip

M6 over the SRAMs gives ``84 / 0.064 = 1,312`` tracks. The strip gives 62.3 tracks per um on
M2, M4 and M6 together, or 36.5 per um on M4 and M6 alone. The strip holds the band stations, whose
cells use most of M2, so we size it on M4 and M6 and keep 20% of those tracks for the power vias
and detours:

``0.8 * (1,312 + 36.5 * s) >= 1,727``, which gives ``s >= 23.3`` um.

We take a strip of 26 um, so the band is ``84 + 26 = 110`` um high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Strip (um)
     - M4 and M6 tracks
     - Use
     - With M2
     - Use
   * - 12
     - 1,750
     - 99%
     - 2,061
     - 84%
   * - 26
     - 2,260
     - 76%
     - 2,933
     - 59%

A band with a 12 um strip would need all M4 and M6 tracks at the line, which is case R8 in Design
review. The top's global route passes with no overflow and at most about 80% gcell use over the
middle SRAMs. Both figures are to be measured.

Turning the reference SRAMs by 90 degrees would open M2 and M4 across the band, but the kit's
256x256 abstract has its 523 signal pins on M4 along its west edge, the 84 um side. Turned, those
pins would lie along a horizontal edge on a horizontal layer, with the macro blocking M1 to M4
behind them, so we keep the macros upright and the taller band.

Reference SRAM block
====================

The four 256x256 SRAMs form two facing pairs, S0 mirrored (MY) and S1 upright (R0), then S2 (MY)
and S3 (R0). Each pair's pin edges face a shared channel that holds the bank arbiters, the read
registers at the SRAM pins, the crossbar select registers for two partitions and the assembler
of that pair. The backs of S1 and S2 meet at the centre of the die.

A pair channel holds about 1,300 flip-flops (two 256-bit read registers, two 256-bit select
registers and the assembler's word) plus the select multiplexers and arbiters, about 800 um2 of
cells. At about 50% density over the 84 um SRAM height that is about 19 um, so the channels are
20 um wide. The block is then ``4 * 33.25 + 2 * 20`` plus the halos, about 177 um wide, centred
on the die at x = 235.6 um. The SRAMs stand against the north edge, and the 26 um strip lies
between them and the partitions, so each band station sits directly above its partition's pins.

The tracker and its 32x46 SRAM sit at the east end of the band, next to the east pair. The SRAM
stands at the height of the bank's centre, on the middle bump row. At the north edge, 36 um above
the last bump row, its ground drop was 2.6%. The AXI slave, the register file and the reset
controller sit at the west end, next to their pins.

Channels
========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Channel
     - Width (um)
     - Content
   * - between partitions
     - 10.04
     - egress station of the partition to the east, its wires to the south pins
   * - west end
     - 14.26
     - egress station of ``u_panel0``
   * - east end
     - 14.26
     - no logic, keeps the die width
   * - south strip
     - 4.05
     - the 62 wires from each partition's south pins west to its station
   * - reference pair channels
     - 20
     - arbiters, read, select and assembler registers

A partition's egress pins lie on its south edge, west of its SRAM cluster. Each top egress
station (an 8-entry FIFO of 61 bits and its output registers, about 560 flip-flops and
450 um2 at 60% density) fills the lower 84 um of the 10 um channel to the partition's west, with
its input registers at the foot, within 100 um of the pins. The station's outputs drop straight to
the ``bfJ`` pins below it. The 62 wires along the south strip use 42% of the 146 M4 and M6 tracks
there. The channels stay within the customer's limit of 12 um.

Pins
====

Top
---

Pins on the north and south edges use M5 (vertical, 0.048 um pitch), and pins on the west edge
use M4 (horizontal, 0.048 um pitch).

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 12 12 12

   * - Edge
     - Length (um)
     - Groups
     - Pins
     - Tracks
     - Share
   * - north
     - 471.2
     - ``pnl0`` to ``pnl3`` (4 x 67) above their partitions, ``clk`` and ``rst_n`` beside
       ``pnl0``
     - 270
     - 9,816
     - 2.8%
   * - south
     - 471.2
     - ``bf0`` to ``bf3`` (4 x 62) below their stations
     - 248
     - 9,816
     - 2.5%
   * - west
     - 287.0
     - AXI4-Lite (122) within the band, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (18)
     - 140
     - 5,979
     - 2.3%
   * - east
     - 254
     - none
     - 0
     -
     -

The 658 pins use a small share of each edge, so each group can be spread over the width that its
logic occupies. For example a panel's 67 pins at twelve M5 tracks each take 39 um of the
103 um above its partition.

Partition
---------

Partition pins use M5. The power pins are the partition's M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 12 12 12

   * - Edge
     - Length (um)
     - Groups
     - Pins
     - Tracks
     - Share
   * - north
     - 87
     - ingress 67, reference fetch 280, slot events 19, accumulator read 77, coefficient bus 75,
       core and test 19
     - 537
     - 1,812
     - 30%
   * - south
     - about 40 (west of the SRAM cluster)
     - egress 62
     - 62
     - 833
     - 7%
   * - east, west
     - 140
     - none
     - 0
     -
     -

The north edge is the tight one. Its 537 pins take one track in 3.4, which leaves two free M5
tracks between neighbouring pins for access from the partition's side. The exact positions are
given in Partition outline.

M7 reservation
==============

One third of the M7 tracks over the whole die is kept free for the accelerator's fabric. M7 is
vertical at 0.064 um pitch, so the 471.2 um width holds 7,363 tracks and 2,464 of them are reserved.
We block them with routing blockages in a regular pattern of 16 tracks (1.024 um) in every 48
(3.072 um), 154 stripes over the full height of the die. The top's own check measures the
reserved share on the routed design.

The top needs M7 only for short north-south routes in the band, where M5 is also free over the
SRAMs. The power via stacks from M6 to M8 over the partitions land on M7 only between the
stripes.

Clocks
======

``clk`` enters on the north edge beside ``pnl0``. Its tree runs along the band to the band's
registers and SRAMs and to the four partitions' clock pins on their north edges. Each partition
builds its own tree from its pin, so the top balances its tree to the partition pins against the
partition's insertion delay from the partition's timing model. The insertion delay is to be
measured. The skew that matters most is at the port registers, the partition's pin registers and
the top's stations, because each partition port is a one-cycle path across the boundary.

``s_axi_aclk`` enters on the west edge beside the AXI pins and clocks only the AXI slave. Its rising
edge coincides with every other rising edge of ``clk`` at the ports. The crossings are timed as
ordinary single-cycle paths of 904 ps, so the small AXI tree gets a chain of delay buffers at its
root until the mean arrival at its registers reaches that of the core's registers at the slow
corner. The chain and the core's tree do not scale alike over the corners. In the routed top of
release 1.3 (runs/make-signoff-9.rst) the AXI registers are clocked 7.8 ps after the core's mean at
SS and 26.7 ps before it at FF. The integration notes give the offset of ``s_axi_aclk`` that the
crossings allow at each corner.

In scan shift both clocks run at 100 MHz through the same pins. ``scan_en`` gets its own buffer
tree in each partition and in the band.

Power grid
==========

The partition grid has M1 and M2 rails on the 0.27 um rows, M5 straps 0.12 um wide on a 2.7 um
pitch per pair and M6 straps 0.288 um wide on a 5.4 um pitch per pair. The M5 straps cross the
SRAMs' M4 supply pins and connect to them. The M6 straps are the partition's power pins.

The top carries power on M8 (horizontal) and M9 (vertical) over the whole die. Over the partition
row its M8 straps follow the partition's M6 strap pitch, or a multiple of it, so that each one
lies over a partition strap of its own net and reaches it through a stacked via with small M7
landings. M7 therefore carries no power straps. In the band the grid has M1 and M2 rails and M5
straps, which also cross the reference SRAMs' M4 pins, and stacked vias from M5 to M8. The band
has no M6 straps, so that M6 over the SRAMs stays free for the crossing wires counted above.
The M9 straps are 1.92 um wide everywhere, close to the deck's maximum of 2 um, because the band
above the last bump row is fed along them. The 32x46 SRAM is only 6.1 um wide, so one thin M5
pair of the band grid crosses it. It therefore gets a pair of 0.504 um M5 straps of its own, in
the free M7 gap over its middle, with stacks up to M8.

IR drop
-------

The limit of 3% per rail is shared between the levels, because their drops add at each cell of a
partition. A partition gets 0.5% and the top 2.5%. At the nominal 0.7 V that is 3.5 mV and
17.5 mV. The partition's current enters through the M8-over-M6 via stacks spread over its area, so
its own path is short. The top carries the current of all four partitions and the band from the
bumps through M9 and M8.

For the analysis each 256x64 SRAM draws 3 mW, each 256x256 SRAM 8 mW and the 32x46 SRAM 1 mW,
81 mW of macros in all. The reference SRAMs are the densest load, 8 mW on 2,793 um2 or about
2.9 W/mm2, which is why the straps are widened and the bumps centred there. The cell power comes
from the workload run's activity and is to be measured, as are both drops.

Bump sites
----------

Each rail has bump sites on a 50 um pitch, about 8 by 5 sites per rail over the die, with the two
rails interleaved. Sites of both rails are centred over the reference SRAM block and over each
partition's SRAM cluster. Each pad is 16 um wide, and each bump is given to the IR analysis as
the points on every M9 strap of its rail under its pad, not as one point and not as whole straps.
The M9 straps of each rail are therefore at most 8 um apart, so that at least two lie under each
pad.

Partition outline
=================

The outline is sized from the synthesis of the complete partition RTL with ``CORDIC_STAGES`` = 13
(slow corner, LVT, RVT and SLVT cells), and replaces the first numbers in Partition area above. The
first synthesis, at 16 stages, counted 34,814 cells. Each stage costs about 420 cells, so 13 stages
(33,549 cells) come nearest the planned 25,000, and the rest of the excess lies in the FIFOs of the
ingress and egress. We add what the flow inserts after synthesis and size the core so that cells,
taps and SRAMs fill 54% of it.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Item
     - um2
     - Basis
   * - Standard cells after synthesis
     - 5,515
     - 33,549 cells, 11,079 of them flip-flops
   * - Scan flip-flops
     - 809
     - each DFFHQNx1 (0.292 um2) becomes an SDFHx1 (0.365 um2)
   * - Port, repair, clock tree and hold buffers
     - 316
     - 5% of the scan netlist
   * - Spare cells
     - 110
     - 2% of the synthesized cells
   * - Tap and end cells
     - 137
     - a tap every 25 um in each row
   * - SRAMs
     - 2,809
     - four 16.72 x 42 um
   * - Total
     - 9,696
     -

The core is then ``9,696 / 0.54``, about 17,960 um2. The buffer allowance is split between the
stages. Placement alone adds about 3% of the scan netlist (port buffers and repair), and the clock
tree and hold repair add roughly another 5%. The placed partition therefore sits at about 53% and
the routed one at about 56%, both within two points of the target.

The partition is 1.6 times the first estimate, so we also changed its shape to keep the die at
1.6 to 1 with the hub band at 110 um. With partitions of core width ``w`` and height ``h``, 1.08 um
between core and die edge, 10 um channels and 14 um ends, the die is ``4 (w + 2.16) + 58`` wide and
``h + 116`` high, so 1.6 to 1 needs ``w = 0.4 h + 29.8``. Together with ``w h = 17,960`` this gives
``h`` of about 177.9 um. On the site grid (0.054 x 0.27 um), rounded up to whole sites and an even
number of rows, the core is 1,870 sites by 660 rows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 103.14, 180.36
   * - Core
     - 1.08, 1.08
     - 102.06, 179.28

The die of the top grows to 471.2 by 295.7 um (Die).

The four SRAMs form a 2 x 2 cluster against the east edge of the core. The east column is placed R0,
so its pins (all on the west edge, on M4) face west. The west column is mirrored (MY), so its pins
face east. The two pin edges share a channel of 13 um that holds the read-add-write registers and
the hold buffers of the SRAM inputs. Bank A (SRAMs 0 and 1) forms the upper row and bank B (SRAMs 2
and 3) the lower one. The cluster ends 20 um below the north edge of the core, which leaves a strip
for the accumulator, slot and coefficient pin registers above it. Rows are cut 1.08 um around each
SRAM, so no cell is placed in that halo, and the 1.08 um gap between the rows of the cluster holds
no cells either. The macro script finds the SRAMs by their master and sorts them by name.

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - SRAM
     - Lower left (um)
     - Orientation
     - Bank
   * - 0
     - 57.132, 120.42
     - MY
     - A
   * - 1
     - 86.852, 120.42
     - R0
     - A
   * - 2
     - 57.132, 77.22
     - MY
     - B
   * - 3
     - 86.852, 77.22
     - R0
     - B

The pins are on M5. The 537 north pins are spread evenly from 2 um after the west corner to 2 um
before the east corner, one every 0.186 um (about four M5 tracks), in groups from west to east:
ingress, reference fetch, core and test, coefficient bus, slot events, accumulator read. One empty
place separates neighbouring groups, and each bus runs from bit 0 in the west. The ingress and the
reference data thus enter above the datapath column, and the accumulator and slot pins end above
the SRAM cluster. The 62 egress pins are spread on the south edge from 2 um to the west edge of the
SRAM cluster, under the end of the datapath.

Cells per unit
==============

The plan gave one size per level, 25,000 cells for the partition and 16,000 for the top, with no
split by unit. The tables below count the synthesized netlists by unit, so that we can see where
those figures were low. Flip-flops and clock gates keep their hierarchical names in the flat
netlist and are counted by name. Logic cells have generated names, so each one is counted with
the unit whose registers take most of its fan-out. Logic that feeds only the level's own pin
registers, its ports or the partitions goes with the unit that drives it, because it is mostly a
read multiplexer or an inverter behind a QN output. 150 logic cells of the partition and 769 of
the top feed more than one unit, so a unit's figure may move by that much, while the totals are
exact. Every flip-flop becomes a scan flip-flop of the same unit in the final netlist, except the
four reset synchronizer stages of ``u_reset_ctrl``. The scan swap adds no cells.

The tables are generated by ``python3 scripts/unit_cells.py build`` from the build of the frozen RTL
that the closing sign-off runs read (runs/signoff-closure.rst).

.. list-table:: Partition, after synthesis
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Logic
   * - ``u_ingress``
     - 9,400
     - 2,980
     - 0
     - 6,420
   * - ``u_refbuf``
     - 889
     - 439
     - 0
     - 450
   * - ``u_decomp``
     - 1,956
     - 551
     - 0
     - 1,405
   * - ``u_ramp``
     - 2,515
     - 1,106
     - 24
     - 1,385
   * - ``u_cordic``
     - 4,860
     - 1,513
     - 1
     - 3,346
   * - ``u_correlator``
     - 1,217
     - 228
     - 0
     - 989
   * - ``u_accum``
     - 6,990
     - 1,412
     - 0
     - 5,578
   * - ``u_panel_regs``
     - 1,707
     - 305
     - 0
     - 1,402
   * - ``u_egress``
     - 3,260
     - 2,004
     - 33
     - 1,223
   * - pin registers
     - 751
     - 541
     - 0
     - 210
   * - **total**
     - **33,545**
     - **11,079**
     - **58**
     - **22,408**

.. list-table:: Top, after synthesis
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Logic
   * - ``u_reset_ctrl``
     - 24
     - 16
     - 0
     - 8
   * - ``u_axi_regs``
     - 986
     - 255
     - 0
     - 731
   * - ``u_coef_bus``
     - 896
     - 246
     - 0
     - 650
   * - ``u_ref_capture``
     - 3,704
     - 1,215
     - 0
     - 2,489
   * - ``u_ref_store``
     - 1,843
     - 309
     - 0
     - 1,534
   * - ``u_ref_xbar``
     - 5,344
     - 2,076
     - 0
     - 3,268
   * - ``u_tracker``
     - 11,922
     - 2,957
     - 1
     - 8,964
   * - ``g_station[0]`` to ``g_station[3]``
     - 9,075
     - 4,556
     - 36
     - 4,483
   * - own logic
     - 8
     - 0
     - 0
     - 8
   * - **total**
     - **33,802**
     - **11,630**
     - **37**
     - **22,135**

The top's count leaves out the four partitions and the five SRAMs, as the partition's leaves out
its four SRAMs.

.. list-table:: Size by level
   :header-rows: 1
   :widths: 20 16 20 12 16 16

   * - Level
     - Planned
     - After synthesis
     - Ratio
     - Added by layout
     - After layout
   * - partition
     - 25,000
     - 33,545
     - 1.34
     - 6,237
     - 39,782
   * - top
     - 16,000
     - 33,802
     - 2.11
     - 12,318
     - 46,120

In the partition the estimate was low on storage held in flip-flops. The ingress keeps a beat FIFO
of 24 x 66 bits and a queue of four PRB records, the egress keeps a FIFO of 33 x 60 bits whose
depth follows the CORDIC latency, and the accumulator keeps the written masks of both banks and
the registers on the SRAM side of its read-add-write. These three units hold 6,396 of the 11,079
flip-flops and 59% of the cells. The CORDIC at 13 stages is 4,860 cells, about 420 a stage as
Partition outline found. In the top the tracker alone is 11,922 cells, 35% of the level. Each
band station also registers every partition port, 256 bits of reference data among them, so it
holds 1,139 flip-flops rather than the 560 of its FIFO and output register counted in Channels.
The three units of the reference path (``u_ref_capture``, ``u_ref_store`` and ``u_ref_xbar``) hold
3,600 flip-flops, against the 2,600 counted for the two pair channels in Reference SRAM block.

Corrected by unit, the planned size is about 33,500 cells for the partition and 33,800 for the
top after synthesis, with scan and clock gates (33,545 and 33,802 measured).

The cells that layout adds are counted by their instance names against the synthesized netlist.
Tap, filler and decap cells are physical only (about 3,000 taps in the partition and 12,000 in the top)
and are not in the final netlists, so they are not counted.

.. list-table:: Cells added by layout
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - Partition
     - Top
   * - hold buffers
     - 2,462
     - 6,169
   * - repair buffers
     - 1,936
     - 4,865
   * - port buffers
     - 558
     - 536
   * - clock tree buffers and inverters
     - 520
     - 618
   * - spare cells
     - 792
     - 0
   * - lockup latches
     - 0
     - 32
   * - tie cells, net
     - 26
     - 87
   * - logic remapped by repair, net
     - -57
     - 11
   * - **total**
     - **6,237**
     - **12,318**

Partition port budgets
======================

Every partition port is registered inside the partition next to its pin, and the top drives or
receives every one from a station register within 100 um of the pin. A port path is therefore one
register-to-register path of one cycle, split at the pin. The budget is the part outside, written
in the partition SDC as a port delay from the mean clock arrival at the partition's registers.

We started from 55% of the period outside, 497 ps. The 30 ps of setup uncertainty then leave
377 ps inside. The outside needs the station's clock-to-output (about 65 ps at the slow corner),
up to 100 um of M4 or M5 with one buffer (about 50 ps) and the skew between the station and the
pin register, for which we allow 50 ps, about 165 ps in all. The inside needs the port buffer,
a few microns of wire and the register's setup time. On the first placement the worst input took
167 ps of its 377 ps (``ref_rsp_valid``: 122 ps to the pin register, 45 ps setup) and the worst
output 215 ps (``acc_rsp_data[23]``: clock-to-output and output buffer into 10 fF). Both sides
keep more than 150 ps, so the split stays at 55%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Mode
     - Maximum (ps)
     - Minimum (ps)
   * - every data input, ``rst_n``
     - func
     - 497.2
     - 15
   * - every data output
     - func
     - 497.2
     - 0
   * - ``scan_in``
     - func
     - 659.9
     - 400
   * - ``scan_out``
     - func
     - 632.8
     - 0
   * - every input and output, ``scan_en`` included
     - shift
     - 5,500 (``scan_in`` 7,300, ``scan_out`` 7,000)
     - inputs 15 (``scan_in`` 400, ``scan_en`` 0), outputs 0
   * - ``scan_en``
     - func (layout flow)
     - 0
     - 0

Up to release 1.0.1 the minimum was 0 in both directions, and the partition padded every input for
it, 780 hold buffers in all. But every input comes from a register of the top, so its earliest
arrival is known there. At the fast corner we took, over the four instances, the earliest data
arrival at each partition input less the mean clock arrival at that partition's registers (the
top's arrival at its ``clk`` pin plus its own mean insertion delay of 166.1 ps). Every data group
is set by an SDFHx1 of a band station: about 40 ps of clock-to-output, 13 to 20 ps of cells and
at most 2 ps of wire, less 20 to 28 ps by which the station's clock leads the partition's mean.
The least figures are 25.5 ps (``ref_rsp_data``), 27.0 ps (``in_data``), 28.6 ps (``cb_wdata``),
31.9 ps (``acc_req``), 41.8 ps (``out_ready``) and 82.7 ps (``rst_n``). The scan inputs come from
the lockup latches, which open at the falling edge, at least 461.7 ps after the mean.

The inputs now get a minimum of 15 ps and the scan inputs 400 ps, in both modes. That leaves at
least 10.5 ps of the least data arrival and 61.7 ps of the least scan arrival to the top, whose
hold repair keeps its own margin of 8 ps (10 ps in its ECO round) on those paths, so each path is
padded once, at the level where its delay is known. Flat timing across both levels times these
paths whole and shows that the split holds. The outputs keep a minimum of 0: the top receives
them in its station registers and pads the path there. Hold inside the partition is still
repaired to 6 ps over these minimums.
``scan_en`` changes only between shift and capture, so it has the whole period for its buffer tree
to the 11,567 scan flip-flops in the layout flow. Sign-off holds it at 0 in func and leaves it free
in shift, where it has the 5,500 ps of the other inputs. Shift timing thus covers the enable's
tree together with the D and SI paths. Each port is driven by a BUFx4 of the LVT library and
loaded with 10 fF.

The scan ports have budgets of their own. In the top each chain enters a partition from a
lockup latch (DLLx1) that opens at the falling edge of ``clk``, so that a skew between the
launching and capturing trees can never cause a hold miss, and leaves it into the latch in front
of the next partition. Data leaves a latch half a period after the mean clock arrival plus the
latch's clock latency, its D-to-Q delay and the wire to the pin, and reaches ``scan_in`` up to
633 ps after the mean arrival at the slow corner. We give ``scan_in`` 73% of the period outside
(659.9 ps), which keeps 27 ps over that latest arrival. Inside, the path from the pin to the first
scan flop's SI input has the remaining 244 ps, of which the 30 ps of uncertainty and about 22 ps
of setup leave 192 ps for the port buffer and the hold buffers that the zero minimum needs. It
took 163 ps on the routed partition.

On the way out, the next latch takes the data at its opening edge, so the top's part of a
``scan_out`` path runs from the pin to half a period after the next partition's mean arrival,
plus the latch's own latency. It took between 550 and 615 ps of the period at the slow corner in
the top's layouts so far, depending on where the latch and a repeater landed. ``scan_out`` gets
70% outside (632.8 ps), and the inside, from the last flop of the chain to the pin, keeps 241 ps.
The flop's QN also drives its functional loads, so that this path took about 230 ps before the
layout flow was given the budget. In func mode
SI is not selected, but both paths are still timed at the core period, as every port path is.

Power and area recovery
=======================

Release 1.0.1 meets every target, but its layouts spend power on clocks that toggle registers
which hold their value, and area on hold buffers. This section gives the breakdown of that
release (runs/breakdown-1.0.1.rst) and the measures of release 1.1, each with the saving that we
expect from it. The goals stand in the sign-off configurations of all four levels.

Where the power goes
--------------------

The figures are the sign-off's power at TT on the bench's workload, so they are estimates on the
typical SRAM views. Power outside the macros is ``power_mw`` less ``macro_power_mw``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release 1.0.1
     - dpa_panel
     - dpa_top
     - Share
   * - power outside the macros (mW)
     - 14.32
     - 18.41
     -
   * - registers (mW)
     - 9.38
     - 11.58
     - 63 to 66%
   * - clock tree and gates (mW)
     - 4.47
     - 6.21
     - 31 to 34%
   * - logic, repair, port and hold buffers (mW)
     - 0.47
     - 0.63
     - 3%
   * - leakage of the standard cells (mW)
     - 0.03
     - 0.03
     - under 0.2%
   * - cell area (um2)
     - 7,043
     - 7,433
     -
   * - hold buffers (cells, um2)
     - 2,462, 202
     - 6,169, 490
     -

Almost all of it is clock. A register of ours draws about 1 uW at TT whether or not its data
moves, because its clock pin toggles every cycle. Of the partition's 11,079 registers, 5,631 are
clocked every cycle and toggle their output in under 1% of the cycles (7.3 mW). The largest
groups are the ingress FIFO and PRB queue (2,904 registers, 3.71 mW) and the reference buffer
(436, 0.56 mW). At the top 5,878 such registers draw 7.7 mW, mostly the crossbar's read and
select registers (1,884, 2.55 mW), the reference capture (1,019, 1.32 mW), the reference store,
the coefficient bus and the AXI registers (792, 0.98 mW). The logic itself, hold buffers
included, is 3% of the power, and leakage hardly counts at TT, so neither is worth a measure
for power.

Measures
--------

Hold buffers are counted by class in the breakdown. In the partition the inputs take 780, scan
links between two clock subtrees 1,215 (597 of them between the egress gates) and links inside
one subtree 220. At the top the partition outputs take 1,288, the scan links 2,065, the reference
capture to store paths 983, the panel inputs 891 and the SRAM pins 558. Without its buffers almost
every input of the partition would miss hold, because its minimum input delay is 0 and its
capturing registers sit late in the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Measure
     - Cause it removes
     - Expected saving
   * - Clock gates in front of storage registers (ingress, reference buffer; crossbar,
       reference capture and store, coefficient bus)
     - registers that hold their value but are clocked every cycle
     - partition 2.5 to 3.5 mW, top 2.5 to 3.5 mW of power outside the macros (15 to 25%), and
       the enable multiplexers of the gated registers in area
   * - Scan chains ordered by clock leaf after the tree, at both levels
     - scan links between two leaves or between a gated and a free branch
     - most of the partition's 1,435 and the top's 2,065 scan-link hold buffers
   * - Partition input minimum budgets from the top's sending registers (Partition port
       budgets)
     - inputs padded inside the partition for a zero minimum that no top path comes near
     - most of the partition's 780 input hold buffers
   * - The kit's hold cells (HB1xp67 to HB4xp67, RVT) in hold repair only
     - several BUFx2 or BUFx4 in a row where one slower cell does
     - about a fifth of the hold buffers' area, more where a path needs over 20 ps
   * - Hold repair that stops where each end meets the margin
     - padding beyond the margin: the top's first ECO round met its 10 ps after 533 buffers and
       went on to 1,481, and the partition's repair at global route added 642 for 25 ends
     - about a third of the top's hold buffers

The hold margins of the flow stay at 6 ps in the partition and 8 ps at the top, and those of the
ECO rounds at 4 and 10 ps. The partition outputs keep their padding at the top, where the path's
delay is known. Useful skew at the top's panel input registers (the ``pnl*`` ports have a zero
minimum in the specification) and the repeaters on the top's long crossbar routes are left for a
later release: the first costs the 500 ps input budget some of its room and the second saves
under 0.2 mW. A change of threshold voltage for leakage saves under 0.03 mW at the power corner.

Goals
-----

Against release 1.0.1, at every level: power outside the macros at least 10% lower (partition
12.884 mW, patched partition 13.189 mW, both tops 16.571 mW), cell area lower than 7,042.8,
7,179.4 and 7,432.7 um2, and at most half as many hold buffers (1,231 in the partition, 1,251
in the patched partition, 3,084 at both tops), counted by ``make check-hold-buffers``. The partition's utilization is reported
against the specified 54%.

Outcome
-------

Release 1.1 meets every goal at every level (runs/make-signoff-5.rst, the second run of commit
bc39d5a; the trials that led there are in runs/recovery-1.rst). Figures in brackets are release
1.0.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power outside the macros (mW)
     - Cell area (um2)
     - Hold buffers
     - Utilization
   * - dpa_panel
     - 8.27 (14.32), -42%
     - 6,360.7 (7,042.8)
     - 532 (2,462)
     - 51.4% (55.2%)
   * - dpa_panel_eco
     - 8.72 (14.66), -40%
     - 6,508.8 (7,179.4)
     - 542 (2,503)
     - 52.3% (56.0%)
   * - dpa_top, dpa_top_eco
     - 13.94 (18.41), -24%
     - 7,027.7 (7,432.7)
     - 1,162 (6,169)
     -

The clock gates gave more than the plan expected: the partition's power outside the macros fell
by 6.05 mW against 2.5 to 3.5 expected, since the gated registers also lost their enable
multiplexers, and the top's by 4.47 mW. The hold buffers fell mostly through the scan order and
the margin stop, as the breakdown had shown; the kit's hold cells alone changed the count by six.
The partition's utilization is now 2.6 points below the specified 54%, since the outline stays as
released while its cells shrank by 10%.

Partition outline of release 1.2
================================

Release 1.1 took 10% of the cell area out of the partition but kept its outline, so the routed
partition filled only 51.4% of its core. Release 1.2 sizes the outline again at the specified 54%,
from what release 1.1's routed partition holds: 9,256 um2 of cells, taps and SRAMs (the SRAMs
2,809 um2 of it) in a core of 17,995 um2, as the top's floorplan check counted it in the release
run. At 54% that needs a core of ``9,256 / 0.54``, about 17,140 um2. The pins, their sides and
orders, the SRAM cluster and the margins all stay, so only one side of the partition moves. We
keep an even number of rows, as before, and take the count nearest to 54%: 628 rows give 54.06%
and 630 rows 53.89%. The limits are the customer's (54% utilization, channels of at most 12 um,
an outline of about 1.6 to 1) and the sign-off's die areas, now at most 17,850 um2 for the
partition and 136,000 um2 for the top. Release 1.1's top of 139,311 um2 met the limit of its
time, 139,320 um2.

Shorter or narrower
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.1
     - Shorter (chosen)
     - Narrower
   * - core (sites x rows)
     - 1,870 x 660
     - 1,870 x 628
     - 1,782 x 660
   * - core (um)
     - 100.98 x 178.20
     - 100.98 x 169.56
     - 96.23 x 178.20
   * - partition (um, um2)
     - 103.14 x 180.36, 18,602
     - 103.14 x 171.72, 17,711
     - 98.39 x 180.36, 17,745
   * - utilization of 9,256 um2
     - 51.4%
     - 54.1%
     - 54.0%
   * - datapath column west of the SRAMs
     - 51.3 x 178.2 um
     - 51.3 x 169.6 um
     - 46.5 x 178.2 um
   * - room below the SRAM cluster
     - 71.3 um
     - 62.6 um
     - 71.3 um
   * - north pins (537 and 5 gaps)
     - 0.183 um, 3.8 M5 tracks
     - unchanged
     - 0.174 um, 3.6 M5 tracks
   * - south pins (62)
     - 0.83 um, 17.3 M5 tracks
     - unchanged
     - 0.75 um, 15.7 M5 tracks
   * - M6 straps at 5.4 um
     - 33
     - 32
     - 33
   * - M5 strap pairs at 2.7 um
     - 38
     - 38
     - 36
   * - die of the top (um)
     - 471.204 x 295.65
     - 471.204 x 287.01
     - 452.196 x 295.65
   * - die area, ratio
     - 139,311 um2, 1.59:1
     - 135,240 um2, 1.64:1
     - 133,692 um2, 1.53:1

We make the partition shorter. The data runs north to south through the datapath column, from
the ingress below the north pins to the egress above the south pins, and that column holds most
of the cells. The 216-bit reference mantissas ride beside the samples down the whole column, so
its vertical tracks are what it needs most. A shorter partition keeps the column's width and its
1,068 M5 tracks and takes 8.64 um off its length. A narrower one would take 4.75 um off the
column's width alone (969 M5 tracks), because the 2 x 2 cluster of SRAMs keeps its 49.7 um on the
east side, and the column would lose 9.3% of its area against 4.8% for the shorter one. The
narrower partition would also take the die to 1.53 to 1 (Die below). The cluster keeps its 20 um north
margin for the accumulator, slot and coefficient pin registers, and below it there are still
62.6 um of full rows.

The pins stay exactly where they are. The north edge keeps one pin every 0.183 um on average
(3.8 M5 tracks of 0.048 um, placed on tracks three or four apart) and the south edge its 62 egress
pins from 2 um to the west edge of the cluster, 0.83 um apart. A narrower partition would squeeze
both edges, the north one to 3.6 tracks a pin. The tap cells keep their
25 um pitch in each of the 628 rows. The power grid is redrawn by the same script from the same
rules: 38 M5 pairs at 2.7 um as before and 32 M6 strap pairs at 5.4 um, from 0.513 um above the
core edge, instead of 33. The partition's origin stays at y = 4.05 um in the top, so each remaining
M6 strap lies where it lay, and the top's M8 straps over the partition row, which follow the M6
pitch, keep their places and stop one strap lower. Each M5 strap carries the same current over a
4.8% shorter length, and each M6 strap about 3% more, so we expect the partition's drop to grow by
a few percent, from release 1.1's 0.28% against its share of 0.5%. The top's grid is drawn from
the die as before; its M9 straps and the bump rows end 8.64 um lower (the bump rows follow the
partitions' SRAM clusters), and its drop is expected near release 1.1's 2.20% against 2.5%. Both
drops are measured per rail by the sign-off on the new layout.

The SRAMs keep their columns and move down with the core's top edge. Their channel has been
15.12 um wide since release 1.0 (the table in Partition outline gives the first places).

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - SRAM
     - Lower left, release 1.2 (um)
     - Orientation
     - Release 1.1 (um)
   * - 0
     - 53.46, 108.00
     - MY
     - 53.46, 116.64
   * - 1
     - 85.34, 108.00
     - R0
     - 85.34, 116.64
   * - 2
     - 53.46, 64.80
     - MY
     - 53.46, 73.44
   * - 3
     - 85.34, 64.80
     - R0
     - 85.34, 73.44

The route from each partition to its band stations does not change. The band stands on the
partitions, so the strip of band stations above each partition's north pins moves down with it,
and the egress station fills the lower 84 um of the channel west of the partition, within the
171.72 um height. Every station keeps its distance to the partition's pins, and with them the
paths that set the partition input minimum budgets (Partition port budgets), so the budgets stay.
The reference SRAMs move down with the band, so the crossbar's routes keep their length. A
narrower partition would have moved the partitions by up to 14.3 um in x, and their north pins by
up to 19 um with the squeeze, and every station with them.

Clock trees
-----------

The clock structure stays, but the tree builder did not build the same trees in the shorter die.
At both levels it made 50 to 70% more leaves, each driving fewer registers (702 leaves of 16
sinks on average in the partition, against 423 of 26 in release 1.1), which cost 0.33 mW of clock
power in the partition and about 0.44 mW at the top, over the 2% that release 1.2 allows. At the
top it also mixed SLVT clock inverters into the tree, which by its own estimate added 21% to the
latency. We now bound the leaf clusters (``CTS_CLUSTER_SIZE``) and give the top's tree the LVT
buffers alone (``CTS_BUF_LIST``), as release 1.1's tree had. In the partition a cluster of up to
32 sinks gives 520 leaves, 45 ps of slew at the registers and a latency of 321 to 334 ps, much as
in release 1.1. Clusters of up to 64 gave fewer leaves and less power, but 51 ps of slew, and the
late change's new registers on those leaves then took the slew to 63 ps at TT, over the limit of
60 ps. At the top, which gains no register in the late change, clusters of up to 64 give 522
leaves. The builder's response to the bound is not monotonic (26, 40 and 48 sinks gave 690 to
750 leaves in the partition, 32 gave 826 at the top), so each value was taken from the trials
in runs/outline-1.rst and is not a rule.

Die
---

The die follows from the partition as before (Die). The width is unchanged: ends of 14.256 um,
a partition pitch of 113.184 um on the 0.432 um grid and channels of 10.044 um, within the 12 um
limit, ``2 * 14.256 + 3 * 113.184 + 103.14 = 471.204`` um. The height is the south strip of
4.05 um, the partition, the 26 um strip, the 84 um reference SRAMs and the 1.08 um core margin,
on whole rows: the SRAMs sit at ``4.05 + 171.72 + 26 = 201.77``, rounded up to 201.792 um on the
M4 grid, and the core ends at the next row above ``201.792 + 84``, 285.93 um. The die is
471.204 x 287.01 um, 135,240 um2 against the limit of 136,000 um2, at 1.64 to 1. A narrower
partition would have given 1.53 to 1, outside the 1.6 +- 0.05 that the floorplan checks hold.
The hub band keeps its 111.24 um, and the M7 reservation keeps its 154 stripes of 16 tracks in
every 48 (M7 reservation) over the full, now lower, height. The via stacks from M8 to the
partitions' M6 land on M7 only between the stripes, as before.
