=================
Integration notes
=================

Zwickau-DPA is delivered as one hard macro, ``dpa_top``, that contains four instances of the hard
partition ``dpa_panel``. The accelerator carries three of these, one per sector. Each one takes
four panels' PRB streams on its north edge, gives the aligned samples to the beamforming block on
its south edge and is configured over AXI4-Lite on its west edge. This page lists what chip
integration receives and what it must provide. The ports and registers are specified in
Zwickau-DPA interface, and the floorplan in Floorplan and clocking.

Hand-off set
============

``make handoff`` writes one folder per level into ``build/handoff``: ``dpa_panel`` and
``dpa_top`` of the frozen build, and ``dpa_panel_eco`` and ``dpa_top_eco`` of the ECO build
(Late change below). ``HANDOFF_LEVELS`` selects levels, for example
``make handoff HANDOFF_LEVELS="dpa_panel dpa_top"``. The target builds no level. It fails on a
level whose final files or views are missing and names the target that makes them. Each folder
is written afresh and holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, the top's with the four partitions merged
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, the top's with the M7 reservation left free
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model at each corner, SS at 0.63 V and 100 C
   * - ``LEVEL.v``
     - routed netlist with scan, without physical-only cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as the final netlist reads them
   * - ``dpa_top.def`` (top only)
     - routed top, with the M7 reservation as routing blockages
   * - ``manifest.txt``
     - SHA-256 and size of every file

The partition's set is handed over as well, because flat timing across both levels reads the
partition's netlist and SPEF under the top.

The SDC of a mode is the committed constraint file read with ``SIGNOFF_MODE`` set, on the final
netlist with the parasitics of all three corners, and written out again. Each port budget then
counts from one register's clock pin, the one nearest the mean clock arrival at every corner.
That pin is named in the file, so the file holds only for this netlist.

Outline and layers
==================

The macro is 471.204 x 287.01 um. Its signal pins are on M5 on the north and south edges and on
M4 on the west edge, and the east edge has none. Inside, routing uses M2 to M7, and M8 and M9
carry power. The partition is 103.14 x 171.72 um, routes on M2 to M6 and has its pins on M5. The
pin sides and counts are given in Floorplan and clocking, section Pins, and the pin positions
come with the LEF abstracts.

M7 reservation
--------------

One third of the M7 tracks over the whole macro is left free for the accelerator's fabric, as
stripes of 16 tracks in every 48 over the full height (Floorplan and clocking, section M7
reservation). The tracks of a stripe carry no wire, via or pin of the macro.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - M7 tracks
     - vertical, 0.064 um pitch, 7,363 tracks at x = 0.016 + 0.064 n um, n = 0 to 7,362
   * - Reserved tracks
     - every n with n mod 48 below 16, 2,464 tracks (33.46%)
   * - Stripes
     - 154, at x = 3.072 k to 3.072 k + 0.992 um, k = 0 to 153, y = 0 to 287.01 um
   * - M7 obstruction of the abstract
     - x = 3.072 k + 1.024 to 3.072 k + 3.040 um, k = 0 to 152, and x = 471.040 to 471.204 um

Each stripe ends at the outer edges of its first and last track's minimum-width wires, and the
abstract's obstruction keeps the M7 minimum spacing of 0.032 um from it. A fabric wire of minimum
width is therefore legal on every reserved track, the outer ones included. The hand-off DEF
carries the stripes as 154 routing blockages on M7.

Use the hand-off DEF rather than the final DEF of the build. The flow's final report deletes
every routing obstruction before it writes its DEF, so the blockages are missing there, although
the final database keeps them. The hand-off step writes the DEF from that database again. The
flow's abstract covers all of M7 with one obstruction, and the hand-off step cuts it back to the
space between the stripes. A check in the hand-off step then fails if the DEF has no M7 blockage,
if the blockages reserve less than a third of the tracks, or if any M7 shape of the abstract
(obstruction, pin or via) comes within 0.032 um of a stripe. Before it is run on the hand-off
files, the check must fail on a copy of the DEF with its blockages removed and on the flow's
abstract. The reserved share of the routed top was 33.46% in the top's floorplan check of the make
signoff run from a clean checkout.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - ``clk``
     - 904 ps (1105.92 MHz)
     - 10 ns
     - the source, north edge beside ``pnl0``
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 1,808 ps (552.96 MHz)
     - 10 ns
     - divided by two from ``clk`` outside the macro, west edge

Both clocks start at time zero, and the rising edge of ``axi_clk`` falls on every other rising edge
of ``clk`` at the pins. They are timed together as synchronous clocks, so every crossing is an
ordinary path of one ``clk`` period, and the integrator must deliver ``s_axi_aclk`` in that phase
at the macro pins. The partition has ``clk`` only. The uncertainty is 30 ps for setup and 8 ps
for hold in both modes. Cells and nets are derated by 5% early and late.

The Liberty views do not contain the register paths between the two clocks inside the macro, so
the offset of ``s_axi_aclk`` against ``clk`` at the pins that these paths allow is given here,
from the layout of release 1.3 (runs/make-signoff-9.rst), with the setup and hold uncertainty
kept. A positive offset is a later ``s_axi_aclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Worst slack, ``clk`` to ``axi_clk``, setup and hold
     - Worst slack, ``axi_clk`` to ``clk``, setup and hold
   * - SS
     - 318.5 ps, 21.0 ps
     - 129.7 ps, 121.8 ps
   * - FF
     - 580.3 ps, 34.0 ps
     - 525.4 ps, 16.9 ps

The offset may therefore lie between -121.8 and +21.0 ps at SS and between -16.9 and +34.0 ps at
FF, so between -16.9 and +21.0 ps at both. The divider and the clock route to the two pins must
keep their skew within that range.

The Liberty views are written with the clocks propagated and no source latency, so their arcs
include the insertion delay inside the macro. They model ``func`` as the layout flow times it,
with ``test_mode`` and ``scan_en`` free. There is no Liberty view of ``shift``.

Resets
======

``rst_n`` and ``s_axi_aresetn`` are active low and may be asserted asynchronously. They are
synchronized inside, so their release needs no relation to either clock. ``s_axi_aresetn`` must be
low at one rising edge of ``s_axi_aclk`` at least. A core reset alone clears the datapath, the
reference store, the tracker and the register file, and holds all ``pnlJ_ready`` outputs low until
the reset and a 207-cycle scrub have ended. An AXI reset alone clears only the AXI slave. The
detailed outcomes are in Zwickau-DPA interface, section Where requests meet. In ``shift``,
``test_mode`` holds both synchronized resets inactive.

The partition's ``rst_n`` is a synchronous input, driven from a reset station of the top.

Port budgets
============

A budget is the delay outside the macro, each way, counted from the mean clock arrival at the
macro's registers. The minimum is 0 for every port. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each port is loaded with 10 fF.

.. list-table:: Top
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``pnlJ_data``, ``pnlJ_valid``, ``pnlJ_last`` in, ``pnlJ_ready`` out
     - ``clk``
     - 500
     - 5,000
   * - ``bfJ_ready`` in, ``bfJ_data``, ``bfJ_tag``, ``bfJ_valid`` out
     - ``clk``
     - 405
     - 5,000
   * - ``s_axi_*`` in and out, ``s_axi_aresetn``
     - ``axi_clk``
     - 900
     - 5,000
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 452
     - 5,000

The panel ingress gets the most, because the fronthaul ingress is across the die. The ``pnlJ``
inputs and ``bfJ_ready`` go through at most a little logic into registers, and ``pnlJ_ready``,
``bfJ_valid``, ``bfJ_data`` and ``bfJ_tag`` come straight from registers. In ``func``,
``test_mode`` and ``scan_en`` are held at 0, and in ``shift`` ``test_mode`` is held at 1, so
their budgets apply where they are not held.

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Share
     - ``func`` (ps)
     - ``shift`` (ps)
   * - every data input and output, ``rst_n``
     - 55%
     - 497.2
     - 5,500
   * - ``scan_in``
     - 73%
     - 659.9
     - 7,300
   * - ``scan_out``
     - 70%
     - 632.8
     - 7,000
   * - ``scan_en``
     - 55%
     - held at 0
     - 5,500

The partition's budgets are derived in Floorplan and clocking, section Partition port budgets.
``scan_in`` and ``scan_out`` have larger shares, because each chain reaches a partition from a
lockup latch that opens at the falling edge of ``clk`` and leaves it into the next one, which
takes the data at that edge. ``scan_en`` is free in ``shift``, so shift timing covers its
buffer tree to every scan flip-flop. The layout flow runs without a mode and gives ``scan_en`` a
budget of 0, which leaves the whole period to that tree.

Scan
====

The macro has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` runs through the
top's AXI flip-flops of its share, then chain ``k`` of ``u_panel0`` to ``u_panel3``, then the
top's core flip-flops of its share from east to west. A lockup latch (DLLx1, open while its clock
is low) stands where the chain changes clock and in front of every partition, 32 in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flip-flops per chain
     - Run
   * - partition, 8 per instance
     - 1,384 or 1,385
     - make signoff from a clean checkout, check-scan-panel
   * - top, 8 through the top and its partitions
     - 6,990 to 6,994
     - make signoff from a clean checkout, check-scan-top

For shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks run at 100 MHz.
``scan_en`` selects the scan inputs and enables all clock gates, and ``test_mode`` holds both
synchronized resets inactive. The flip-flops of the reset synchronizers keep their asynchronous
set or reset and are not on the chains. In functional mode both are held at 0. The ``func``
SDC holds both at 0 by case analysis, and the ``shift`` SDC holds ``test_mode`` at 1 and leaves
``scan_en`` as a timed input.

Power
=====

The macro has one supply net, ``VDD``, and one ground net, ``VSS``, at the kit's nominal 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Power pins
   * - top
     - M9 straps 1.92 um wide, one in every free M7 gap, VDD and VSS in turn, connected at the bump
       sites
   * - partition
     - its M6 straps, 0.288 um wide, across the core on a 5.4 um pitch per pair, reached by the
       top's via stacks from M8 with M7 landings between the reserved stripes

Each rail has 45 bump sites, five rows at y = 52.5 to 252.5 um on a 50 um pitch and nine sites
a row, with the rails interleaved along x. Each site is under a 16 um pad and touches two or three
M9 straps of its rail. The sites are centred over the reference SRAMs and each partition's SRAM
cluster, and their positions are listed in the top's sign-off configuration (``make bumps-top``).
The chip's grid or bumps must reach all sites. The analysis takes the sites as ideal sources, so
the drop above them belongs to the chip.

The static drop limit of 3% per rail is split between the levels, because their drops add at each
cell of a partition.

.. list-table::
   :header-rows: 1
   :widths: 30 17 23 30

   * - Share
     - Limit
     - Drop
     - Run
   * - inside a partition
     - 0.5% (3.5 mV)
     - 0.24% (1.7 mV)
     - the partition's whole sign-off that preceded dpa_top signoff-2
   * - bump sites to the partition pins and the top's cells
     - 2.5% (17.5 mV)
     - 2.33% (16.3 mV) on both rails
     - dpa_top signoff-2
   * - in all
     - 3% (21 mV)
     - at most 2.57%
     - sum of the two

The top's drop is highest at ``u_panel2`` on VDD and at ``u_panel0`` on VSS, with every partition
drawing its own run's power. The macro draws 220.4 mW in the same run.

What the views rest on
======================

Every view is written from the final database of its level, after that level's ECO rounds. The
top's views rest on the partition's: the top was placed and routed against the partition's
abstract, with its M6 obstruction cut back to the space between the power straps, and timed with
the partition's Liberty at each corner. Its GDS merges the partition's GDS.

The Liberty views and the parasitics come from the flow's extraction of the routed layout. The
kit has one set of extraction rules, so the three SPEF files agree to within rounding and the
corners differ in their cell libraries only. Sign-off extracts the layout again with its own via
resistance, so the figures of the sign-off runs do not come from these files.

The SRAMs (``fakeram_256x64`` in the partition, ``fakeram7_256x256`` and ``fakeram_32x46`` in
the top) have one typical view each, which every corner reads. Their delays are derated by 10%
instead of 5%, and their power is taken at 3 mW, 8 mW and 1 mW each. Every figure that rests on
these models is an estimate: the slack of a path that starts or ends at an SRAM, the Liberty arcs
that such paths form, and the power and drop figures.

Rebuilding the views
====================

Each target rebuilds the stages before it whose inputs changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Views
     - Partition
     - Top
   * - GDS, final DEF, netlist, slow SPEF
     - ``make final-panel``
     - ``make final-top``
   * - LEF, Liberty and SPEF at each corner
     - ``make views-panel``
     - ``make views-top``
   * - the same of the ECO build
     - ``make views-panel-eco``
     - ``make views-top-eco``
   * - hand-off set
     - ``make handoff``
     - ``make handoff``

The top's views need the partition's views, so a change to the partition rebuilds the top as
well. ``make handoff`` reads the builds as they stand and rewrites the sets from them.

Late change
===========

The late change (skipping groups whose PRB exponent exceeds a programmable threshold, and counting
the skipped PRBs) is applied as an ECO on the closed partition. Its threshold sits at word 0x40 of
each partition's coefficient bus, AXI address ``0x1100 + 0x400*j``, which the top already
forwards. The count uses the spare bits [63:56] of each accumulator word, bits [31:24] of the
upper half in the accumulator window. In the frozen build the threshold reads as zero and ignores
writes, and the count bits read as zero.

The ECO keeps the partition's outline, pins and macro placement, so the top's floorplan and the
fabric's M7 tracks are unaffected. The top is reassembled with four instances of the patched
partition (``make eco``), and the hand-off sets ``dpa_panel_eco`` and ``dpa_top_eco`` are written
from those builds as for the frozen build.
